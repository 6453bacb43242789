#!/usr/bin/env python3
"""Short excerpt of one finished sign-off run for runs/, quoted from the reports of the sign-off command."""

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
PATH_KINDS = ("setup", "hold")
NETS = ("VDD", "VSS")
POWER_FIGURES = (
    ("total", "power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macros", "macro_power_mw"),
)
ITEM_KEYS = ("name", "status", "text")
FROZEN_FIGURES = (("added", "cells_added"), ("moved", "cells_moved"), ("removed", "cells_removed"),
                  ("resized", "cells_resized"))

PATH_FIELD = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type):\s*(.*?)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.(\d+))\s+slack \((MET|VIOLATED)\)\s*$")
IR_FIELD = re.compile(r"^(Net|Worstcase IR drop|Percentage drop)\s*:\s*(\S+)\s*(V|%)?\s*$")
IR_ITEM = re.compile(r"^(-?[\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$")
MARKER = re.compile(r"^(\S+)(\s+-?\d+(\.\d+)?){4}\s*$")
CHANGES = re.compile(r"^(\d+) changes?\b")
# Port classes of the functional mode, by port name
PORT_CLASSES = (("vertex", "vtx"), ("slot", "slot"), ("descriptor", "desc_"), ("AXI", "axi_"),
                ("APB", "apb_"), ("scan", "scan_"))
# Scan ports have no output path in the functional mode.
PORT_DIRECTIONS = [(name, direction) for name, _ in PORT_CLASSES for direction in ("input", "output")
                   if (name, direction) != ("scan", "output")]
COUNT_START = re.compile(r"^start: (\d+) instances without fill, (\d+) of them taps; ECO: (\d+)$")
COUNT_KIND = re.compile(r"^(added|moved|removed|resized in place): (\d+)( \(.*\))?$")
COUNT_SHARE = re.compile(r"^added, moved and removed: (\d+), ([\d.]+)% of (\d+) \(at most ([\d.]+)%\)$")
COUNT_VERDICT = re.compile(r"^ECO COUNT (PASS|FAIL)(:.*)?$")


class ExcerptError(Exception):
    pass


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise ExcerptError(f"cannot read {path}: {error.strerror}")


# Report of the command

class Report:
    def __init__(self, folder):
        self.path = folder / "report.json"
        try:
            self.data = json.loads(read_text(self.path))
        except json.JSONDecodeError as error:
            raise ExcerptError(f"{self.path}: not JSON ({error.msg}, line {error.lineno})")
        if not isinstance(self.data, dict):
            raise ExcerptError(f"{self.path}: not a report")
        for key, kind in (("figures", dict), ("checks", dict), ("inputs", dict), ("not_run", list)):
            if not isinstance(self.data.get(key), kind):
                raise ExcerptError(f"{self.path} has no {key}")

    def field(self, key):
        value = self.data.get(key)
        if value is None or value == "":
            raise ExcerptError(f"{self.path} has no {key}")
        return value

    def figure(self, key):
        value = self.data["figures"].get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise ExcerptError(f"{self.path} has no figure {key}")
        return value

    def check(self, name):
        check = self.data["checks"].get(name)
        if not isinstance(check, dict) or not check.get("status"):
            raise ExcerptError(f"{self.path} has no check {name}")
        for key in ("items", "notes"):
            if not isinstance(check.get(key), list):
                raise ExcerptError(f"{self.path}: check {name} has no {key}")
        for item in check["items"]:
            if not isinstance(item, dict) or not all(isinstance(item.get(key), str) for key in ITEM_KEYS) \
                    or not item["name"] or not item["status"]:
                raise ExcerptError(f"{self.path}: check {name} has an item without name, status or text")
        return check

    def item(self, check_name, item_name):
        for item in self.check(check_name)["items"]:
            if item["name"] == item_name:
                return item
        raise ExcerptError(f"{self.path}: check {check_name} has no item {item_name}")


# Timing reports

def read_paths(path, kind):
    paths = []
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        field = PATH_FIELD.match(line)
        if field and field.group(1) == "Startpoint":
            if current is not None:
                raise ExcerptError(f"{path}:{current['line']}: path has no slack line")
            current = {"line": number}
        if current is None:
            continue
        if field:
            if not field.group(2):
                raise ExcerptError(f"{path}:{number}: empty {field.group(1)}")
            current[field.group(1)] = field.group(2)
        elif "slack (" in line:
            slack = SLACK_LINE.match(line)
            if not slack:
                raise ExcerptError(f"{path}:{number}: cannot read the slack line")
            for name in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
                if name not in current:
                    raise ExcerptError(f"{path}:{current['line']}: path has no {name}")
            expected = "max" if kind == "setup" else "min"
            if current["Path Type"] != expected:
                raise ExcerptError(f"{path}:{current['line']}: path type {current['Path Type']}, expected {expected}")
            current["slack"] = float(slack.group(1))
            current["decimals"] = len(slack.group(2))
            paths.append(current)
            current = None
    if current is not None:
        raise ExcerptError(f"{path}:{current['line']}: path has no slack line")
    if not paths:
        raise ExcerptError(f"{path}: no timed path")
    return paths


