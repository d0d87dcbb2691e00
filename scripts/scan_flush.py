#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : scan chain flush simulation of layout netlists
# ============================================================================

import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MAX_LENGTH = 600

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Each level's chains sit on these bits of its own scan ports. The top passes
# the partition chains through its bits 0 to 71, so its expected lengths come
# from three reports.
OWN_BITS = {
    "srs_lane":   list(range(16)),
    "srs_solver": list(range(8)),
    "srs_recon":  list(range(72, 88)),
}

LEVELS = {
    "srs_lane": {
        "bench":  "scan_flush_lane_tb",
        "chains": 16,
        "parts":  [("srs_lane", 0)],
    },
    "srs_solver": {
        "bench":  "scan_flush_solver_tb",
        "chains": 8,
        "parts":  [("srs_solver", 0)],
    },
    "srs_recon": {
        "bench":  "scan_flush_recon_tb",
        "chains": 88,
        "config": "tb/scan/scan_flush.vlt",
        "parts":  [("srs_lane", 0), ("srs_lane", 16), ("srs_lane", 32), ("srs_lane", 48),
                   ("srs_solver", 64), ("srs_recon", 0)],
    },
}

BENCH_FILES = ["tb/scan/scan_flush_tester.v", "tb/scan/scan_en_monitor.v", "tb/scan/ICGx1_ASAP7_75t_R.v"]

# Zero, one and random starts stand in for X, which Verilator does not model:
# a value that the flush does not set shows as a mismatch in at least one.
STARTS = [
    ("zeros",  ["+verilator+rand+reset+0", "+seed=1"]),
    ("ones",   ["+verilator+rand+reset+1", "+seed=2"]),
    ("random", ["+verilator+rand+reset+2", "+verilator+seed+5", "+seed=3"]),
]

# The tree's group delay buffers and the nets they drive share their names,
# which Verilator refuses in one module. Such nets are renamed in memory, as
# the finish stage does for the hand-off netlist.
NETLIST_TCL = """\
read_db {odb}
set block [ord::get_db_block]
foreach net [$block getNets] {{
    set name [$net getName]
    if {{[$block findInst $name] eq "NULL"}} continue
    set new_name ${{name}}_net
    while {{[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"}} {{
        append new_name _
    }}
    $net rename $new_name
}}
set physical {{}}
foreach inst [[ord::get_db_block] getInsts] {{
    set master [$inst getMaster]
    if {{[$master getType] in {{CORE_SPACER CORE_WELLTAP}}}} {{
        lappend physical [$master getName]
    }}
}}
write_verilog -remove_cells [lsort -unique $physical] {netlist}
"""

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


class FlushError(Exception):
    pass


def relative(path):
    return os.path.relpath(path, ROOT)


def run_tool(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise FlushError(f"{command[0]} timed out after {timeout} s, see {relative(log)}")
        except FileNotFoundError:
            raise FlushError(f"{command[0]} is not installed")
    return result.returncode


def pairs(values, what):
    table = {}
    for value in values:
        if "=" not in value:
            raise FlushError(f"--{what} takes LEVEL=FILE, got {value}")
        level, path = value.split("=", 1)
        if level not in OWN_BITS:
            raise FlushError(f"--{what}: unknown level {level}")
        table[level] = os.path.abspath(path)
    return table


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def write_netlist(level, stage):
    odb = os.path.join(ROOT, "build", level, "results", f"{stage}.odb")
    if not os.path.isfile(odb):
        raise FlushError(f"no database {relative(odb)}")
    folder = os.path.join(ROOT, "build", "scan", level)
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "netlist.v")
    partial = f"{netlist}.{os.getpid()}"
    script = os.path.join(folder, f"netlist.{os.getpid()}.tcl")
    with open(script, "w") as handle:
        handle.write(NETLIST_TCL.format(odb=odb, netlist=partial))
    log = os.path.join(folder, "netlist.log")
    status = run_tool(["openroad", "-no_splash", "-exit", script], log, 300)
    os.remove(script)
    if status != 0 or not os.path.isfile(partial):
        raise FlushError(f"openroad could not write the netlist of {level}, see {relative(log)}")

    # The top and its partitions may be written by runs in parallel
    os.replace(partial, netlist)
    return netlist


