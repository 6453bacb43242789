# Layer-by-layer comparison of a released GDS with a metal-only change of it, called from masks.mk
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

start = time.time()
settings = dict(globals())
base_path = settings.get("base", "")
new_path = settings.get("new", "")
label = settings.get("label", "")
report_path = settings.get("report", "")
threads = int(settings.get("threads", 4))
tile_um = float(settings.get("tile", 25))
lines = []


def say(text=""):
    print(text)
    lines.append(text)


def give_up(reason):
    say(f"FAIL {reason}")
    say(f"MASK LAYERS FAIL {label}".rstrip())
    write_report()
    sys.exit(1)


def write_report():
    if report_path:
        os.makedirs(os.path.dirname(report_path) or ".", exist_ok=True)
        with open(report_path, "w") as report:
            report.write("\n".join(lines) + "\n")


# Base layers
# A metal-only change may make V1 and every metal and via above it again. Every other layer is
# base and must not change: wells, fins, gates, dummy gates, gate cut, active, selects, SDT, the
# threshold-voltage layers, LIG, LISD, V0, M1 (with their pin and label datatypes), the cell
# boundary and the die area. A layer that the kit's layer properties do not name (such as the one
# that the DEF reader makes for a region) is also counted as base, since nothing allows it to change.
ROUTING = re.compile(r"^(M([2-9]|[1-9][0-9])|V([1-9]|[1-9][0-9]))$")
NEEDED = ["M1", "V0", "M2", "V1"]


def read_properties(path):
    names = {}
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        give_up(f"cannot read the layer properties {path}: {error}")
    for properties in tree.iter("properties"):
        # Names read "19   / 0     M1 drawing" in the kit, so the number is dropped first.
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "")
        source = properties.findtext("source") or ""
        match = re.match(r"^\s*(\d+)/(\d+)", source)
        if match:
            key = (int(match.group(1)), int(match.group(2)))
            names[key] = name.split()[0] if name.split() else ""
    return names


def read_tech_map(path):
    try:
        text = open(path).read()
    except OSError as error:
        give_up(f"cannot read the technology {path}: {error}")
    entries = {}
    for name, layer, datatype in re.findall(r"'(\w+)\s*:\s*(\d+)/(\d+)'", text):
        entries[name] = (int(layer), int(datatype))
    return entries


layer_names = read_properties(settings.get("lyp", ""))
for needed in NEEDED:
    if not any(name == needed for name in layer_names.values()):
        give_up(f"the layer properties {settings.get('lyp', '')} name no layer {needed}")

# The DEF reader's layer map must agree with the layer properties on the drawing layers, and
# names the layers that they leave out (the die area).
if settings.get("lyt"):
    for name, key in read_tech_map(settings["lyt"]).items():
        if (ROUTING.match(name) or name in ("M1", "V0")) and layer_names.get(key) != name:
            give_up(f"layer map puts {name} on {key[0]}/{key[1]}, which the layer properties call "
                    f"{layer_names.get(key, 'nothing')}")
        if not layer_names.get(key):
            layer_names[key] = name


def layer_class(key):
    name = layer_names.get(key)
    if name is not None and ROUTING.match(name.split(".")[0]):
        return name, "routing"
    return (name if name else "unnamed"), "base"


