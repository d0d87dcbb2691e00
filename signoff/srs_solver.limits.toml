# Solver partition srs_solver
# Statement of work, sections 2 and 3

kind = "block"
kit  = "asap7"
cells = 40000                       # twice the estimate of 20,000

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
fakeram7_256x32 = 1.0
fakeram_256x128 = 3.0

# one 256x32 profile memory (351.12 um2) and one 256x128 factor memory (1404.48 um2)
[[goal]]
figure = "macro_area_um2"
min    = 1754.6
max    = 1756.6

# outline at the 55% utilisation of the statement of work: 60.00 x 198.72 um
[[goal]]
figure = "die_area_um2"
min    = 11750.0
max    = 12100.0