def worst_paths(folder, report):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for kind in PATH_KINDS:
                path = folder / "timing" / mode / corner / f"{kind}.rpt"
                worst = min(read_paths(path, kind), key=lambda entry: entry["slack"])
                figure_name = f"{kind}_slack_{mode}_{corner}_ns"
                figure = report.figure(figure_name)

                # The report prints the slack rounded, so it must agree with the figure to its last digit.
                if abs(worst["slack"] - figure) > 0.5 * 10 ** -worst["decimals"] + 1e-9:
                    raise ExcerptError(f"{path}: worst slack {worst['slack']} ns, but {figure_name} is {figure} ns")
                status = report.item("slack", f"{kind}/{mode}/{corner}")["status"]
                rows.append([mode, corner, kind, status, f"{figure * 1000:+.1f}", worst["Path Group"],
                             literal(worst["Startpoint"].split()[0]), literal(worst["Endpoint"].split()[0])])
    return rows


def port_slacks(folder):
    """Worst setup at SS and hold at FF of each port class, from the functional mode's slack tables."""
    worst = {}
    for corner, kind in (("SS", "setup"), ("FF", "hold")):
        path = folder / "timing" / "func" / corner / "sta.tsv"
        for line in read_text(path).splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or not fields[2].endswith(kind):
                continue
            if len(fields) < 7:
                raise ExcerptError(f"{path}: cannot read slack line: {line}")
            slack, endpoint, startpoint = float(fields[4]), fields[5], fields[6]
            for port, direction in ((startpoint, "input"), (endpoint, "output")):
                if "/" in port:
                    continue
                for name, prefix in PORT_CLASSES:
                    if port.startswith(prefix):
                        key = (name, direction, kind)
                        if key not in worst or slack < worst[key][0]:
                            worst[key] = (slack, port)
    rows = []
    for name, direction in PORT_DIRECTIONS:
        row = [name, direction]
        for kind in ("setup", "hold"):
            if (name, direction, kind) not in worst:
                raise ExcerptError(f"{folder}: no {kind} path found at the {name} {direction}s")
            slack, port = worst[(name, direction, kind)]
            row += [f"{slack * 1000:+.1f}", literal(port)]
        rows.append(row)
    return rows


# IR drop logs

def read_ir_log(path, net):
    lines = read_text(path).splitlines()
    starts = [index for index, line in enumerate(lines) if "IR report" in line]
    if len(starts) != 1:
        raise ExcerptError(f"{path}: expected one IR report section, found {len(starts)}")
    fields = {}
    for line in lines[starts[0] + 1:]:
        if line.startswith("#"):
            break
        match = IR_FIELD.match(line)
        if match:
            if match.group(1) in fields:
                raise ExcerptError(f"{path}: {match.group(1)} given twice")
            fields[match.group(1)] = (match.group(2), match.group(3))
    for name in ("Net", "Worstcase IR drop", "Percentage drop"):
        if name not in fields:
            raise ExcerptError(f"{path}: IR report has no line '{name}'")
    if fields["Net"][0] != net:
        raise ExcerptError(f"{path}: IR report is of net {fields['Net'][0]}, expected {net}")
    drop, unit = fields["Worstcase IR drop"]
    percent, percent_unit = fields["Percentage drop"]
    if unit != "V" or percent_unit != "%":
        raise ExcerptError(f"{path}: cannot read the units of the IR drop")
    try:
        millivolts = float(drop) * 1000
        float(percent)
    except ValueError:
        raise ExcerptError(f"{path}: cannot read the IR drop figures")
    digits = len(re.sub(r"[^0-9]", "", drop.lower().split("e")[0]))
    return f"{millivolts:.{digits}g}", percent


def ir_rows(folder, report):
    rows = []
    for net in NETS:
        millivolts, percent = read_ir_log(folder / "ir" / f"{net}.log", net)
        item = report.item("ir", f"drop/{net}")
        match = IR_ITEM.match(item["text"])
        if not match:
            raise ExcerptError(f"{report.path}: cannot read item ir drop/{net}: {item['text']}")
        rows.append([net, millivolts, percent, match.group(2), item["status"], literal(match.group(4))])
    return rows


# DRC markers

def read_markers(path):
    counts = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        match = MARKER.match(line)
        if not match:
            raise ExcerptError(f"{path}:{number}: cannot read marker")
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


# Own ECO count

