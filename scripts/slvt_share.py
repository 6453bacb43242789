#!/usr/bin/env python3
"""Share of SLVT cells in a flat ASAP7 netlist."""

import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeregfile_")
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DECLARATION = ("module", "input", "output", "inout", "wire", "assign", "endmodule")


def fail(message):
    print(f"slvt share: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    options = parser.parse_args()

    try:
        with open(options.netlist) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"cannot read {options.netlist}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if text.count("module ") != 1:
        fail(f"{options.netlist} is not one flat module")

    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    physical = 0
    macros = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATION:
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement: {' '.join(statement.split())[:80]}")
        cell = match.group(1)
        flavour = STANDARD_CELL.match(cell)
        if PHYSICAL_ONLY.match(cell):
            physical += 1
        elif MACRO.match(cell):
            macros += 1
        elif flavour:
            counts[FLAVOURS[flavour.group(2)]] += 1
        else:
            fail(f"cell {cell} is neither a kit cell nor a known macro")

    total = sum(counts.values())
    if total == 0:
        fail("no standard cells found")

    # Macros and physical-only cells are listed but stay out of the share.
    print(f"{'flavour':<8} {'cells':>7} {'share':>7}")
    for flavour, count in counts.items():
        print(f"{flavour:<8} {count:>7} {100.0 * count / total:>6.2f}%")
    print(f"{'total':<8} {total:>7}")
    print(f"macros {macros}, physical-only cells {physical} (not counted)")

    share = 100.0 * counts["SLVT"] / total
    if share > options.limit:
        print(f"SLVT SHARE FAIL: {share:.2f}% is over the limit of {options.limit:g}%")
        sys.exit(1)
    print(f"SLVT SHARE PASS: {share:.2f}% within the limit of {options.limit:g}%")


if __name__ == "__main__":
    main()
