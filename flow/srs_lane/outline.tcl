# ============================================================================
# outline.tcl : lane outline held from the final figures at RTL freeze
# ============================================================================
# The lane's height is fixed by the top's partition row. Its width was
# derived again from the final figures at RTL freeze (specification,
# section 18): the routed lane's cells and macros of run lane_route_3 need
# 41,908 um2 of core at the 52% utilisation target, which is 127.44 um of
# die on the 0.432 um site grid, 2.16 um wider than the first outline. The
# die area is held as a goal from then on.

set die_width   127.44
set die_height  $fixed_length
set core_width  [expr {$die_width - 2 * $die_margin}]
set core_height [expr {$die_height - 2 * $die_margin}]
