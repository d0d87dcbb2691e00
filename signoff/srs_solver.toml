# ============================================================================
# srs_solver.toml : sign-off configuration of the solver partition
# ============================================================================
include = "signoff/srs_solver.limits.toml"
design  = "designs/srs_solver.json"

[files]
synth = "build/srs_solver/results/1_synth.v"
odb   = "build/srs_solver/final.odb"
gds   = "build/srs_solver/final.gds"

# Partition port budgets, derived in the specification, section 14: the
# outside uses 40% of the period plus the uncertainty and the capture setup,
# so inputs carry at least 54% of the period and outputs at least 56.8%.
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
sdc  = ["flow/sdc/srs_solver.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/srs_solver.sdc"]

# Scan chains are stitched after synthesis; the functional comparison and
# the bench hold the test inputs at 0
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched by the project's flow after synthesis"

# The normalised loading N(load) lies between 1 and N(a0) < 65536, so the
# floor of one LSB in its place is never taken
[[coverage.exclude]]
module = "srs_solver_post"
text   = ["if (floor_wide[15:0] == 16'd0)"]
reason = "load is at least max(R(0) >> 8, 1) and at most a0 = R(0) + load, so N(load) is at least 1 where a0 < 65536 and at least 127 where the shift is to the right, and below N(a0) < 65536; the low 16 bits of floor_wide are never zero and only the else arm of this line is taken (specification, sections 6.3 and 6.4)"
