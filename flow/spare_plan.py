#!/usr/bin/env python3
"""Lays out a level's spare-cell groups on free sites of its rows and writes their planned sites."""

import argparse
import re
import sys

from check_floorplan import KIT

# group kinds: cells of one group, tie cells apart
# A unit group serves fixes of up to ten gates beside a control unit, a spread group smaller
# fixes elsewhere. AO22 with one of the inverters stands in for a 2:1 mux, which the library
# lacks; BUFx12f drives a wide fan-out; SDFHx1 is the design's scan flop. A bus group gates
# the fields of a whole output lane, as release 1.3's change did at the tap bus. A field group is
# a spread group without flops, for the open rows away from the registers, where a flop would
# need a leaf of its own on the tree.
KINDS = {
    "unit": [("sdff", "SDFHx1", 4), ("buf", "BUFx12f", 1), ("ao22", "AO22x1", 2), ("aoi21", "AOI21x1", 2),
             ("oai21", "OAI21x1", 2), ("nand2", "NAND2x1", 3), ("nor2", "NOR2x1", 3), ("and2", "AND2x2", 2),
             ("or2", "OR2x2", 2), ("inv", "INVx2", 4)],
    "bus": [("and2", "AND2x2", 28), ("buf", "BUFx12f", 1), ("or2", "OR2x2", 2), ("nand2", "NAND2x1", 2),
            ("inv", "INVx2", 2)],
    "field": [("ao22", "AO22x1", 1), ("aoi21", "AOI21x1", 1), ("oai21", "OAI21x1", 1), ("nand2", "NAND2x1", 2),
              ("nor2", "NOR2x1", 2), ("and2", "AND2x2", 1), ("or2", "OR2x2", 1), ("inv", "INVx2", 2)],
    "spread": [("sdff", "SDFHx1", 2), ("ao22", "AO22x1", 1), ("aoi21", "AOI21x1", 1), ("oai21", "OAI21x1", 1),
               ("nand2", "NAND2x1", 2), ("nor2", "NOR2x1", 2), ("and2", "AND2x2", 1), ("or2", "OR2x2", 1),
               ("inv", "INVx2", 2)],
}
TIES = [("tiehi", "TIEHIx1"), ("tielo", "TIELOx1")]
VT = "_ASAP7_75t_R"
SITE = 0.054
ROW = 0.270
# a group's cells stand within this many um of its anchor across the rows, and along them
ROW_REACH_UM = 3.0
SPAN_UM = 12.0


def read_widths():
    widths = {}
    name = None
    with open(f"{KIT}/lef/asap7sc7p5t_28_R_1x_220121a.lef") as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                widths[name] = float(words[1])
    return widths


def read_floor(path, widths_of):
    """Rows and the sites that fixed cells and macros hold, from a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = {}
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, orient, count, step = match.groups()
        first = round(int(x) / units / SITE)
        row = round(int(y) / units / ROW * 1000) / 1000
        rows.setdefault(row, {"orient": orient, "free": set()})["free"].update(range(first, first + int(count)))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    blocked = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ FIXED \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match and not match.group(1).startswith("spare_"):
            blocked.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    for master, x, y in blocked:
        if master not in widths_of:
            continue
        row = round(y / ROW * 1000) / 1000
        first = round(x / SITE)
        if row in rows:
            rows[row]["free"].difference_update(range(first, first + round(widths_of[master] / SITE)))
    return rows


def place_group(rows, anchor, cells, widths, height_rows):
    """Cells in about height_rows rows, each on the free sites nearest the anchor; narrow rows
    (between macros, or cut by taps) take fewer cells, and the next rows the rest."""
    ax, ay = anchor
    remaining = list(cells)
    placed = []
    target = sum(round(widths[master] / SITE) for _, master in cells) / height_rows
    centre = round(ax / SITE)
    for reach in (ROW_REACH_UM, 2 * ROW_REACH_UM):
        order = sorted((row for row in rows if abs(row * ROW + ROW / 2 - ay) <= reach),
                       key=lambda row: abs(row * ROW + ROW / 2 - ay))
        for row in order:
            free = rows[row]["free"]
            used = 0
            while remaining and used < target:
                name, master = remaining[0]
                need = round(widths[master] / SITE)
                site = None
                for offset in range(0, round(SPAN_UM / SITE)):
                    for candidate in (centre + offset - need // 2, centre - offset - need // 2):
                        if all(position in free for position in range(candidate, candidate + need)):
                            site = candidate
                            break
                    if site is not None:
                        break
                if site is None:
                    break
                free.difference_update(range(site, site + need))
                placed.append((name, master, round(site * SITE, 3), round(row * ROW, 3), rows[row]["orient"]))
                remaining.pop(0)
                used += need
            if not remaining:
                return placed
    raise SystemExit(f"spare plan: no room near {anchor} for {len(remaining)} cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("groups", help="the level's group list")
    parser.add_argument("def_file", help="a DEF of the level's floorplan (rows, taps, macros)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    widths = read_widths()
    rows = read_floor(args.def_file, widths)

    groups = []
    grids = []
    dropped = []
    with open(args.groups) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "grid":
                grids.append([words[1], words[2]] + [float(value) for value in words[3:8]])
            else:
                clock = words[4] if len(words) > 4 else "clk"
                groups.append((words[0], words[1], float(words[2]), float(words[3]), clock))
    for area, kind, x0, y0, x1, y1, pitch in grids:
        # spread groups on a grid over an area, where the rows leave room
        columns = max(1, round((x1 - x0) / pitch))
        lines = max(1, round((y1 - y0) / pitch))
        for line in range(lines):
            for column in range(columns):
                x = x0 + (column + 0.5) * (x1 - x0) / columns
                y = y0 + (line + 0.5) * (y1 - y0) / lines
                near = [r for r in rows if abs(r * ROW - y) < 1.5 and round(x / SITE) in rows[r]["free"]]
                if near:
                    groups.append((f"{area}{line}_{column}", kind, x, y, "clk"))
                else:
                    dropped.append(f"{area}{line}_{column} ({x:.1f}, {y:.1f})")

    out = [f"# generated by flow/spare_plan.py from {args.groups} and the level's rows and taps; do not edit",
           "# name master x_um y_um orient group kind clock"]
    for group, kind, x, y, clock in groups:
        cells = [(f"spare_{group}_{label}{index}", master + VT)
                 for label, master, count in KINDS[kind] for index in range(count)]
        cells += [(f"spare_{group}_{label}", master + VT) for label, master in TIES]
        for name, master, px, py, orient in place_group(rows, (x, y), cells, widths, 2):
            out.append(f"{name} {master} {px:.3f} {py:.3f} {orient} {group} {kind} {clock}")
    out += [f"# left out, on a macro or without rows: {point}" for point in dropped]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"spare plan: {len(groups)} groups, {len(out) - 2 - len(dropped)} cells -> {args.out}")
    if dropped:
        print(f"spare plan: grid points on a macro or without rows, left out: {', '.join(dropped)}")


if __name__ == "__main__":
    sys.exit(main())
