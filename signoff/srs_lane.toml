# ============================================================================
# srs_lane.toml : sign-off configuration of the lane partition
# ============================================================================
include = "signoff/srs_lane.limits.toml"
design  = "designs/srs_lane.json"

[files]
synth = "build/srs_lane/results/1_synth.v"
odb   = "build/srs_lane/final.odb"
gds   = "build/srs_lane/final.gds"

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
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc  = ["flow/sdc/srs_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/srs_lane.sdc"]

[[extra_bench]]
top      = "srs_lane_tb"
files    = ["tb/unit/srs_lane_tb.v"]
plusargs = ["+test=main", "+test=ages"]

# Scan chains are stitched after synthesis; the functional comparison and
# the bench hold the test inputs at 0
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched by the project's flow after synthesis"

# The lane reports its complex MAC count, a synthesis parameter, to the
# register file's CONFIG word (interface section on registers, CONFIG bits 1:0)
[[allow]]
what   = "constant_output"
names  = ["ctl_cmacs"]
reason = "ctl_cmacs carries the lane's CMAC_COUNT parameter, which is constant by design and read back through CONFIG"