def read_eco_count(path):
    found = {}
    for line in read_text(path).splitlines():
        line = line.strip()
        for key, pattern in (("start", COUNT_START), ("share", COUNT_SHARE), ("verdict", COUNT_VERDICT)):
            match = pattern.match(line)
            if match:
                found.setdefault(key, []).append((line, match))
        kind = COUNT_KIND.match(line)
        if kind:
            found.setdefault(kind.group(1), []).append((line, kind))
    for line, verdict in found.get("verdict", []):
        if verdict.group(2):
            raise ExcerptError(f"{path}: the ECO count could not run: {line}")
    for key in ("start", "added", "moved", "removed", "resized in place", "share", "verdict"):
        if len(found.get(key, [])) != 1:
            raise ExcerptError(f"{path}: expected one '{key}' line of the ECO count, found {len(found.get(key, []))}")
    verdict_line = found["verdict"][0][0]
    counts = {key: int(found[key][0][1].group(2)) for key in ("added", "moved", "removed", "resized in place")}
    return counts, [found["start"][0][0], found["share"][0][0], verdict_line]


# Output

def literal(text):
    return f"``{text}``"


def number(value):
    return str(int(value)) if float(value).is_integer() else f"{value:g}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(f"{cell:<{width}}" for cell, width in zip(headers, widths)).rstrip(), border]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(border)
    return lines + [""]


def block(lines, lead=None):
    # A lead sentence that ends in a colon opens the block itself, and the colon shows once.
    opening = paragraph(lead)[:-1] if lead else ["::"]
    if lead:
        opening[-1] += ":"
    return opening + [""] + [f"    {line}" for line in lines] + [""]


def paragraph(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False, break_long_words=False) + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def check_lines(report, name):
    check = report.check(name)
    lines = [f"{name} {check['status']}"]
    for item in check["items"]:
        lines.append(f"  {item['status']}  {item['name']}: {item['text']}")
    lines += [f"  note: {note}" for note in check["notes"]]
    return lines


