# ============================================================================
# flow_global_place.tcl : timing-driven global placement and scan chains
# ============================================================================

source scripts/flow_common.tcl
open_stage 3_pdn
set_flow_dont_use
set_routing_layers -signal $min_layer-$top_layer -clock M4-$top_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The placer's own trial repair is dropped: on wide nets it strings slew
# buffers in a line that the repair after it can only lengthen.
remove_buffers
global_placement -timing_driven -keep_resize_below_overflow 0 \
    -density $place_density -pad_left 1 -pad_right 1
report_step "global placement"

# Level placement constraints that the global placer is not given
if {[file exists flow/$level/slices.tcl]} {
    source flow/$level/slices.tcl
    report_step "strip slices"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source scripts/flow_scan_stitch.tcl
report_step "scan stitch"

save_stage 4_global_place
