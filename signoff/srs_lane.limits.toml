# Lane partition srs_lane (four copies in srs_recon)
# Statement of work, sections 2 and 3

kind = "block"
kit  = "asap7"
cells = 42000                       # twice the estimate of 21,000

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
name      = "*"
modes     = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0                   # share of the 3% per rail; the top holds 2%

[power.macro_mw]
fakeram7_64x256 = 2.5
fakeram_256x128 = 3.0

# two 64x256 hop buffers (1556.10 um2 each) and eight 256x128 estimate stores (1404.48 um2 each)
[[goal]]
figure = "macro_area_um2"
min    = 14347.0
max    = 14349.0

# outline at the 52% utilisation of the statement of work: 127.44 x 337.00 um
[[goal]]
figure = "die_area_um2"
min    = 42300.0
max    = 43600.0
