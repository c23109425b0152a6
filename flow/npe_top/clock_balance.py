#!/usr/bin/env python3
"""Pick threshold swaps of the top's clock cells for the least flat skew.

Reads the tables that flow/npe_top/clock_balance.tcl writes for SS and FF, and writes the
swaps as Tcl for flow/npe_top/clock_eco.tcl, with the skew before and after by the tables.
"""

import argparse
import itertools
import re
import sys


def read_table(path):
    groups, swaps = {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "group" and len(fields) == 5:
                groups[fields[1]] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "swap" and len(fields) >= 4:
                inst, master, other = fields[1:4]
                moved, srams = {}, {}
                for item in fields[4:]:
                    try:
                        group, delta_late, delta_early = item.rsplit(":", 2)
                        values = (float(delta_late), float(delta_early))
                    except ValueError:
                        sys.exit(f"clock balance: unreadable move {item} in {path}")
                    if group.startswith("sram:"):
                        srams[group[5:]] = values[0]
                    else:
                        moved[group] = values
                swaps[(inst, other)] = (master, moved, srams)
            elif fields[0] != "CLOCK":
                sys.exit(f"clock balance: unreadable line in {path}: {line.strip()}")
    if not groups or not swaps:
        sys.exit(f"clock balance: {path} holds no groups or no swaps")
    for master, moved, srams in swaps.values():
        unknown = set(moved) - set(groups)
        if unknown:
            sys.exit(f"clock balance: {path} moves unknown groups {sorted(unknown)[:3]}")
    return groups, swaps


def arrivals(groups, swaps, choice):
    late = {name: values[0] for name, values in groups.items()}
    early = {name: values[1] for name, values in groups.items()}
    for inst, other in choice.items():
        for group, (delta_late, delta_early) in swaps[(inst, other)][1].items():
            late[group] += delta_late
            early[group] += delta_early
    return late, early


def skew(groups, swaps, choice):
    late, early = arrivals(groups, swaps, choice)
    return max(late.values()) - min(early.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pairs", type=int, default=30, help="best single moves tried in pairs")
    parser.add_argument("--check", help="swaps of an earlier pass, whose foretold skew these tables must repeat")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--min-gain-ps", type=float, default=0.5, help="least gain that a move must bring")
    args = parser.parse_args()

    tables = {"SS": read_table(args.slow), "FF": read_table(args.fast)}
    if set(tables["SS"][1]) != set(tables["FF"][1]) or set(tables["SS"][0]) != set(tables["FF"][0]):
        sys.exit("clock balance: the SS and FF tables name different cells or groups")

    def cost(choice):
        values = [skew(groups, swaps, choice) for groups, swaps in tables.values()]
        return (round(max(values), 2), round(sum(values), 2))

    def apply(choice, picked):
        trial = dict(choice)
        for inst, other in picked:
            if trial.get(inst) == other:
                del trial[inst]
            else:
                trial[inst] = other
        return trial

    def better(value, best):
        gain = args.min_gain_ps
        return value[0] < best[0] - gain or (abs(value[0] - best[0]) <= gain and value[1] < best[1] - gain)

    # A swap that makes an SRAM clock later at either corner is left out, since the SRAM's lead
    # on the registers covers its inputs' hold.
    moves = sorted(move for move in tables["SS"][1]
                   if all(max(swaps[move][2].values(), default=0.0) <= 0.5 for _, swaps in tables.values()))

    by_group = {}
    for move in moves:
        for group in tables["SS"][1][move][1]:
            by_group.setdefault(group, []).append(move)

    def tail_bundle(choice, side):
        """Each group at the worse corner's early (or late) extreme takes the move that lifts its
        early arrival (or lowers its late one) the most, all together."""
        corner = max(tables, key=lambda name: skew(*tables[name], choice))
        groups, swaps = tables[corner]
        late, early = arrivals(groups, swaps, choice)
        if side == "early":
            edge = min(early.values())
            tail = [group for group, value in early.items() if value <= edge + args.min_gain_ps * 5]
        else:
            edge = max(late.values())
            tail = [group for group, value in late.items() if value >= edge - args.min_gain_ps * 5]
        # a move may not push any group past the other extreme at either corner
        bounds = {}
        for name, (table_groups, table_swaps) in tables.items():
            table_late, table_early = arrivals(table_groups, table_swaps, choice)
            bounds[name] = (table_late, table_early, max(table_late.values()), min(table_early.values()))

        def keeps_bounds(move):
            for name, (table_groups, table_swaps) in tables.items():
                table_late, table_early, top, bottom = bounds[name]
                for moved, (delta_late, delta_early) in table_swaps[move][1].items():
                    if side == "early" and table_late[moved] + delta_late > top:
                        return False
                    if side == "late" and table_early[moved] + delta_early < bottom:
                        return False
            return True

        bundle = []
        index = 1 if side == "early" else 0
        sign = 1 if side == "early" else -1
        for group in tail:
            options = [move for move in by_group.get(group, [])
                       if move[0] not in choice and sign * swaps[move][1][group][index] > 0 and keeps_bounds(move)]
            if not options:
                continue
            pick = max(options, key=lambda move: sign * swaps[move][1][group][index])
            if all(pick[0] != other[0] for other in bundle):
                bundle.append(pick)
        return apply(choice, bundle) if bundle else None

    # Single moves, the best first, while one lowers the worse corner's skew, or at equal worst
    # the sum of both, by the least gain or more; then the groups at either extreme moved
    # together, since several branches may stand within a few tenths of a ps of it; then pairs
    # of the most promising single moves, since two tiles or two branches at the extremes may
    # have to move together.
    choice = {}
    best = cost(choice)
    start = best
    while True:
        scored = sorted((cost(apply(choice, [move])), move) for move in moves)
        if scored and better(scored[0][0], best):
            best, choice = scored[0][0], apply(choice, [scored[0][1]])
            continue
        bundled = [trial for trial in (tail_bundle(choice, "early"), tail_bundle(choice, "late")) if trial is not None]
        bundled = sorted((cost(trial), sorted(trial.items())) for trial in bundled)
        if bundled and better(bundled[0][0], best):
            best, choice = bundled[0][0], dict(bundled[0][1])
            continue
        found = None
        for pair in itertools.combinations([move for _, move in scored[:args.pairs]], 2):
            if pair[0][0] == pair[1][0]:
                continue
            value = cost(apply(choice, pair))
            if better(value, best) and (found is None or value < found[0]):
                found = (value, apply(choice, pair))
        if not found:
            break
        best, choice = found

    with open(args.out, "w") as handle:
        handle.write("# Generated by flow/npe_top/clock_balance.py from timing of the routed level:\n")
        for corner, (groups, swaps) in tables.items():
            handle.write(f"# {corner} skew {skew(groups, swaps, {}):.1f} ps before, "
                         f"{skew(groups, swaps, choice):.1f} ps with these swaps\n")
        handle.write("set clock_swaps {\n")
        for inst in sorted(choice):
            handle.write(f"  {{{inst}}} {choice[inst]}\n")
        handle.write("}\n")
    for corner, (groups, swaps) in tables.items():
        print(f"clock balance {corner}: skew {skew(groups, swaps, {}):.1f} ps before, "
              f"{skew(groups, swaps, choice):.1f} ps after {len(choice)} swaps")
    print(f"clock balance: worst corner {start[0]:.1f} -> {best[0]:.1f} ps")
    if args.check:
        sys.exit(check_repeat(args.check, tables, choice, args.tolerance_ps))


def check_repeat(path, tables, choice, tolerance):
    """The tables of a balanced layout must give the skew that its balance foretold, and a second
    pass on them may gain no more than the tolerance."""
    foretold = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"# (SS|FF) skew ([0-9.]+) ps before, ([0-9.]+) ps with these swaps", line)
            if found:
                foretold[found.group(1)] = float(found.group(3))
    if set(foretold) != set(tables):
        print(f"CLOCK BALANCE REPEAT FAIL: {path} foretells no skew for {sorted(set(tables) - set(foretold))}")
        return 1
    misses = []
    for corner, (groups, swaps) in tables.items():
        measured = skew(groups, swaps, {})
        second = skew(groups, swaps, choice)
        print(f"{corner}: skew {measured:.1f} ps, foretold {foretold[corner]:.1f} ps, "
              f"{second:.1f} ps after a second pass of {len(choice)} swaps")
        if abs(measured - foretold[corner]) > tolerance:
            misses.append(f"{corner} skew {measured:.1f} ps against {foretold[corner]:.1f} ps foretold")
        if measured - second > tolerance:
            misses.append(f"{corner} a second pass gains {measured - second:.1f} ps")
    for miss in misses:
        print(f"miss: {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"CLOCK BALANCE REPEAT {verdict}: within {tolerance:.1f} ps of the foretold skew, "
          f"and a second pass gains at most {tolerance:.1f} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    main()
