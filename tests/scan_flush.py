#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's netlist, with the kit's cell models."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from check_floorplan import KIT, read_def, read_lef_cells, unescape  # noqa: E402

MODELS = f"{KIT}/verilog/stdcell"
SRAM_MODELS = ["rtl/models/fakeram_256x64.sv", "rtl/models/fakeram7_64x256.sv"]
PHYSICAL_CELL = re.compile(r"\s*(FILLER|DECAP|TAPCELL)\w* \S+ \(\);")


# chain tracing on the DEF

def trace(design, tile_chains=None):
    """Each chain from its scan_in port: flops passed and inversions on the way, or a fault."""
    loads = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance, unescape(pin)))
            pin_net[(instance, unescape(pin))] = net

    def stops_from(net):
        # scan inputs, tile scan pins and scan outputs behind buffers and inverters
        stops = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            net, inversions = frontier.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for instance, pin in loads.get(net, []):
                if instance == "PIN":
                    if unescape(pin).startswith("scan_out"):
                        stops.append((instance, unescape(pin), inversions))
                    continue
                master = design["components"][instance][0]
                if pin == "SI" or (master == "npe_tile" and pin.startswith("scan_in")):
                    stops.append((instance, pin, inversions))
                elif pin == "A" and re.match(r"(BUF|HB)", master):
                    frontier.append((pin_net.get((instance, "Y")), inversions))
                elif pin == "A" and re.match(r"INV", master):
                    frontier.append((pin_net.get((instance, "Y")), inversions + 1))
        return stops

    chains = {}
    for name, port in design["pins"].items():
        match = re.fullmatch(r"scan_in\[(\d+)\]", unescape(name))
        if not match:
            continue
        index = int(match.group(1))
        net = port["net"]
        flops = 0
        inversions = 0
        seen = set()
        fault = None
        while fault is None:
            stops = stops_from(net)
            if len(stops) != 1:
                fault = f"net {net} reaches {len(stops)} scan inputs or outputs"
                break
            instance, pin, passed = stops[0]
            inversions += passed
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    fault = f"ends at {pin}"
                break
            if instance in seen:
                fault = f"loops at {instance}"
                break
            seen.add(instance)
            if design["components"][instance][0] == "npe_tile":
                # The tile's own chain stands between its scan pins.
                tile_index = int(re.search(r"\[(\d+)\]", pin).group(1))
                if tile_chains is None or tile_index not in tile_chains:
                    fault = f"{instance} {pin} has no traced tile chain"
                    break
                tile_flops, tile_inversions, tile_fault = tile_chains[tile_index]
                if tile_fault:
                    fault = f"{instance} chain {tile_index}: {tile_fault}"
                    break
                flops += tile_flops
                inversions += tile_inversions
                net = pin_net.get((instance, pin.replace("scan_in", "scan_out")))
            else:
                flops += 1
                inversions += 1
                net = pin_net.get((instance, "QN"))
            if net is None:
                fault = f"{instance} drives no net onward"
        chains[index] = (flops, inversions, fault)
    return chains


# cell models for every threshold flavour

def cell_models(work):
    """The kit's RVT models, and copies for LVT and SLVT, which the kit lacks.

    Every register output gets 20 ps of clock-to-output delay in the copies. Without it a flop
    behind a clock gate, whose clock edge arrives some zero-delay steps late, would take the new
    output of the flop before it, and the chain would shift two places at once.
    """
    sources = sorted(glob.glob(f"{MODELS}/asap7sc7p5t_*_RVT_TT_*.v")) + [f"{MODELS}/empty.v"]
    if len(sources) != 6:
        return None
    os.makedirs(work, exist_ok=True)
    files = [source for source in sources if "_SEQ_" not in source]
    for flavour in ("R", "L", "SL"):
        for source in sources:
            if flavour == "R" and "_SEQ_" not in source:
                continue
            with open(source) as handle:
                text = handle.read()
            if "_SEQ_" in source:
                text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.02) (\2, \3);", text, flags=re.M)
                if count == 0:
                    return None
            text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            copy = os.path.join(work, f"{flavour}_{os.path.basename(source)}")
            with open(copy, "w") as handle:
                handle.write(text)
            files.append(copy)
    return files


def tile_chain_model(netlist, chains, path):
    """The tile as its scan chains alone: a shift register of each traced length and inversion.

    The tile's own netlist is simulated on its own; linking eight copies of it under the top
    took the simulator's build past twenty minutes.
    """
    with open(netlist) as handle:
        text = handle.read()
    header = re.search(r"^module npe_tile \((.*?)\);(.*?)^\s*(wire|[A-Z])", text, re.M | re.S)
    if not header:
        return False
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", header.group(2), re.M)
    if sorted(name for _, _, name in declarations) != sorted(ports):
        return False
    lines = ["`timescale 1ns/1ps", f"module npe_tile ({', '.join(ports)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width} {name};".replace("  ", " ").replace(" ", "  ", 1))
    for index, (flops, inversions, _) in sorted(chains.items()):
        lines.append(f"  reg [{flops - 1}:0] chain{index};")
        lines.append(f"  always @(posedge clk) if (scan_en) chain{index} <= {{chain{index}, scan_in[{index}]}};")
        lines.append(f"  assign #0.02 scan_out[{index}] = chain{index}[{flops - 1}] ^ 1'b{inversions % 2};")
    for direction, width, name in declarations:
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return True


