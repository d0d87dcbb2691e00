# ============================================================================
# flow_extract.tcl : parasitics of a routed database, in a session of its own
# ============================================================================
# Extraction drops the router's patches from the wires in memory, so a stage
# that goes on to route again has them extracted here instead.
#   FLOW_EXTRACT_DB    routed database
#   FLOW_EXTRACT_SPEF  SPEF to write

source scripts/flow_common.tcl
read_kit_views 0
read_db $::env(FLOW_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
