# ============================================================================
# flow_handoff_sdc.tcl : one mode's constraints written out flat
# ============================================================================
# The constraints take the port budgets from the register nearest the
# routed tree's mean arrival, which they choose when they are read. So the
# final database's extracted parasitics are read first, and the constraints
# after them, as sign-off reads them (open_corners reads the constraints
# right after the database, ahead of any parasitics, so it is not used
# here). The second stepping's constraints follow the level's own
# (FLOW_EXTRA_SDC), and its top reads the partitions' change-order views
# (FLOW_PARTITION_SUFFIX).

set ::env(SIGNOFF_MODE) $::env(FLOW_MODE)
source scripts/flow_common.tcl
source scripts/flow_corners.tcl
source scripts/flow_partition_views.tcl

source $kit_dir/liberty_suppressions.tcl
define_corners slow
foreach lib [corner_libs SS] { read_liberty -corner slow $lib }
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc flow/sdc/$level.sdc
if {[info exists ::env(FLOW_EXTRA_SDC)] && $::env(FLOW_EXTRA_SDC) ne ""} {
    read_sdc $::env(FLOW_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

file mkdir $::env(FLOW_HANDOFF)
write_sdc -no_timestamp $::env(FLOW_HANDOFF)/${design}_$::env(FLOW_MODE).sdc
