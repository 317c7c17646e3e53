#!/usr/bin/env python3
"""Power of one level by group, by unit and by register class.

Reads the per-instance power that a sign-off run of the partition or the top
writes (power/instances.tsv) and the final netlist of the same level, and
prints three tables in mW: cells by kind, by design unit (from the
instance's hierarchical name) and flip-flops by register class (found by
structure in the netlist).

Register classes:
  clock-gated   the flop's clock pin is reached from a clock gate's output
                through clock buffers only
  enable mux    the flop's D input is a cell, through buffers at most, that
                reads the flop's own output: it holds its value through a
                multiplexer when its enable is low
  every cycle   any other flop: loaded in every cycle

Usage: power_table.py INSTANCES_TSV NETLIST_V [--title TEXT]
Fails on an unparsed table line, an empty table or netlist, or a flip-flop
of the table that the netlist lacks.
"""
import argparse
import re
import sys
from collections import defaultdict

# a lane slot's generate scope, with or without escaped brackets
LANE = r"^g_lane\\?\[\d+\\?\]\."
UNITS = [
    # partition
    (LANE + "u_rx/u_block_lock/", "rx block lock"),
    (LANE + "u_rx/u_descrambler/", "rx descrambler"),
    (LANE + "u_rx/u_crc32/", "rx CRC32"),
    (LANE + "u_rx/u_metaframe/", "rx metaframe"),
    (LANE + "u_rx/u_align_fifo/", "rx align FIFO"),
    (LANE + "u_rx/", "rx lane, other"),
    (LANE + "u_tx/u_delay/", "tx delay"),
    (LANE + "u_tx/u_framing/", "tx framing"),
    (LANE + "u_tx/u_crc32/", "tx CRC32"),
    (LANE + "u_tx/u_scrambler/", "tx scrambler"),
    (LANE + "u_tx/u_disparity/", "tx disparity"),
    (LANE + "u_tx/", "tx lane, other"),
    (r"^u_regs/", "lane registers"),
    # top
    (r"^u_pair\d($|/)", "lane-pair partitions"),
    (r"^u_row_engine/", "row engine"),
    (r"^u_align/", "alignment control"),
    (r"^g_channel\\?\[|^(channel|align)_", "channel stages"),
    (r"^(u_top_regs|u_reg_master|u_cfg_stream|u_cfg_cdc)/|^reg_r(data|valid)", "top registers and configuration"),
    (r"^g_reset_stage\\?\[|^(u_core_reset|u_cfg_reset)/|^(core_rst_stage_n|top_rst_n)", "reset synchronisers and stages"),
    (r"^scan_lockup_", "scan lockup latches"),
]

# the tree builder's buffers, and at the top the trunk, its taps and the
# balancing buffers
CLOCK_TREE = re.compile(r"^(clkbuf_|clknet_|clkpad_|clk_trunk_|clk_tap_|clk_lockup_)")
FLOP = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DHLx|DLLx|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB\d|CKINVDC|INV)")
GATE = re.compile(r"^ICG")
CELL_LINE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def unit_of(name):
    for pattern, unit in UNITS:
        if re.search(pattern, name):
            return unit
    if CLOCK_TREE.match(name):
        return "clock tree"
    return "level's own: ports, repair and hold buffers, ties"


