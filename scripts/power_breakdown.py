#!/usr/bin/env python3
"""Power by class and by unit, and a census of the flops, from a sign-off run and its layout."""

import argparse
import collections
import contextlib
import io
import itertools
import json
import math
import re
import statistics
import sys
import tomllib
from pathlib import Path

CLASS_FIGURES = (("total", "power_mw"), ("internal", "internal_power_mw"),
                 ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw"),
                 ("clock tree and gates", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                 ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"))
TOLERANCE_MW = 0.001

LANE_UNITS = ((r"u_lane\.u_input\.", "input"),
              (r"u_lane\.u_(remap|lookup)\.", "remap and lookup"),
              (r"u_lane\.(r\d_vertex|tri64)", "vertex pipeline"),
              (r"u_lane\.u_(stage|stage_xy|stage_zw|tri)\.", "staging"),
              (r"(u_lane\.u_slot_queue|u_slot_out)\.", "slot queue"),
              (r"u_lane\.u_packer\.", "packer"),
              (r"u_lane\.chain_out_", "output chain"))
SHARED_UNITS = ((r"u_writer\.u_fifo_(hi|lo)\.", "output FIFO"),
                (r"u_writer\.", "writer"),
                (r"u_regs\.|u_(apb|core)_reset_sync\.", "registers and reset"),
                (r"spare_", "spares and unattributed"))
PORT_UNITS = ((r"vtx(\d)_", "lane {} input"), (r"slot(\d)_", "lane {} slot queue"),
              (r"(axi|desc)_", "writer"), (r"apb_", "registers and reset"))
CLOCK_TREE = "clock tree and gates"
UNATTRIBUTED = "spares and unattributed"
PHYSICAL = "fill, tap and edge cells"
UNIT_ORDER = ([f"lane {lane} {unit}" for lane in range(4) for _, unit in LANE_UNITS]
              + ["writer", "output FIFO", "registers and reset", CLOCK_TREE, UNATTRIBUTED])

PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REPAIR_KINDS = (("hold buffers", r"hold\d+$"), ("rebuffers", r"rebuffer\d+$"),
                ("slew and port buffers", r"(load_slew|port_buffer)\d+$"),
                ("restructured logic", r"remap\d+$"))
WIDTH_BINS = ((1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 63), (64, math.inf))


class Unreadable(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def read_figures(path):
    try:
        figures = json.loads("\n".join(read_lines(path)))["figures"]
    except (ValueError, KeyError):
        raise Unreadable(f"{path} has no figures table")
    missing = [figure for _, figure in CLASS_FIGURES if not isinstance(figures.get(figure), (int, float))]
    if missing:
        raise Unreadable(f"{path} lacks {', '.join(missing)}")
    return figures


def read_macro_loads(path):
    try:
        return tomllib.loads("\n".join(read_lines(path)))["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError):
        raise Unreadable(f"{path} has no [power] macro_mw table")


def read_instances(path):
    lines = read_lines(path)
    if not lines or lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        raise Unreadable(f"{path}: unexpected header")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            powers = [float(value) * 1e3 for value in fields[2:]]
            if len(powers) != 4 or abs(sum(powers[:3]) - powers[3]) > 1e-6:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed line: {line[:80]}")
        instances[fields[0]] = (fields[1], *powers)
    return instances


def read_groups(path):
    groups = collections.defaultdict(set)
    clocks = {}
    lines = read_lines(path)
    if not lines or lines[-1] != "SCRIPT FINISHED":
        raise Unreadable(f"{path} is incomplete")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            groups[fields[1]].add(fields[2])
        elif len(fields) == 4 and fields[0] == "CLOCK" and fields[3].isdigit():
            clocks[fields[1]] = (float(fields[2]), int(fields[3]))
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line[:80]}")
    if not groups["clock"] or not groups["sequential"] or not clocks:
        raise Unreadable(f"{path} lacks a clock group, a sequential group or the clocks")
    return groups, clocks


def read_activity(path):
    # The run ends the file with the loop that applies the table, which we skip.
    activity = {}
    for number, line in enumerate(read_lines(path), 1):
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("foreach ") and activity:
            return activity
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line[:80]}")
    raise Unreadable(f"{path} is incomplete")


def read_registers(path):
    kept = set()
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if line.startswith("#"):
            continue
        if len(fields) != 6:
            raise Unreadable(f"{path}:{number}: unparsed line: {line[:80]}")
        if fields[1] == "kept":
            kept.add(fields[2])
    return kept


def read_netlist(path):
    text = "\n".join(read_lines(path))
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    cells = {}
    outputs = set()
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        head = statement.split(" ", 1)[0]
        if head in ("", "module", "wire", "input", "endmodule"):
            continue
        port = re.fullmatch(r"output (\[(\d+):(\d+)\] )?(\S+)", statement)
        instance = re.fullmatch(r"(\w+) \\?(\S+) \((.*)\)", statement)
        if port and port.group(1):
            low, high = sorted(int(bit) for bit in port.group(2, 3))
            outputs.update(f"{port.group(4)}[{bit}]" for bit in range(low, high + 1))
        elif port:
            outputs.add(port.group(4))
        elif instance and head != "output":
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(3)):
                nets = [net.strip().lstrip("\\") for net in value.strip("{} ").split(",")]
                pins[pin] = [net for net in nets if net and not re.fullmatch(r"\d+'[bh]\w+", net)]
            cells[instance.group(2)] = (instance.group(1), pins)
        else:
            raise Unreadable(f"{path}: unparsed statement: {statement[:80]}")
    if not cells:
        raise Unreadable(f"{path} holds no cells")
    return cells, outputs


class Netlist:
    def __init__(self, cells, outputs):
        self.cells = cells
        self.outputs = outputs
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (_, pins) in cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS or pin.endswith("_out"):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def net(self, name, pin):
        return self.cells[name][1][pin][0]

    def output_nets(self, name):
        return [net for pin, nets in self.cells[name][1].items() if pin in OUTPUT_PINS for net in nets]

    def is_gate(self, name):
        return name in self.cells and self.cells[name][0].startswith("ICG")

    def through_buffers(self, net):
        """The net ahead of a chain of buffers and inverters, and the chain's inversion."""
        parity = 0
        while net in self.driver and re.match(r"(BUF|HB\d|INV|CKINV)", self.cells[self.driver[net][0]][0]):
            name = self.driver[net][0]
            parity ^= bool(re.match(r"(CK)?INV", self.cells[name][0]))
            net = self.net(name, "A")
        return net, parity

    def clock_source(self, name, tree):
        """The clock gate, tie cell or port at the head of the tree that clocks a flop."""
        net = self.net(name, "CLK")
        while net in self.driver and self.driver[net][0] in tree and not self.is_gate(self.driver[net][0]):
            net = self.net(self.driver[net][0], "A")
        return self.driver[net][0] if net in self.driver else net


def unit_of(name):
    lane = re.match(r"g_lane\[(\d)\]\.", name)
    for pattern, unit in LANE_UNITS if lane else SHARED_UNITS:
        if re.match(pattern, name[lane.end():] if lane else name):
            return f"lane {lane.group(1)} {unit}" if lane else unit
    raise Unreadable(f"no unit for {name}")


def port_unit(port):
    for pattern, unit in PORT_UNITS:
        match = re.match(pattern, port)
        if match:
            return unit.format(*match.groups())
    return UNATTRIBUTED


def attribute_by_fanout(netlist, named):
    """Every cell's unit: its own by name, or the one most common among the sinks its fan-out reaches."""
    sinks = [(UNIT_ORDER.index(unit), name) for name, unit in named.items()]
    sinks = sorted(sinks + [(UNIT_ORDER.index(port_unit(port)), "port " + port) for port in netlist.outputs])
    bit = {name: index for index, (_, name) in enumerate(sinks)}
    ranges = {}
    for index, (order, _) in enumerate(sinks):
        ranges[order] = (ranges.get(order, (index,))[0], index + 1)

    reached = {}
    sys.setrecursionlimit(20000)

    def reach(name):
        if name not in reached:
            reached[name] = 0
            found = 0
            for net in netlist.output_nets(name):
                if net in netlist.outputs:
                    found |= 1 << bit["port " + net]
                for load, _ in netlist.loads[net]:
                    found |= 1 << bit[load] if load in bit else reach(load)
            reached[name] = found
        return reached[name]

    units = dict(named)
    for name in netlist.cells.keys() - named.keys():
        found = reach(name)
        counts = {order: (found >> low & ((1 << (high - low)) - 1)).bit_count()
                  for order, (low, high) in ranges.items()}
        best = max(sorted(counts), key=counts.get)
        units[name] = UNIT_ORDER[best] if counts[best] else UNATTRIBUTED
    return units


def clock_pin_power(instances, activity, flops):
    """Internal power of each flop's clock pin, from the energy per edge of the quiet flops of its cell."""
    ratios = collections.defaultdict(lambda: ([], []))
    for name in flops:
        for pin in ("CLK", "D", "QN"):
            if f"{name}.{pin}" not in activity:
                raise Unreadable(f"activity.tcl has nothing for {name}.{pin}")
        edges = activity[f"{name}.CLK"][0]
        if edges:
            busy = activity[f"{name}.QN"][0] or activity[f"{name}.D"][0]
            ratios[instances[name][0]][bool(busy)].append(instances[name][1] / edges)
    per_edge = {cell: statistics.median(quiet if len(quiet) >= 3 else quiet + busy)
                for cell, (quiet, busy) in ratios.items()}
    return {name: per_edge[instances[name][0]] * activity[f"{name}.CLK"][0]
            if activity[f"{name}.CLK"][0] else 0.0 for name in flops}


def cell_function(cell, pins):
    """Input pins and a Boolean function of the kit's simple gates, from the cell name."""
    match = re.match(r"(INV|BUF|HB\d|NAND|AND|NOR|OR|XNOR|XOR|AOI|OAI|AO|OA|MAJ)(\d*)x", cell)
    if not match:
        return None
    kind, digits = match.groups()
    if kind in ("INV", "BUF") or kind.startswith("HB"):
        return ["A"], lambda value: value["A"] != (kind == "INV")
    if kind == "MAJ":
        return ["A", "B", "C"], lambda value: value["A"] + value["B"] + value["C"] >= 2
    if kind in ("AND", "NAND", "OR", "NOR", "XOR", "XNOR"):
        order = list("ABCDE"[:int(digits)])
        combine = {"AND": all, "OR": any, "XOR": lambda bits: sum(bits) % 2 == 1}
        combine = combine[kind.replace("XN", "X").lstrip("N")]
        inverted = kind in ("NAND", "NOR", "XNOR")
        return order, lambda value: combine([value[pin] for pin in order]) != inverted
    groups = [sorted(pin for pin in pins if pin[0] == letter) for letter in "ABCD"[:len(digits)]]
    if [len(group) for group in groups] != [int(digit) for digit in digits]:
        return None
    inner, outer = (all, any) if kind.startswith("AO") else (any, all)
    inverted = kind.endswith("I")
    return ([pin for group in groups for pin in group],
            lambda value: outer([inner([value[pin] for pin in group]) for group in groups]) != inverted)


def hold_blockers(netlist, flop):
    """(net, value) pairs at the first gate of the D cone that sees the flop's output: each one at its
    value keeps the output from reaching D, so the flop loads."""
    feedback = {netlist.net(flop, "QN"): 1}
    pending = list(feedback)
    while pending:
        for load, _ in netlist.loads[pending.pop()]:
            cell = netlist.cells[load][0]
            if re.match(r"(BUF|HB\d|INV)", cell) and netlist.net(load, "Y") not in feedback:
                feedback[netlist.net(load, "Y")] = feedback[netlist.net(load, "A")] ^ cell.startswith("INV")
                pending.append(netlist.net(load, "Y"))

    queue, seen = [netlist.net(flop, "D")], set()
    while queue and len(seen) < 12:
        net = queue.pop(0)
        gate = netlist.driver.get(net, (None,))[0]
        if net in feedback or gate is None or gate in seen or "QN" in netlist.cells[gate][1]:
            continue
        seen.add(gate)
        pins = {pin: nets[0] for pin, nets in netlist.cells[gate][1].items() if pin not in OUTPUT_PINS}
        if not feedback.keys() & set(pins.values()):
            queue.extend(pins.values())
            continue
        function = cell_function(netlist.cells[gate][0], pins)
        if not function:
            return []
        order, evaluate = function
        held = [pin for pin in order if pins[pin] in feedback]
        others = [pin for pin in order if pin not in held]
        blockers = []
        for pin, value in itertools.product(others, (0, 1)):
            rest = [other for other in others if other != pin]
            if all(len({evaluate({**dict(zip(rest, bits)), pin: value,
                                  **{h: q ^ feedback[pins[h]] for h in held}}) for q in (0, 1)}) == 1
                   for bits in itertools.product((0, 1), repeat=len(rest))):
                blockers.append((pins[pin], value))
        return blockers
    return []


def enable_of(netlist, activity, flop, cycle):
    """The root of the flop's enable net, its load value and the fraction of the workload it loads."""
    changes = activity[f"{flop}.QN"][0] * cycle
    best = None
    for net, value in hold_blockers(netlist, flop):
        root, parity = netlist.through_buffers(net)
        driver = netlist.driver.get(root)
        key = f"{driver[0]}.{driver[1]}" if driver else root
        # A reset blocks the hold path too, but loads only during reset.
        if key not in activity or (driver and "reset_sync" in driver[0]):
            continue
        loads = activity[key][1] if value ^ parity else 1 - activity[key][1]
        # A flop cannot change more often than it loads.
        if loads + 0.001 >= changes and (best is None or loads > best[2]):
            best = (root, value ^ parity, loads)
    return best


def table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)), rule]
    lines += ["  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))) for row in text[1:]]
    return "\n".join(lines + [rule, ""])


def mw(value):
    return f"{value:.3f}"


def uw(value):
    return f"{1e3 * value:.3f}"


def section(title):
    print(f"{title}\n{'-' * len(title)}\n")


def power_by_class(figures, instances, groups, macro_loads):
    macros = {name for name, row in instances.items() if row[0] in macro_loads}
    macro_counts = collections.Counter(instances[name][0] for name in macros)
    fixed_load = sum(count * macro_loads[cell] for cell, count in macro_counts.items())
    total = [sum(row[index] for row in instances.values()) for index in range(1, 5)]
    clock, sequential, macro = (sum(instances[name][4] for name in names)
                                for names in (groups["clock"], groups["sequential"] - macros, macros))
    sums = (total[3] + fixed_load, *total[:3], clock, sequential, total[3] - clock - sequential - macro,
            macro + fixed_load)
    rows = []
    for (label, figure), value in zip(CLASS_FIGURES, sums):
        if abs(figures[figure] - value) > TOLERANCE_MW:
            raise Unreadable(f"{label} sums to {value:.4f} mW, but report.json has {figure} "
                             f"{figures[figure]:.4f}")
        rows.append([label, mw(figures[figure]), mw(value)])
    rows += [["macro, estimated load", "", mw(fixed_load)], ["macro, Liberty", "", mw(macro)]]

    section("Power by class")
    print(table(["Class", "report.json (mW)", "Sum of instances (mW)"], rows))
    terms = " and ".join(f"{count} x {macro_loads[cell]:g} mW ({cell})"
                         for cell, count in sorted(macro_counts.items()))
    print(f"Every class matches report.json within {TOLERANCE_MW} mW. The estimated macro load is {terms}, "
          f"{mw(fixed_load)} mW in all, and is added to the total and the macro class only. Internal, "
          "switching and leakage are plain sums of the instances' Liberty power. Clock is the clock group "
          "of clocks.log (tree buffers and clock gates), sequential its sequential group less the macros, "
          "and combinational the rest.\n")
    return groups["sequential"] - macros


def power_by_unit(netlist, instances, groups, macro_loads, clock_pin):
    named = {name: unit_of(name) for name in netlist.cells if "." in name or name.startswith("spare_")}
    units = attribute_by_fanout(netlist, named)
    units.update((name, CLOCK_TREE) for name in groups["clock"])
    units.update((name, PHYSICAL) for name in instances.keys() - netlist.cells.keys())

    sums = collections.defaultdict(lambda: [0] * 8)
    for name, unit in units.items():
        cell, internal, switching, leakage, total = instances[name]
        load = macro_loads.get(cell, 0.0)
        slvt = 1 if cell.endswith("_SL") and unit != PHYSICAL else 0
        values = (1, internal, switching, leakage, load, total + load, clock_pin.get(name, 0), slvt)
        sums[unit] = [old + new for old, new in zip(sums[unit], values)]
    sums["total"] = [sum(column) for column in zip(*sums.values())]
    def slvt(unit):
        cells = sums[unit][0] - (sums[PHYSICAL][0] if unit == "total" else 0)
        return f"{sums[unit][7]} ({100.0 * sums[unit][7] / cells:.1f}%)" if cells and unit != PHYSICAL else "-"

    rows = [[unit, sums[unit][0]] + [mw(value) for value in sums[unit][1:7]] + [slvt(unit)]
            for unit in UNIT_ORDER + [PHYSICAL, "total"]]

    section("Power by unit")
    print(table(["Unit", "Cells", "Internal", "Switching", "Leakage", "Macro load", "Total", "Flop clock pins",
                 "SLVT cells"], rows))
    print("Figures are in mW. Registers, clock gates, macros and tie cells belong to a unit by their instance "
          "name. Every other cell (synthesized logic, hold buffers, rebuffers, restructured logic) goes to the "
          "unit that owns most of the registers, macros, clock gate enables and output ports that its fan-out "
          "reaches before the first register. Cells that reach none of them, such as the scan_out gates, stay "
          "with the spares. Flop clock pins is the part of the flops' internal power spent on the clock pin, "
          "taken per cell type from the flops whose D and Q never toggle (from all its flops where a type has "
          "fewer than three such) and scaled by each flop's clock activity. SLVT cells counts the unit's "
          "cells of the SLVT flavour and their share of the unit's cells, fill, tap and edge cells aside.\n")
    rows = []
    for kind, pattern in REPAIR_KINDS:
        names = [name for name in netlist.cells if re.match(pattern, name)]
        rows.append([kind, len(names), mw(sum(instances[name][4] for name in names))])
    print(table(["Repair cells (inside the unit rows)", "Cells", "Total (mW)"], rows))


def gate_group(gate):
    return re.sub(r"g_lane\[\d\]\.|\.u_icg$", "", gate) if "." in gate else "flat-named gates"


def flop_census(netlist, instances, activity, groups, clocks, flops, clock_pin):
    core = max(clocks, key=lambda clock: clocks[clock][1])
    cycle = clocks[core][0]
    source = {name: netlist.clock_source(name, groups["clock"]) for name in flops}
    classes = collections.defaultdict(list)
    banks = collections.defaultdict(list)
    for name in sorted(flops):
        kind = re.search(r"\$_(\w+?)_$", name)
        enabled = kind and kind.group(1).startswith(("DFFE", "SDFFE"))
        if netlist.is_gate(source[name]):
            classes["gated by " + gate_group(source[name])].append(name)
        elif not kind:
            classes["spares, clock tied off"].append(name)
        elif source[name] != core or not enabled:
            classes[f"{source[name]}, {'enable' if enabled else 'load every cycle'}"].append(name)
        else:
            found = enable_of(netlist, activity, name, cycle)
            key = found[:2] if found else ("by name", re.sub(r"(\[\d+\])?\$_\w+_$", "", name))
            banks[key].append((name, found[2] if found else None))

    def row(label, names, count, duties):
        total = sum(instances[name][4] for name in names)
        duty = [f"{statistics.mean(duties):.3f}", f"{max(duties):.3f}"] if duties else ["", ""]
        return [label, len(names), count, *duty, mw(total), mw(sum(clock_pin[name] for name in names)),
                uw(total / len(names))]

    rows = []
    for label in sorted(label for label in classes if label.startswith("gated")):
        gates = {source[name] for name in classes[label]}
        rows.append(row(label, classes[label], len(gates), [activity[f"{gate}.ENA"][1] for gate in gates]))
    for low, high in WIDTH_BINS:
        members = [bank for key, bank in banks.items() if key[0] != "by name" and low <= len(bank) <= high]
        if members:
            width = f"{low}" if low == high else f"{low} to {high}" if high < math.inf else f"{low} or more"
            rows.append(row(f"{core}, enable, bank of {width}", [name for bank in members for name, _ in bank],
                            len(members), [bank[0][1] for bank in members]))
    untraced = [bank for key, bank in banks.items() if key[0] == "by name"]
    if untraced:
        rows.append(row(f"{core}, enable not traced", [name for bank in untraced for name, _ in bank],
                        len(untraced), []))
    for label in sorted(label for label in classes if not label.startswith("gated")):
        rows.append(row(label, classes[label], "", []))

    section("Flop census")
    print(table(["Flops", "Count", "Gates or banks", "Mean duty", "Highest duty", "Power (mW)",
                 "Clock pins (mW)", "Per flop (uW)"], rows))
    print("A flop is gated when its clock pin is reached from a clock gating cell through the tree's buffers. "
          "The others are sorted by the generic kind in their name: $_DFFE_ and $_SDFFE_ flops hold through a "
          "feedback multiplexer, and the rest load every cycle. An enable bank is the set of flops whose hold "
          "path is blocked by one net of the layout (after buffers and inverters) at the first gate of the D "
          "cone that sees the flop's own output. Its duty is the share of the workload that this net spends "
          "at its load value, which must be at least the rate at which the flop changes. Flops whose enable "
          "could not be traced are counted in banks by register name, and their duty is not measured. For "
          "gated flops the duty is that of the gates' enable pins. Duty columns are means and maxima over "
          "gates or banks.\n")

    rows = []
    for kind in sorted({re.search(r"\$_(\w+?)_$", name).group(1) for name in flops if "$_" in name}):
        names = [name for name in flops if name.endswith(f"$_{kind}_")]
        total = sum(instances[name][4] for name in names)
        rows.append([f"$_{kind}_", len(names), sum(netlist.is_gate(source[name]) for name in names),
                     mw(total), uw(total / len(names))])
    print(table(["Generic kind", "Flops", "Gated", "Power (mW)", "Per flop (uW)"], rows))
    return source, banks, core


def gate_width(netlist, instances, activity, flops, clock_pin, source, banks, core):
    by_path = collections.defaultdict(list)
    for gate in {source[name] for name in flops if netlist.is_gate(source[name])}:
        by_path[gate_group(gate)].append(gate)
    rows = []
    points = []
    for path, gates in sorted(by_path.items()):
        for gate in gates:
            points.append((activity[f"{gate}.ENA"][1], instances[gate][1] + instances[gate][3]))
        flops_per_gate = sum(source[name] in gates for name in flops) / len(gates)
        rows.append([path, instances[gates[0]][0], len(gates), f"{flops_per_gate:g}",
                     f"{statistics.mean(activity[f'{gate}.ENA'][1] for gate in gates):.3f}",
                     uw(statistics.mean(instances[gate][1] + instances[gate][3] for gate in gates)),
                     uw(statistics.mean(instances[gate][2] for gate in gates))])
    if len({duty for duty, _ in points}) < 2:
        raise Unreadable("too few clock gates with distinct enable duties to fit their power")
    slope, intercept = statistics.linear_regression(*zip(*points))
    section("Clock gates and bank width")
    print(table(["Clock gate", "Cell", "Gates", "Flops per gate", "Enable duty", "Own power (uW)",
                 "Output switching (uW)"], rows))

    traced = [(name, loads) for key, bank in banks.items() if key[0] != "by name" for name, loads in bank]
    if not traced:
        print(f"No traced enable bank on {core} is left without a clock gate.\n")
        return
    cell = statistics.mode(instances[name][0] for name, _ in traced)
    pin = statistics.median(clock_pin[name] for name, _ in traced if instances[name][0] == cell)
    print(f"A gate's own power is its internal and leakage power, which over these gates fits "
          f"{uw(intercept)} uW plus {uw(slope)} uW times the enable duty. Its output switching is left out, "
          f"because without the gate a tree buffer drives the same net. The clock pin of an ungated {cell} "
          f"on {core} costs {uw(pin)} uW, which a gate saves in every cycle its enable is low. An enable bank "
          f"already has its enable net, so the gate adds no enable logic, and the feedback multiplexers it "
          f"makes redundant are not counted as a saving. The smallest bank worth a gate is own power / "
          f"(clock pin power x (1 - duty)).\n")

    rows = []
    mean = statistics.mean(loads for _, loads in traced)
    duties = [(f"{mean:.3f} (mean of traced flops)", mean)] + [(f"{d:.3f}", d) for d in (0.25, 0.5, 0.75, 0.9)]
    for label, duty in duties:
        cost = intercept + slope * duty
        rows.append([label, uw(cost), uw(pin * (1 - duty)), math.ceil(cost / (pin * (1 - duty)))])
    print(table(["Enable duty", "Gate power (uW)", "Saving per flop (uW)", "Smallest bank"], rows))

    rows = []
    for width in (1, 2, 4, 8, 16):
        chosen = [bank for key, bank in banks.items() if key[0] != "by name" and len(bank) >= width]
        saving = sum(len(bank) * pin * (1 - bank[0][1]) - intercept - slope * bank[0][1] for bank in chosen)
        rows.append([width, len(chosen), sum(len(bank) for bank in chosen), mw(saving)])
    print(table(["Smallest bank gated", "Gates", "Flops", "Saving (mW)"], rows))


def main(options):
    run = options.run
    inputs = {"report": run / "report.json",
              "instances": options.instances or run / "power" / "instances.tsv",
              "groups": run / "power" / "clocks.log", "activity": run / "activity" / "activity.tcl",
              "netlist": options.build / "final.v", "registers": options.build / "1_synth_registers.tsv",
              "limits": options.limits}
    for path in inputs.values():
        if not path.is_file():
            raise Unreadable(f"missing file {path}")

    figures = read_figures(inputs["report"])
    macro_loads = read_macro_loads(inputs["limits"])
    instances = read_instances(inputs["instances"])
    groups, clocks = read_groups(inputs["groups"])
    activity = read_activity(inputs["activity"])
    netlist = Netlist(*read_netlist(inputs["netlist"]))
    registers = read_registers(inputs["registers"])

    # Same cells in the netlist and the power table
    placed = {name for name, row in instances.items() if not PHYSICAL_CELL.match(row[0])}
    for missing, where, other in ((placed - netlist.cells.keys(), "final.v", "instances.tsv"),
                                  (netlist.cells.keys() - placed, "instances.tsv", "final.v")):
        if missing:
            raise Unreadable(f"{where} lacks {len(missing)} cells of {other}, such as {min(missing)}")
    if not groups["clock"] | groups["sequential"] <= netlist.cells.keys():
        raise Unreadable("clocks.log names cells that are not in final.v")
    if registers != {name for name in groups["sequential"] if "$_" in name}:
        raise Unreadable("the synthesized registers are not the flops of the layout")

    title = f"Power of {run.name} on {options.build.name}"
    print(f".. Written by scripts/power_breakdown.py from the sign-off run {run.name} and the layout "
          f"{options.build.name}.\n")
    print(f"{title}\n{'=' * len(title)}\n")
    flops = power_by_class(figures, instances, groups, macro_loads)
    clock_pin = clock_pin_power(instances, activity, flops)
    power_by_unit(netlist, instances, groups, macro_loads, clock_pin)
    source, banks, core = flop_census(netlist, instances, activity, groups, clocks, flops, clock_pin)
    gate_width(netlist, instances, activity, flops, clock_pin, source, banks, core)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("build", type=Path, help="layout build folder")
    parser.add_argument("--limits", type=Path,
                        default=Path(__file__).resolve().parent.parent / "signoff" / "nechako.limits.toml",
                        help="targets file with the estimated macro loads")
    parser.add_argument("--instances", type=Path, help="instance power table in place of the run's own")
    options = parser.parse_args()

    # Print nothing unless every table could be made, so that a saved report is never cut short.
    report = io.StringIO()
    try:
        with contextlib.redirect_stdout(report):
            main(options)
    except Unreadable as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        sys.exit(1)
    print(report.getvalue(), end="")
