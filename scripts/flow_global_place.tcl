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
#
# A level may ask for routability-driven placement, which inflates cells
# where the placement's route estimate is congested: the top's own cells
# crowded a narrow band along the partitions' pin edges and left the strip
# above them sparse, and its global route needed 28 extra iterations to
# clear the overflow there (recon_route_4).
set place_options {}
if {[info exists place_routability] && $place_routability} {
    lappend place_options -routability_driven
}
global_placement -timing_driven {*}$place_options -keep_resize_below_overflow 0 \
    -density $place_density -pad_left 1 -pad_right 1
report_step "global placement"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source scripts/flow_scan_stitch.tcl
report_step "scan stitch"

save_stage 4_global_place
