# ============================================================================
# flow_place.tcl : timing-driven placement, scan chains and repair
# ============================================================================

source scripts/flow_common.tcl
open_stage 3_pdn
set_flow_dont_use
set_routing_layers -signal $min_layer-$top_layer -clock M4-$top_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The placer's own trial repair is dropped: on wide nets it strings slew
# buffers in a line that the repair below can only lengthen.
remove_buffers
global_placement -timing_driven -keep_resize_below_overflow 0 \
    -density $place_density -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source scripts/flow_scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew is repaired towards 100 ps, below the second stepping's 110 ps limit,
# so that the change order finds few nets to mend.
# Gain-based buffering builds trees on the wide nets (scan_en, resets and
# bus enables), where slew repair alone strings buffers in a line.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin -cap_margin 20 -buffer_gain 4.0
repair_timing -setup -setup_margin 0 -repair_tns 100

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 4_place
