# ============================================================================
# flow_hold.tcl : hold repair with the kit's delay cells
# ============================================================================

# The platform bars every *xp* cell, and with it the HB delay cells, so hold
# repair strings BUFx2 cells of about 14 ps at FF. On the lane's inputs,
# seven of them stood between a port and its register and, legalised across
# the crowded pin band, drove up to 59 fF at 488 ps of slew (lane_route_4).
# HB4xp67 gives 35 ps for 1.4 times the area of BUFx2. A level that sets
# hold_delay_cells frees the HB cells for hold repair only, and bars them
# again for every other repair. An endpoint whose setup slack leaves no room
# for a whole delay cell (two input-port paths of the lane at -21.9 ps at
# FF) is then repaired with the smaller buffers.
proc repair_hold {margin} {
    global hold_delay_cells
    if {![info exists hold_delay_cells]} { set hold_delay_cells 0 }
    if {$hold_delay_cells} {
        unset_dont_use {HB*xp67_ASAP7*}
        repair_timing -hold -hold_margin $margin
        set_flow_dont_use
    }
    repair_timing -hold -hold_margin $margin
}
