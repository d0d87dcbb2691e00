# ============================================================================
# flow_place.tcl : repair and detailed placement
# ============================================================================

source scripts/flow_common.tcl
open_stage 4_global_place
set_flow_dont_use
set_routing_layers -signal $min_layer-$top_layer -clock M4-$top_layer

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew is repaired towards 100 ps, below the second stepping's 110 ps limit,
# so that the change order finds few nets to mend. Gain-based buffering
# builds trees on the wide nets (scan_en, resets and bus enables), where
# slew repair alone strings buffers in a line.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin -cap_margin 20 -buffer_gain 4.0
report_step "repair_design"

repair_timing -setup -setup_margin 0 -repair_tns 100
report_step "repair_timing"

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
# Repair buffers on nets that cross a partition land over it, up to half a
# lane's width from the nearest row.
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {70 70}
optimize_mirroring
check_placement -verbose
report_step "detailed placement"

# Cells added since the grid was built
global_connect

save_stage 5_place