def netlist_contents(path):
    if not os.path.isfile(path):
        raise FlushError(f"no netlist {relative(path)}")
    modules = set()
    masters = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                modules.add(line.split()[1].split("(")[0])
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return modules, masters


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def cell_models(work):
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("SEQ", "AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(KIT, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if not found:
                raise FlushError(f"no {group} {vt} Liberty in {KIT}")
            libraries.append(found[-1])
    models = os.path.join(work, "asap7_cells.v")
    script = os.path.join(work, "asap7_cells.ys")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -ignore_miss_func {library}\n")
        handle.write("opt_clean -purge\n")
        handle.write(f"write_verilog -noattr {models}\n")
    log = os.path.join(work, "asap7_cells.log")
    if run_tool(["yosys", "-q", "-s", script], log, 300) != 0 or not os.path.isfile(models):
        raise FlushError(f"yosys could not write the cell models, see {relative(log)}")
    return models


def module_names(path):
    with open(path) as handle:
        return {match.group(1) for match in re.finditer(r"^\s*module\s+(\w+)", handle.read(), re.M)}


# ----------------------------------------------------------------------------
# Stitch reports
# ----------------------------------------------------------------------------
def read_report(level, path):
    if not os.path.isfile(path):
        raise FlushError(f"no scan chain report {relative(path)}")
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].split() or lines[0].split()[0] != "chain":
        raise FlushError(f"{relative(path)} has no chain table")
    for line in lines[1:]:
        if not line.strip():
            continue
        match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s", line)
        if not match:
            raise FlushError(f"{relative(path)}: unreadable line: {line}")
        bit, domain, flops = int(match.group(1)), match.group(2), int(match.group(3))
        if bit in chains:
            raise FlushError(f"{relative(path)}: scan pair {bit} listed twice")
        chains[bit] = (domain, flops)
    if sorted(chains) != OWN_BITS[level]:
        raise FlushError(f"{relative(path)} lists scan pairs {sorted(chains)}, {level} has "
                         f"{OWN_BITS[level][0]} to {OWN_BITS[level][-1]}")
    for bit, (domain, flops) in chains.items():
        if not 1 <= flops <= MAX_LENGTH:
            raise FlushError(f"{relative(path)}: chain {bit} holds {flops} flip-flops, the limit is {MAX_LENGTH}")
    return chains


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def content_stamp(command, files):
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()


def build(level, work, sources, jobs):
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", LEVELS[level]["bench"], "--Mdir", objects, "-o", "sim"] + sources
    stamp = content_stamp(command, sources)
    stamp_file = os.path.join(objects, "stamp")
    simulator = os.path.join(objects, "sim")
    if os.path.isfile(simulator) and os.path.isfile(stamp_file):
        with open(stamp_file) as handle:
            if handle.read().strip() == stamp:
                return simulator, 0.0
    start = time.time()
    log = os.path.join(work, "build.log")
    if run_tool(command, log, 1800) != 0 or not os.path.isfile(simulator):
        raise FlushError(f"verilator failed, see {relative(log)}")
    with open(stamp_file, "w") as handle:
        handle.write(stamp + "\n")
    return simulator, time.time() - start


