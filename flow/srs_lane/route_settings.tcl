# ============================================================================
# route_settings.tcl : lane settings that only the tree and global-route
#                      stages read
# ============================================================================
# Kept apart from settings.tcl, which every stage reads, so that a change
# here redoes the tree and what follows it, and no earlier stage.

# On the lane's derived outline the builder's tree left the port registers
# spread by 123 ps at SS (lane_route_4): the 128 CSI output registers
# behind two clock gates 69 ps late, the window's gated registers 61 ps
# early. The tree stage therefore routes the lane globally and delays each
# clock-gate group onto a common target, as at the top.
set clock_route_passes 2

# The change order's scan_mode buffering and port-register clocks are made
# on the global route, ahead of the one detailed route: the change order on
# the routed lane was stopped twice, since each of its detailed router's
# first passes visited the whole block (lane_eco_1).
set mend_before_route 1

# Clock gates are not hung on earlier tree nets: in lane_route_4 the two CSI
# gates moved onto a net 87 to 99 um away, and the global route then read
# 212 clock pins over 60 ps of slew (409 ps worst) and setup at -1,023.8 ps.
set move_clock_gates 0

# Hold stays repaired towards 10 ps. Towards 20 ps (one shift path with
# 10 ps on the global route read -2.7 ps at FF on the extracted wires of
# lane_route_3), the repair routed again after every buffer and had not
# ended after 33 minutes; repaired instead on the route's parasitics read
# back, as at the top, the incremental route after slew repair was still
# in maze routing after 30 minutes (both lane_route_4, stopped).
set route_hold_margin 10

# Hold repair may use the kit's HB delay cells (flow_hold.tcl): with BUFx2
# alone, seven buffers stood on each late port register's input.
set hold_delay_cells 1

# Slew is repaired once more after the last hold repair of the global-route
# stage, on the routes of the legalised hold buffers.
set slew_repair_after_hold 1
