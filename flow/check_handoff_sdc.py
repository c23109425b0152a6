#!/usr/bin/env python3
"""Port slacks of the routed npe_top under its hand-off SDC against those under the sign-off SDC."""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

PORT = re.compile(r"PORT (\S+) (\S+) (\S+)$")
# lines that would tie the SDC to the sign-off command's helper
HELPER = re.compile(r"^\s*source\b|/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_tree_built", re.M)


def slack(text):
    return math.inf if text.upper() == "INF" else float(text)


def session(args, timer, sdc, log, abstracts):
    environment = {**os.environ, "CORNER": args.corner, "NETLIST": args.netlist, "SPEF": args.spef,
                   "TILE_LIB": args.tile_lib, "SDC": sdc}
    if abstracts:
        environment["TILE_LEF"] = args.tile_lef
    with open(log, "w") as handle:
        code = subprocess.run(shlex.split(timer) + ["flow/npe_top/port_slacks.tcl"], env=environment,
                              stdout=handle, stderr=subprocess.STDOUT).returncode
    slacks = {}
    done = False
    with open(log) as handle:
        for line in handle:
            line = line.rstrip()
            match = PORT.match(line)
            if match:
                slacks[match.group(1)] = (slack(match.group(2)), slack(match.group(3)))
            elif line == f"SLACKS DONE {args.corner}":
                done = True
    if code != 0 or not done:
        return None, f"the timer stopped (exit {code}), see {log}"
    return slacks, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in a plain timer, for the hand-off SDC")
    parser.add_argument("--sign-off-timer", required=True,
                        help="command that runs a Tcl script in OpenROAD, for the sign-off SDC with the abstracts")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--tile-lib", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sign-off-sdc", required=True)
    parser.add_argument("--handoff-sdc", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    args = parser.parse_args()
    args.corner = args.corner.upper()
    os.makedirs(args.work, exist_ok=True)
    name = os.path.basename(args.handoff_sdc)

    missing = [path for path in (args.netlist, args.spef, args.tile_lib, args.tile_lef, args.sign_off_sdc, args.handoff_sdc)
               if not os.path.exists(path)]
    if missing:
        print(f"HANDOFF SDC FAIL: {', '.join(missing)} missing")
        return 1
    with open(args.handoff_sdc) as handle:
        helper = HELPER.search(handle.read())
    if helper:
        print(f"HANDOFF SDC FAIL: {name} still needs the sign-off helper ('{helper.group(0).strip()}')")
        return 1

    # The sign-off SDC is read as sign-off reads it, and the hand-off SDC in a plain timer.
    stem = os.path.join(args.work, os.path.splitext(name)[0])
    jobs = [(args.sign_off_timer, args.sign_off_sdc, f"{stem}.sign_off.log", True),
            (args.timer, args.handoff_sdc, f"{stem}.handoff.log", False)]
    with ThreadPoolExecutor(max_workers=2) as pool:
        sign_off, handoff = pool.map(lambda job: session(args, *job), jobs)
    errors = [f"{label}: {error}" for label, (_, error) in (("sign-off SDC", sign_off), ("hand-off SDC", handoff)) if error]
    if errors:
        for error in errors:
            print(f"  error: {error}")
        print(f"HANDOFF SDC FAIL: {name}: no slacks")
        return 1
    sign_off, handoff = sign_off[0], handoff[0]

    misses = []
    if set(sign_off) != set(handoff):
        misses.append(f"the port lists differ: {sorted(set(sign_off) ^ set(handoff))[:5]}")
    compared = 0
    worst = 0.0
    for port in sorted(set(sign_off) & set(handoff)):
        for side, reference, value in zip(("setup", "hold"), sign_off[port], handoff[port]):
            if math.isinf(reference) or math.isinf(value):
                if reference != value:
                    misses.append(f"{port} {side}: {reference} with the sign-off SDC, {value} here")
                continue
            compared += 1
            difference = value - reference
            worst = max(worst, abs(difference))
            if abs(difference) > args.tolerance_ps:
                misses.append(f"{port} {side}: {value:.2f} ps against {reference:.2f} ps ({difference:+.2f})")
    if not compared:
        misses.append("no port has a finite slack")

    budgeted = [values for port, values in sign_off.items() if port.startswith(("det_", "ring_in", "ring_out"))]
    setup = min((values[0] for values in budgeted), default=math.nan)
    hold = min((values[1] for values in budgeted), default=math.nan)
    for line in misses[:20]:
        print(f"  miss: {line}")
    if len(misses) > 20:
        print(f"  ... and {len(misses) - 20} more")
    verdict = "FAIL" if misses else "PASS"
    print(f"HANDOFF SDC {verdict}: {name}, {compared} port slacks, at most {worst:.2f} ps from the sign-off SDC's "
          f"(limit {args.tolerance_ps:.1f}); det_ and ring ports: setup {setup:.1f} ps, hold {hold:.1f} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
