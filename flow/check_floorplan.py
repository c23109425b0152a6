#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets of the specification."""

import argparse
import glob
import gzip
import math
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# targets of the specification (Floorplan, Clocks and test)
TILE_UTILIZATION = (0.49, 0.57)
TOP_ASPECT = (1.45, 1.75)
CHANNEL_MAX_UM = 12.0
CHAIN_MAX_FLOPS = 1200
CLOCK_CORNER_UM = 20.0
TILE_CLOCK_CENTRE_UM = 5.0


class Failures:
    def __init__(self):
        self.lines = []
        self.checked = 0

    def check(self, condition, text):
        self.checked += 1
        if not condition:
            self.lines.append(text)


# LEF sizes and pin directions

def read_lef_cells(paths):
    sizes = {}
    classes = {}
    outputs = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    outputs[name] = set()
                elif name and words[0] == "CLASS" and pin is None:
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[name].add(pin)
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes, outputs


# DEF reading

def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["units"] = units
    design["die"] = [v / units for v in die]

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        design["rows"].append((x / units, y / units, count_x * step_x / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = None
        if placed:
            location = (int(placed.group(2)) / units, int(placed.group(3)) / units, placed.group(4), placed.group(1))
        design["components"][match.group(1)] = (match.group(2), location)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
            if not match:
                continue
            layer = re.search(r"\+ LAYER (\S+)", entry)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            direction = re.search(r"\+ DIRECTION (\S+)", entry)
            design["pins"][match.group(1)] = {
                "net": match.group(2),
                "layer": layer.group(1) if layer else None,
                "location": (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None,
                "direction": direction.group(1) if direction else None,
            }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            design["nets"][match.group(1)] = connections
    return design


def unescape(name):
    return name.replace("\\", "")


# edges

def edge_of(location, die, tolerance=0.5):
    x, y = location
    x0, y0, x1, y1 = die
    if abs(x - x0) <= tolerance:
        return "west"
    if abs(x - x1) <= tolerance:
        return "east"
    if abs(y - y0) <= tolerance:
        return "south"
    if abs(y - y1) <= tolerance:
        return "north"
    return "inside"


def check_pin_sides(design, failures, rules):
    for pattern, sides in rules:
        matched = [name for name in design["pins"] if re.fullmatch(pattern, unescape(name).split("[")[0])]
        failures.check(matched, f"no pin matches {pattern}")
        for name in matched:
            pin = design["pins"][name]
            if pin["location"] is None:
                failures.check(False, f"pin {name} is not placed")
                continue
            side = edge_of(pin["location"], design["die"])
            failures.check(side in sides, f"pin {name} is on the {side} edge, wanted {' or '.join(sides)}")


def check_pin_layers(design, failures, top_layer):
    limit = LAYERS.index(top_layer)
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        layer = pin["layer"]
        failures.check(layer in LAYERS and LAYERS.index(layer) <= limit, f"pin {name} is on {layer}, above {top_layer}")


def check_settings_layers(path, failures, top_layer):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"set signal_layers (\S+)-(\S+)", text)
    failures.check(match is not None, f"{path} sets no signal_layers")
    if match:
        failures.check(LAYERS.index(match.group(2)) <= LAYERS.index(top_layer),
                       f"{path} routes signals up to {match.group(2)}, above {top_layer}")


# scan chains

def trace_chains(design, outputs_of, tile_chains):
    loads = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance, pin))
            pin_net[(instance, pin)] = net

    def next_stops(net):
        # scan inputs, tile scan pins and scan outputs reached through buffers and inverters
        stops = []
        frontier = [net]
        visited = set()
        while frontier and len(visited) < 256:
            net = frontier.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    if unescape(pin).startswith("scan_out"):
                        stops.append((inst, pin))
                    continue
                master = design["components"][inst][0]
                if pin == "SI" or (master == "npe_tile" and unescape(pin).startswith("scan_in")):
                    stops.append((inst, pin))
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    frontier.append(pin_net.get((inst, "Y")))
        return stops

    chains = {}
    problems = []
    for name, pin in design["pins"].items():
        match = re.fullmatch(r"scan_in\[(\d+)\]", unescape(name))
        if not match:
            continue
        index = int(match.group(1))
        net = pin["net"]
        flops = []
        seen = set()
        ends = []
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                if len(stops) > 1:
                    problems.append(f"chain {index}: net {net} feeds {len(stops)} scan inputs")
                break
            instance, stop_pin = stops[0]
            if instance == "PIN":
                ends = [unescape(stop_pin)]
                break
            if instance in seen:
                problems.append(f"chain {index}: loops at {instance}")
                break
            seen.add(instance)
            if design["components"][instance][0] == "npe_tile":
                # a tile's own chain, from its scan_in pin to the scan_out pin of the same index
                tile_index = unescape(stop_pin)[len("scan_in"):]
                flops.append(f"{instance}{tile_index}")
                net = pin_net.get((instance, stop_pin.replace("scan_in", "scan_out")))
            else:
                flops.append(instance)
                output = "QN" if (instance, "QN") in pin_net else "Q"
                net = pin_net.get((instance, output))
            if net is None:
                problems.append(f"chain {index}: {instance} has no scan output net")
                break
        chains[index] = (flops, ends)
    return chains, problems


