#!/usr/bin/env python3
"""Floorplan picture of a routed layout: macros, cells by unit and pins by interface."""
import argparse
import re
import sys
from collections import Counter
from itertools import takewhile

import klayout.db as db
import klayout.lay as lay

UNIT_PATTERNS = [
    ("lane 0", re.compile(r"^g_lane\[0\]\.")),
    ("lane 1", re.compile(r"^g_lane\[1\]\.")),
    ("lane 2", re.compile(r"^g_lane\[2\]\.")),
    ("lane 3", re.compile(r"^g_lane\[3\]\.")),
    ("writer and AXI", re.compile(r"^u_writer\.")),
    ("registers, APB and resets", re.compile(r"^u_(regs|apb_reset_sync|core_reset_sync)\.")),
]
CELL_COLOURS = {
    "lane 0": 0x6BAED6,
    "lane 1": 0x74C476,
    "lane 2": 0xFDAE6B,
    "lane 3": 0xBCBDDC,
    "writer and AXI": 0xF768A1,
    "registers, APB and resets": 0xC7A35A,
    "clock buffers and gates": 0x000000,
    "hold buffers": 0x636363,
    "spare cells": 0xE31A1C,
    "no unit found": 0xD9D9D9,
}
PIN_PATTERNS = [
    ("vertex", re.compile(r"^vtx[0-9]_")),
    ("slot", re.compile(r"^slot[0-9]_")),
    ("descriptor", re.compile(r"^desc_")),
    ("AXI", re.compile(r"^axi_")),
    ("APB", re.compile(r"^apb_")),
    ("clock and reset", re.compile(r"^(clk|pclk|rst_n|presetn)$")),
    ("scan", re.compile(r"^scan_")),
]
PIN_COLOURS = {
    "vertex": 0x08306B,
    "slot": 0x00A08A,
    "descriptor": 0xCE1256,
    "AXI": 0x99000D,
    "APB": 0x8C510A,
    "clock and reset": 0xFF7F00,
    "scan": 0x6A51A3,
}
MACRO_NAMES = re.compile(r"^(?:g_lane\[(\d)\]\.u_lane|u_writer)\.u_(\w+)\.u_macro$")
CLOCK_CELLS = re.compile(r"^clk")
HOLD_CELLS = re.compile(r"^hold\d+$")
SPARE_CELLS = re.compile(r"^spare_\d+_")
# Nets with more pins than this (reset, scan enable, clocks) say nothing about where a gate belongs.
VOTE_FANOUT = 32


def statements(lines):
    """DEF statements of a section, each as one string without its semicolon."""
    words = []
    for line in lines:
        words.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(words).rstrip().rstrip(";")
            words = []


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, with_nets=True):
    design = {"rows": [], "components": {}, "pins": [], "nets": []}
    with open(path) as handle:
        section = None
        net = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                design["rows"].append((x, y, int(words[7]) * float(words[11])))
            elif words[0] == "COMPONENTS":
                if read_components(design, handle) != int(words[1]):
                    sys.exit(f"{path}: {len(design['components'])} components read of {words[1]}")
            elif words[0] == "PINS":
                if read_pins(design, handle) != int(words[1]):
                    sys.exit(f"{path}: pins read do not add up to {words[1]}")
            elif words[0] == "NETS" and with_nets:
                section = "NETS"
            elif words[0] == "END" and words[1:2] == ["NETS"]:
                section = None
            elif section == "NETS":
                if words[0] == "-":
                    net = {"pins": [], "open": True, "skip": False}
                    design["nets"].append(net)
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if net is None or not net["open"]:
                    continue
                if "+" in line:
                    net["skip"] = "USE CLOCK" in line
                    net["open"] = False
                    line = line.split("+")[0]
                net["pins"] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
    for key in ("dbu", "die"):
        if key not in design:
            sys.exit(f"{path}: no {key.upper()} statement")
    if not design["rows"] or not design["components"] or not design["pins"]:
        sys.exit(f"{path}: rows, components or pins missing")
    return design


