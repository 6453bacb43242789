#!/usr/bin/env python3
"""Heat map of the global route's usage against capacity, by gcell, with the macros drawn over it."""
import argparse
import sys

import klayout.db as db
import numpy

from floorplan_image import Picture, read_def, read_lef_sizes

WINDOW = 4
# Light blue for empty gcells, through yellow at half, to dark red for full ones
SCALE = [0x4575B4, 0x74ADD1, 0xABD9E9, 0xE0F3F8, 0xFFFFBF, 0xFEE090, 0xFDAE61, 0xF46D43, 0xD73027, 0xA50026]


def window_sum(values, size):
    sums = numpy.pad(values, ((1, 0), (1, 0))).cumsum(0).cumsum(1)
    return sums[size:, size:] - sums[:-size, size:] - sums[size:, :-size] + sums[:-size, :-size]


def read_grid(path):
    capacity, usage, direction = {}, {}, {}
    header = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] in ("capacity", "usage"):
                table = capacity if words[0] == "capacity" else usage
                table.setdefault(words[1], {})[int(words[2])] = [float(value) for value in words[3:]]
            elif words[0] == "layer":
                direction[words[1]] = words[2]
            elif words[0] in ("dbu", "die", "grid_x", "grid_y"):
                header[words[0]] = [float(value) for value in words[1:]]
            else:
                sys.exit(f"{path}: cannot read line '{line.strip()[:60]}'")
    for key in ("dbu", "die", "grid_x", "grid_y"):
        if key not in header:
            sys.exit(f"{path}: no {key} line")
    rows = len(header["grid_y"])
    layers = {}
    for name in direction:
        if sorted(capacity.get(name, {})) != list(range(rows)) or sorted(usage.get(name, {})) != list(range(rows)):
            sys.exit(f"{path}: layer {name} lacks rows")
        layers[name] = (numpy.array([capacity[name][y] for y in range(rows)]),
                        numpy.array([usage[name][y] for y in range(rows)]))
    if not layers:
        sys.exit(f"{path}: no layers")
    return header, layers, direction


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grid", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2200)
    args = parser.parse_args()

    header, layers, direction = read_grid(args.grid)
    dbu = header["dbu"][0]
    die = [value / dbu for value in header["die"]]
    edges_x = numpy.append(numpy.array(header["grid_x"]) / dbu, die[2])
    edges_y = numpy.append(numpy.array(header["grid_y"]) / dbu, die[3])
    centres_x = (edges_x[:-1] + edges_x[1:]) / 2
    centres_y = (edges_y[:-1] + edges_y[1:]) / 2

    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_path, with_nets=False)
    macros = []
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("fakeregfile"):
            if master not in sizes:
                sys.exit(f"no LEF size of {master}, the master of {name}")
            x, y = x / design["dbu"], y / design["dbu"]
            macros.append((x, y, x + sizes[master][0], y + sizes[master][1]))
    if len(macros) != 18:
        sys.exit(f"{len(macros)} register-file macros in {args.def_path}, not 18")

    # Gcells by place: the macro row between macros, and the rows below it west and east of the middle
    under_macro = numpy.zeros((len(centres_y), len(centres_x)), bool)
    for x0, y0, x1, y1 in macros:
        under_macro |= numpy.outer((centres_y > y0) & (centres_y < y1), (centres_x > x0) & (centres_x < x1))
    in_row = numpy.outer(centres_y > min(macro[1] for macro in macros), numpy.ones(len(centres_x), bool))
    west_side = numpy.outer(numpy.ones(len(centres_y), bool), centres_x < (die[0] + die[2]) / 2)
    regions = [
        ("macro channels", in_row & ~under_macro),
        ("west half below the macros", ~in_row & west_side),
        ("east half below the macros", ~in_row & ~west_side),
    ]

    picture = Picture()
    bins = [picture.layer(colour) for colour in SCALE]
    outline = picture.layer(0x000000, filled=False, width=2)
    ink = picture.layer(0x000000)

    text_height = 2.6
    panel_gap = 2 * text_height + 3
    panel_height = die[3] - die[1]
    panels = [("horizontal layers", "HORIZONTAL"), ("vertical layers", "VERTICAL")]
    for index, (label, wanted) in enumerate(panels):
        names = [name for name in layers if direction[name] == wanted]
        capacity = sum(layers[name][0] for name in names)
        usage = sum(layers[name][1] for name in names)
        # A gcell without tracks counts as full.
        ratio = numpy.divide(usage, capacity, out=numpy.ones_like(usage), where=capacity > 0)
        offset = (len(panels) - 1 - index) * (panel_height + panel_gap)

        # Gcells in runs of one colour along each row
        levels = numpy.minimum((ratio * len(SCALE)).astype(int), len(SCALE) - 1)
        for y in range(levels.shape[0]):
            start = 0
            for x in range(1, levels.shape[1] + 1):
                if x == levels.shape[1] or levels[y, x] != levels[y, start]:
                    picture.box(bins[levels[y, start]], edges_x[start], edges_y[y] + offset,
                                edges_x[x], edges_y[y + 1] + offset)
                    start = x
        for x0, y0, x1, y1 in macros:
            picture.box(outline, x0, y0 + offset, x1, y1 + offset)
        picture.box(outline, die[0], die[1] + offset, die[2], die[3] + offset)
        picture.label(ink, f"{label} ({', '.join(names)})", die[0], die[3] + offset + 1.2, text_height)

        # Figures of the panel
        # Single gcells fill up beside pins and straps, so the peak is taken over windows of
        # WINDOW x WINDOW gcells. Gcells under a macro are left out of a window, and a window
        # needs half of its gcells.
        open_gcells = ~under_macro
        window = window_sum(numpy.where(open_gcells, ratio, 0), WINDOW)
        counts = window_sum(open_gcells.astype(float), WINDOW)
        window = numpy.where(counts >= WINDOW * WINDOW / 2, window / numpy.maximum(counts, 1), 0)
        for region, mask in regions:
            inside = numpy.where(mask[:1 - WINDOW or None, :1 - WINDOW or None], window, 0)
            wy, wx = numpy.unravel_index(numpy.argmax(inside), inside.shape)
            values = ratio[mask]
            print(f"{args.out}: {label}, {region}: mean {100 * values.mean():.0f}%, "
                  f"99th percentile {100 * numpy.percentile(values, 99):.0f}%, "
                  f"peak window {100 * inside[wy, wx]:.0f}% at "
                  f"({edges_x[wx + WINDOW // 2]:.1f}, {edges_y[wy + WINDOW // 2]:.1f}) um")

    # Title and colour scale
    top = die[3] + (len(panels) - 1) * (panel_height + panel_gap)
    picture.label(ink, f"{args.title}, global route", die[0], top + text_height + 3.0, text_height)
    y = die[1] - 3.0 - text_height
    x = die[0] + picture.label(ink, "usage / capacity", die[0], y, text_height) + 3
    step = 1.6 * text_height
    for level, layer in enumerate(bins):
        picture.box(layer, x + level * step, y, x + (level + 1) * step, y + text_height)
        picture.label(ink, f"{10 * level}", x + level * step, y - text_height - 1.0, 0.7 * text_height)
    picture.label(ink, "100%", x + len(bins) * step, y - text_height - 1.0, 0.7 * text_height)
    picture.box(outline, x, y, x + len(bins) * step, y + text_height)
    pitch = edges_x[1] - edges_x[0]
    picture.label(ink, f"tracks taken by wires and blockages over the tracks of each {pitch:.2f} um gcell, "
                  "summed over the layers of one direction", x + len(bins) * step + 12, y, 0.8 * text_height)

    area = db.DBox(die[0] - 3, y - text_height - 3.0, die[2] + 3, top + 2 * text_height + 5.0)
    picture.save(args.out, area, args.width)


if __name__ == "__main__":
    main()
