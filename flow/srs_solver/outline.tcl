# ============================================================================
# outline.tcl : solver outline held from the final figures at RTL freeze
# ============================================================================
# The solver's width is the top's centre column. Its outline was derived
# from the final figures at RTL freeze (specification, section 19): the
# routed solver of run solver_route_2 stood at 55.1%, within one site column
# of the 55% target, so the outline of 60.00 x 198.72 um stayed, and its die
# area is held as a goal from then on. The window product of design review
# D12 grew the synthesis from 27,734 to 29,227 cells, and an outline derived
# from that synthesis came out 60.00 x 207.36 um, over the goal (run
# signoff_2), so the outline is held here instead.

set die_width   $fixed_length
set die_height  198.72
set core_width  [expr {$die_width - 2 * $die_margin}]
set core_height [expr {$die_height - 2 * $die_margin}]
