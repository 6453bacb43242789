#!/usr/bin/env python3
"""Static drop map of each supply net from a sign-off run, with the macros and supply pins drawn over it."""
import argparse
import csv
import math
import os
import re
import sys

import klayout.db as db
import numpy

from floorplan_image import Picture, macro_label, read_def, read_lef_sizes, section_lines, statements

NETS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
# Light blue for no drop, through yellow at half scale, to dark red at full scale
SCALE = [0x4575B4, 0x74ADD1, 0xABD9E9, 0xE0F3F8, 0xFFFFBF, 0xFEE090, 0xFDAE61, 0xF46D43, 0xD73027, 0xA50026]
# Pins are binned on this square, in um, and a bin shows the worst pin in it.
BIN = 1.0
SUPPLY_LINE = re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$")


def require(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"{path}: missing or empty")


def read_supply(path):
    require(path)
    with open(path) as handle:
        for line in handle:
            match = SUPPLY_LINE.match(line.strip())
            if match:
                try:
                    return float(match.group(1))
                except ValueError:
                    sys.exit(f"{path}: cannot read the supply voltage '{match.group(1)}'")
    sys.exit(f"{path}: no 'Supply voltage' line")


def read_voltages(path):
    require(path)
    names, points, volts = [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            sys.exit(f"{path}: header is {header}, not {','.join(HEADER)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(HEADER):
                sys.exit(f"{path}:{number}: {len(row)} fields, not {len(HEADER)}")
            try:
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                sys.exit(f"{path}:{number}: cannot read '{','.join(row)[:80]}'")
            if not all(math.isfinite(value) for value in (x, y, volt)):
                sys.exit(f"{path}:{number}: value not finite in '{','.join(row)[:80]}'")
            names.append(row[0].replace("\\", ""))
            points.append((x, y))
            volts.append(volt)
    if not names:
        sys.exit(f"{path}: no pins")
    return names, numpy.array(points), numpy.array(volts)


def read_supply_pins(path, dbu):
    """Shapes of the supply pins, by net, in um."""
    shapes = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS"):
                break
        for statement in statements(section_lines(handle, "PINS")):
            if "+ SPECIAL" not in statement:
                continue
            net = re.search(r"\+ NET (\S+)", statement).group(1)
            placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if not placed or placed.group(3) != "N":
                sys.exit(f"{path}: supply pin of {net} is not placed north")
            x, y = int(placed.group(1)), int(placed.group(2))
            for x0, y0, x1, y1 in re.findall(r"LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                shapes.setdefault(net, []).append(
                    tuple(value / dbu for value in (x + int(x0), y + int(y0), x + int(x1), y + int(y1))))
    return shapes


def colour_level(drop, full_scale):
    return min(int(drop / full_scale * len(SCALE)), len(SCALE) - 1)


def draw_net(args, net, design, sizes, supply_pins, names, points, drops, base, full_scale):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    picture = Picture()
    # KLayout draws later layers over earlier ones.
    empty = picture.layer(0xF2F2F2)
    bins = [picture.layer(colour) for colour in SCALE]
    pin_layer = picture.layer(0x252525)
    outline = picture.layer(0x000000, filled=False, width=2)
    ink = picture.layer(0x000000)
    marker = picture.layer(0x00CC00)

    # Pins binned on the die
    columns = int(math.ceil((die[2] - die[0]) / BIN))
    rows = int(math.ceil((die[3] - die[1]) / BIN))
    column = numpy.clip(((points[:, 0] - die[0]) / BIN).astype(int), 0, columns - 1)
    row = numpy.clip(((points[:, 1] - die[1]) / BIN).astype(int), 0, rows - 1)
    worst = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(worst, (row, column), drops)
    picture.box(empty, *die)
    levels = numpy.where(worst < 0, -1, numpy.minimum((worst / full_scale * len(SCALE)).astype(int), len(SCALE) - 1))
    for y in range(rows):
        start = 0
        for x in range(1, columns + 1):
            if x == columns or levels[y, x] != levels[y, start]:
                if levels[y, start] >= 0:
                    picture.box(bins[levels[y, start]], die[0] + start * BIN, die[1] + y * BIN,
                                die[0] + x * BIN, die[1] + (y + 1) * BIN)
                start = x

    # Macros in the colour of their own pin, since the solver gives a macro one pin at its centre
    drop_of = dict(zip(names, drops))
    macros = 0
    for name, (master, x, y, orient) in design["components"].items():
        if not master.startswith("fakeregfile"):
            continue
        if master not in sizes:
            sys.exit(f"no LEF size of {master}, the master of {name}")
        if name not in drop_of:
            sys.exit(f"{args.run}: no {net} voltage of macro {name}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = x / dbu, y / dbu
        picture.box(bins[colour_level(drop_of[name], full_scale)], x, y, x + width, y + height)
        picture.box(outline, x, y, x + width, y + height)
        picture.label(ink, macro_label(name), x + width / 2, y + height / 2, 1.6, rotate=True, centre=True)
        macros += 1
    for box in supply_pins.get(net, []):
        picture.box(pin_layer, *box)
    picture.box(outline, *die)

    # Worst pin
    index = int(numpy.argmax(drops))
    wx, wy = points[index]
    size, stroke = 3.0, 0.35
    picture.box(marker, wx - size, wy - stroke, wx + size, wy + stroke)
    picture.box(marker, wx - stroke, wy - size, wx + stroke, wy + size)
    picture.box(outline, wx - size, wy - size, wx + size, wy + size)

    # Title, colour scale and figures
    text_height = 2.6
    summary = (f"worst {1000 * drops[index]:.2f} mV ({100 * drops[index] / base:.3f}%) at {names[index]} "
               f"({wx:.1f}, {wy:.1f}), mean {1000 * drops.mean():.2f} mV over {len(drops)} pins")
    picture.label(ink, f"{args.title}, static drop on {net}", die[0], die[3] + 1.5 + text_height + 1.5,
                  text_height)
    picture.label(ink, summary, die[0], die[3] + 1.5, 0.8 * text_height)
    y = die[1] - 3.0 - text_height
    x = die[0] + picture.label(ink, "drop", die[0], y, text_height) + 3
    step = 3.0 * text_height
    for level, layer in enumerate(bins):
        picture.box(layer, x + level * step, y, x + (level + 1) * step, y + text_height)
    picture.box(outline, x, y, x + len(bins) * step, y + text_height)
    for level in range(len(bins) + 1):
        value = full_scale * level / len(bins)
        picture.label(ink, f"{1000 * value:.1f}", x + level * step, y - 0.7 * text_height - 0.8,
                      0.7 * text_height)
        picture.label(ink, f"{100 * value / base:.2f}", x + level * step, y - 2 * (0.7 * text_height + 0.8),
                      0.7 * text_height)
    legend_x = x + len(bins) * step + 6
    picture.label(ink, "mV", legend_x, y - 0.7 * text_height - 0.8, 0.7 * text_height)
    picture.label(ink, f"% of {base:.2f} V", legend_x, y - 2 * (0.7 * text_height + 0.8), 0.7 * text_height)
    note_x = legend_x + 28
    note_x += picture.label(ink, f"worst pin in each {BIN:.0f} um square, macros at their centre pin, dark bars: "
                            f"{net} pins on M7, green cross: worst pin", note_x, y, 0.8 * text_height)

    out = os.path.join(args.out, f"{net}_drop.png")
    bottom = y - 2 * (0.7 * text_height + 0.8) - 3.0
    area = db.DBox(die[0] - 3, bottom, max(die[2], note_x) + 3, die[3] + 1.5 + 2 * text_height + 4.0)
    picture.save(out, area, args.width)
    print(f"{out}: {net} {summary}, {macros} macros, "
          f"99th percentile {1000 * numpy.percentile(drops, 99):.2f} mV")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder, with ir/ and layout/final.def")
    parser.add_argument("--out", required=True, help="folder for VDD_drop.png and VSS_drop.png")
    parser.add_argument("--title", default="Nechako-VTC")
    parser.add_argument("--lef", nargs="+", help="LEF files of the macros; by default the kit's register files")
    parser.add_argument("--full-scale-mv", type=float,
                        help="drop at the top of the colour scale; by default the worst drop rounded up")
    parser.add_argument("--width", type=int, default=2200)
    args = parser.parse_args()

    ir_dir = os.path.join(args.run, "ir")
    def_path = os.path.join(args.run, "layout", "final.def")
    supplies = {net: read_supply(os.path.join(ir_dir, f"{net}.log")) for net in NETS}
    # A drop is given as a share of the higher rail, as the sign-off gives it for both nets.
    base = max(supplies.values())
    if base <= 0:
        sys.exit(f"{ir_dir}: no supply above 0 V")
    readings = {}
    for net in NETS:
        names, points, volts = read_voltages(os.path.join(ir_dir, f"{net}.voltage.csv"))
        readings[net] = (names, points, numpy.abs(volts - supplies[net]))

    if args.lef is None:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        args.lef = [os.path.join(flow_home, "platforms/asap7/lef", f"fakeregfile_{size}.lef")
                    for size in ("128x64", "64x64")]
    for path in args.lef + [def_path]:
        require(path)
    sizes = read_lef_sizes(args.lef)
    design = read_def(def_path, with_nets=False)
    supply_pins = read_supply_pins(def_path, design["dbu"])

    full_scale = args.full_scale_mv / 1000 if args.full_scale_mv else \
        math.ceil(1000 * max(drops.max() for _, _, drops in readings.values())) / 1000
    if full_scale <= 0:
        sys.exit("the colour scale needs a full scale above 0 mV")
    os.makedirs(args.out, exist_ok=True)
    for net in NETS:
        draw_net(args, net, design, sizes, supply_pins, *readings[net], base, full_scale)


if __name__ == "__main__":
    main()
