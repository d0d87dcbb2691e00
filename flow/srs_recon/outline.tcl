# ============================================================================
# outline.tcl : top outline from the partition row and the aspect ratio
# ============================================================================
# West to east the row holds u_lane0, u_lane1, the centre column (filter
# table over the solver), u_lane2 and u_lane3, with one channel between
# neighbours and at both ends. The die is 1.6 times as wide as it is high,
# and the strip above the row takes the rest of the height. It must hold the
# top's own cells at the strip utilisation.

lassign [macro_size srs_lane] lane_width lane_height
lassign [macro_size srs_solver] solver_width solver_height
lassign [macro_size fakeram7_64x256] table_width table_height
set column_width [expr {max($solver_width, $table_width)}]

set core_width [snap_up [expr {4 * $lane_width + $column_width + 6 * $channel}] $grid]
set die_width  [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$die_width / $aspect_ratio}]
set core_height [snap_down [expr {$die_height - 2 * $die_margin}] $grid]
set die_height [expr {$core_height + 2 * $die_margin}]

set strip_height [expr {$core_height - $lane_height}]
set strip_needed [expr {$cell_area * (1.0 + $repair_allowance) / $strip_utilisation / $core_width}]
puts [format "outline: strip %.1f um high, %.1f um needed for %.0f um2 of cells" \
    $strip_height $strip_needed $cell_area]
if {$strip_height < $strip_needed} {
    error "outline: the strip is too low for the top's cells; lower the lanes"
}
