# ============================================================================
# route_settings.tcl : top settings that only the tree and global-route
#                      stages read
# ============================================================================
# Kept apart from settings.tcl, which every stage reads, so that a change
# here redoes the tree and what follows it, and no earlier stage.

# The top finishes from its detailed route, without a change order, so the
# scan_mode net is buffered and the port registers are put on the mean
# arrival here. The top's worst setup path on its global route ended on a
# port register clocked 149 ps before the mean (recon_route_3).
set mend_before_route 1

# Hold repair may use the kit's HB delay cells (flow_hold.tcl), as in the
# lane.
set hold_delay_cells 1

# Slew is repaired once more after the last hold repair, and hold again
# after that (flow_global_route.tcl): the top kept 334 nets over 110 ps on
# its global route without it (recon_route_4).
set slew_repair_after_hold 1

# Hold is repaired towards 10 ps, as in the partitions. Towards 25 ps
# (recon_route_7) the global route inserted 5,418 hold buffers for 5,849
# endpoints, hold buffers took 10.4% of the top's final cell area, over
# the 5% of the target check, and the sign-off run still missed hold at FF
# by 3.2 ps. What the routed wires leave is for the change order.
set route_hold_margin 10

# The partitions are fed 35 ps ahead of their views' insertion delay. With
# the lead equal to it, flat timing on the global route of recon_route_9
# (build 3) clocked the partitions' registers 14 to 25 ps after the top's,
# and 271 partition pins were over the hold side of their budgets by up to
# 22.1 ps; the setup side had 215.8 ps to spare at its worst pin. Inside
# the top the partitions' registers come 13 to 25 ps later than their
# views' insertion delay (recon_route_10, build 5), and at 15 ps ahead 69
# pins were still over by up to 25.4 ps. The taps are chosen 20 ps earlier
# still (partition_trim_bias), and tree_finish.tcl and route_finish.tcl
# trim each feed back.
set partition_extra_lead 55.0
set partition_trim_bias  20.0
