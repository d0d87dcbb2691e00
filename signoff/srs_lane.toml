# ============================================================================
# srs_lane.toml : sign-off configuration of the lane partition
# ============================================================================
include = "signoff/srs_lane.limits.toml"
design  = "designs/srs_lane.json"

[files]
synth = "build/srs_lane/results/1_synth.v"
odb   = "build/srs_lane/final.odb"
gds   = "build/srs_lane/final.gds"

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
