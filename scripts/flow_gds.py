#!/usr/bin/env python3
# ============================================================================
# flow_gds.py : GDS stream of a routed level through KLayout
# ============================================================================

import os
import re
import subprocess
import sys

level = os.environ["FLOW_LEVEL"]
build = os.environ["FLOW_BUILD"]
flow_home = os.environ["FLOW_HOME"]
kit = os.path.join(flow_home, "platforms", "asap7")

def_file = os.path.join(build, "final.def")
gds_file = os.path.join(build, "final.gds")
tech_file = os.path.join(build, "final.lyt")
log_file = os.path.join(build, "logs", "gds.log")

# ----------------------------------------------------------------------------
# LEF views
# ----------------------------------------------------------------------------
# Macro LEFs are those of the masters that the DEF places and the kit ships.
with open(def_file) as handle:
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", handle.read(), re.M))
macro_lefs = sorted(
    os.path.join(kit, "lef", master + ".lef")
    for master in masters
    if os.path.exists(os.path.join(kit, "lef", master + ".lef"))
)
lefs = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(kit, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % tag) for tag in ("L", "R", "SL")]
lefs += macro_lefs

# Hardened partitions come from their own runs: the routed LEF places them,
# and their final GDS is merged in. The top's change order takes the
# partitions' change orders (FLOW_PARTITION_SUFFIX _eco).
suffix = os.environ.get("FLOW_PARTITION_SUFFIX", "")
partitions = sorted(
    master for master in masters
    if os.path.exists(os.path.join("build", master + suffix, "views", master + "_routed.lef"))
)
lefs += [os.path.abspath(os.path.join("build", master + suffix, "views", master + "_routed.lef")) for master in partitions]
partition_gds = [os.path.abspath(os.path.join("build", master + suffix, "final.gds")) for master in partitions]
for path in partition_gds:
    if not os.path.exists(path):
        sys.exit("gds: partition layout %s is missing" % path)

# The .lyt names its LEFs relative to the DEF's folder. Generated against
# any other folder, the stream loses its vias with a warning only.
subprocess.run(
    [
        sys.executable, os.path.join(flow_home, "util", "generate_klayout_tech.py"),
        "--template", os.path.join(kit, "KLayout", "asap7.lyt"),
        "--output", tech_file,
        "--lef-files", *lefs,
        "--reference-dir", os.path.dirname(os.path.abspath(def_file)),
    ],
    check=True,
)

# ----------------------------------------------------------------------------
# Stream and merge
# ----------------------------------------------------------------------------
# The kit ships no layout for its fakeram macros, so they stay empty cells
# and sign-off treats them as black boxes.
cell_gds = [os.path.join(kit, "gds", "asap7sc7p5t_28_%s_220121a.gds" % tag) for tag in ("L", "R", "SL")]
cell_gds += partition_gds
environment = dict(os.environ, GDS_ALLOW_EMPTY="fakeram.*")
with open(log_file, "w") as log:
    result = subprocess.run(
        [
            "klayout", "-zz",
            "-rd", "design_name=" + level,
            "-rd", "in_def=" + def_file,
            "-rd", "in_files=" + " ".join(cell_gds),
            "-rd", "seal_file=",
            "-rd", "out_file=" + gds_file,
            "-rd", "tech_file=" + tech_file,
            "-rd", "layer_map=",
            "-r", os.path.join(flow_home, "util", "def2stream.py"),
        ],
        stdout=log,
        stderr=subprocess.STDOUT,
        env=environment,
    )

with open(log_file) as log:
    text = log.read()
problems = [line for line in text.splitlines() if "ERROR" in line or re.search(r"warning.*(via|lef)", line, re.I)]
problems = [line for line in problems if "Matches GDS_ALLOW_EMPTY" not in line]
if result.returncode != 0 or problems or not os.path.exists(gds_file):
    sys.stderr.write("gds: klayout exit %d\n%s\n" % (result.returncode, "\n".join(problems[:20])))
    sys.exit(1)
print("gds: %s from %s, %d macro LEFs, %d partitions" % (gds_file, def_file, len(macro_lefs), len(partitions)))
