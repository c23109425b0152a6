#!/usr/bin/env python3
"""Holds a level's cells to the specification's SLVT and hold-buffer shares."""

import argparse
import os
import re
import sys

from check_floorplan import KIT, read_lef_cells

# targets of the specification (Targets)
SLVT_MAX_SHARE = 0.35
HOLD_AREA_BELOW = 0.08

# Names that the flow's hold steps give the cells they insert, each with a number: hold repair
# (also where setup repair mends the hold that its own moves break), one buffer at each end
# within the hold margin, and the delay line ahead of the first register of a top chain. All of
# them are plain or hold buffers.
HOLD_NAMES = {
    "hold repair": re.compile(r"hold\d+"),
    "ends within the margin": re.compile(r"hold_narrow\d+"),
    "scan input delay": re.compile(r"scan_delay\d+"),
}
HOLD_MASTER = re.compile(r"(BUF|HB)\w+_ASAP7_75t_\w+")

# physical cells, outside both shares
PHYSICAL_MASTER = re.compile(r"(TAPCELL|FILLER|DECAP)\w*")


def read_components(path):
    """Instance and master of every component; an entry that doesn't parse is returned apart."""
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not header:
        return None, None, ["no COMPONENTS section"]
    declared = int(header.group(1))
    components = []
    unparsed = []
    for entry in header.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.fullmatch(r"-\s+(\S+)\s+(\S+)(\s+\+.*)?", entry, re.S)
        if match:
            components.append((match.group(1), match.group(2)))
        else:
            unparsed.append(entry[:80])
    if len(components) != declared:
        unparsed.append(f"{len(components)} components read, the section declares {declared}")
    return components, declared, unparsed


def hold_kind(instance):
    for kind, pattern in HOLD_NAMES.items():
        if pattern.fullmatch(instance):
            return kind
    return None


def some(names):
    names = sorted(names)
    return ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["npe_tile", "npe_top"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF (the tile's abstract at the top)")
    parser.add_argument("--hold-record", help="the flow's list of cells that its hold steps added")
    args = parser.parse_args()

    lefs = [f"{KIT}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [f"{KIT}/lef/fakeram_256x64.lef", f"{KIT}/lef/fakeram7_64x256.lef"] + args.lef
    for path in [args.def_file] + lefs + ([args.hold_record] if args.hold_record else []):
        if not os.path.exists(path):
            print(f"SHARES FAIL: {path} is missing")
            return 1
    sizes, classes, _ = read_lef_cells(lefs)
    components, declared, unparsed = read_components(args.def_file)
    if unparsed:
        for line in unparsed[:5]:
            print(f"  unread: {line}")
        print(f"SHARES FAIL: {args.level}, {len(unparsed)} entries of {args.def_file} not read")
        return 1

    # cells and their area
    misses = []
    cells = 0
    slvt = 0
    area = 0.0
    hold_cells = 0
    hold_area = 0.0
    hold_by_kind = dict.fromkeys(HOLD_NAMES, 0)
    named = set()
    counted = set()
    spares = 0
    unknown = set()
    for instance, master in components:
        if master not in sizes:
            unknown.add(master)
            continue
        if classes.get(master, "").startswith("BLOCK") or PHYSICAL_MASTER.fullmatch(master):
            continue
        # Spare cells stay out of both shares, so that they do not dilute them.
        if instance.startswith("spare_"):
            spares += 1
            continue
        width, height = sizes[master]
        name = instance.replace("\\", "")
        counted.add(name)
        cells += 1
        area += width * height
        if master.endswith("_SL"):
            slvt += 1
        kind = hold_kind(name)
        if kind:
            if not HOLD_MASTER.fullmatch(master):
                misses.append(f"{instance} is named as a hold buffer but is a {master}")
            named.add(name)
            hold_by_kind[kind] += 1
            hold_cells += 1
            hold_area += width * height
    if unknown:
        print(f"SHARES FAIL: {args.level}, no LEF for {sorted(unknown)[:5]}")
        return 1
    if not cells:
        print(f"SHARES FAIL: {args.level}, no standard cell in {args.def_file}")
        return 1

    # The cells that the flow recorded from its hold steps, where still placed, and the cells
    # counted by name must be the same.
    if args.hold_record:
        with open(args.hold_record) as handle:
            recorded = {line.strip().replace("\\", "") for line in handle if line.strip()}
        kept = recorded & counted
        unnamed = kept - named
        unrecorded = named - recorded
        if unnamed:
            misses.append(f"recorded from hold steps, without a hold cell name: {len(unnamed)} ({some(unnamed)})")
        if unrecorded:
            misses.append(f"named as hold cells, recorded by no hold step: {len(unrecorded)} ({some(unrecorded)})")
        print(f"hold record: {len(recorded)} cells, {len(kept)} still placed, {len(named)} named as hold cells")
    elif named:
        misses.append(f"named as hold cells, with no hold record given: {len(named)} ({some(named)})")
    else:
        print("hold record: none given, and no cell is named as a hold cell")

    slvt_share = slvt / cells
    hold_share = hold_area / area
    if slvt_share > SLVT_MAX_SHARE:
        misses.append(f"SLVT share {100 * slvt_share:.2f}% above {100 * SLVT_MAX_SHARE:.0f}%")
    if hold_share >= HOLD_AREA_BELOW:
        misses.append(f"hold buffer share {100 * hold_share:.2f}% of cell area, not under {100 * HOLD_AREA_BELOW:.0f}%")

    print(f"cells: {cells}, cell area {area:.1f} um2 (taps, fill, decaps, macros and {spares} spares aside)")
    print(f"slvt: {slvt} cells, {100 * slvt_share:.2f}% of cells")
    kinds = ", ".join(f"{kind} {count}" for kind, count in hold_by_kind.items())
    print(f"hold buffers: {hold_cells} cells ({kinds}), {hold_area:.1f} um2, {100 * hold_share:.2f}% of cell area")
    for line in misses:
        print(f"  miss: {line}")
    verdict = "FAIL" if misses else "PASS"
    print(f"SHARES {verdict}: {args.level} {args.def_file}, SLVT {100 * slvt_share:.2f}% (at most 35%), "
          f"hold buffers {100 * hold_share:.2f}% (under 8%)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
