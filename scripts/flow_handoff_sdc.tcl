# ============================================================================
# flow_handoff_sdc.tcl : one mode's constraints written out flat
# ============================================================================
# The constraints take the port budgets from the routed tree's mean register
# arrival, so they are read on the final database and written with the
# figures that result.

set ::env(SIGNOFF_MODE) $::env(FLOW_MODE)
source scripts/flow_common.tcl
source scripts/flow_corners.tcl

open_corners final 1 {slow SS}
read_spef $build_dir/final.spef

file mkdir $::env(FLOW_HANDOFF)
write_sdc -no_timestamp $::env(FLOW_HANDOFF)/${design}_$::env(FLOW_MODE).sdc
