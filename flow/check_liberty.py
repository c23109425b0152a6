#!/usr/bin/env python3
"""The top's Liberty models against flat timing of the routed design at the det_ and ring ports."""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

PORT = re.compile(r"PORT (\S+) (input|output) (\S+) (\S+) (\S+) (\S+)$")
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", re.M)
SPEF_WARNING = re.compile(r"Warning \d+: .*\.spef line \d+")
# what each port gives, from its slacks against the clock edge at the pin
QUANTITIES = {"input": ("setup", "hold"), "output": ("late clock to output", "early clock to output")}


def wrapper(netlist, path):
    """A module that places the model once, each pin on a port of its own name."""
    with open(netlist) as handle:
        text = handle.read()
    start = text.find("module npe_top")
    end = text.find("endmodule", start)
    declarations = DECLARATION.findall(text[start:end])
    if start < 0 or not declarations:
        return f"no port declarations of npe_top in {netlist}"
    names = [name for _, _, name in declarations]
    lines = [f"module npe_top_model ({', '.join(names)});"]
    lines += [f"  {direction} {width.strip() + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  npe_top u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return None


def slack(text):
    return math.inf if text.upper() == "INF" else float(text)


def figures(log, corner):
    """Port figures of a session's log, the count of parasitics lines that name nothing, and whether it ended."""
    ports = {}
    mismatches = 0
    done = False
    with open(log) as handle:
        for line in handle:
            line = line.rstrip()
            if SPEF_WARNING.match(line):
                mismatches += 1
            match = PORT.match(line)
            if match:
                name, direction, clock, period, late, early = match.groups()
                period, late, early = float(period), slack(late), slack(early)
                values = (period - late, -early) if direction == "input" else (period - late, early)
                ports[name] = (direction, clock, values)
            elif line == f"LIBERTY CHECK DONE {corner}":
                done = True
    return ports, mismatches, done


def session(args, corner, kind, environment, inputs):
    log = os.path.join(args.work, f"{kind}_{corner}.log")
    # A flat session takes minutes, so a bad-input run may take the figures of an earlier one.
    earlier = os.path.join(args.reuse_flat, f"{kind}_{corner}.log") if args.reuse_flat else None
    if (kind == "flat" and earlier and os.path.exists(earlier)
            and os.path.getmtime(earlier) > max(os.path.getmtime(item) for item in inputs)):
        print(f"  {kind} {corner}: figures of {earlier}")
        log = earlier
    else:
        with open(log, "w") as handle:
            code = subprocess.run(shlex.split(args.timer) + ["flow/check_liberty.tcl"],
                                  env={**os.environ, "CORNER": corner, **environment},
                                  stdout=handle, stderr=subprocess.STDOUT).returncode
        if code != 0:
            return None, f"{kind} {corner}: the timer stopped (exit {code}), see {log}"
    ports, mismatches, done = figures(log, corner)
    if not done:
        return None, f"{kind} {corner}: the session did not end, see {log}"
    if mismatches:
        return None, f"{kind} {corner}: {mismatches} parasitics lines name nothing in the netlists, see {log}"
    return ports, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--lib", required=True, help="the model, {corner} standing for ss or ff")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="{CORNER} or {corner} stands for the corner")
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--reuse-flat", metavar="DIR",
                        help="take the flat figures of an earlier run in DIR where they are newer than their inputs")
    args = parser.parse_args()
    corners = args.corners.split(",")
    os.makedirs(args.work, exist_ok=True)

    def path(pattern, corner):
        return pattern.format(CORNER=corner, corner=corner.lower())

    inputs = [args.top_netlist, args.tile_netlist] + [path(pattern, corner) for corner in corners
                                                      for pattern in (args.lib, args.top_spef, args.tile_spef)]
    missing = [item for item in inputs if not os.path.exists(item)]
    if missing:
        print(f"LIBERTY CHECK FAIL: {', '.join(missing)} missing")
        return 1
    wrapper_path = os.path.join(args.work, "npe_top_model.v")
    error = wrapper(args.top_netlist, wrapper_path)
    if error:
        print(f"LIBERTY CHECK FAIL: {error}")
        return 1

    # one model and one flat session for each corner
    jobs = []
    for corner in corners:
        model_inputs = {"MODEL_LIB": path(args.lib, corner), "WRAPPER": wrapper_path}
        jobs.append((corner, "model", model_inputs, list(model_inputs.values())))
        flat_inputs = {"TOP_NETLIST": args.top_netlist, "TILE_NETLIST": args.tile_netlist,
                       "TOP_SPEF": path(args.top_spef, corner), "TILE_SPEF": path(args.tile_spef, corner)}
        jobs.append((corner, "flat", flat_inputs, list(flat_inputs.values()) + ["flow/check_liberty.tcl"]))
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = dict(zip([(corner, kind) for corner, kind, _, _ in jobs],
                           pool.map(lambda job: session(args, *job), jobs)))
    errors = [error for _, error in results.values() if error]
    if errors:
        for error in errors:
            print(f"  error: {error}")
        print(f"LIBERTY CHECK FAIL: {len(errors)} of {len(jobs)} sessions gave no figures")
        return 1

    # model less flat for every port and quantity
    misses = []
    print(f"{'corner':6} {'quantity':22} {'ports':>5} {'model - flat (ps)':>18}  worst port")
    for corner in corners:
        model, flat = results[(corner, "model")][0], results[(corner, "flat")][0]
        if set(model) != set(flat):
            misses.append(f"{corner}: the port lists differ: {sorted(set(model) ^ set(flat))[:5]}")
        for direction, quantities in QUANTITIES.items():
            for index, quantity in enumerate(quantities):
                worst = None
                count = 0
                for name in sorted(set(model) & set(flat)):
                    if flat[name][0] != direction:
                        continue
                    ours, theirs = model[name][2][index], flat[name][2][index]
                    if math.isinf(ours) or math.isinf(theirs):
                        if ours != theirs:
                            misses.append(f"{corner} {name} {quantity}: {ours} in the model, {theirs} flat")
                        continue
                    count += 1
                    difference = ours - theirs
                    if worst is None or abs(difference) > abs(worst[0]):
                        worst = (difference, name)
                    if abs(difference) > args.tolerance_ps:
                        misses.append(f"{corner} {name} {quantity}: {ours:.1f} ps in the model, {theirs:.1f} ps flat "
                                      f"({difference:+.1f})")
                if worst is None:
                    misses.append(f"{corner} {quantity}: no port timed")
                    continue
                print(f"{corner:6} {quantity:22} {count:5d} {worst[0]:+18.1f}  {worst[1]}")

    for line in misses[:30]:
        print(f"  miss: {line}")
    if len(misses) > 30:
        print(f"  ... and {len(misses) - 30} more")
    verdict = "FAIL" if misses else "PASS"
    print(f"LIBERTY CHECK {verdict}: {len(misses)} port figures beyond {args.tolerance_ps:.1f} ps at {', '.join(corners)}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
