# ============================================================================
# flow_detail_route.tcl : detailed route of a partition
# ============================================================================

source scripts/flow_common.tcl
source scripts/flow_corners.tcl
open_corners 7_global_route
set report_stage 8_route

# The router is the one stage that scales with threads.
if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -output_drc [report_file drc.rpt] \
    -output_maze [report_file maze.log] \
    -drc_report_iter_step 1 \
    -verbose 1
report_step "detailed route"

check_antennas -report_file [report_file antenna.txt]

save_stage 8_route