def section_lines(handle, name):
    return takewhile(lambda line: not line.lstrip().startswith("END " + name), handle)


def read_components(design, handle):
    count = 0
    for statement in statements(section_lines(handle, "COMPONENTS")):
        words = statement.split()
        if words[0] != "-":
            sys.exit(f"cannot read component statement '{statement[:80]}'")
        name = words[1].replace("\\", "")
        placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if not placed:
            sys.exit(f"component {name} is not placed")
        at = placed[0]
        design["components"][name] = (words[2], float(words[at + 2]), float(words[at + 3]), words[at + 5])
        count += 1
    return count


def read_pins(design, handle):
    count = 0
    for statement in statements(section_lines(handle, "PINS")):
        words = statement.split()
        count += 1
        if "SPECIAL" in words:
            continue
        if "LAYER" not in words:
            sys.exit(f"pin {words[1]} has no LAYER shape")
        layer = words.index("LAYER")
        box = [float(words[layer + i]) for i in (3, 4, 7, 8)]
        placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if not placed:
            sys.exit(f"pin {words[1]} is not placed")
        x, y = float(words[placed[0] + 2]), float(words[placed[0] + 3])
        design["pins"].append((words[1].replace("\\", ""), x + box[0], y + box[1], x + box[2], y + box[3]))
    return count


def units_of_cells(design):
    """Unit of every placed gate, from its name or else from the gates that it connects to."""
    unit = {}
    for name in design["components"]:
        for label, pattern in UNIT_PATTERNS:
            if pattern.match(name):
                unit[name] = label
                break
    # Synthesis flattened most gates to numbered names. Such a gate takes the unit that most
    # of its neighbours on small nets have, round by round outward from the named registers.
    neighbours = {}
    for net in design["nets"]:
        members = [inst.replace("\\", "") for inst, pin in net["pins"] if inst != "PIN" and pin != "SI"]
        if net["skip"] or len(members) > VOTE_FANOUT:
            continue
        for member in members:
            neighbours.setdefault(member, []).extend(members)
    while True:
        found = {}
        for name, others in neighbours.items():
            if name in unit:
                continue
            votes = Counter(unit[other] for other in others if other in unit)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            return unit
        unit.update(found)


def category(name, master, unit):
    if SPARE_CELLS.match(name):
        return "spare cells"
    if CLOCK_CELLS.match(name) or master.startswith("ICG"):
        return "clock buffers and gates"
    if HOLD_CELLS.match(name):
        return "hold buffers"
    return unit.get(name, "no unit found")


def macro_label(name):
    match = MACRO_NAMES.match(name)
    if not match:
        return name
    lane, macro = match.groups()
    return f"lane {lane} {macro}" if lane is not None else macro


