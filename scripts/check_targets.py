#!/usr/bin/env python3
# ============================================================================
# check_targets.py : targets of every level that sign-off does not measure
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LEVELS = ["srs_lane", "srs_solver", "srs_recon"]
PARTITIONS = ["srs_lane", "srs_solver"]
TOP = "srs_recon"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
HOLD_AREA_PCT = 5.0       # hold buffers, share of standard-cell area per level
SLVT_PCT = 25.0           # SLVT cells, share of cells per level
CLOCK_SPREAD_PS = 50.0    # top clock arrivals, ungated and per clock gate, at SS
IR_RAIL_PCT = 3.0         # static drop of a partition and the top together
SLEW_REPORT_PS = 110.0    # max transition of the second stepping, counted only

# Change order of the second stepping
ECO_HOLD_AREA_PCT = 10.0  # hold buffers, share of standard-cell area per level
ECO_CHANGE_PCT = 4.0      # cells added or resized, share of the base's cells
ECO_SDC = "flow/sdc/change_order.sdc"

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]


def parse_pairs(values, what):
    pairs = {}
    for value in values or []:
        level, _, path = value.partition("=")
        if level not in LEVELS or not path:
            sys.exit(f"check_targets: --{what} takes LEVEL=PATH with LEVEL one of {', '.join(LEVELS)}")
        pairs[level] = path
    return pairs


class Report:
    def __init__(self, path):
        self.lines = []
        self.failed = 0
        self.path = path

    def item(self, name, status, text):
        line = f"{name:<30} {status:<5} {text}"
        self.lines.append(line)
        print(line, flush=True)
        if status == "FAIL":
            self.failed += 1

    def close(self):
        os.makedirs(os.path.dirname(self.path), exist_ok=True)
        with open(self.path, "w") as stream:
            stream.write("\n".join(self.lines) + "\n")


# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------
def run_figures(level, database, spef, out_dir, mode="func", corner="SS", sdc=None, clock_slew=None, threads=2,
                base=None):
    """One openroad session of scripts/target_figures.tcl; its figures, or the reason it failed."""
    tag = f"{level}_{mode}_{corner}" + ("_clock" if clock_slew is not None else "")
    figures = os.path.join(out_dir, f"{tag}.txt")
    log = os.path.join(out_dir, f"{tag}.log")
    if os.path.exists(figures):
        os.remove(figures)
    env = dict(os.environ, FLOW_LEVEL=level, FLOW_BUILD=f"build/{level}", TARGET_DB=database,
               TARGET_FIGURES=figures, TARGET_MODE=mode, TARGET_CORNER=corner, TARGET_THREADS=str(threads))
    if spef:
        env["TARGET_SPEF"] = spef
    if sdc:
        env["TARGET_SDC"] = sdc
    if base:
        env["TARGET_BASE_DB"] = base
    if clock_slew is not None:
        env["TARGET_CLOCK_SLEW"] = f"{clock_slew:g}"
    command = ["openroad", "-threads", str(threads), "-no_splash", "-exit", "-log", log,
               "scripts/target_figures.tcl"]
    try:
        subprocess.run(command, cwd=ROOT, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                       timeout=1800, check=False)
    except subprocess.TimeoutExpired:
        return None, f"openroad timed out after 30 minutes (see {log})"
    values = {}
    if os.path.exists(figures):
        with open(figures) as stream:
            for line in stream:
                key, _, value = line.strip().partition(" ")
                values[key] = value.strip()
    if values.get("complete") != "yes":
        errors = []
        if os.path.exists(log):
            with open(log) as stream:
                errors = [line.strip() for line in stream if "ERROR" in line or "Error" in line]
        reason = errors[-1] if errors else "no figures were written"
        return None, f"{reason} (see {log})"
    return values, ""


# ----------------------------------------------------------------------------
# IR drop from sign-off's reports
# ----------------------------------------------------------------------------
def rail_drops(path, level):
    """{rail: percent} from the check ir of a level's report.json, or the reason none can be read."""
    if not os.path.exists(path):
        return None, f"{path} is missing"
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return None, f"{path} cannot be read ({error})"
    if report.get("top") != level:
        return None, f"{path} is a report of {report.get('top')}, not {level}"
    check = report.get("checks", {}).get("ir")
    if not check:
        return None, f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})"
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([-0-9.eE+]+) %", item.get("text", ""))
        if not match:
            return None, f"{path}: {name} has no figure ({item.get('text', '')})"
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        return None, f"{path}: the ir check gives no rail ({check.get('status')})"
    return drops, ""


