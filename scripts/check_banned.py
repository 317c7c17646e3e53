#!/usr/bin/env python3
"""Instances of the kit update's banned cells in gate-level netlists."""

import argparse
import collections
import os
import re
import sys

from kit_update import is_banned

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    total = 0
    for path in arguments.netlists:
        if not os.path.exists(path):
            print(f"FAIL banned cells: no netlist {path}")
            return 1
        with open(path) as handle:
            text = handle.read()
        cells = collections.Counter(match.group(1) for match in INSTANCE.finditer(text)
                                    if match.group(1) not in KEYWORDS)
        if not cells:
            print(f"FAIL banned cells: no instance in {path}")
            return 1
        banned = {cell: count for cell, count in cells.items() if is_banned(cell)}
        for cell in sorted(banned):
            print(f"  {path}: {cell} {banned[cell]}")
        print(f"{path}: {sum(banned.values())} banned of {sum(cells.values())} instances")
        total += sum(banned.values())

    if total:
        print(f"FAIL banned cells: {total} instances")
        return 1
    print("PASS banned cells: none")
    return 0


if __name__ == "__main__":
    sys.exit(main())
