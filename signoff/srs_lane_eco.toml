# ============================================================================
# srs_lane_eco.toml : sign-off of the lane's second-stepping change order
# ============================================================================
include = "signoff/srs_lane.limits.toml"
design  = "designs/srs_lane.json"

# The change order starts from the signed-off routed database, and its
# netlist is proved equal to that database's netlist.
[files]
synth = "build/srs_lane/final.v"
odb   = "build/srs_lane_eco/final.odb"
gds   = "build/srs_lane_eco/final.gds"

[frozen]
start  = "build/srs_lane/final.odb"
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
sdc  = ["flow/sdc/srs_lane.sdc", "flow/sdc/change_order.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/srs_lane.sdc", "flow/sdc/change_order.sdc"]

[[extra_bench]]
top      = "srs_lane_tb"
files    = ["tb/unit/srs_lane_tb.v"]
plusargs = ["+test=main", "+test=ages"]

# The base netlist already holds the scan chains, so they are compared too
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "synthesis"
reason = "scan flip-flops are swapped in and chains stitched by the project's flow after synthesis"

# The lane reports its complex MAC count, a synthesis parameter, to the
# register file's CONFIG word (interface section on registers, CONFIG bits 1:0)
[[allow]]
what   = "constant_output"
names  = ["ctl_cmacs"]
reason = "ctl_cmacs carries the lane's CMAC_COUNT parameter, which is constant by design and read back through CONFIG"