def simulate(simulator, work, name, plusargs):
    log = os.path.join(work, f"run_{name}.log")
    start = time.time()
    status = run_tool([simulator] + plusargs, log, 600)
    seconds = time.time() - start
    with open(log) as handle:
        lines = handle.read().splitlines()
    failures = [line for line in lines if "FAIL" in line or line.lstrip().startswith("scan_out[")]
    verdicts = [line for line in lines if line.startswith("SCAN FLUSH PASS")]
    passed = status == 0 and not failures and len(verdicts) == 1
    return passed, seconds, verdicts + failures, log


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level's netlist.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--stage", default="5_place", help="database under build/LEVEL/results that gives the netlists")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="use this netlist for LEVEL instead of writing one")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FILE",
                        help="stitch report of LEVEL (default build/LEVEL/reports/scan_chains.txt)")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for every run")
    parser.add_argument("--work", help="work folder (default build/scan/LEVEL)")
    parser.add_argument("--jobs", type=int, default=3, help="Verilator build jobs")
    args = parser.parse_args()

    level = args.level
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "scan", level))
    os.makedirs(work, exist_ok=True)
    given_netlists = pairs(args.netlist, "netlist")
    given_reports = pairs(args.report, "report")
    start = time.time()

    # Netlists of the level and of every partition it holds
    netlists = {}
    for part, _ in LEVELS[level]["parts"]:
        if part in netlists:
            continue
        netlists[part] = given_netlists.get(part) or write_netlist(part, args.stage)

    # Expected length of every chain, in scan port order
    reports = {}
    for part in netlists:
        path = given_reports.get(part, os.path.join(ROOT, "build", part, "reports", "scan_chains.txt"))
        reports[part] = read_report(part, path)
    lengths = [0] * LEVELS[level]["chains"]
    for part, offset in LEVELS[level]["parts"]:
        for bit, (domain, flops) in reports[part].items():
            lengths[offset + bit] = flops

    # Every flip-flop sits on some chain, and every cell has a model
    cells = cell_models(work)
    memory_models = sorted(glob.glob(os.path.join(ROOT, "rtl", "models", "*.v")))
    known = module_names(cells) | module_names(os.path.join(ROOT, "tb", "scan", "ICGx1_ASAP7_75t_R.v"))
    for model in memory_models:
        known |= module_names(model)
    contents = {part: netlist_contents(path) for part, path in netlists.items()}
    for modules, _ in contents.values():
        known |= modules
    for part, (modules, masters) in contents.items():
        path = relative(netlists[part])
        if part not in modules:
            raise FlushError(f"{path} does not define {part}")
        missing = sorted(master for master in masters if master not in known)
        if missing:
            raise FlushError(f"{path}: no model for {', '.join(missing)}")
        flops = sum(count for master, count in masters.items() if master.startswith("SDF"))
        plain = sum(count for master, count in masters.items() if re.match(r"^(DFF|DHL|DLL|ASYNC)", master))
        chained = sum(flops for _, flops in reports[part].values())
        print(f"{part}: {path}, {flops} scan flip-flops, {chained} on its chains")
        if plain:
            raise FlushError(f"{path} holds {plain} flip-flops or latches outside the chains")
        if flops != chained:
            raise FlushError(f"{path} holds {flops} scan flip-flops, its chains {chained}")

    lengths_file = os.path.join(work, "lengths.hex")
    with open(lengths_file, "w") as handle:
        for length in lengths:
            handle.write(f"{length:x}\n")
    print(f"{level}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flip-flops")
    setup_seconds = time.time() - start

    sources = [os.path.join(ROOT, path) for path in [LEVELS[level].get("config")] + BENCH_FILES if path]
    sources += [os.path.join(ROOT, "tb", "scan", LEVELS[level]["bench"] + ".v"), cells] + memory_models
    sources += list(netlists.values())
    simulator, build_seconds = build(level, work, sources, args.jobs)
    print(f"setup {setup_seconds:.1f} s, build {build_seconds:.1f} s" + (" (unchanged)" if build_seconds == 0 else ""))

    verdict = True
    for name, plusargs in STARTS:
        passed, seconds, lines, log = simulate(simulator, work, name, [f"+lengths={lengths_file}"] + plusargs + args.plusarg)
        print(f"start {name}: {'PASS' if passed else 'FAIL'} in {seconds:.1f} s, {relative(log)}")
        for line in lines[:24]:
            print(f"    {line}")
        verdict = verdict and passed
    print(f"SCAN FLUSH {'PASS' if verdict else 'FAIL'} {level} in {time.time() - start:.0f} s")
    return 0 if verdict else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except FlushError as error:
        print(f"SCAN FLUSH FAIL: {error}")
        sys.exit(1)
