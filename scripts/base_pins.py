#!/usr/bin/env python3
"""Write the signal pins of a routed DEF as the Tcl table that the floorplan places them from.

Usage: scripts/base_pins.py BASE.def RELEASE OUT.tcl
"""
import hashlib
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no PINS section")
    pins = []
    for entry in section.group(1).split(";\n"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shape or not place:
            sys.exit(f"{path}: pin {name} has no single placed shape: {entry[:120]}")
        if place.group(3) != "N":
            sys.exit(f"{path}: pin {name} is turned ({place.group(3)})")
        layer = shape.group(1)
        x0, y0, x1, y1 = (int(shape.group(i)) for i in range(2, 6))
        cx = int(place.group(1)) + (x0 + x1) / 2
        cy = int(place.group(2)) + (y0 + y1) / 2
        pins.append((name, layer, cx / units, cy / units, (x1 - x0) / units, (y1 - y0) / units))
    if not pins:
        sys.exit(f"{path}: no signal pins")
    return pins


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base, release, out = sys.argv[1:]
    digest = hashlib.sha256(open(base, "rb").read()).hexdigest()
    pins = read_pins(base)
    with open(out, "w") as tcl:
        tcl.write(f"# Signal pins of release {release}'s rev A, from its routed DEF (sha256 {digest[:12]}).\n")
        tcl.write("# Written by scripts/base_pins.py; each line is name, layer, centre x and y, width and height (um).\n")
        tcl.write("set base_pins {\n")
        for name, layer, x, y, w, h in sorted(pins):
            tcl.write(f"    {{{name}}} {layer} {x:.3f} {y:.3f} {w:.3f} {h:.3f}\n")
        tcl.write("}\n")
    print(f"{len(pins)} pins written to {out}")


if __name__ == "__main__":
    main()
