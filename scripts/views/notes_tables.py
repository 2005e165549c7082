#!/usr/bin/env python3
# ============================================================================
# notes_tables.py  Generated tables of the integration notes
# ============================================================================

import hashlib
import json
import os
import re
import sys
import tempfile
from decimal import ROUND_HALF_UP, Decimal, InvalidOperation

CORNERS = ("SS", "FF", "TT")
LIBRARIES = {"SS": "ucn_top_slow", "FF": "ucn_top_fast", "TT": "ucn_top_typical"}
TREE_CLOCKS = ("core_clk", "adc_clk", "chain_rx_clk", "chain_tx_clk")
MEAN_CLOCKS = ("core_clk", "cfg_clk", "adc_clk", "chain_rx_clk", "chain_tx_clk")
SLACK_CORNERS = ("SS", "FF")
CLOCK_CORNERS = ("SS", "FF")
LANE_LIBRARIES = {"SS": "ucn_lane_slow", "FF": "ucn_lane_fast"}
LANES = 8
LEVELS = ("ucn_top", "ucn_lane")
RAILS = ("VDD", "VSS")

# Port group of check_chip_sdc.tcl, row label, sides shown
PORT_GROUPS = (
    ("axi", "``axi_*``", ("setup", "hold")),
    ("est", "``est_*``", ("setup", "hold")),
    ("cfg_phase", "``cfg_phase``", ("setup", "hold")),
    ("sample", "``sample_*``", ("setup", "hold")),
    ("link_rx", "``link_rx_*``", ("setup", "hold")),
    ("link_tx", "``link_tx_*``", ("setup", "hold")),
    ("scan", "``scan_*`` (func)", ("setup", "hold")),
    ("rst", "``rst_*_n``", ("setup",)),
)


def scan_ports(*ranges):
    indices = [str(index) for first, last in ranges for index in range(first, last + 1)]
    return rf"scan_(in|out)\[({'|'.join(indices)})\]"


# Pin groups of the abstract: row label, edge, name patterns
PIN_GROUPS = (
    ("``sample_data``, ``sample_valid``", "west", (r"sample_(data|valid)\[[0-9]+\]",)),
    ("``link_rx_*``, ``chain_rx_clk``", "east", (r"link_rx_[a-z]+\[[0-9]+\]", r"chain_rx_clk")),
    ("``link_tx_*``, ``chain_tx_clk``", "east", (r"link_tx_[a-z]+\[[0-9]+\]", r"chain_tx_clk")),
    ("``est_*``", "north", (r"est_[a-z]+(\[[0-9]+\])?",)),
    ("``axi_*``", "north", (r"axi_[a-z]+(\[[0-9]+\])?",)),
    ("Clocks, resets, test, ``cfg_phase``", "south",
     (r"core_clk", r"adc_clk", r"rst_[a-z_]+_n", r"test_mode", r"scan_en", r"cfg_phase")),
    ("Scan 64 to 79", "south", (scan_ports((64, 79)),)),
    ("Scan 0 to 15 and 32 to 47", "south", (scan_ports((0, 15), (32, 47)),)),
    ("Scan 16 to 31 and 48 to 63", "south", (scan_ports((16, 31), (48, 63)),)),
)

ARC_KINDS = {
    "clock_to_output": "clock-to-output",
    "setup": "setup",
    "hold": "hold",
    "clock_tree_min": "earliest clock tree path",
    "clock_tree_max": "latest clock tree path",
}

LINE_FORMS = (
    re.compile(r"^(INFO|PASS|FAIL|FIGURE) +[a-zA-Z0-9_]+ "),
    re.compile(r"^REPORT  [a-z_]+ (PASS|FAIL)$"),
)

problems = []


def problem(text):
    problems.append(text)


def rounded(text, places):
    value = Decimal(text).quantize(Decimal(1).scaleb(-places), rounding=ROUND_HALF_UP)
    return abs(value) if value == 0 else value


def number(text):
    try:
        return Decimal(text)
    except InvalidOperation:
        return None