def logic_only(netlist, copy):
    """A copy of the netlist without its fill, decap and tap cells, which have no pins.

    A routed top holds over 200,000 of them, and the simulator's build grew past ten minutes.
    """
    kept = []
    with open(netlist) as handle:
        for line in handle:
            if not PHYSICAL_CELL.fullmatch(line.rstrip("\n")):
                kept.append(line)
    with open(copy, "w") as handle:
        handle.writelines(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["npe_tile", "npe_top"])
    parser.add_argument("netlist", help="the level's netlist")
    parser.add_argument("def_file", help="the level's DEF, written with the netlist")
    parser.add_argument("--tile-netlist", help="the tile's netlist, linked under the top")
    parser.add_argument("--tile-def", help="the tile's DEF, for its chains")
    parser.add_argument("--link-tile", action="store_true",
                        help="link the tile netlist under the top instead of its chain model (a long build)")
    parser.add_argument("--verilator", required=True, help="the simulator command, without files")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    inputs = [args.netlist, args.def_file]
    if args.level == "npe_top":
        if not (args.tile_netlist and args.tile_def):
            print("SCAN FLUSH FAIL: the top needs --tile-netlist and --tile-def")
            return 1
        inputs += [args.tile_netlist, args.tile_def, *SRAM_MODELS]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print(f"SCAN FLUSH FAIL: {', '.join(missing)} missing")
        return 1

    # chains
    tile_chains = None
    if args.level == "npe_top":
        tile_chains = trace(read_def(args.tile_def))
    design = read_def(args.def_file)
    chains = trace(design, tile_chains)
    faults = [f"chain {index}: {fault}" for index, (_, _, fault) in sorted(chains.items()) if fault]
    if not chains or sorted(chains) != list(range(len(chains))) or faults:
        for fault in faults:
            print(f"  trace: {fault}")
        print(f"SCAN FLUSH FAIL: {args.level}, chains do not trace from scan_in to scan_out ({len(chains)} found)")
        return 1
    os.makedirs(args.work, exist_ok=True)
    chain_file = os.path.join(args.work, "chains.txt")
    with open(chain_file, "w") as handle:
        for index, (flops, inversions, _) in sorted(chains.items()):
            handle.write(f"{index} {flops} {inversions % 2}\n")

    # build and run
    models = cell_models(os.path.join(args.work, "cells"))
    if models is None:
        print(f"SCAN FLUSH FAIL: the kit's cell models are not all in {MODELS}")
        return 1
    netlist = os.path.join(args.work, "netlist.v")
    logic_only(args.netlist, netlist)
    sources = models + [netlist]
    if args.level == "npe_top" and args.link_tile:
        tile_netlist = os.path.join(args.work, "tile_netlist.v")
        logic_only(args.tile_netlist, tile_netlist)
        sources += [tile_netlist]
    elif args.level == "npe_top":
        tile_model = os.path.join(args.work, "tile_chains.v")
        if not tile_chain_model(args.tile_netlist, tile_chains, tile_model):
            print(f"SCAN FLUSH FAIL: the ports of npe_tile in {args.tile_netlist} could not be read")
            return 1
        sources.append(tile_model)
    if args.level == "npe_top":
        sources += SRAM_MODELS
    sources.append("tests/scan_flush_tb.sv")
    longest = max(flops for flops, _, _ in chains.values())
    command = shlex.split(args.verilator) + [
        "--top-module", "scan_flush_tb", f"-GCHAINS={len(chains)}", f"-GMAX_CYCLES={longest + 64}",
        "-Mdir", os.path.join(args.work, "obj")]
    if args.level == "npe_top":
        command.append("+define+SCAN_TOP")
    build_log = os.path.join(args.work, "build.log")
    with open(build_log, "w") as handle:
        if subprocess.run(command + sources, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            print(f"SCAN FLUSH FAIL: {args.level} did not build, see {build_log}")
            return 1
    run_log = os.path.join(args.work, "run.log")
    with open(run_log, "w") as handle:
        code = subprocess.run([os.path.join(args.work, "obj", "Vscan_flush_tb"), f"+chains={chain_file}"],
                              stdout=handle, stderr=subprocess.STDOUT).returncode

    # verdict
    with open(run_log) as handle:
        lines = [line.rstrip() for line in handle]
    results = [line for line in lines if line.startswith("CHAIN ")]
    verdicts = [line for line in lines if line.startswith("SCAN FLUSH ")]
    for line in results:
        print(f"  {line}" if ": ok," in line else f"  miss: {line}")
    lengths = [flops for flops, _, _ in chains.values()]
    summary = f"{args.level}, {len(chains)} chains of {min(lengths)} to {max(lengths)} flops"
    if args.level == "npe_top":
        summary += ", tile netlists linked" if args.link_tile else ", tiles as chain models of their traced lengths"
    if code != 0 or len(verdicts) != 1 or len(results) != len(chains):
        print(f"SCAN FLUSH FAIL: {summary}; the simulation ended without a verdict for every chain, see {run_log}")
        return 1
    failed = sum(": ok," not in line for line in results)
    passed = verdicts[0].startswith("SCAN FLUSH PASS") and not failed
    print(f"SCAN FLUSH {'PASS' if passed else 'FAIL'}: {summary}, {failed} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
