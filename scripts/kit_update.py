#!/usr/bin/env python3
"""Build-time copies of the installed ASAP7 kit with the kit team's late update."""

import argparse
import gzip
import re
import sys
from pathlib import Path

BANNED = ("XOR2xp5", "XNOR2xp5", "FAx1", "HAxp5", "MAJIxp5")
FLAVOURS = ("L", "R", "SL")
CORNERS = ("SS", "TT", "FF")
CAP_SCALE = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}

BANNED_CELL = re.compile(r"^(%s)_ASAP7_75t_(%s)$" % ("|".join(BANNED), "|".join(FLAVOURS)))


def is_banned(cell):
    return BANNED_CELL.match(cell) is not None


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def group_end(text, brace):
    """Index just past the brace that closes the one at index brace."""
    depth = 0
    quoted = False
    for token in re.compile(r'\\.|"|\{|\}').finditer(text, brace):
        mark = token.group()
        if mark == '"':
            quoted = not quoted
        elif quoted or len(mark) > 1:
            continue
        elif mark == "{":
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                return token.end()
    sys.exit("error: a Liberty group has no closing brace")


def strip_liberty(source, target):
    text = read_text(source)
    pieces = []
    kept_from = 0
    removed = []
    for match in re.finditer(r"^[ \t]*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        if match.start() < kept_from or not is_banned(match.group(1)):
            continue
        pieces.append(text[kept_from:match.start()])
        kept_from = group_end(text, match.end() - 1)
        removed.append(match.group(1))
    if not removed:
        return []
    pieces.append(text[kept_from:])
    header = f"/* written by scripts/kit_update.py from {source.name}, without {' '.join(removed)} */\n"
    target.write_text(header + "".join(pieces))
    return removed


def scale_rules(source, target):
    """Scale the coupling and fringe columns of every wire table on M1 to M7.

    RESOVER tables hold resistance only and stay as they are.
    """
    lines = source.read_text().splitlines(keepends=True)
    scale = 1.0
    scaled_rows = 0
    out = []
    for line in lines:
        header = re.match(r"^Metal (\d+) (\w+)", line)
        if header:
            level = int(header.group(1))
            table = header.group(2)
            scale = 1.0 if table == "RESOVER" else CAP_SCALE.get(level, 1.0)
            out.append(line)
            continue
        if line.startswith("END DIST"):
            out.append(line)
            continue
        fields = line.split()
        if scale != 1.0 and len(fields) == 4 and all(re.match(r"^[-+0-9.eE]+$", field) for field in fields):
            distance, coupling, fringe, resistance = fields
            out.append(f"{distance} {float(coupling) * scale:g} {float(fringe) * scale:g} {resistance}\n")
            scaled_rows += 1
            continue
        out.append(line)
    target.write_text("".join(out))
    return scaled_rows


def scale_layer_rc(source, target):
    """Scale each set_layer_rc capacitance by its layer's factor.

    The set_wire_rc averages take the M1 to M3 factor, the larger one.
    """
    out = ["# written by scripts/kit_update.py from the kit's setRC.tcl, wire capacitance scaled per layer\n"]
    for line in source.read_text().splitlines(keepends=True):
        layer = re.search(r"-layer M(\d+)\b", line)
        capacitance = re.search(r"-capacitance\s+(\S+)", line)
        if capacitance and (layer or line.lstrip().startswith("set_wire_rc")):
            factor = CAP_SCALE.get(int(layer.group(1)), 1.0) if layer else max(CAP_SCALE.values())
            value = float(capacitance.group(1)) * factor
            line = line[: capacitance.start(1)] + f"{value:.5E}" + line[capacitance.end(1):]
        out.append(line)
    target.write_text("".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, help="the platform folder, $FLOW_HOME/platforms/asap7")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = Path(args.kit)
    out = Path(args.out)
    (out / "lib").mkdir(parents=True, exist_ok=True)

    # banned cells, as the kit's LEFs name them
    banned = set()
    for lef in sorted((kit / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")):
        for name in re.findall(r"^MACRO (\S+)", lef.read_text(), re.M):
            if is_banned(name):
                banned.add(name)
    if len(banned) != len(BANNED) * len(FLAVOURS):
        sys.exit(f"error: the kit's LEFs hold {len(banned)} of the {len(BANNED) * len(FLAVOURS)} banned cells")
    (out / "banned_cells.txt").write_text("".join(f"{name}\n" for name in sorted(banned)))

    # Liberty without the banned cells, for every corner and flavour
    written = 0
    pattern = re.compile(r"^asap7sc7p5t_\w+?_(%s)VT_(%s)_nldm_\w+\.lib(\.gz)?$" % ("|".join(FLAVOURS), "|".join(CORNERS)))
    for source in sorted((kit / "lib" / "NLDM").iterdir()):
        if not pattern.match(source.name):
            continue
        target = out / "lib" / source.name.removesuffix(".gz")
        removed = strip_liberty(source, target)
        if removed:
            print(f"{target}: {len(removed)} cells removed")
            written += 1
    if written == 0:
        sys.exit("error: no Liberty file of the kit holds a banned cell")

    rows = scale_rules(kit / "rcx_patterns.rules", out / "rcx_patterns.rules")
    print(f"{out / 'rcx_patterns.rules'}: {rows} rows scaled")
    scale_layer_rc(kit / "setRC.tcl", out / "setRC.tcl")
    print(f"{out / 'setRC.tcl'} written")


if __name__ == "__main__":
    main()
