# ============================================================================
# srs_recon.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/srs_recon.limits.toml"
design  = "design.json"

[files]
synth = "build/srs_recon/results/1_synth.v"
odb   = "build/srs_recon/final.odb"
gds   = "build/srs_recon/final.gds"

# Scan ports carry nothing that is sampled in the functional mode, where
# scan_en is held at 0, and take the stream budget there
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Hardened partitions: the abstract, layout and timing views that their own
# runs write from their final databases, one corner a session (SS and FF for
# timing, TT for the power corner)
[[macro]]
name = "srs_lane"
lef  = "build/srs_lane/views/srs_lane_routed.lef"
gds  = "build/srs_lane/final.gds"
lib  = { slow = "build/srs_lane/views/srs_lane_SS.lib", fast = "build/srs_lane/views/srs_lane_FF.lib", typical = "build/srs_lane/views/srs_lane_TT.lib" }

[[macro]]
name = "srs_solver"
lef  = "build/srs_solver/views/srs_solver_routed.lef"
gds  = "build/srs_solver/final.gds"
lib  = { slow = "build/srs_solver/views/srs_solver_SS.lib", fast = "build/srs_solver/views/srs_solver_FF.lib", typical = "build/srs_solver/views/srs_solver_TT.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc  = ["flow/sdc/srs_recon.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/srs_recon.sdc"]

# Scan chains are stitched after synthesis; the functional comparison and
# the bench hold the test inputs at 0
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched by the project's flow after synthesis"

# Unreachable at every allowed CMAC_COUNT: the hold and replay path of the
# lag hand-off, and the floor of one LSB in place of the normalised loading
[[coverage.exclude]]
module = "srs_lag_adder"
text   = ["if (hold_in)", "if (replay_go) begin", "end else if (replaying) begin",
          "if (replay_index == 3'd7) begin", "always @(posedge held_clk)", "replaying ?"]
reason = "a pass starts only after the previous pass's lags are handed off (specification, section 9), and its own lag words follow at least 1,667 cycles later (section 12, three MAC units); the solve of the previous pass takes at most 1,500 cycles (section 6) and its taps are committed in three cycles once the pass has started and the solve has finished (section 7), so the solver is free with no taps staged at every lag word 0, hold_in and replaying stay low, and only the arms of these lines that pass the sums straight through are taken"

[[coverage.exclude]]
module = "srs_solver_post"
text   = ["if (floor_wide[15:0] == 16'd0)"]
reason = "load is at least max(R(0) >> 8, 1) and at most a0 = R(0) + load, so N(load) is at least 1 where a0 < 65536 and at least 127 where the shift is to the right, and below N(a0) < 65536; the low 16 bits of floor_wide are never zero and only the else arm of this line is taken (specification, sections 6.3 and 6.4)"

# ----------------------------------------------------------------------------
# Ports that the interface leaves constant or unread
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["ahb_hresp"]
reason = "every access completes with OKAY, so the response is tied to 0 (interface specification, sections 1 and 3)"

[[allow]]
what   = "constant_output"
names  = ["ahb_hrdata[16]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[21]", "ahb_hrdata[23]",
          "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "bits 31:16 of the read data come only from the ID register, 0x53525201, and no other register is wider than 16 bits; these are its zero bits (interface specification, section 3)"

[[allow]]
what   = "constant_output"
names  = ["m_axis_csi_tuser[13]", "m_axis_csi_tuser[14]", "m_axis_csi_tuser[15]"]
reason = "bits 15:13 of the response's tuser are zero (interface specification, section 2.2)"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "registers are word-addressed and only word accesses are supported, so the byte offset and ahb_hsize are not decoded; a transfer starts on ahb_htrans[1] alone, which tells NONSEQ and SEQ from IDLE and BUSY (interface specification, sections 3 and 4)"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]",
          "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]",
          "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
          "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
          "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable field lies above bit 7 (interface specification, section 3)"

[[allow]]
what   = "unread_input"
names  = ["s_axis_est_tuser[6]", "s_axis_est_tuser[7]", "s_axis_est_tuser[8]", "s_axis_est_tuser[9]",
          "s_axis_est_tuser[10]", "s_axis_est_tuser[11]", "s_axis_est_tuser[12]", "s_axis_est_tuser[13]",
          "s_axis_est_tuser[14]", "s_axis_est_tuser[15]"]
reason = "the estimate stream's tuser carries the user in bits 3:0 and the hop in bits 5:4; the other bits have no meaning (interface specification, section 1)"

# ----------------------------------------------------------------------------
# Clock-domain crossings (specification, section 13; interface specification,
# sections 5 and 6)
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "rst_n and hresetn are asynchronous, and each passes through a two-stage synchroniser that asserts and releases on its own clock (specification, section 13; interface specification, section 6)"

# The request and acknowledge handshake of the settings image (hclk to clk)
# and the status image (clk to hclk), and the receiving side's reset, which
# makes the sender send again. Each crosses into a two-stage srs_sync2.
[[crossing]]
scheme = "synchroniser"
from   = ["u_settings_cdc.request", "u_settings_cdc.acknowledge", "u_settings_cdc.rx_in_reset",
          "u_status_cdc.request", "u_status_cdc.acknowledge", "u_status_cdc.rx_in_reset"]
stages = 2
reason = "request, acknowledge and peer-reset levels of the image handshake, each changing once per handshake and synchronised by two stages (interface specification, section 5)"

# The lane's CMAC count is a tie inside the hardened lane, so its timing view
# has no arc to the output and the status image's hold register reads it as
# asynchronous.
[[crossing]]
scheme = "static"
from   = ["u_lane0.ctl_cmacs"]
reason = "ctl_cmacs is the lane's CMAC_COUNT parameter, tied to a constant inside the lane (specification, section 2), and never changes"

# The held image is captured into rx_image only on the synchronised request,
# and does not change while a request is outstanding.
[[crossing]]
scheme = "qualified"
from   = ["u_settings_cdc.hold", "u_status_cdc.hold"]
to     = ["u_settings_cdc.rx_image", "u_status_cdc.rx_image"]
reason = "held image data, loaded only when no request is outstanding and captured on the rising edge of the synchronised request (interface specification, section 5)"
