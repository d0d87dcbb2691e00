# ============================================================================
# route_settings.tcl : solver settings that only the tree and global-route
#                      stages read
# ============================================================================
# Kept apart from settings.tcl, which every stage reads, so that a change
# here redoes the tree and what follows it, and no earlier stage.

# The change order's scan_mode buffering and port-register clocks are made
# on the global route, ahead of the one detailed route, as in the lane. On
# the routed solver of run signoff_2 the change order moved 90 port
# registers and routed 221 nets again, but its detailed route also changed
# the wires of 32,238 untouched nets, and setup fell from +6.9 ps to -8.1 ps
# at SS (u_post.lag_half[1] to factor_wdata[22]). The solver now finishes
# from the change order of threshold-voltage swaps, which leaves its wires
# as routed.
set mend_before_route 1