# ----------------------------------------------------------------------------
# Clock-path slew limit in the constraints
# ----------------------------------------------------------------------------
def clock_slew_limit(sdc):
    """The tightest set_max_transition -clock_path value in comma-separated SDC files, or None."""
    limits = []
    for path in sdc.split(","):
        with open(path) as stream:
            lines = stream.readlines()
        for line in lines:
            line = line.split("#", 1)[0]
            if "set_max_transition" in line and "-clock_path" in line:
                numbers = [word for word in line.split()[1:] if re.fullmatch(r"[0-9.]+", word)]
                if not numbers:
                    raise ValueError(f"{path}: the clock-path limit is not a plain number: {line.strip()}")
                limits.append(float(numbers[0]))
    return min(limits) if limits else None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Targets of every level that sign-off does not measure.")
    parser.add_argument("--stage", choices=["final", "placed"], default="final",
                        help="final: build/LEVEL/final.odb with final.spef; placed: results/5_place.odb")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=LEVELS)
    parser.add_argument("--db", action="append", metavar="LEVEL=PATH", help="database of a level")
    parser.add_argument("--spef", action="append", metavar="LEVEL=PATH", help="parasitics of a level's final database")
    parser.add_argument("--sdc", action="append", metavar="LEVEL=PATH",
                        help="constraints of a level, several files separated by commas")
    parser.add_argument("--change-order", action="store_true",
                        help="the second stepping's change order: build/LEVEL_eco, held to its own targets")
    parser.add_argument("--base", action="append", metavar="LEVEL=PATH",
                        help="database that a level's change order started from")
    parser.add_argument("--signoff", action="append", metavar="LEVEL=PATH", help="sign-off report.json of a level")
    parser.add_argument("--out", default=None, help="folder of figures and logs")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--sessions", type=int, default=1, help="openroad sessions run at once")
    args = parser.parse_args()

    os.chdir(ROOT)
    out_dir = args.out or os.path.join("build", "check_targets", args.stage + ("_eco" if args.change_order else ""))
    os.makedirs(out_dir, exist_ok=True)
    databases = parse_pairs(args.db, "db")
    spefs = parse_pairs(args.spef, "spef")
    sdcs = parse_pairs(args.sdc, "sdc")
    reports = parse_pairs(args.signoff, "signoff")
    bases = parse_pairs(args.base, "base")
    report = Report(os.path.join(out_dir, "targets.txt"))
    started = time.time()

    eco = args.change_order
    build = "{}_eco" if eco else "{}"
    for level in LEVELS:
        folder = build.format(level)
        databases.setdefault(level, f"build/{folder}/final.odb" if args.stage == "final"
                             else f"build/{folder}/results/5_place.odb")
        if args.stage == "final":
            spefs.setdefault(level, f"build/{folder}/final.spef")
        sdcs.setdefault(level, f"flow/sdc/{level}.sdc" + (f",{ECO_SDC}" if eco else ""))
        reports.setdefault(level, f"build/signoff/{folder}/report.json")
        if eco:
            bases.setdefault(level, f"build/{level}/final.odb")

    estimate = "" if args.stage == "final" else " (ESTIMATE: database before routing)"
    hold_cap = ECO_HOLD_AREA_PCT if eco else HOLD_AREA_PCT

    # Clock-path slew is measured only where a constraint limits it.
    limits = {}
    for level in args.levels:
        try:
            limits[level] = clock_slew_limit(sdcs[level])
        except (OSError, ValueError) as error:
            limits[level] = error

    # Every openroad session first, side by side when --sessions allows.
    # The items below then read their figures in a fixed order.
    sessions = {}
    for level in args.levels:
        sessions[level] = dict(level=level, database=databases[level], spef=spefs.get(level), out_dir=out_dir,
                               sdc=sdcs[level], threads=args.threads, base=bases.get(level))
        if isinstance(limits[level], float):
            for mode in MODES:
                for corner in CORNERS:
                    sessions[(level, mode, corner)] = dict(sessions[level], mode=mode, corner=corner,
                                                           clock_slew=limits[level], base=None)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.sessions)) as pool:
        futures = {key: pool.submit(run_figures, **options) for key, options in sessions.items()}
        results = {key: future.result() for key, future in futures.items()}

    # Hold buffers, SLVT share and slew, one session a level
    for level in args.levels:
        figures, reason = results[level]
        if figures is None:
            for name in ("hold_buffers", "slvt_share", "nets_over_110") + (("change_share",) if eco else ()):
                report.item(f"{name}/{level}", "FAIL", f"cannot run: {reason}")
            continue

        if eco:
            base_cells = int(figures["base_cells"])
            changed = int(figures["cells_added"]) + int(figures["cells_resized"])
            share = 100.0 * changed / base_cells if base_cells else float("nan")
            report.item(f"change_share/{level}", "pass" if base_cells and share <= ECO_CHANGE_PCT else "FAIL",
                        f"{share:.2f}% of {base_cells} base cells added or resized (at most {ECO_CHANGE_PCT:g}%): "
                        f"{figures['cells_added']} added, {figures['cells_resized']} resized, "
                        f"{figures['cells_removed']} removed, against {figures['base_database']}{estimate}")

        cell_area = float(figures["cell_area_um2"])
        hold_area = float(figures["hold_area_um2"])
        share = 100.0 * hold_area / cell_area if cell_area > 0 else float("nan")
        hold_ok = cell_area > 0 and share < hold_cap
        text = (f"{share:.2f}% of {cell_area:.0f} um2 standard-cell area (under {hold_cap:g}%), "
                f"{figures['hold_buffers']} hold buffers, {hold_area:.1f} um2{estimate}")
        if figures["hold_not_buffers"] != "none":
            text += f"; hold* instances of other masters left out: {figures['hold_not_buffers']}"
        report.item(f"hold_buffers/{level}", "pass" if hold_ok else "FAIL", text)

        cells = int(figures["cells"])
        slvt = int(figures["cells_slvt"])
        share = 100.0 * slvt / cells if cells else float("nan")
        slvt_ok = cells > 0 and share <= SLVT_PCT
        report.item(f"slvt_share/{level}", "pass" if slvt_ok else "FAIL",
                    f"{share:.1f}% of {cells} cells (at most {SLVT_PCT:g}%): LVT {figures['cells_lvt']}, "
                    f"RVT {figures['cells_rvt']}, SLVT {slvt}{estimate}")

        spreads = {key[len("clock_spread_"):-len("_ps")]: float(value) for key, value in figures.items()
                   if key.startswith("clock_spread_") and key.endswith("_ps")}
        if args.stage != "final":
            report.item(f"clock_spread/{level}", "skip", "no clock tree before routing")
        elif not spreads:
            report.item(f"clock_spread/{level}", "FAIL", "cannot run: no clock arrivals were measured")
        else:
            judged = level == TOP
            for name, spread in sorted(spreads.items()):
                what = (f"{figures['clock_spread_gates']} clock gates, worst {figures['clock_spread_gate']}"
                        if name == "gate" else f"ungated registers of {name}")
                status = ("pass" if spread <= CLOCK_SPREAD_PS else "FAIL") if judged else "info"
                report.item(f"clock_spread/{level}/{name}", status,
                            f"{spread:.1f} ps at SS over {what}" + (f" (at most {CLOCK_SPREAD_PS:g} ps)" if judged else ""))

        # A limit of the change order only; the base revision counts them.
        over = int(figures["nets_over_110"])
        status = ("pass" if over == 0 else "FAIL") if eco else "info"
        report.item(f"nets_over_110/{level}", status,
                    f"{over} signal nets over {SLEW_REPORT_PS:g} ps at SS, func, "
                    f"{figures['parasitics']} parasitics (listed in {level}_func_SS_nets_over_110.txt){estimate}")

    # IR drop of a partition and the top on each rail
    drops = {}
    for level in LEVELS:
        drops[level], reason = rail_drops(reports[level], level)
        if drops[level] is None:
            report.item(f"ir_drop/{level}", "FAIL", f"cannot run: {reason}")
        else:
            report.item(f"ir_drop/{level}", "info",
                        ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(drops[level].items())))
    for partition in PARTITIONS:
        if drops[partition] is None or drops[TOP] is None:
            report.item(f"ir_sum/{partition}+top", "FAIL", "cannot run: a level's drop is not known")
            continue
        rails = sorted(set(drops[partition]) | set(drops[TOP]))
        for rail in rails:
            if rail not in drops[partition] or rail not in drops[TOP]:
                report.item(f"ir_sum/{partition}+top/{rail}", "FAIL",
                            f"cannot run: {rail} is analysed in only one of {partition} and {TOP}")
                continue
            total = drops[partition][rail] + drops[TOP][rail]
            report.item(f"ir_sum/{partition}+top/{rail}", "pass" if total <= IR_RAIL_PCT else "FAIL",
                        f"{total:.3f}% ({partition} {drops[partition][rail]:.3f}% + {TOP} "
                        f"{drops[TOP][rail]:.3f}%, at most {IR_RAIL_PCT:g}%)")

    # Clock-path slew
    for level in args.levels:
        limit = limits[level]
        if isinstance(limit, Exception):
            report.item(f"clock_slew/{level}", "FAIL", f"cannot run: {limit}")
            continue
        if limit is None:
            report.item(f"clock_slew/{level}", "skip",
                        f"{sdcs[level]} sets no set_max_transition -clock_path, so there is no limit to measure")
            continue
        for mode in MODES:
            for corner in CORNERS:
                figures, reason = results[(level, mode, corner)]
                name = f"clock_slew/{level}/{mode}/{corner}"
                if figures is None:
                    report.item(name, "FAIL", f"cannot run: {reason}")
                    continue
                over = int(figures["clock_pins_over"])
                report.item(name, "pass" if over == 0 else "FAIL",
                            f"{over} clock-tree pins over {limit:g} ps (worst {figures['clock_worst_ps']} ps), "
                            f"{figures['parasitics']} parasitics{estimate}")

    report.item("run_time", "info", f"{time.time() - started:.0f} s")
    report.close()
    print("TARGETS " + ("FAIL" if report.failed else "PASS") + f": {report.failed} items failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
