# ============================================================================
# route_settings.tcl : solver settings that only the tree and global-route
#                      stages read
# ============================================================================
# Kept apart from settings.tcl, which every stage reads, so that a change
# here redoes the tree and what follows it, and no earlier stage.

# The scan_mode net and the port registers are mended by the change order
# on the routed wires (8_eco), not on the global route. With the mends made
# on the global route, as in the lane (signoff_2, build on the held
# outline), the 96 port registers came out 62 ps after the mean at SS
# beside the north edge; each cluster's clock buffer, 5 um from its tree
# net 45 to 66 um away, left them 40 to 50 ps late and put 56 of their
# clock pins over 60 ps at TT (87.0 ps worst). Probes on that database
# read 16 pins over 60 ps at TT (98.8 ps) with the buffers at their
# clusters' centres, and the registers 60 ps late with a second buffer
# there. The change order, which hangs each buffer at its cluster's centre
# on the extracted wires, passed sign-off's clock checks in signoff_2.
set mend_before_route 0
