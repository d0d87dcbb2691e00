# ============================================================================
# pins.tcl : solver ports on the north edge, facing the top strip
# ============================================================================

set pin_order {
    lag_*
    ctl_*
    cfg_*
    rst_n clk
    scan_en scan_mode scan_in scan_out
    flt_*
}
place_edge_pins $pin_edge $pin_layer [ports_in_order $pin_order] 0.02 0.98
