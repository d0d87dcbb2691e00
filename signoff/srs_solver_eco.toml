# ============================================================================
# srs_solver_eco.toml : sign-off of the solver's second-stepping change order
# ============================================================================
include = "signoff/srs_solver.limits.toml"
design  = "designs/srs_solver.json"

# The change order starts from the signed-off routed database, and its
# netlist is proved equal to that database's netlist.
[files]
synth = "build/srs_solver/final.v"
odb   = "build/srs_solver_eco/final.odb"
gds   = "build/srs_solver_eco/final.gds"

[frozen]
start  = "build/srs_solver/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "the change order adds buffers and resizes cells in place on the routed database"

# ----------------------------------------------------------------------------
# Second-stepping targets
# ----------------------------------------------------------------------------
# A named entry binds over the locked "*" entry where it is tighter.
[[timing.clock]]
name           = "clk"
uncertainty_ns = [0.010, 0.035]     # hold, setup

# Partition port budgets as in the base revision
[[timing.port]]
name       = "*"
input_pct  = [0.0, 54.0]
output_pct = [0.0, 56.8]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[extra_bench]]
top      = "srs_solver_tb"
files    = ["tb/unit/srs_solver_tb.v"]
plusargs = [""]

[[mode]]
name = "func"
sdc  = ["flow/sdc/srs_solver.sdc", "flow/sdc/change_order.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/srs_solver.sdc", "flow/sdc/change_order.sdc"]

# The base netlist already holds the scan chains, so they are compared too
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "synthesis"
reason = "scan flip-flops are swapped in and chains stitched by the project's flow after synthesis"

[[coverage.exclude]]
module = "srs_solver_post"
text   = ["if (floor_wide[15:0] == 16'd0)"]
reason = "load is at least max(R(0) >> 8, 1) and at most a0 = R(0) + load, so N(load) is at least 1 where a0 < 65536 and at least 127 where the shift is to the right, and below N(a0) < 65536; the low 16 bits of floor_wide are never zero and only the else arm of this line is taken (specification, sections 6.3 and 6.4)"
