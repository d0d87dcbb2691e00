# ============================================================================
# flow_abstract.tcl : LEF and Liberty views of a placed partition
# ============================================================================
# The views come from the placed database, before the clock tree, so the
# Liberty arcs count no clock insertion delay. The top uses them until the
# partition's routed views replace them.

set ::env(FLOW_VIEWS) 1
source scripts/flow_common.tcl
open_stage 5_place
estimate_parasitics -placement

file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
write_timing_model -library_name ${design}_SS -cell_name $design $build_dir/views/$design.lib