def read_lines(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        problem(f"{name}: no file")
        return None
    with open(path, encoding="ascii", errors="replace") as handle:
        return handle.read().splitlines()


# ============================================================================
# Manifest
# ============================================================================

def read_manifest(folder):
    lines = read_lines(folder, "MANIFEST.txt")
    if lines is None:
        return {}
    checksums = {}
    for index, text in enumerate(lines, 1):
        match = re.fullmatch(r"([0-9a-f]{32})  (\S+)", text)
        if match:
            checksum, name = match.groups()
            if checksums.get(name, checksum) != checksum:
                problem(f"MANIFEST.txt: two checksums of {name}")
            checksums[name] = checksum
            continue
        if not re.fullmatch(r"parasitics: \S+", text):
            problem(f"MANIFEST.txt: unparsed line {index}: {text[:80]}")
    return checksums


def checksum(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_listed(folder, checksums, name):
    if name not in checksums:
        problem(f"MANIFEST.txt: no checksum of {name}")
        return False
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        return False
    actual = checksum(path)
    if actual != checksums[name]:
        problem(f"{name}: checksum {actual} is not the one in MANIFEST.txt")
    return True


def manifest_lines(folder, checksums):
    lines = []
    for corner in CORNERS:
        name = LIBRARIES[corner] + ".lib"
        if check_listed(folder, checksums, name):
            lines.append(f"{checksums[name]}  {name}")
    return lines


# ============================================================================
# Liberty
# ============================================================================

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"]*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def liberty_tokens(text, name):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"{name}: unparsed text at line {line}")
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def liberty_parse(tokens, name):
    # Groups are (name, arguments, statements), simple attributes
    # (name, value, None) and complex attributes (name, arguments, None)
    position = 0

    def expect(symbol):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != symbol:
            line = tokens[min(position, len(tokens) - 1)][1]
            raise ValueError(f"{name}: unparsed line {line}, expected '{symbol}'")
        position += 1

    def statements(closing):
        nonlocal position
        body = []
        while position < len(tokens) and tokens[position][0] != "}":
            keyword, line = tokens[position]
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", keyword):
                raise ValueError(f"{name}: unparsed line {line}")
            position += 1
            if position < len(tokens) and tokens[position][0] == ":":
                position += 1
                value, value_line = tokens[position] if position < len(tokens) else ("", line)
                position += 1
                body.append((keyword, value.strip('"'), None))

                # The lane's timing view ends its area at the line's end
                # without a semicolon, which Liberty readers accept
                if position < len(tokens) and tokens[position][0] != ";" and tokens[position][1] > value_line:
                    continue
                expect(";")
                continue
            expect("(")
            arguments = []
            while position < len(tokens) and tokens[position][0] != ")":
                if tokens[position][0] != ",":
                    arguments.append(tokens[position][0].strip('"'))
                position += 1
            expect(")")
            if position < len(tokens) and tokens[position][0] == "{":
                position += 1
                body.append((keyword, arguments, statements(True)))
                expect("}")
            else:
                expect(";")
                body.append((keyword, arguments, None))
        if not closing and position < len(tokens):
            raise ValueError(f"{name}: unmatched '}}' at line {tokens[position][1]}")
        return body

    return statements(False)


def groups(body, keyword):
    return [entry for entry in body if entry[0] == keyword and entry[2] is not None]


def attribute(body, keyword):
    values = [entry[1] for entry in body if entry[0] == keyword and entry[2] is None]
    return values[0] if len(values) == 1 else None


def liberty_clocks(folder, name, library, cell):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        problem(f"{name}: no file")
        return None
    with open(path, encoding="ascii", errors="replace") as handle:
        text = handle.read()
    try:
        body = liberty_parse(liberty_tokens(text, name), name)
    except ValueError as error:
        problem(str(error))
        return None

    libraries = groups(body, "library")
    if len(libraries) != 1 or libraries[0][1] != [library]:
        problem(f"{name}: no library group {library}")
        return None
    cells = [entry for entry in groups(libraries[0][2], "cell") if entry[1] == [cell]]
    if len(cells) != 1:
        problem(f"{name}: no single cell {cell}")
        return None
    return {pin[1][0]: pin[2] for pin in groups(cells[0][2], "pin")
            if pin[1] and attribute(pin[2], "clock") == "true"}


def tree_path(name, clocks, clock, bound):
    kind = f"{bound}_clock_tree_path"
    timings = [timing[2] for timing in groups(clocks[clock], "timing")
               if attribute(timing[2], "timing_type") == kind]
    if len(timings) != 1:
        problem(f"{name}: {len(timings)} {kind} groups of {clock}, expected 1")
        return None
    rises = [table[2] for table in groups(timings[0], "cell_rise") if table[1] == ["scalar"]]
    values = [entry[1] for entry in rises[0] if entry[0] == "values"] if len(rises) == 1 else []
    value = number(values[0][0]) if len(values) == 1 and len(values[0]) == 1 else None
    if value is None:
        problem(f"{name}: no scalar cell_rise in the {kind} of {clock}")
    return value


def clock_tree_paths(folder, corner):
    name = LIBRARIES[corner] + ".lib"
    clocks = liberty_clocks(folder, name, LIBRARIES[corner], "ucn_top")
    if clocks is None:
        return {}
    for clock in sorted(set(clocks) - set(TREE_CLOCKS)):
        problem(f"{name}: clock pin {clock} has no row in the table")

    paths = {}
    for clock in TREE_CLOCKS:
        if clock not in clocks:
            problem(f"{name}: no clock pin {clock}")
            continue
        for bound in ("min", "max"):
            value = tree_path(name, clocks, clock, bound)
            if value is not None:
                paths[clock, bound] = value
    return paths


# The lane view that the top's flow and clock reports read
def lane_tree(folder, corner):
    name = f"inputs/{LANE_LIBRARIES[corner]}.lib"
    clocks = liberty_clocks(folder, name, "ucn_lane", "ucn_lane")
    if clocks is None:
        return None
    if "core_clk" not in clocks:
        problem(f"{name}: no clock pin core_clk")
        return None
    paths = [tree_path(name, clocks, "core_clk", bound) for bound in ("min", "max")]
    return None if None in paths else paths


# ============================================================================
# Arrivals and report files
# ============================================================================

def mean_arrivals(folder, corner):
    name = f"arrivals_{corner}.txt"
    lines = read_lines(folder, name)
    if lines is None:
        return {}
    if not lines or lines[0] != f"ARRIVALS ucn_top {corner}":
        problem(f"{name}: no header line ARRIVALS ucn_top {corner}")
    if not lines or lines[-1] != "END":
        problem(f"{name}: no END line")
    means = {}
    for index, text in enumerate(lines[1:-1], 2):
        match = re.fullmatch(r"ARRIVAL (\S+) (-?[0-9]+\.[0-9]+) ([0-9]+)", text)
        if not match:
            problem(f"{name}: unparsed line {index}: {text[:80]}")
            continue
        clock, mean, _ = match.groups()
        if clock in means:
            problem(f"{name}: {clock} given twice")
        elif clock not in MEAN_CLOCKS:
            problem(f"{name}: clock {clock} has no row in the table")
        means[clock] = Decimal(mean)
    for clock in MEAN_CLOCKS:
        if clock not in means:
            problem(f"{name}: no arrival of {clock}")
    return means


# Entries of a report as "KIND key" and the rest of the line
def report_entries(folder, name, report):
    lines = read_lines(folder, name)
    if lines is None:
        return {}
    entries = {}
    for index, text in enumerate(lines, 1):
        if not any(form.match(text) for form in LINE_FORMS):
            problem(f"{name}: unparsed line {index}: {text[:80]}")
            continue
        words = text.split(None, 2)
        if words[0] == "FAIL":
            problem(f"{name}: line {index} is a failure: {text[:80]}")
        if words[0] in ("FIGURE", "INFO", "PASS"):
            key = f"{words[0]} {words[1]}"
            if key in entries:
                problem(f"{name}: {key} given twice")
            entries[key] = words[2] if len(words) > 2 else ""
    if not lines or lines[-1] != f"REPORT  {report} PASS":
        problem(f"{name}: does not end in REPORT {report} PASS")
    return entries


def entry(entries, name, key, pattern):
    if key not in entries:
        problem(f"{name}: no {key}")
        return None
    match = re.fullmatch(pattern, entries[key])
    if not match:
        problem(f"{name}: {key} does not parse: {entries[key][:80]}")
    return match


def figure(entries, name, key, pattern):
    return entry(entries, name, f"FIGURE {key}", pattern)


def comparison(folder, corner):
    name = f"compare_{corner}.txt"
    suffix = corner.lower()
    figures = report_entries(folder, name, "views_compare")
    arcs = figure(figures, name, f"views_arcs_{suffix}",
                  r"([0-9]+) measured, ([0-9]+) in the view")
    worst = figure(figures, name, f"views_worst_difference_{suffix}",
                   r"(-?[0-9]+\.[0-9]+) ps at ([a-z_]+) (\S+) \S+ \S+ (rise|fall)")
    if not arcs or not worst:
        return None
    if arcs.group(1) != arcs.group(2):
        problem(f"{name}: {arcs.group(1)} arcs measured and {arcs.group(2)} in the view")
    difference, kind, pin = worst.group(1, 2, 3)
    if kind not in ARC_KINDS:
        problem(f"{name}: unknown arc kind {kind}")
        return None
    return int(arcs.group(1)), Decimal(difference), ARC_KINDS[kind], pin


def port_slacks(folder, corner):
    name = f"sdc_check_func_{corner}.txt"
    figures = report_entries(folder, name, "views_sdc")
    known = {f"FIGURE views_port_slack_{group}" for group, _, _ in PORT_GROUPS}
    for key in sorted(figures):
        if key.startswith("FIGURE views_port_slack_") and key not in known:
            problem(f"{name}: port group {key[24:]} has no row in the table")
    slacks = {}
    for group, _, sides in PORT_GROUPS:
        pattern = ", ".join(rf"{side} (-?[0-9]+\.[0-9]) ps" for side in sides)
        match = figure(figures, name, f"views_port_slack_{group}", pattern)
        if match:
            slacks[group] = match.groups()
    return slacks


# ============================================================================
# Clock reports of the routed top
# ============================================================================

# Figures of one report as name and (value, verdict). A figure over its
# limit is taken as it is, but a report that failed for any other reason,
# or was cut short, is not.
def clock_report(folder, corner):
    name = f"clock/clock_{corner}_func.rpt"
    lines = read_lines(folder, name)
    if lines is None:
        return {}
    figures = {}
    for index, text in enumerate(lines, 1):
        figure_line = re.fullmatch(r"FIGURE +(\S+) +(-?[0-9.]+) \S+", text)
        judged_line = re.fullmatch(r"(PASS|FAIL) +(\S+) +(-?[0-9.]+) \S+ limit [<>]= [0-9.]+", text)
        if figure_line:
            figures[figure_line.group(1)] = (Decimal(figure_line.group(2)), "")
        elif judged_line:
            figures[judged_line.group(2)] = (Decimal(judged_line.group(3)), judged_line.group(1))
        elif re.match(r"FAIL ", text):
            problem(f"{name}: line {index} fails for another reason than a limit: {text[:80]}")
        elif not re.match(r"(SECTION|INFO|PASS|REPORT) ", text):
            problem(f"{name}: unparsed line {index}: {text[:80]}")
    if not lines or not re.fullmatch(rf"REPORT  clock {corner} func (PASS|FAIL) .*", lines[-1]):
        problem(f"{name}: no REPORT line, the report is cut short")
    return figures


def clock_figure(figures, corner, key):
    if key not in figures:
        problem(f"clock/clock_{corner}_func.rpt: no figure {key}")
        return None
    return figures[key]


def clock_arrivals(folder, corner):
    figures = clock_report(folder, corner)
    insertion = clock_figure(figures, corner, "top_insertion")
    pins = [clock_figure(figures, corner, f"lane{lane}_pin_late") for lane in range(LANES)]
    if insertion is None or None in pins:
        return None
    pins = [value for value, _ in pins]
    return insertion, min(pins), max(pins)


# ============================================================================
# Abstract and keep-out
# ============================================================================

# Size and signal pins of the abstract, pins as name and [layer, x0, y0,
# x1, y1] in um. Other statements, the obstructions among them, are not read.
def abstract(folder, checksums):
    name = "ucn_top.lef"
    check_listed(folder, checksums, name)
    lines = read_lines(folder, name)
    if lines is None:
        return None
    size = None
    pins = {}
    pin = None
    use = {}
    layer = None
    for index, text in enumerate(lines, 1):
        text = text.strip()
        size_line = re.fullmatch(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
        pin_line = re.fullmatch(r"PIN (\S+)", text)
        use_line = re.fullmatch(r"USE (\S+) ;", text)
        layer_line = re.fullmatch(r"LAYER (\S+) ;", text)
        if size_line:
            size = tuple(Decimal(value) for value in size_line.groups())
        elif pin_line:
            pin = pin_line.group(1)
            pins[pin] = []
        elif pin is None:
            continue
        elif text == f"END {pin}":
            pin = None
        elif use_line:
            use[pin] = use_line.group(1)
        elif layer_line:
            layer = layer_line.group(1)
        elif re.match(r"(RECT|POLYGON)\b", text):
            rectangle = re.fullmatch(r"RECT +(-?[0-9.]+) +(-?[0-9.]+) +(-?[0-9.]+) +(-?[0-9.]+) ;", text)
            if not rectangle:
                problem(f"{name}: unparsed line {index}: {text[:80]}")
                continue
            pins[pin].append([layer] + [Decimal(value) for value in rectangle.groups()])
    if size is None:
        problem(f"{name}: no SIZE")
        return None
    signals = {pin: rectangles for pin, rectangles in pins.items() if use.get(pin) == "SIGNAL"}
    if not signals:
        problem(f"{name}: no signal pin")
    return size, signals


def keepout(folder, size):
    name = "logs/check_lef.log"
    entries = report_entries(folder, name, "views_lef")
    box = entry(entries, name, "INFO keepout", r"(-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) um")
    checked = entry(entries, name, "PASS size", r"([0-9.]+) by ([0-9.]+) um")
    if checked and size and tuple(Decimal(value) for value in checked.groups()) != size:
        problem(f"{name}: size {checked.group(1)} by {checked.group(2)} um is not the SIZE of ucn_top.lef")
    return [Decimal(value) for value in box.groups()] if box else None


def pin_spans(size, pins):
    width, height = size
    tolerance = Decimal("0.001")
    on_edge = {
        "west": lambda rectangle: rectangle[1] <= tolerance,
        "east": lambda rectangle: rectangle[3] >= width - tolerance,
        "south": lambda rectangle: rectangle[2] <= tolerance,
        "north": lambda rectangle: rectangle[4] >= height - tolerance,
    }
    members = {label: [] for label, _, _ in PIN_GROUPS}
    for pin in sorted(pins):
        labels = [(label, edge) for label, edge, patterns in PIN_GROUPS
                  if any(re.fullmatch(pattern, pin) for pattern in patterns)]
        if len(labels) != 1:
            problem(f"ucn_top.lef: pin {pin} has {'no row' if not labels else 'two rows'} in the table")
            continue
        label, edge = labels[0]
        if not pins[pin]:
            problem(f"ucn_top.lef: pin {pin} has no rectangle")
        elif not all(on_edge[edge](rectangle) for rectangle in pins[pin]):
            problem(f"ucn_top.lef: pin {pin} is not on the {edge} edge")
        members[label].extend(pins[pin])

    spans = {}
    for label, edge, _ in PIN_GROUPS:
        if not members[label]:
            problem(f"ucn_top.lef: no pin of the row {label}")
            continue
        low, high = (2, 4) if edge in ("west", "east") else (1, 3)
        spans[label] = (sorted({rectangle[0] for rectangle in members[label]}),
                        "y" if edge in ("west", "east") else "x",
                        min(rectangle[low] for rectangle in members[label]),
                        max(rectangle[high] for rectangle in members[label]))
    return spans


# ============================================================================
# Sign-off IR drop
# ============================================================================

# The sign-off run must have read the layouts that the views were written
# from, which MANIFEST.txt lists by checksum
def ir_drops(signoff, level, checksums):
    name = f"{level}/report.json"
    layout = os.path.join(signoff, level, "layout", "final.odb")
    if f"{level}.odb" not in checksums:
        problem(f"MANIFEST.txt: no checksum of {level}.odb")
    elif not os.path.isfile(layout):
        problem(f"{level}/layout/final.odb: no file in {signoff}")
    else:
        actual = checksum(layout)
        if actual != checksums[f"{level}.odb"]:
            problem(f"{level}/layout/final.odb: checksum {actual} is not that of {level}.odb in MANIFEST.txt")

    path = os.path.join(signoff, name)
    if not os.path.isfile(path):
        problem(f"{name}: no file in {signoff}")
        return None
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except ValueError as error:
        problem(f"{name}: unparsed JSON: {error}")
        return None
    if not isinstance(report, dict) or report.get("name") != level:
        problem(f"{name}: not a report of {level}")
        return None
    checks = report.get("checks")
    check = checks.get("ir") if isinstance(checks, dict) else None
    items = check.get("items") if isinstance(check, dict) else None
    if not isinstance(items, list):
        problem(f"{name}: no IR check")
        return None

    drops = {}
    for rail in RAILS:
        found = [item for item in items if isinstance(item, dict) and item.get("name") == f"drop/{rail}"]
        if len(found) != 1:
            problem(f"{name}: {len(found)} items drop/{rail}, expected 1")
            continue
        status, text = found[0].get("status"), str(found[0].get("text"))
        match = re.fullmatch(r"([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (\S+) \((-?[0-9.]+), (-?[0-9.]+)\)",
                             text)
        if status not in ("pass", "fail") or not match:
            problem(f"{name}: drop/{rail} does not parse: {status} {text[:80]}")
            continue
        drops[rail] = (status,) + match.groups()
    return drops


# ============================================================================
# Tables
# ============================================================================

def simple_table(widths, header, rows):
    widths = [max([width] + [len(row[column]) for row in [header] + rows])
              for column, width in enumerate(widths)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def signed(value, places):
    value = rounded(value, places)
    return f"+{value}" if value > 0 else str(value)


def region(label, lines, prefix="views"):
    return [f".. begin {label}", "", f".. _{prefix}-{label}:", ""] + lines + ["", f".. end {label}", ""]


def span(low, high, places):
    return f"{rounded(low, places)} to {rounded(high, places)}"


def main(arguments):
    if len(arguments) != 3:
        print("usage: VIEWS_SIGNOFF=FOLDER notes_tables.py VIEWS RUN OUTPUT", file=sys.stderr)
        return 2
    folder, run, output = arguments
    signoff = os.environ.get("VIEWS_SIGNOFF", "")
    if not re.fullmatch(r"[A-Za-z0-9_.-]+", run):
        problem(f"run name '{run}' is not a plain name")
    if not os.path.isdir(os.path.dirname(os.path.abspath(output))):
        problem(f"{output}: no folder to write it in")
    if os.path.isdir(folder):
        checksums = read_manifest(folder)
        sources = manifest_lines(folder, checksums)
        paths = {corner: clock_tree_paths(folder, corner) for corner in CORNERS}
        means = {corner: mean_arrivals(folder, corner) for corner in CORNERS}
        slacks = {corner: port_slacks(folder, corner) for corner in SLACK_CORNERS}
        compared = {corner: comparison(folder, corner) for corner in CORNERS}
        late = {corner: clock_arrivals(folder, corner) for corner in CLOCK_CORNERS}
        lanes = {corner: lane_tree(folder, corner) for corner in CLOCK_CORNERS}
        shapes = abstract(folder, checksums)
        corner_box = keepout(folder, shapes[0] if shapes else None)
        spans = pin_spans(*shapes) if shapes else None
        if not signoff:
            problem("VIEWS_SIGNOFF names no sign-off folder")
        elif not os.path.isdir(signoff):
            problem(f"{signoff}: no sign-off folder")
        else:
            drops = {level: ir_drops(signoff, level, checksums) for level in LEVELS}
    else:
        problem(f"{folder}: no views folder")

    if problems:
        for text in problems:
            print(f"{'FAIL':<7} {'notes_tables':<40} {text}")
        print(f"{'FAIL':<7} {'notes_tables':<40} {output} not written")
        return 1

    # Clock tree paths
    rows = []
    for clock in TREE_CLOCKS:
        rows.append([f"``{clock}``"] + [
            f"{rounded(paths[corner][clock, 'min'], 1)}, {rounded(paths[corner][clock, 'max'], 1)}"
            for corner in CORNERS])
    tree = simple_table([22, 15, 15, 15],
                        ["Rising edge, ps"] + [f"{corner} min, max" for corner in CORNERS], rows)

    # Mean arrivals
    rows = [[f"``{clock}``"] + [str(rounded(means[corner][clock], 1)) for corner in CORNERS]
            for clock in MEAN_CLOCKS]
    arrivals = simple_table([22, 8, 8, 8], ["Mean arrival, ps"] + list(CORNERS), rows)

    # Port slacks
    rows = [[label] + [", ".join(slacks[corner][group]) for corner in SLACK_CORNERS]
            for group, label, _ in PORT_GROUPS]
    ports = simple_table([22, 23, 23], ["Ports"] + [f"{corner} setup, hold (ps)" for corner in SLACK_CORNERS],
                         rows)

    # Comparison with flat timing
    rows = []
    for corner in CORNERS:
        count, difference, kind, pin = compared[corner]
        rows.append([corner, f"{count:,}", f"{signed(difference, 2)} ps, {kind} of ``{pin}``"])
    flat = simple_table([8, 14, 50], ["Corner", "Arcs", "Worst difference"], rows)

    # Mean core_clk arrival at the port registers
    rows = [["Port registers"] + [str(rounded(means[corner]["core_clk"], 1)) for corner in CORNERS]]
    core_means = simple_table([26, 8, 8, 8], ["Mean core_clk arrival, ps"] + list(CORNERS), rows)

    # Late core_clk arrivals and the lane's own tree
    insertions = []
    for corner in CLOCK_CORNERS:
        (value, verdict), _, _ = late[corner]
        insertions.append(f"{rounded(value, 1)}{' over' if verdict == 'FAIL' else ''}")
    rows = [["Latest at the top's registers"] + insertions,
            ["Lanes' clock pins"] + [span(late[corner][1], late[corner][2], 1) for corner in CLOCK_CORNERS],
            ["Lane's own tree"] + [span(*lanes[corner], 1) for corner in CLOCK_CORNERS]]
    core_tree = simple_table([30, 15, 15], ["core_clk rising edge, ps"] + list(CLOCK_CORNERS), rows)

    # Outline and keep-out
    width, height = shapes[0]
    left, bottom, right, top = corner_box
    share = (right - left) * (top - bottom) / (width * height) * 100
    rows = [["Outline", f"{rounded(width, 3)} x {rounded(height, 3)}", "0.000, 0.000", "100.00"],
            ["Keep-out", f"{rounded(right - left, 3)} x {rounded(top - bottom, 3)}",
             f"{rounded(left, 3)}, {rounded(bottom, 3)}", str(rounded(share, 2))]]
    outline = simple_table([10, 20, 20, 8], ["Shape", "Width x height, um", "Lower left, um", "Area, %"], rows)

    # Pins along the edges
    rows = []
    for label, edge, _ in PIN_GROUPS:
        layers, axis, low, high = spans[label]
        rows.append([label, edge, ", ".join(layers), f"{axis} {span(low, high, 1)}"])
    pins = simple_table([36, 6, 6, 20], ["Pins", "Edge", "Layer", "Span, um"], rows)

    # Static IR drop
    rows = []
    for level in LEVELS:
        for rail in RAILS:
            status, percent, millivolts, place, x, y = drops[level][rail]
            rows.append([f"``{level}``", rail, f"{rounded(percent, 2)}{' over' if status == 'fail' else ''}",
                         millivolts, f"``{place}`` at {rounded(x, 1)}, {rounded(y, 1)} um"])
    ir = simple_table([10, 5, 8, 8, 40], ["Level", "Rail", "Drop, %", "Drop, mV", "Worst drop"], rows)

    text = [f".. Generated by scripts/views/notes_tables.py (make views-notes) for run {run} from MANIFEST.txt: "
            + ", ".join(sources), "",
            f".. |views_run| replace:: ``{run}``", ""]
    text += region("clock-tree-paths", tree)
    text += region("mean-arrivals", arrivals)
    text += region("port-slacks", ports)
    text += region("flat-comparison", flat)
    text += region("core-clk-means", core_means, "run")
    text += region("core-clk-tree", core_tree, "run")
    text += region("outline", outline, "run")
    text += region("pins", pins, "run")
    text += region("ir-drop", ir, "run")

    # Written under a temporary name, so a failed run leaves no partial file
    directory = os.path.dirname(os.path.abspath(output))
    handle, temporary = tempfile.mkstemp(dir=directory, prefix=".notes_tables.")
    try:
        with os.fdopen(handle, "w", encoding="ascii") as stream:
            stream.write("\n".join(text).rstrip("\n") + "\n")
        os.chmod(temporary, 0o644)
        os.replace(temporary, output)
    except BaseException:
        os.unlink(temporary)
        raise
    print(f"{'PASS':<7} {'notes_tables':<40} {output} for run {run}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