class Picture:
    """Shapes on layers of their own colour, drawn by KLayout's layout view."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.text = db.TextGenerator.default_generator()

    def layer(self, colour, filled=True, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, filled, width))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def label(self, layer, string, x, y, height, rotate=False, centre=False):
        region = self.text.text(string.upper(), self.layout.dbu, height)
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        box = region.bbox()
        origin = db.DPoint(x, y) * (1 / self.layout.dbu)
        if centre:
            origin -= db.DVector(box.center().x, box.center().y)
        else:
            origin -= db.DVector(box.left, box.bottom)
        self.top.shapes(layer).insert(region.moved(int(origin.x), int(origin.y)))
        return box.width() * self.layout.dbu

    def save(self, path, area, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, colour, filled, width_px in self.layers:
            info = self.layout.get_info(index)
            props = lay.LayerPropertiesNode()
            props.source = f"{info.layer}/{info.datatype}@1"
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 0 if filled else 1
            props.width = width_px
            view.insert_layer(view.end_layers(), props)
        height = int(round(width * area.height() / area.width()))
        view.save_image_with_options(path, width, height, 0, 0, 0, area, False)


def draw_legend(picture, ink, entries, x, y, height):
    for text, colour in entries:
        swatch = picture.layer(colour)
        picture.box(swatch, x, y, x + 1.6 * height, y + height)
        x += 2.2 * height
        x += picture.label(ink, text, x, y, height) + 2.5 * height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2200)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_path)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    row_heights = sorted({row[1] for row in design["rows"]})
    core = (
        min(row[0] for row in design["rows"]) / dbu,
        row_heights[0] / dbu,
        max(row[0] + row[2] for row in design["rows"]) / dbu,
        (2 * row_heights[-1] - row_heights[-2]) / dbu,
    )
    unit = units_of_cells(design)

    picture = Picture()
    core_fill = picture.layer(0xF2F2F2)
    cell_layers = {label: picture.layer(colour) for label, colour in CELL_COLOURS.items()}
    macro_fill = picture.layer(0xFFFFFF)
    outline = picture.layer(0x252525, filled=False, width=2)
    ink = picture.layer(0x000000)
    pin_layers = {label: picture.layer(colour) for label, colour in PIN_COLOURS.items()}

    # Core and cells
    picture.box(core_fill, *core)
    picture.box(outline, *core)
    counts = Counter()
    macros = []
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            sys.exit(f"no LEF size of {master}, the master of {name}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = x / dbu, y / dbu
        if master.startswith("fakeregfile"):
            macros.append((name, x, y, x + width, y + height))
        elif not master.startswith(("FILLER", "TAPCELL")):
            kind = category(name, master, unit)
            counts[kind] += 1
            picture.box(cell_layers[kind], x, y, x + width, y + height)
    if len(macros) != 18:
        sys.exit(f"{len(macros)} register-file macros in {args.def_path}, not 18")

    # Macros with their names
    for name, x0, y0, x1, y1 in macros:
        picture.box(macro_fill, x0, y0, x1, y1)
        picture.box(outline, x0, y0, x1, y1)
        picture.label(ink, macro_label(name), (x0 + x1) / 2, (y0 + y1) / 2, 2.0, rotate=True, centre=True)

    # Pins as ticks outside the die edge
    tick = 2.5
    pin_counts = Counter()
    for name, x0, y0, x1, y1 in design["pins"]:
        group = next((label for label, pattern in PIN_PATTERNS if pattern.match(name)), None)
        if group is None:
            sys.exit(f"pin {name} belongs to no interface")
        pin_counts[group] += 1
        x, y = (x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu
        edges = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(edges, key=edges.get)
        half = 0.2
        if side == "west":
            picture.box(pin_layers[group], die[0] - tick, y - half, die[0], y + half)
        elif side == "east":
            picture.box(pin_layers[group], die[2], y - half, die[2] + tick, y + half)
        elif side == "south":
            picture.box(pin_layers[group], x - half, die[1] - tick, x + half, die[1])
        else:
            picture.box(pin_layers[group], x - half, die[3], x + half, die[3] + tick)
    picture.box(outline, *die)

    # Title and legend
    text_height = 2.6
    picture.label(ink, f"{args.title}, routed layout", die[0], die[3] + tick + 1.5, text_height)
    picture.label(ink, "cells", die[0], die[1] - tick - 2.0 - text_height, text_height)
    draw_legend(picture, ink, CELL_COLOURS.items(), die[0] + 16, die[1] - tick - 2.0 - text_height, text_height)
    picture.label(ink, "pins", die[0], die[1] - tick - 4.0 - 2 * text_height, text_height)
    draw_legend(picture, ink, PIN_COLOURS.items(), die[0] + 16, die[1] - tick - 4.0 - 2 * text_height, text_height)

    area = db.DBox(die[0] - tick - 3, die[1] - tick - 6.0 - 2 * text_height, die[2] + tick + 3,
                   die[3] + tick + 3.0 + text_height)
    picture.save(args.out, area, args.width)
    print(f"{args.out}: " + ", ".join(f"{count} {kind}" for kind, count in counts.most_common()))
    print(f"{args.out}: pins " + ", ".join(f"{count} {group}" for group, count in pin_counts.most_common()))


if __name__ == "__main__":
    main()
