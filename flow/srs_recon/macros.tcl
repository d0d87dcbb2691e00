# ============================================================================
# macros.tcl : partition row and filter table placement
# ============================================================================
# The partitions stand in one row along the south edge of the core, with a
# channel between neighbours and at both ends, so that each lane's ports
# face the strip slice that serves it. The filter table sits in the centre
# column directly under the strip, and the solver under the table, its
# ports facing the table and the strip.

set lanes   [macros_of srs_lane]
set solvers [macros_of srs_solver]
set tables  [macros_of fakeram7_64x256]
if {[llength $lanes] != 4 || [llength $solvers] != 1 || [llength $tables] != 1} {
    error "top macros: found [llength $lanes] lanes, [llength $solvers] solvers and [llength $tables] filter tables"
}
lassign [macro_size srs_lane] lane_width lane_height
lassign [macro_size srs_solver] solver_width solver_height
lassign [macro_size fakeram7_64x256] table_width table_height
set column_width [expr {max($solver_width, $table_width)}]

set row_y $core_y0
set row_top [expr {$row_y + $lane_height}]

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------
set x [expr {$core_x0 + $channel}]
foreach lane [lrange $lanes 0 1] {
    set x [expr {[put_macro $lane $x $row_y R0 up] + $lane_width + $channel}]
}
set column_x $x
set x [expr {$column_x + $column_width + $channel}]
foreach lane [lrange $lanes 2 3] {
    set x [expr {[put_macro $lane $x $row_y R0 up] + $lane_width + $channel}]
}

# ----------------------------------------------------------------------------
# Centre column
# ----------------------------------------------------------------------------
# The table's pins face west, into the channel beside u_lane1 where the
# staging registers and the lane fetch paths run.
set table_y [expr {$row_top - $table_height}]
put_macro [lindex $tables 0] [expr {$column_x + ($column_width - $table_width) / 2.0}] $table_y R0
put_macro [lindex $solvers 0] [expr {$column_x + ($column_width - $solver_width) / 2.0}] \
    [expr {$table_y - $channel - $solver_height}] R0
