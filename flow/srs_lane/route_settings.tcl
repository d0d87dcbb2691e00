# ============================================================================
# route_settings.tcl : lane settings that only the global-route stage reads
# ============================================================================
# Kept apart from settings.tcl, which every stage reads, so that a change
# here redoes the global route and what follows it, and no earlier stage.

# The change order's scan_mode buffering and port-register clocks are made
# on the global route, ahead of the one detailed route: the change order on
# the routed lane was stopped twice, since each of its detailed router's
# first passes visited the whole block (lane_eco_1).
set mend_before_route 1

# Hold is repaired towards 20 ps: one shift path with 10 ps on the global
# route read -2.7 ps at FF on the extracted wires (lane_route_3), and the
# flat timing of the top reads hold inside a block a few ps worse again.
set route_hold_margin 20

# Repair runs on the global route's parasitics read back, as at the top:
# with the router's own estimate, hold repair towards 20 ps routed again
# after every buffer and had not ended after 40 minutes (lane_route_4).
set repair_from_route_spef 1
