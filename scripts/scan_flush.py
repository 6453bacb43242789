#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write their lengths for the flush bench."""

import argparse
import functools
import re
import sys
from pathlib import Path

CHAINS = 16
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rdata_out"}

STATEMENT = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$")


def fail(message):
    print(f"scan flush: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if text.count("module ") != 1 or "endmodule" not in text:
        fail(f"{path} is not one flat module")
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]

    ports = {}
    drivers = {}
    cells = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword == "wire":
            continue
        if keyword in ("input", "output", "inout"):
            match = PORT.match(statement)
            if not match:
                fail(f"unparsed port declaration: {statement[:80]}")
            direction, high, low, name = match.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            ports[name] = (direction, width)
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                fail(f"unparsed assignment: {statement[:80]}")
            drivers[match.group(1)] = ("assign", "assign", match.group(2))
            continue

        match = STATEMENT.match(statement)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        cell, instance, pins = match.groups()
        connections = {}
        for pin, expression in CONNECTION.findall(pins):
            if expression.startswith("{"):
                bits = [bit.strip() for bit in expression.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif expression:
                connections[pin] = expression
        if not connections and not instance.startswith(spare_prefix()):
            # a spare cell with only an output, such as a spare tie cell, is left open
            fail(f"instance {instance} has no connections")
        cells[instance] = (cell, connections)
        for pin, net in connections.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (instance, cell, pin)
    return ports, drivers, cells


def trace_chain(chain, drivers, cells):
    """Walk from scan_out back to a scan input port, counting flops and inversions."""
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    visited = set()
    while True:
        if net in visited:
            fail(f"chain {chain} loops at net {net}")
        visited.add(net)
        if net not in drivers:
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match is None:
                return None, flops, inversions, f"chain {chain} starts at undriven net {net}"
            return int(match.group(1)), flops, inversions, None
        instance, cell, pin = drivers[net]
        if cell == "assign":
            net = pin
        elif re.match(r"(BUF|HB)", cell) and pin == "Y":
            net = cells[instance][1].get("A")
        elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
            inversions += 1
            net = cells[instance][1].get("A")
        elif cell.startswith("AND2") and pin == "Y" and instance.startswith("scan_out_gate_"):
            # the gate that holds the scan output at 0 outside shift
            net = cells[instance][1].get("A")
        elif cell.startswith("SDFH") and pin == "QN":
            flops.append(instance)
            inversions += 1
            net = cells[instance][1].get("SI")
        else:
            return None, flops, inversions, f"chain {chain} passes {cell} {instance} pin {pin}"
        if net is None:
            return None, flops, inversions, f"chain {chain} is open at {instance}"


@functools.cache
def spare_prefix():
    """Name prefix of the spare cells, from the flow's settings"""
    settings = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"
    match = re.search(r"^set spare_prefix (\S+)$", settings.read_text(), re.MULTILINE)
    if not match:
        sys.exit(f"scan flush: no spare_prefix in {settings}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--args", required=True, help="plusargs file for the flush bench")
    options = parser.parse_args()

    ports, drivers, cells = read_netlist(options.netlist)

    for name, direction in (("scan_in", "input"), ("scan_out", "output")):
        if name not in ports or ports[name][0] != direction:
            fail(f"no {direction} port {name}")
        if ports[name][1] != CHAINS:
            fail(f"{name} has {ports[name][1]} bits, and {CHAINS} chains are required")

    errors = []
    chained = set()
    plusargs = [f"+chains={CHAINS}"]
    print(f"{'chain':>5} {'scan in':>8} {'flops':>6} {'inverters':>10} {'parity':>7}")
    for chain in range(CHAINS):
        start, flops, inversions, error = trace_chain(chain, drivers, cells)
        if error:
            errors.append(error)
        elif start != chain:
            errors.append(f"chain {chain} starts at scan_in[{start}]")
        if not flops:
            errors.append(f"chain {chain} holds no scan flop")
        twice = chained.intersection(flops)
        if twice:
            errors.append(f"chain {chain} shares {len(twice)} flops with another chain")
        chained.update(flops)

        # Parity counts every inverting stage from scan_in to scan_out, flops included.
        parity = inversions % 2
        start_text = "-" if start is None else f"[{start}]"
        print(f"{chain:>5} {start_text:>8} {len(flops):>6} {inversions - len(flops):>10} {parity:>7}")
        plusargs += [f"+chain_length_{chain}={len(flops)}", f"+chain_invert_{chain}={parity}"]

    # Spare flops stay off the chains, and the spare cell check covers them.
    spares = spare_prefix()
    scan_flops = {name for name, (cell, _) in cells.items()
                  if cell.startswith("SDFH") and not name.startswith(spares)}
    plain_flops = sorted(name for name, (cell, _) in cells.items() if re.match(r"(DFF|DHL|DLL)", cell))
    off_chain = scan_flops - chained
    print(f"scan flops: {len(scan_flops)}, on chains: {len(chained)}, plain flops: {len(plain_flops)}")
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops are on no chain, e.g. {sorted(off_chain)[0]}")

    with open(options.args, "w") as args_file:
        args_file.write("\n".join(plusargs) + "\n")

    for error in errors:
        print(f"scan flush: {error}", file=sys.stderr)
    if errors:
        print("SCAN TRACE FAIL")
        sys.exit(1)
    print("SCAN TRACE PASS")


if __name__ == "__main__":
    main()
