# Top level srs_recon, with four srs_lane and one srs_solver hardened
# Statement of work, sections 2 and 3

kind = "block"
kit  = "asap7"
cells = 24000                       # twice the top's own estimate of 12,000

[timing]
max_slew_ns = 0.160                 # max transition on signal nets, first stepping

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.005, 0.035]     # hold, setup

[[timing.clock]]
name      = "clk"
modes     = ["func"]
period_ns = 1.111                   # 900 MHz core clock

[[timing.clock]]
name      = "hclk"
modes     = ["func"]
period_ns = 2.5                     # 400 MHz AHB-Lite fabric clock

[[timing.clock]]
name      = "*"
modes     = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name      = ["s_axis_est_*", "m_axis_csi_*", "csi_req_*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[limits]
ir_drop_pct = 2.0                   # share of the 3% per rail; each partition holds 1%

[power.macro_mw]
fakeram7_64x256 = 2.5

# outline of about 1.6:1, long edge north
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.55
max    = 1.65

# user-hop period scales with the complex MACs per lane: 2,600 at two, about 5,100 at one, 1,700 at three
[[goal]]
figure = "user_hop_mac_cycles"
value  = "bench_user_hop_cycles * bench_cmacs_per_lane"
max    = 5200

# outline from the partitions in one row, channels of at most 12 um and the north strip: 632.88 x 395.28 um
[[goal]]
figure = "die_area_um2"
min    = 246400.0
max    = 253900.0
