#!/usr/bin/env python3
"""Share of a closed layout's instances that an ECO left in place, from the two DEFs."""

import argparse
import re
import sys

from kit_update import is_banned

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def components(path):
    """Instance name to (master, x, y, orientation); fill is left out."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"FAIL moved cells: {error}")
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL moved cells: no COMPONENTS in {path}")
    places = {}
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        name, master = fields[1], fields[2]
        if master.startswith("FILLER"):
            continue
        placed = PLACEMENT.search(entry)
        places[name] = (master, *(placed.group(2, 3, 4) if placed else (None, None, None)))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--closed", required=True, help="DEF of the closed layout")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--min-percent", type=float, default=90.0)
    arguments = parser.parse_args()

    closed = components(arguments.closed)
    eco = components(arguments.eco)
    kept = {name: place for name, place in closed.items() if not is_banned(place[0])}
    if not kept:
        print(f"FAIL moved cells: no instances in {arguments.closed}")
        return 1

    removed = [name for name in kept if name not in eco]
    moved = [name for name in kept if name in eco and eco[name][1:] != kept[name][1:]]
    resized = [name for name in kept if name in eco and eco[name][0] != kept[name][0]]
    added = [name for name in eco if name not in closed]
    unmoved = len(kept) - len(removed) - len(moved)
    share = 100.0 * unmoved / len(kept)

    for name in (removed + moved)[:20]:
        before = kept[name]
        after = eco.get(name)
        print(f"  {name} {before[0]} ({before[1]} {before[2]} {before[3]}) -> "
              + ("removed" if after is None else f"{after[0]} ({after[1]} {after[2]} {after[3]})"))
    print(f"closed instances {len(closed)}, banned {len(closed) - len(kept)}, moved {len(moved)}, "
          f"removed {len(removed)}, resized in place {len(resized)}, added {len(added)}")
    if share < arguments.min_percent:
        print(f"FAIL moved cells: {share:.2f}% of {len(kept)} instances unmoved, at least {arguments.min_percent:g}% required")
        return 1
    print(f"PASS moved cells: {share:.2f}% of {len(kept)} instances unmoved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
