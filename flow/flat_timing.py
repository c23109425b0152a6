#!/usr/bin/env python3
"""Flat timing of npe_top with its tiles, held to the specification's slack and clock targets."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# targets of the specification (Clock plan)
INSERTION_MAX_PS = 600.0
SKEW_MAX_PS = 100.0

LEVELS = ("npe_tile", "npe_top")
FIGURE = re.compile(r"FIGURE (\w+) (-?[0-9.]+)$")
SPEF_WARNING = re.compile(r"Warning \d+: .*\.spef line \d+")


def run(command, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def estimate_parasitics(args):
    """Placed layouts only: estimated wire parasitics of each level, written as SPEF."""
    spef = {}
    for level in LEVELS:
        path = os.path.join(args.work, f"{level}.estimated.spef")
        environment = {
            "DESIGN": level,
            "DEF": os.path.join(args.build, level, "place.def"),
            "TILE_LEF": os.path.join(args.build, "npe_tile", "views", "npe_tile.lef"),
            "SPEF": path,
        }
        log = os.path.join(args.work, f"{level}.estimate.log")
        if run(shlex.split(args.estimator) + ["flow/estimate_spef.tcl"], environment, log) != 0 or not os.path.exists(path):
            return None, f"parasitic estimation of {level} failed, see {log}"
        spef[level] = {corner: path for corner in args.corners}
    return spef, None


def session(args, mode, corner, netlists, spef):
    environment = {
        "MODE": mode,
        "CORNER": corner,
        "PARASITICS": args.stage,
        "TILE_NETLIST": netlists["npe_tile"],
        "TOP_NETLIST": netlists["npe_top"],
        "TILE_SPEF": spef["npe_tile"][corner],
        "TOP_SPEF": spef["npe_top"][corner],
    }
    log = os.path.join(args.work, f"{mode}_{corner}.log")
    code = run(shlex.split(args.timer) + ["flow/flat_timing.tcl"], environment, log)
    # A parasitics line that names no object of the netlist means that the two do not match.
    figures = {"spef_mismatches": 0}
    done = False
    with open(log) as handle:
        for line in handle:
            line = line.rstrip()
            if SPEF_WARNING.match(line):
                figures["spef_mismatches"] += 1
                continue
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = float(match.group(2))
            elif line.startswith("FIGURE"):
                return None, f"{mode} {corner}: unparsed line '{line}' in {log}"
            elif line == f"FLAT TIMING DONE {mode} {corner}":
                done = True
    if code != 0 or not done:
        return None, f"{mode} {corner}: the timer stopped (exit {code}), see {log}"
    return figures, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage", choices=["routed", "placed"])
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--estimator", help="command that runs a Tcl script in OpenROAD, for placed layouts")
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/flat_timing")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--signoff", nargs=2, metavar=("TILE_DIR", "TOP_DIR"),
                        help="the sign-off runs' output folders; by default build/signoff/LEVEL")
    parser.add_argument("--tile-spef", help="the tile's parasitics in place of the sign-off run's (any corner)")
    args = parser.parse_args()
    args.modes = args.modes.split(",")
    args.corners = args.corners.split(",")
    os.makedirs(args.work, exist_ok=True)

    # netlists and parasitics
    # After routing both come from the sign-off runs, whose SPEF is extracted from the same
    # database as their netlist. Before routing they come from the placed DEF.
    if args.stage == "routed":
        runs = dict(zip(LEVELS, args.signoff or [os.path.join(args.build, "signoff", level) for level in LEVELS]))
        netlists = {level: os.path.join(runs[level], "layout", "final.v") for level in LEVELS}
        spef = {level: {corner: os.path.join(runs[level], "parasitics", f"{corner}.spef")
                        for corner in args.corners} for level in LEVELS}
        inputs = list(netlists.values()) + [path for corners in spef.values() for path in corners.values()]
    else:
        netlists = {level: os.path.join(args.build, level, "place.v") for level in LEVELS}
        inputs = list(netlists.values()) + [os.path.join(args.build, level, "place.def") for level in LEVELS]
        if not args.estimator:
            print("FLAT TIMING FAIL: placed layouts need --estimator")
            return 1
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print(f"FLAT TIMING FAIL: {', '.join(missing)} missing")
        return 1
    if args.stage == "placed":
        spef, error = estimate_parasitics(args)
        if error:
            print(f"FLAT TIMING FAIL: {error}")
            return 1
    if args.tile_spef:
        if not os.path.exists(args.tile_spef):
            print(f"FLAT TIMING FAIL: {args.tile_spef} missing")
            return 1
        spef["npe_tile"] = {corner: args.tile_spef for corner in args.corners}

    # one session for each mode and corner, two at a time
    jobs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda job: session(args, job[0], job[1], netlists, spef), jobs))
    errors = [error for figures, error in results if error]
    if errors:
        for error in errors:
            print(f"  error: {error}")
        print(f"FLAT TIMING FAIL: {len(errors)} of {len(jobs)} sessions gave no figures")
        return 1

    wanted = ["unannotated_drivers", "partially_annotated_drivers", "setup_wns_ps", "setup_crossing_wns_ps",
              "hold_wns_ps", "hold_crossing_wns_ps", "clk_flops", "clk_insertion_ps", "clk_skew_ps"]
    misses = []
    print(f"{'mode':6} {'corner':6} {'setup':>9} {'crossing':>9} {'hold':>9} {'crossing':>9} "
          f"{'insertion':>10} {'skew':>9} {'flops':>7}")
    for (mode, corner), (figures, _) in zip(jobs, results):
        absent = [name for name in wanted if name not in figures]
        if absent:
            misses.append(f"{mode} {corner}: no figure for {', '.join(absent)}")
            continue
        print(f"{mode:6} {corner:6} {figures['setup_wns_ps']:9.1f} {figures['setup_crossing_wns_ps']:9.1f} "
              f"{figures['hold_wns_ps']:9.1f} {figures['hold_crossing_wns_ps']:9.1f} "
              f"{figures['clk_insertion_ps']:10.1f} {figures['clk_skew_ps']:9.1f} {figures['clk_flops']:7.0f}")
        where = f"{mode} {corner}"
        if figures["spef_mismatches"]:
            misses.append(f"{where}: {figures['spef_mismatches']:.0f} parasitics lines name nothing in the netlists")
        if figures["unannotated_drivers"] or figures["partially_annotated_drivers"]:
            misses.append(f"{where}: {figures['unannotated_drivers']:.0f} loaded drivers unannotated, "
                          f"{figures['partially_annotated_drivers']:.0f} partially")
        for name in ("setup_wns_ps", "setup_crossing_wns_ps", "hold_wns_ps", "hold_crossing_wns_ps"):
            if figures[name] < 0:
                misses.append(f"{where}: {name} {figures[name]:.1f} ps")
        if figures["clk_insertion_ps"] > INSERTION_MAX_PS:
            misses.append(f"{where}: clk insertion {figures['clk_insertion_ps']:.1f} ps above {INSERTION_MAX_PS:.0f}")
        if figures["clk_skew_ps"] > SKEW_MAX_PS:
            misses.append(f"{where}: clk skew {figures['clk_skew_ps']:.1f} ps above {SKEW_MAX_PS:.0f}")

    for line in misses:
        print(f"  miss: {line}")
    if args.stage == "placed":
        source = "placed layouts, estimated parasitics, ideal clocks for slack and no clock tree yet"
    else:
        source = "routed layouts, extracted parasitics, propagated clocks"
    worst = {name: min((figures[name] for figures, _ in results if name in figures), default=float("nan"))
             for name in ("setup_wns_ps", "setup_crossing_wns_ps", "hold_wns_ps", "hold_crossing_wns_ps")}
    largest = {name: max((figures[name] for figures, _ in results if name in figures), default=float("nan"))
               for name in ("clk_insertion_ps", "clk_skew_ps")}
    verdict = "FAIL" if misses else "PASS"
    print(f"FLAT TIMING {verdict}: {source}; setup {worst['setup_wns_ps']:.1f} "
          f"(crossing {worst['setup_crossing_wns_ps']:.1f}), hold {worst['hold_wns_ps']:.1f} "
          f"(crossing {worst['hold_crossing_wns_ps']:.1f}), insertion {largest['clk_insertion_ps']:.1f}, "
          f"skew {largest['clk_skew_ps']:.1f} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