# Layouts
def load(path):
    if not path:
        give_up("no GDS file given")
    if not os.path.isfile(path):
        give_up(f"no GDS at {path}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        give_up(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        give_up(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


base, base_top = load(base_path)
new, new_top = load(new_path)
read_seconds = time.time() - start


def used_layers(layout, top):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            layers[(info.layer, info.datatype)] = index
    return layers


base_layers = used_layers(base, base_top)
new_layers = used_layers(new, new_top)
keys = sorted(set(base_layers) | set(new_layers))
if not keys:
    give_up("both files are empty")

# Polygons by XOR, tiled
# The new file is scaled to the base file's database unit, so a file written on another grid
# still compares by geometry.
processor = pya.TilingProcessor()
processor.threads = threads
processor.tile_size(tile_um, tile_um)
processor.dbu = base.dbu
scale = pya.ICplxTrans(new.dbu / base.dbu)
differences = {}
for number, key in enumerate(keys):
    if key in base_layers:
        processor.input(f"a{number}", base_top.begin_shapes_rec(base_layers[key]))
    else:
        processor.input(f"a{number}", pya.Region())
    if key in new_layers:
        processor.input(f"b{number}", new_top.begin_shapes_rec(new_layers[key]), scale)
    else:
        processor.input(f"b{number}", pya.Region())
    differences[key] = pya.Region()
    processor.output(f"d{number}", differences[key])
    processor.queue(f"_output(d{number}, a{number} ^ b{number})")
try:
    processor.execute(f"mask layers {label}")
except RuntimeError as error:
    give_up(f"XOR stopped: {error}")
xor_seconds = time.time() - start - read_seconds


# Labels
# Texts are no mask geometry, but a moved pin label means a changed layer all the same.
def labels(layout, top, index, trans):
    if index is None:
        return collections.Counter()
    texts = pya.Texts(top.begin_shapes_rec(index), trans)
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


# Results
say(f"Mask layers {label}".rstrip())
say(f"  base {base_path} ({base_top.name})")
say(f"  new  {new_path} ({new_top.name})")
if base_top.name != new_top.name:
    say(f"  note: the top cells are named {base_top.name} and {new_top.name}")
say("")
say(f"{'layer':>8}  {'name':<10} {'class':<8} {'result':<14} difference")
failures = []
changed = []
unchanged = []
for key in keys:
    name, kind = layer_class(key)
    text = f"{key[0]}/{key[1]}"
    difference = differences[key].merged()
    base_labels = labels(base, base_top, base_layers.get(key), pya.ICplxTrans())
    new_labels = labels(new, new_top, new_layers.get(key), scale)
    moved_labels = sum((base_labels - new_labels).values()) + sum((new_labels - base_labels).values())
    if key not in base_layers:
        result = "only in new"
    elif key not in new_layers:
        result = "only in base"
    elif difference.is_empty() and moved_labels == 0:
        result = "same"
    else:
        result = "differs"
    detail = ""
    if result != "same":
        area = difference.area() * base.dbu * base.dbu
        box = difference.bbox().to_dtype(base.dbu)
        detail = f"{area:.4f} um2 in {difference.count()} polygons"
        if not difference.is_empty():
            detail += f" within ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})"
        if moved_labels:
            detail += f", {moved_labels} labels"
        changed.append(text)
        if kind == "base":
            failures.append(f"base layer {text} ({name}) {result}: {detail}")
    else:
        unchanged.append(text)
    say(f"{text:>8}  {name:<10} {kind:<8} {result:<14} {detail}".rstrip())

say("")
say(f"layers that differ: {' '.join(changed) if changed else 'none'}")
say(f"layers that do not: {' '.join(unchanged) if unchanged else 'none'}")
base_keys = sorted(key for key in keys if layer_class(key)[1] == "base")
say(f"base layers compared: {' '.join(f'{key[0]}/{key[1]}' for key in base_keys)}")
kit_base = sorted(key for key in layer_names if layer_class(key)[1] == "base")
say(f"base layers of the kit: {' '.join(f'{key[0]}/{key[1]}' for key in kit_base)}, and any layer it does not name")
total_seconds = time.time() - start
say(f"run time {total_seconds:.0f} s: read {read_seconds:.1f} s, XOR {xor_seconds:.1f} s on {threads} threads "
    f"in tiles of {tile_um:g} um, labels and report {total_seconds - read_seconds - xor_seconds:.1f} s")
for failure in failures:
    say(f"FAIL {failure}")
say(f"MASK LAYERS {'FAIL' if failures else 'PASS'} {label}".rstrip())
write_report()
sys.exit(1 if failures else 0)
