#!/usr/bin/env python3
"""Finds a level's planned spare cells at their sites, tied and unloaded, and reports their spread."""

import argparse
import collections
import math
import os
import re
import sys

from check_floorplan import KIT, core_box, read_def, unescape

# targets of the specification (Spare cells)
AREA_SHARE_MIN = {"npe_tile": 0.01, "npe_top": 0.02}
FLOP_DISTANCE_MAX_UM = {"npe_tile": 15.0, "npe_top": 60.0}
TIE_MASTERS = ("TIEHI", "TIELO")


def read_pins(paths):
    """Size and pin directions of every cell."""
    sizes = {}
    pins = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    pins[name] = {}
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    pins[name][pin] = words[1]
                elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[name].pop(pin, None)
                    pin = None
                elif name and pin and words[:2] == ["END", pin]:
                    pin = None
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes, pins


def read_plan(path):
    plan = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, master, x, y, orient, group, kind, clock = line.split()
            plan[name] = {"master": master, "x": float(x), "y": float(y), "orient": orient, "group": group, "kind": kind,
                          "clock": clock}
    return plan


def region_of(group, kind):
    return group if kind == "unit" else group.rstrip("0123456789_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["npe_tile", "npe_top"])
    parser.add_argument("def_file")
    parser.add_argument("plan", help="the level's planned spare sites")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF (the tile's abstract at the top)")
    parser.add_argument("--used", help="spares that a change has put to use, one name a line; they must keep their "
                                       "sites but may be wired")
    args = parser.parse_args()

    lefs = [f"{KIT}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [f"{KIT}/lef/fakeram_256x64.lef", f"{KIT}/lef/fakeram7_64x256.lef"] + args.lef
    for path in [args.def_file, args.plan] + lefs + ([args.used] if args.used else []):
        if not os.path.exists(path):
            print(f"SPARES FAIL: {path} is missing")
            return 1

    sizes, pins = read_pins(lefs)
    plan = read_plan(args.plan)
    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.split("#")[0].strip() for line in handle} - {""}
    design = read_def(args.def_file)
    components = {unescape(name): value for name, value in design["components"].items()}
    misses = []

    if not plan:
        misses.append("the plan lists no spare")

    # nets of every pin
    net_of = {}
    users = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            instance = unescape(instance)
            net_of[(instance, pin)] = net
            users[net].append((instance, pin))

    def clock_source(net):
        """The port that a clock net comes from through buffers and inverters, or why not."""
        for _ in range(64):
            ports = [pin for instance, pin in users.get(net, []) if instance == "PIN"]
            if ports:
                return unescape(ports[0])
            drivers = driver_of(net)
            if len(drivers) != 1:
                return f"a net with {len(drivers)} drivers"
            master = components[drivers[0]][0]
            if not re.match(r"(BUF|INV|HB)", master):
                return f"{drivers[0]} ({master})"
            net = net_of.get((drivers[0], "A"))
            if net is None:
                return f"{drivers[0]} without an input"
        return "a chain of over 64 buffers"

    def driver_of(net):
        found = []
        for instance, pin in users[net]:
            if instance == "PIN":
                continue
            master = components[instance][0]
            if pins.get(master, {}).get(pin) == "OUTPUT":
                found.append(instance)
        return found

    # Once the tree is built, a spare flop hangs on one of its leaves.
    tree_built = any(name.startswith("clkbuf_") for name in components)

    # placement and connections of every planned spare
    for name, cell in sorted(plan.items()):
        if name not in components:
            misses.append(f"{name}: not in the layout")
            continue
        master, location = components[name]
        if master != cell["master"]:
            misses.append(f"{name}: {master}, planned {cell['master']}")
        if location is None:
            misses.append(f"{name}: not placed")
            continue
        x, y, orient, status = location
        if abs(x - cell["x"]) > 0.0005 or abs(y - cell["y"]) > 0.0005 or orient != cell["orient"]:
            misses.append(f"{name}: at ({x:.3f}, {y:.3f}) {orient}, planned ({cell['x']:.3f}, {cell['y']:.3f}) {cell['orient']}")
        if status != "FIXED":
            misses.append(f"{name}: {status}, not FIXED")
        is_tie = master.startswith(TIE_MASTERS)
        if name in used:
            continue
        for pin, direction in pins.get(master, {}).items():
            net = net_of.get((name, pin))
            if direction == "OUTPUT":
                loads = [user for user in users.get(net, []) if user != (name, pin)]
                if is_tie:
                    strangers = [f"{i}/{p}" for i, p in loads if i == "PIN" or i not in plan or plan[i]["group"] != cell["group"]]
                    if strangers:
                        misses.append(f"{name}: tie output reaches {', '.join(strangers[:3])} outside its group")
                elif loads:
                    misses.append(f"{name}: output {pin} drives {net} ({len(loads)} loads)")
            elif pin == "CLK":
                source = clock_source(net) if net else "no net"
                if source != cell["clock"]:
                    misses.append(f"{name}: clock pin reaches {source}, not the {cell['clock']} port")
                elif tree_built and not driver_of(net):
                    misses.append(f"{name}: clock pin on the {source} port's own net, not on a leaf of its tree")
            else:
                sources = driver_of(net) if net else []
                if len(sources) != 1 or sources[0] not in plan or not components[sources[0]][0].startswith(TIE_MASTERS) \
                        or plan[sources[0]]["group"] != cell["group"]:
                    misses.append(f"{name}: input {pin} on {net or 'no net'}, not on its group's tie")

    for name in sorted(used - set(plan)):
        misses.append(f"{name}: named as in use, but not planned")

    # cells that call themselves spares without a plan entry
    unplanned = sorted(name for name in components if name.startswith("spare_") and name not in plan)
    if unplanned:
        misses.append(f"{len(unplanned)} cells named as spares are not in the plan, such as {', '.join(unplanned[:3])}")

    # area against the level's own standard cells
    spare_area = 0.0
    cell_area = 0.0
    for name, (master, location) in components.items():
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master.startswith(("npe_tile", "fakeram")):
            continue
        area = sizes[master][0] * sizes[master][1]
        if name in plan:
            spare_area += area
        else:
            cell_area += area
    share = spare_area / cell_area if cell_area else 0.0
    if share < AREA_SHARE_MIN[args.level]:
        misses.append(f"spare area {spare_area:.1f} um2 is {100 * share:.2f}% of {cell_area:.1f} um2, below "
                      f"{100 * AREA_SHARE_MIN[args.level]:.0f}%")

    # counts by kind, per group and region
    groups = collections.defaultdict(collections.Counter)
    centres = collections.defaultdict(list)
    for name, cell in plan.items():
        kind = cell["master"].split("_")[0]
        groups[(region_of(cell["group"], cell["kind"]), cell["group"])][kind] += 1
        centres[cell["group"]].append((cell["x"], cell["y"]))
    centre = {group: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
              for group, points in centres.items()}

    # largest distance from a flop of the design to its nearest group
    worst = (0.0, None)
    flops = 0
    for name, (master, location) in components.items():
        if name in plan or not master.startswith(("SDF", "DFF")) or location is None:
            continue
        flops += 1
        distance = min(math.dist(location[:2], point) for point in centre.values()) if centre else math.inf
        if distance > worst[0]:
            worst = (distance, name)
    if worst[0] > FLOP_DISTANCE_MAX_UM[args.level]:
        misses.append(f"flop {worst[1]} is {worst[0]:.1f} um from the nearest group, above {FLOP_DISTANCE_MAX_UM[args.level]:.0f}")

    # report
    regions = collections.defaultdict(collections.Counter)
    region_groups = collections.Counter()
    for (region, group), counts in groups.items():
        regions[region].update(counts)
        region_groups[region] += 1
    kinds = sorted({kind for counts in regions.values() for kind in counts})
    print(f"{args.level}: {len(plan)} spare cells in {len(centre)} groups, {spare_area:.1f} um2, "
          f"{100 * share:.2f}% of {cell_area:.1f} um2 of the level's own cells")
    if args.level == "npe_tile":
        x0, y0, x1, y1 = core_box(design)
        core = (x1 - x0) * (y1 - y0)
        print(f"utilization {cell_area / core:.3f} without the spares, {(cell_area + spare_area) / core:.3f} with them")
    print("region      groups  " + " ".join(f"{kind:>8}" for kind in kinds))
    for region in sorted(regions):
        print(f"{region:<12}{region_groups[region]:>6}  " + " ".join(f"{regions[region][kind]:>8}" for kind in kinds))
    print(f"largest distance from a flop to a group: {worst[0]:.1f} um ({worst[1]}), over {flops} flops")
    for miss in misses[:40]:
        print(f"miss: {miss}")
    if len(misses) > 40:
        print(f"miss: {len(misses) - 40} more")
    if used:
        print(f"{len(used)} spares in use, held to their sites only")
    print(f"SPARES {'PASS' if not misses else 'FAIL'}: {len(plan)} planned, {len(misses)} misses")
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