def clock_root(design, instance, outputs_of, pin_net, drivers):
    net = pin_net.get((instance, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        for connection in design["nets"].get(net, []):
            if connection[0] == "PIN":
                return unescape(connection[1])
        driver = drivers.get(net)
        if driver is None:
            return None
        inst, pin = driver
        master = design["components"][inst][0]
        following = "CLK" if (inst, "CLK") in pin_net else "A"
        net = pin_net.get((inst, following))
    return None


def check_chains(design, failures, outputs_of, expected, domain_of, first_stage_pattern, tile_chains=0):
    chains, problems = trace_chains(design, outputs_of, tile_chains)
    for problem in problems:
        failures.check(False, problem)
    failures.check(len(chains) == expected + tile_chains, f"{len(chains)} chains traced, expected {expected + tile_chains}")

    pin_net = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance != "PIN":
                master = design["components"][instance][0]
                if pin in outputs_of.get(master, set()):
                    drivers[net] = (instance, pin)

    lengths = []
    for index, (flops, ends) in sorted(chains.items()):
        if index < tile_chains:
            tile, chain = divmod(index, tile_chains // 8)
            failures.check(flops == [f"u_tile{tile}[{chain}]"], f"scan_in[{index}] reaches {flops[:2]}, not u_tile{tile} scan_in[{chain}]")
            failures.check(ends == [f"scan_out[{index}]"], f"u_tile{tile} scan_out[{chain}] reaches {ends or 'nothing'}, not scan_out[{index}]")
            continue
        lengths.append(len(flops))
        failures.check(flops, f"chain {index} holds no flop")
        failures.check(len(flops) <= CHAIN_MAX_FLOPS, f"chain {index} holds {len(flops)} flops, above {CHAIN_MAX_FLOPS}")
        failures.check(f"scan_out[{index}]" in ends, f"chain {index} ends at {ends or 'nothing'}, not scan_out[{index}]")
        if flops:
            failures.check(not re.search(first_stage_pattern, unescape(flops[-1])),
                           f"chain {index} ends on a synchronizer's first stage {flops[-1]}")
        for flop in flops:
            failures.check(not re.search(first_stage_pattern, unescape(flop)), f"chain {index} holds a synchronizer's first stage {flop}")
        roots = {clock_root(design, flop, outputs_of, pin_net, drivers) for flop in flops}
        failures.check(len(roots) == 1 and None not in roots, f"chain {index} mixes or loses clock domains: {sorted(map(str, roots))}")
        if domain_of and len(roots) == 1:
            wanted = domain_of(index)
            failures.check(wanted is None or roots == {wanted}, f"chain {index} is clocked by {roots}, wanted {wanted}")
    return lengths


# placement figures

def cell_area(design, sizes, classes):
    area = 0.0
    for instance, (master, location) in design["components"].items():
        kind = classes.get(master, "")
        if kind.startswith("BLOCK") or "WELLTAP" in kind or "ENDCAP" in kind or master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        area += width * height
    return area


def core_box(design):
    xs = [row[0] for row in design["rows"]]
    ys = [row[1] for row in design["rows"]]
    x1 = max(row[0] + row[2] for row in design["rows"])
    return min(xs), min(ys), x1, max(ys) + 0.27


def macros(design, classes, sizes):
    found = []
    for instance, (master, location) in design["components"].items():
        if classes.get(master, "").startswith("BLOCK"):
            width, height = sizes[master]
            if location and location[2] in ("N", "S", "FN", "FS"):
                box = (location[0], location[1], location[0] + width, location[1] + height)
            elif location:
                box = (location[0], location[1], location[0] + height, location[1] + width)
            else:
                box = None
            found.append((unescape(instance), master, location, box))
    return found


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return dx, dy


# levels

def check_tile(args, design, sizes, classes, outputs_of, failures):
    x0, y0, x1, y1 = core_box(design)
    utilization = cell_area(design, sizes, classes) / ((x1 - x0) * (y1 - y0))
    low, high = TILE_UTILIZATION
    failures.check(low <= utilization <= high, f"utilization {utilization:.3f} outside {low} to {high}")

    check_pin_sides(design, failures, [
        (r"(clk|rst_n|vec_\w+|tap_\w+|cfg_\w+|stat_\w+|scan_\w+)", ["north"]),
        (r"ctx_\w+", ["south"]),
    ])
    clock = [pin for name, pin in design["pins"].items() if unescape(name) == "clk"]
    if clock and clock[0]["location"]:
        centre = (design["die"][0] + design["die"][2]) / 2
        failures.check(abs(clock[0]["location"][0] - centre) <= TILE_CLOCK_CENTRE_UM,
                       f"clk pin at x = {clock[0]['location'][0]:.2f}, more than {TILE_CLOCK_CENTRE_UM} um from the edge's middle")
    check_pin_layers(design, failures, "M6")
    check_settings_layers(args.settings, failures, "M6")
    failures.check(not macros(design, classes, sizes), "the tile holds a macro")

    lengths = []
    if args.chains:
        lengths = check_chains(design, failures, outputs_of, args.chains, lambda index: "clk", r"sync_stage1")
    return {"utilization": utilization, "chains": lengths}


def check_top(args, design, sizes, classes, outputs_of, failures):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    low, high = TOP_ASPECT
    failures.check(low <= aspect <= high, f"aspect {aspect:.2f} outside {low} to {high}")

    check_pin_sides(design, failures, [
        (r"det_\w+", ["west"]),
        (r"(ring_\w+|rst_n|scan_\w+)", ["south"]),
        (r"clk", ["south", "east"]),
    ])
    clock = [pin for name, pin in design["pins"].items() if unescape(name) == "clk"]
    if clock and clock[0]["location"]:
        x, y = clock[0]["location"]
        failures.check(math.hypot(die[2] - x, y - die[1]) <= CLOCK_CORNER_UM,
                       f"clk pin at ({x:.1f}, {y:.1f}), more than {CLOCK_CORNER_UM} um from the south-east corner")
    check_pin_layers(design, failures, "M7")
    check_settings_layers(args.settings, failures, "M7")

    found = macros(design, classes, sizes)
    tiles = sorted((m for m in found if m[1] == "npe_tile"), key=lambda m: m[0])
    srams = [m for m in found if m[1] != "npe_tile"]
    failures.check(len(tiles) == 8, f"{len(tiles)} tiles placed, expected 8")
    failures.check(len(srams) == 10, f"{len(srams)} SRAMs placed, expected 10")
    for name, master, location, box in found:
        failures.check(location is not None and location[3] in ("PLACED", "FIXED"), f"macro {name} is not placed")
        if box:
            failures.check(die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3],
                           f"macro {name} lies outside the die")

    # tile rows and orientation
    channels = []
    for name, master, location, box in tiles:
        index = int(re.search(r"(\d+)$", name).group(1))
        wanted = "N" if index < 4 else "FS"
        failures.check(location and location[2] == wanted, f"{name} is {location[2] if location else None}, wanted {wanted}")
    if len(tiles) == 8 and all(t[3] for t in tiles):
        boxes = {int(re.search(r"(\d+)$", t[0]).group(1)): t[3] for t in tiles}
        for row in (0, 4):
            for column in range(3):
                dx, dy = gap(boxes[row + column], boxes[row + column + 1])
                failures.check(boxes[row + column][0] < boxes[row + column + 1][0], f"tile {row + column + 1} is not east of tile {row + column}")
                failures.check(dx <= CHANNEL_MAX_UM, f"channel between tiles {row + column} and {row + column + 1} is {dx:.3f} um")
                channels.append(dx)
        for column in range(4):
            dx, dy = gap(boxes[column], boxes[column + 4])
            failures.check(boxes[column][1] < boxes[column + 4][1], f"tile {column + 4} is not north of tile {column}")
            failures.check(dy <= CHANNEL_MAX_UM, f"central channel at column {column} is {dy:.3f} um")
            channels.append(dy)

    # context SRAMs beside their tiles, pin edge towards the tile; feeder SRAMs west of the tiles
    tile_boxes = {int(re.search(r"(\d+)$", t[0]).group(1)): t[3] for t in tiles if t[3]}
    for name, master, location, box in srams:
        match = re.search(r"u_ctx_ram(\d+)", name)
        if match and box and int(match.group(1)) in tile_boxes:
            index = int(match.group(1))
            tile = tile_boxes[index]
            beside = box[3] <= tile[1] + 0.01 if index < 4 else box[1] >= tile[3] - 0.01
            failures.check(beside, f"{name} is not on the outer side of tile {index}")
            failures.check(box[0] < tile[2] and tile[0] < box[2], f"{name} does not overlap tile {index} in x")
        if re.search(r"u_feed_ram\d", name) and box and tile_boxes:
            failures.check(box[2] <= min(b[0] for b in tile_boxes.values()), f"{name} is not west of the tiles")

    # keep-outs around macros
    halo = args.halo
    if halo > 0:
        boxes = [m[3] for m in found if m[3]]
        crowded = 0
        for instance, (master, location) in design["components"].items():
            if classes.get(master, "").startswith("BLOCK") or not location:
                continue
            width, height = sizes[master]
            cell = (location[0], location[1], location[0] + width, location[1] + height)
            for box in boxes:
                if cell[0] < box[2] + halo and box[0] - halo < cell[2] and cell[1] < box[3] + halo and box[1] - halo < cell[3]:
                    crowded += 1
                    break
        failures.check(crowded == 0, f"{crowded} cells inside the {halo} um keep-out of a macro")

    lengths = []
    if args.chains:
        lengths = check_chains(design, failures, outputs_of, args.chains, None, r"sync_stage1", args.tile_chains)
    return {"aspect": aspect, "die": (width, height), "channels": channels, "chains": lengths}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["npe_tile", "npe_top"])
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, help="the level's place_settings.tcl")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF (the tile's abstract at the top)")
    parser.add_argument("--chains", type=int, default=0, help="scan chains the level must have stitched")
    parser.add_argument("--tile-chains", type=int, default=0, help="chains of all tiles together, wired straight to ports")
    parser.add_argument("--halo", type=float, default=0.0, help="keep-out around macros in um")
    args = parser.parse_args()

    lefs = sorted(glob.glob(f"{KIT}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + [f"{KIT}/lef/fakeram_256x64.lef", f"{KIT}/lef/fakeram7_64x256.lef"] + args.lef
    for path in [args.def_file, args.settings] + lefs:
        if not os.path.exists(path):
            print(f"FLOORPLAN CHECK FAIL: {path} is missing")
            return 1
    sizes, classes, outputs_of = read_lef_cells(lefs)
    design = read_def(args.def_file)
    unknown = {master for master, location in design["components"].values() if master not in sizes}
    if unknown:
        print(f"FLOORPLAN CHECK FAIL: no LEF for {sorted(unknown)[:5]}")
        return 1

    failures = Failures()
    if args.level == "npe_tile":
        figures = check_tile(args, design, sizes, classes, outputs_of, failures)
    else:
        figures = check_top(args, design, sizes, classes, outputs_of, failures)

    for key, value in figures.items():
        if key == "chains":
            print(f"chains: {len(value)}, flops {min(value) if value else 0} to {max(value) if value else 0}")
        elif key == "channels":
            print(f"channels: {len(value)}, {min(value):.3f} to {max(value):.3f} um" if value else "channels: none measured")
        elif key == "die":
            print(f"die: {value[0]:.3f} x {value[1]:.3f} um")
        elif isinstance(value, float):
            print(f"{key}: {value:.3f}")
        else:
            print(f"{key}: {value}")
    for line in failures.lines:
        print(f"  miss: {line}")
    verdict = "FAIL" if failures.lines else "PASS"
    print(f"FLOORPLAN CHECK {verdict}: {args.level}, {failures.checked} checks, {len(failures.lines)} missed")
    return 1 if failures.lines else 0


if __name__ == "__main__":
    sys.exit(main())
