#!/usr/bin/env python3
"""Instances that an ECO added, moved or removed, against the layout that it started from."""
import argparse
import re
import sys

# Fill cells are left out on both sides. The ECO takes them out of the rows before it edits and
# lays them again in every gap afterwards, so their names and number follow the gaps, and they
# hold no logic. Every other instance counts, tap cells and macros included, although neither
# should change. A cell resized in place is listed but not counted, since it was neither added
# nor moved. Removed cells count toward the limit like added ones.
FILL_PATTERN = re.compile(r"^FILLER")
TAP_PATTERN = re.compile(r"^TAPCELL")


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    components = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: cannot read component statement '{statement.strip()[:80]}'")
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError(f"{path}: cannot read the place of {name}")
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if place is None:
            raise ValueError(f"{path}: {name} is not placed")
        if name in components:
            raise ValueError(f"{path}: {name} appears twice")
        components[name] = (master, place)
    if len(components) != declared:
        raise ValueError(f"{path}: {len(components)} components read, {declared} declared")
    return {name: value for name, value in components.items() if not FILL_PATTERN.match(value[0])}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF of the layout that the ECO started from")
    parser.add_argument("eco", help="DEF of the layout after the ECO")
    parser.add_argument("--limit", type=float, default=2.0, help="most instances added, moved or removed, in percent")
    parser.add_argument("--list", type=int, default=10, help="names to print of each kind")
    args = parser.parse_args()

    try:
        start = read_components(args.start)
        eco = read_components(args.eco)
    except (OSError, ValueError, IndexError) as error:
        print(f"ECO COUNT FAIL: {error}")
        return 1
    if not start:
        print("ECO COUNT FAIL: the start layout has no instances")
        return 1

    added = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    moved = sorted(name for name in set(start) & set(eco) if start[name][1] != eco[name][1])
    resized = sorted(name for name in set(start) & set(eco)
                     if start[name][0] != eco[name][0] and start[name][1] == eco[name][1])
    taps = sum(1 for master, _ in start.values() if TAP_PATTERN.match(master))
    changed = len(added) + len(moved) + len(removed)
    share = 100.0 * changed / len(start)

    print(f"start: {len(start)} instances without fill, {taps} of them taps; ECO: {len(eco)}")
    for kind, names in (("added", added), ("moved", moved), ("removed", removed), ("resized in place", resized)):
        shown = " ".join(names[:args.list]) + (" ..." if len(names) > args.list else "")
        print(f"{kind}: {len(names)}" + (f" ({shown})" if names else ""))
    print(f"added, moved and removed: {changed}, {share:.2f}% of {len(start)} (at most {args.limit}%)")
    if share > args.limit:
        print("ECO COUNT FAIL")
        return 1
    print("ECO COUNT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
