#!/usr/bin/env python3
"""Copy a netlist with the flop behind one output made to hold its start value."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: hold_output_flop.py GOOD.v BAD.v PORT")
    good, bad, port = sys.argv[1:]
    with open(good) as netlist:
        statements = netlist.read().split(";")

    # Walk back from the port through buffers and inverters to the flop
    net = port
    for _ in range(16):
        driver = [index for index, text in enumerate(statements)
                  if re.search(rf"\.(Y|QN)\({re.escape(net)}\)", text)]
        if len(driver) != 1:
            sys.exit(f"no single driver of {net}")
        text = statements[driver[0]]
        if re.search(r"^\s*SDFH", text):
            break
        if not re.search(r"^\s*(BUF|HB|INV)", text):
            sys.exit(f"{port} is driven through another cell: {text.split()[0]}")
        net = re.search(r"\.A\(([^)]*)\)", text).group(1)
    else:
        sys.exit(f"no flop found behind {port}")

    # An inverter from QN to D keeps the flop at whatever it started with, as a flop without a
    # reset would be while its inputs are idle.
    flop = statements[driver[0]]
    qn = re.search(r"\.QN\(([^)]*)\)", flop).group(1)
    statements[driver[0]] = re.sub(r"\.D\([^)]*\)", ".D(bad_hold_d)", flop)
    statements.insert(driver[0], f"\n wire bad_hold_d;\n INVx1_ASAP7_75t_R bad_hold (.A({qn}), .Y(bad_hold_d))")
    with open(bad, "w") as netlist:
        netlist.write(";".join(statements))
    print(f"{port}: flop {flop.split()[1]} now holds its start value")


if __name__ == "__main__":
    main()
