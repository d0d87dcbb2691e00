# ============================================================================
# pins.tcl : lane ports on the north edge, facing the top strip
# ============================================================================
# The beat and CSI buses keep their bit order west to east, as the top's
# stream ports do, and the clock sits near the middle of the edge.

set pin_order {
    est_valid est_half est_rb est_data
    flt_*
    ctl_start ctl_half ctl_user ctl_hop
    cfg_*
    rst_n clk
    scan_en scan_mode scan_in scan_out
    ctl_busy ctl_done ctl_half_free ctl_cmacs
    lag_*
    csi_start csi_user csi_next csi_valid csi_hop_valid csi_done csi_data
}
place_edge_pins $pin_edge $pin_layer [ports_in_order $pin_order] 0.02 0.98
