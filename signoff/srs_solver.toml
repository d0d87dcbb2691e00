# ============================================================================
# srs_solver.toml : sign-off configuration of the solver partition
# ============================================================================
include = "signoff/srs_solver.limits.toml"
design  = "designs/srs_solver.json"

[files]
synth = "build/srs_solver/results/1_synth.v"
odb   = "build/srs_solver/final.odb"
gds   = "build/srs_solver/final.gds"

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