def parse_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    insts = {}
    for stmt in body.split(";"):
        stmt = stmt.strip()
        if not stmt or stmt.startswith(("input", "output", "wire", "inout", "assign", "endmodule", "module", "//")):
            continue
        m = CELL_LINE.match(stmt)
        if not m:
            sys.exit(f"power_table: unparsed netlist statement: {stmt[:120]}")
        cell, name, pins = m.group(1), m.group(2), m.group(3)
        name = name[1:] if name.startswith("\\") else name
        conns = {}
        for pm in PIN.finditer(pins):
            net = (pm.group(2) or "").strip()
            if net:
                conns[pm.group(1)] = net[1:] if net.startswith("\\") else net
        insts[name] = (cell, conns)
    if not insts:
        sys.exit("power_table: no instances in the netlist")
    return insts


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("instances")
    ap.add_argument("netlist")
    ap.add_argument("--title", default="")
    args = ap.parse_args()

    power = {}
    with open(args.instances) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_table: unexpected header {header}")
        for number, line in enumerate(f, 2):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 6:
                sys.exit(f"power_table: unparsed line {number}: {line.strip()[:120]}")
            power[parts[0]] = (parts[1], *[float(x) for x in parts[2:]])
    if not power:
        sys.exit("power_table: empty instance table")

    insts = parse_netlist(args.netlist)
    driver = {}
    for name, (cell, conns) in insts.items():
        for pin, net in conns.items():
            if pin in OUTPUTS:
                driver[net] = name

    def upstream(net, depth):
        """instance driving net, skipping buffers and inverters up to depth"""
        seen = 0
        while net in driver and seen <= depth:
            name = driver[net]
            cell, conns = insts[name]
            if BUFFER.match(cell) and "A" in conns:
                net = conns["A"]
                seen += 1
                continue
            return name
        return None

    def clock_gated(name):
        """a clock gate's output reaches the clock pin through buffers only"""
        net = insts[name][1].get("CLK")
        for _ in range(40):
            if net is None or net not in driver:
                return False
            cell, conns = insts[driver[net]]
            if GATE.match(cell):
                return True
            if not (BUFFER.match(cell) and "A" in conns):
                return False
            net = conns["A"]
        return False

    # nets one buffer or inverter away from each net, for the feedback test
    fanout_buf = defaultdict(set)
    for name, (cell, conns) in insts.items():
        if BUFFER.match(cell) and "A" in conns and "Y" in conns:
            fanout_buf[conns["A"]].add(conns["Y"])

    def reads_own_output(name, levels=2):
        """the D input's cone, LEVELS logic cells deep (buffers and inverters
        free), reads the flop's own output"""
        cell, conns = insts[name]
        d_net = conns.get("D")
        if d_net is None:
            return False
        frontier = {conns[p] for p in ("QN", "Q") if p in conns}
        for _ in range(2):
            frontier |= {y for n in frontier for y in fanout_buf.get(n, ())}
        nets = {d_net}
        for _ in range(levels):
            cells = {upstream(n, 3) for n in nets} - {None}
            cells = {c for c in cells if not FLOP.match(insts[c][0])}
            nets = {net for c in cells for pin, net in insts[c][1].items() if pin not in OUTPUTS}
            if nets & frontier:
                return True
        return False

    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    classes = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    def add(table, key, figures):
        row = table[key]
        row[0] += 1
        for column, value in enumerate(figures, 1):
            row[column] += value

    missing = 0
    for name, (cell, *figures) in power.items():
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            kind = "fill, taps"
        elif cell.startswith("fakeregfile") or cell.startswith("liu_lane_pair"):
            kind = "macro"
        elif GATE.match(cell):
            kind = "clock gate"
        elif FLOP.match(cell):
            kind = "flip-flop"
        elif CLOCK_TREE.match(name):
            kind = "clock tree buffer"
        else:
            kind = "combinational and buffers"
        add(kinds, kind, figures)
        add(units, unit_of(name), figures)
        if kind == "flip-flop":
            if name not in insts:
                missing += 1
                continue
            if clock_gated(name):
                key = "clock-gated registers"
            elif reads_own_output(name):
                key = "registers behind an enable multiplexer"
            else:
                key = "registers loaded every cycle"
            add(classes, key, figures)
            add(classes, f"{key} / {unit_of(name)}", figures)
        elif kind in ("clock tree buffer", "clock gate"):
            add(classes, kind + "s", figures)
    if missing:
        sys.exit(f"power_table: {missing} flip-flops of the power table are not in the netlist")

    def show(title, table):
        print(f"\n{title}")
        print(f"{'':58s} {'count':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}")
        for key in sorted(table, key=lambda k: -table[k][4]):
            n, i, s, l, t = table[key]
            print(f"{key:58s} {n:7d} {i*1e3:9.3f} {s*1e3:9.3f} {l*1e3:8.3f} {t*1e3:8.3f}")

    if args.title:
        print(args.title)
    print(f"total {sum(p[4] for p in power.values())*1e3:.3f} mW over {len(power)} instances")
    show("by kind (mW)", kinds)
    show("by unit (mW)", units)
    show("by register class (mW)", {k: v for k, v in classes.items() if " / " not in k})
    show("by register class and unit (mW)", {k: v for k, v in classes.items() if " / " in k})


if __name__ == "__main__":
    main()
