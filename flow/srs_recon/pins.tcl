# ============================================================================
# pins.tcl : top ports, streams north and control west
# ============================================================================
# The north edge carries both streams and the request port in the beam-weight
# cluster's order, west to east. The west edge carries the AHB-Lite port,
# the clocks and the resets beside the strip, where the register file and
# the synchronisers sit, and the scan ports below them.

set north_pins [ports_in_order {
    s_axis_est_tdata s_axis_est_tuser s_axis_est_tlast s_axis_est_tvalid s_axis_est_tready
    csi_req_user csi_req_valid csi_req_ready
    m_axis_csi_tready m_axis_csi_tvalid m_axis_csi_tlast m_axis_csi_tuser m_axis_csi_tdata
}]
set scan_pins [ports_in_order {scan_en scan_mode scan_in scan_out}]
set control_pins [ports_in_order {clk rst_n hclk hresetn ahb_*}]
set west_pins [concat $scan_pins $control_pins]

place_edge_pins north $north_layer $north_pins 0.01 0.99

set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set strip_start [expr {double([$core yMin] + [lindex [macro_size srs_lane] 1] * [[ord::get_db_block] getDbUnitsPerMicron]) / [$die yMax]}]
place_edge_pins west $west_layer $scan_pins 0.02 [expr {$strip_start - 0.02}]
place_edge_pins west $west_layer $control_pins $strip_start 0.99
