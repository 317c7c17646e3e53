#!/usr/bin/env python3
"""Trace the scan chains of a netlist from each scan_out back to its scan_in."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

PAIR_MODULE = "liu_lane_pair"
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
LATCH = re.compile(r"^DLLx")
FIRST_STAGE = re.compile(r"^meta(\\?\[\d+\\?\])?\$")


def fail(message):
    print(f"FAIL scan chains: {message}")
    sys.exit(1)


def liberty_files():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = []
    for flavour in ("R", "L", "SL"):
        files += sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_*_{flavour}VT_SS_nldm_*.lib*")))
    files += sorted(glob.glob("build/lib/fakeregfile_*.lib"))
    return files


def read_netlists(top, netlists, scratch):
    out = os.path.join(scratch, f"{top}.chains.json")
    commands = [f"read_liberty -lib {lib}" for lib in liberty_files()]
    commands += [f"read_verilog {path}" for path in netlists]
    commands += [f"hierarchy -top {top}", f"write_json {out}"]
    script = os.path.join(scratch, f"{top}.chains.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        fail(f"yosys could not read {' '.join(netlists)}:\n{result.stderr[-2000:]}")
    with open(out) as handle:
        return json.load(handle)["modules"]


class Module:
    def __init__(self, name, module):
        self.name = name
        self.cells = module["cells"]
        self.drivers = {}
        self.port_bits = {}
        self.net_names = {}
        for port, info in module["ports"].items():
            for index, bit in enumerate(info["bits"]):
                self.port_bits[(port, index)] = bit
                if info["direction"] == "input":
                    self.drivers[bit] = ("port", port, index)
        for net, info in module["netnames"].items():
            for bit in info["bits"]:
                if not net.startswith("$"):
                    self.net_names.setdefault(bit, net)
        for cell, info in self.cells.items():
            for pin, direction in info.get("port_directions", {}).items():
                if direction != "output":
                    continue
                for index, bit in enumerate(info["connections"][pin]):
                    if bit in self.drivers:
                        fail(f"{name}: net {self.net(bit)} has two drivers")
                    self.drivers[bit] = ("cell", cell, pin, index)

    def net(self, bit):
        return self.net_names.get(bit, str(bit))

    def pin(self, cell, pin, index=0):
        bits = self.cells[cell]["connections"].get(pin)
        if bits is None:
            fail(f"{self.name}: {cell} has no pin {pin}")
        return bits[index]

    def scan_flops(self):
        return {cell for cell, info in self.cells.items() if SCAN_FLOP.match(info["type"])}


def leaf(cell):
    return cell.split("/")[-1].split(".")[-1]


def trace(module, chain, pair_chains):
    """Segments of one chain, from scan_in to scan_out, with the flops in shift order."""
    bit = module.port_bits.get(("scan_out", chain))
    if bit is None:
        fail(f"{module.name} has no scan_out[{chain}]")
    flops = []
    segments = []
    path = []
    invert = False
    length = 0
    seen = set()
    segment_end = "scan_out"
    while True:
        if isinstance(bit, str):
            fail(f"{module.name} chain {chain}: tied to {bit} after {length} flops from scan_out")
        if bit in seen:
            fail(f"{module.name} chain {chain}: loop at net {module.net(bit)}")
        seen.add(bit)
        driver = module.drivers.get(bit)
        if driver is None:
            fail(f"{module.name} chain {chain}: net {module.net(bit)} has no driver, {length} flops from scan_out")
        if driver[0] == "port":
            _, port, index = driver
            if (port, index) != ("scan_in", chain):
                fail(f"{module.name} chain {chain}: starts at {port}[{index}], not scan_in[{chain}]")
            break
        _, cell, pin, index = driver
        kind = module.cells[cell]["type"]
        if SCAN_FLOP.match(kind) and pin == "QN":
            if segment_end:
                if FIRST_STAGE.match(leaf(cell)):
                    fail(f"{module.name} chain {chain}: ends on the synchroniser's first stage {cell} "
                         f"(into {segment_end})")
                segment_end = None
            flops.append(cell)
            if not path or path[-1] != "own":
                path.append("own")
            length += 1
            invert = not invert
            bit = module.pin(cell, "SI")
        elif BUFFER.match(kind) and pin == "Y":
            bit = module.pin(cell, "A")
        elif LATCH.match(kind) and pin == "Q":
            bit = module.pin(cell, "D")
        elif INVERTER.match(kind) and pin == "Y":
            invert = not invert
            bit = module.pin(cell, "A")
        elif kind == PAIR_MODULE and pin == "scan_out":
            inner = pair_chains[index]
            segments.append((cell, index, inner["length"]))
            path.append(cell)
            length += inner["length"]
            invert ^= inner["invert"]
            bit = module.pin(cell, "scan_in", index)
            segment_end = f"{cell}.scan_in[{index}]"
        else:
            fail(f"{module.name} chain {chain}: net {module.net(bit)} is driven by {cell} ({kind}.{pin}), "
                 f"{length} flops from scan_out")
    flops.reverse()
    segments.reverse()
    path.reverse()
    return {"chain": chain, "length": length, "invert": invert, "own_flops": len(flops),
            "flops": flops, "segments": segments, "path": path}


def pair_index(name):
    match = re.search(r"u_pair(\d)$", name) or re.search(r"g_pair\\?\[(\d)\\?\]", name)
    if not match:
        fail(f"no pair number in partition name {name}")
    return int(match.group(1))


def chains_of(module, count, pair_chains=None):
    chains = [trace(module, chain, pair_chains) for chain in range(count)]
    stitched = {}
    for entry in chains:
        for flop in entry["flops"]:
            if flop in stitched:
                fail(f"{module.name}: {flop} is in chains {stitched[flop]} and {entry['chain']}")
            stitched[flop] = entry["chain"]
    loose = sorted(module.scan_flops() - set(stitched))
    if loose:
        fail(f"{module.name}: {len(loose)} scan flops are in no chain, such as {loose[0]}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=[PAIR_MODULE, "liu_top"])
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--pair", help="the partition's netlist, for the top")
    parser.add_argument("--out", required=True, help="folder for the chain table and the bench header")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    netlists = [args.netlist] + ([args.pair] if args.level == "liu_top" else [])
    modules = read_netlists(args.level, netlists, args.out)
    if PAIR_MODULE not in modules:
        fail(f"no module {PAIR_MODULE} in {' '.join(netlists)}")
    pair_chains = chains_of(Module(PAIR_MODULE, modules[PAIR_MODULE]), 8)
    if args.level == PAIR_MODULE:
        chains = pair_chains
    else:
        top = Module("liu_top", modules["liu_top"])
        chains = chains_of(top, 9, pair_chains)
        for entry in chains:
            order = [pair_index(item) if item != "own" else "top" for item in entry["path"]]
            print(f"chain {entry['chain']} order: {' '.join(str(item) for item in order)}")
            planned = [0, 1, 2, 3, 4, 5, "top"] if entry["chain"] < 8 else ["top"]
            if order != planned:
                fail(f"liu_top chain {entry['chain']} runs through {order}, planned {planned}")

    for entry in chains:
        print(f"chain {entry['chain']}: {entry['length']} flops, "
              f"{'inverting' if entry['invert'] else 'not inverting'}")
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump(chains, handle, indent=1)
    with open(os.path.join(args.out, "chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(c['length']) for c in chains)}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(int(c['invert'])) for c in chains)}}};\n")


if __name__ == "__main__":
    main()