def excerpt(options):
    folder = Path(options.report_dir)
    report = Report(folder)
    name = report.field("name")
    verdict = report.field("verdict")
    version = report.field("version")
    frozen = report.check("frozen")
    if frozen["status"] == "n/a" and options.eco_count:
        raise ExcerptError(f"{report.path}: the run has no frozen design, so --eco-count has nothing to go with")
    if frozen["status"] != "n/a" and not options.eco_count:
        raise ExcerptError(f"{report.path}: the run has a frozen design, so the ECO count must be given "
                           "with --eco-count")

    # Read everything first, so that nothing is written when a part is missing
    layout_inputs = sorted((path, digest) for path, digest in report.data["inputs"].items()
                           if path.startswith("build/"))
    if not layout_inputs:
        raise ExcerptError(f"{report.path} lists no netlist or layout among its inputs")
    timing = worst_paths(folder, report)
    ir = ir_rows(folder, report)
    markers = read_markers(folder / "drc" / "violations.txt")
    drc_counts = [report.figure("drc_violations"), report.figure("drc_stock_markers")]
    drc = check_lines(report, "drc")
    lvs = check_lines(report, "lvs")
    power = [(label, f"{report.figure(key):.2f}") for label, key in POWER_FIGURES]
    power_total = report.item("power", "total")
    power_check = report.check("power")
    ports = port_slacks(folder)
    if frozen["status"] != "n/a":
        kept = []
        for item in frozen["items"]:
            changes = CHANGES.match(item["text"])
            if not changes:
                raise ExcerptError(f"{report.path}: cannot read frozen item {item['name']}: {item['text']}")
            kept.append((literal(item["name"]), item["status"], changes.group(1)))
        if not kept:
            raise ExcerptError(f"{report.path}: the frozen check lists no kept item")
        frozen_figures = {label: report.figure(key) for label, key in FROZEN_FIGURES}
        rerouted = report.figure("nets_rerouted")
        own_counts, count_lines = read_eco_count(Path(options.eco_count))
    checks = [[check_name, report.check(check_name)["status"]] for check_name in report.data["checks"]]
    if not checks:
        raise ExcerptError(f"{report.path} lists no check")
    other_items = [f"{check_name} {item['name']} {item['status']}: {item['text']}"
                   for check_name in report.data["checks"]
                   for item in report.check(check_name)["items"] if item["status"] != "pass"]

    title = f"Sign-off of {options.revision}, run {options.run}"
    out = heading(title, "=")
    out += [f"Generated by scripts/signoff_excerpts.py from run {options.run} at commit {options.commit}. "
            "Only the files and figures shown here were read.", ""]
    width = max(len(path) for path, _ in layout_inputs)
    out += block([f"{path:<{width}}  {digest[:12]}" for path, digest in layout_inputs],
                 f"The sign-off command (version {version}) judged ``{name}`` (top ``{report.field('top')}``). "
                 "Its report lists these netlist and layout inputs, with the first 12 digits of their sha256:")

    out += heading("Verdict", "-")
    out += block([f"verdict  {verdict}", f"not run  {', '.join(map(str, report.data['not_run'])) or 'none'}"])
    if other_items:
        out += block(other_items, "Items with a status other than pass:")
    else:
        out += paragraph("Every item of every check has the status pass.")

    out += heading("Timing", "-")
    out += paragraph("Slacks are the figures of ``report.json``, and the status is that of the slack check's "
                     "item. Each path is the worst one in ``timing/MODE/CORNER/setup.rpt`` or ``hold.rpt``, "
                     "and its rounded slack matched the figure.")
    out += table(["mode", "corner", "check", "status", "slack ps", "group", "startpoint", "endpoint"], timing)

    out += heading("Port budgets", "-")
    out += paragraph("The worst slack of each port class in the functional mode, setup at SS and hold at "
                     "FF, from the slack lines of ``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv``, "
                     "with the port of that path.")
    out += table(["ports", "direction", "setup ps", "port", "hold ps", "port"], ports)

    out += heading("Static IR drop", "-")
    out += paragraph("Drops are from ``ir/VDD.log`` and ``ir/VSS.log``. The limit, the status and the place "
                     "of the worst drop are from the items of the ir check.")
    out += table(["net", "drop mV", "drop %", "limit %", "status", "worst at"], ir)
    out += block([f"note: {note}" for note in report.check("ir")["notes"]])

    out += heading("DRC and LVS", "-")
    out += block([f"drc_violations     {number(drc_counts[0])}", f"drc_stock_markers  {number(drc_counts[1])}"]
                 + drc + lvs, "Marker counts of ``report.json``, and the items and notes of both checks:")
    if markers:
        cells = [f"{rule:<16} {count:>6}" for rule, count in sorted(markers.items())]
        out += block(["    ".join(cells[index:index + 3]) for index in range(0, len(cells), 3)],
                     "Markers in ``drc/violations.txt`` by rule:")
    else:
        out += paragraph("The file ``drc/violations.txt`` holds no marker.")

    out += heading("Power", "-")
    out += paragraph("Power is given in mW by kind (internal, switching, leakage) and by group (clock, "
                     "sequential, combinational, macros), as the figures stand in ``report.json``.")
    out += table([label for label, _ in power], [[value for _, value in power]])
    out += block([f"power {power_check['status']}", f"  {power_total['status']}  total: {power_total['text']}"]
                 + [f"  note: {note}" for note in power_check["notes"]])

    if frozen["status"] != "n/a":
        out += heading("Frozen design and ECO count", "-")
        out += paragraph(f"The frozen check has the status {frozen['status']}. Its kept items and their "
                         "changes:")
        out += table(["kept item"] + [item_name for item_name, _, _ in kept],
                     [["status"] + [status for _, status, _ in kept], ["changes"] + [count for _, _, count in kept]])
        out += paragraph("Cells changed against the start layout, as the frozen check and the project's own "
                         f"ECO count (``{options.eco_count}``) give them. The frozen check also counts "
                         f"{number(rerouted)} nets routed again.")
        own_labels = {"added": "added", "moved": "moved", "removed": "removed", "resized": "resized in place"}
        out += table(["cells"] + [label for label, _ in FROZEN_FIGURES],
                     [["frozen check"] + [number(frozen_figures[label]) for label, _ in FROZEN_FIGURES],
                      ["own count"] + [own_counts[own_labels[label]] for label, _ in FROZEN_FIGURES]])
        out += block(count_lines)

    out += heading("Checks", "-")
    checks += [["", ""]] * (-len(checks) % 4)
    rows = [sum(checks[index:index + 4], []) for index in range(0, len(checks), 4)]
    out += table(["check", "status"] * 4, rows)
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--revision", required=True, help='revision named in the title, such as "rev A"')
    parser.add_argument("--run", required=True, help="run name, as in runs/runs.csv")
    parser.add_argument("--commit", required=True, help="commit of the project that the run was made at")
    parser.add_argument("--report-dir", required=True, help="output folder of the sign-off run")
    parser.add_argument("--eco-count", help="output of the project's ECO count, for a run with a frozen design")
    parser.add_argument("--out", required=True, help="excerpt to write")
    options = parser.parse_args()

    try:
        if not re.fullmatch(r"[0-9a-fA-F]{7,40}", options.commit):
            raise ExcerptError(f"commit '{options.commit}' is not a hexadecimal commit name")
        if not options.run.strip() or not options.revision.strip():
            raise ExcerptError("the run and the revision must be named")
        text = excerpt(options)
        Path(options.out).write_text(text)
    except ExcerptError as error:
        print(f"signoff excerpt: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"signoff excerpt: cannot write {options.out}: {error.strerror}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
