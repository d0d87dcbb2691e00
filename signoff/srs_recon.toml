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

# Hardened partitions; their views are written by their own runs
[[macro]]
name = "srs_lane"

[[macro]]
name = "srs_solver"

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
