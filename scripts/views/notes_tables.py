#!/usr/bin/env python3
# ============================================================================
# notes_tables.py  View tables of the integration notes
# ============================================================================

import hashlib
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


def manifest_lines(folder, checksums):
    lines = []
    for corner in CORNERS:
        name = LIBRARIES[corner] + ".lib"
        path = os.path.join(folder, name)
        if name not in checksums:
            problem(f"MANIFEST.txt: no checksum of {name}")
            continue
        if not os.path.isfile(path):
            continue
        with open(path, "rb") as handle:
            actual = hashlib.md5(handle.read()).hexdigest()
        if actual != checksums[name]:
            problem(f"{name}: checksum {actual} is not the one in MANIFEST.txt")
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
                value = tokens[position][0].strip('"') if position < len(tokens) else ""
                position += 1
                expect(";")
                body.append((keyword, value, None))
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


def clock_tree_paths(folder, corner):
    name = LIBRARIES[corner] + ".lib"
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        problem(f"{name}: no file")
        return {}
    with open(path, encoding="ascii", errors="replace") as handle:
        text = handle.read()
    try:
        body = liberty_parse(liberty_tokens(text, name), name)
    except ValueError as error:
        problem(str(error))
        return {}

    libraries = groups(body, "library")
    if len(libraries) != 1 or libraries[0][1] != [LIBRARIES[corner]]:
        problem(f"{name}: no library group {LIBRARIES[corner]}")
        return {}
    cells = [cell for cell in groups(libraries[0][2], "cell") if cell[1] == ["ucn_top"]]
    if len(cells) != 1:
        problem(f"{name}: no single cell ucn_top")
        return {}

    clocks = {pin[1][0]: pin[2] for pin in groups(cells[0][2], "pin")
              if pin[1] and attribute(pin[2], "clock") == "true"}
    for clock in sorted(set(clocks) - set(TREE_CLOCKS)):
        problem(f"{name}: clock pin {clock} has no row in the table")

    paths = {}
    for clock in TREE_CLOCKS:
        if clock not in clocks:
            problem(f"{name}: no clock pin {clock}")
            continue
        for bound in ("min", "max"):
            kind = f"{bound}_clock_tree_path"
            timings = [timing[2] for timing in groups(clocks[clock], "timing")
                       if attribute(timing[2], "timing_type") == kind]
            if len(timings) != 1:
                problem(f"{name}: {len(timings)} {kind} groups of {clock}, expected 1")
                continue
            rises = [table[2] for table in groups(timings[0], "cell_rise") if table[1] == ["scalar"]]
            values = [entry[1] for entry in rises[0] if entry[0] == "values"] if len(rises) == 1 else []
            value = number(values[0][0]) if len(values) == 1 and len(values[0]) == 1 else None
            if value is None:
                problem(f"{name}: no scalar cell_rise in the {kind} of {clock}")
                continue
            paths[clock, bound] = value
    return paths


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


def report_figures(folder, name, report):
    lines = read_lines(folder, name)
    if lines is None:
        return {}
    figures = {}
    for index, text in enumerate(lines, 1):
        if not any(form.match(text) for form in LINE_FORMS):
            problem(f"{name}: unparsed line {index}: {text[:80]}")
            continue
        words = text.split(None, 2)
        if words[0] == "FAIL":
            problem(f"{name}: line {index} is a failure: {text[:80]}")
        if words[0] == "FIGURE":
            if words[1] in figures:
                problem(f"{name}: FIGURE {words[1]} given twice")
            figures[words[1]] = words[2] if len(words) > 2 else ""
    if not lines or lines[-1] != f"REPORT  {report} PASS":
        problem(f"{name}: does not end in REPORT {report} PASS")
    return figures


def figure(figures, name, key, pattern):
    if key not in figures:
        problem(f"{name}: no FIGURE {key}")
        return None
    match = re.fullmatch(pattern, figures[key])
    if not match:
        problem(f"{name}: FIGURE {key} does not parse: {figures[key][:80]}")
    return match


def comparison(folder, corner):
    name = f"compare_{corner}.txt"
    suffix = corner.lower()
    figures = report_figures(folder, name, "views_compare")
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
    figures = report_figures(folder, name, "views_sdc")
    known = {f"views_port_slack_{group}" for group, _, _ in PORT_GROUPS}
    for key in sorted(figures):
        if key.startswith("views_port_slack_") and key not in known:
            problem(f"{name}: port group {key[17:]} has no row in the table")
    slacks = {}
    for group, _, sides in PORT_GROUPS:
        pattern = ", ".join(rf"{side} (-?[0-9]+\.[0-9]) ps" for side in sides)
        match = figure(figures, name, f"views_port_slack_{group}", pattern)
        if match:
            slacks[group] = match.groups()
    return slacks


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


def region(label, lines):
    return [f".. begin {label}", "", f".. _views-{label}:", ""] + lines + ["", f".. end {label}", ""]


def main(arguments):
    if len(arguments) != 3:
        print("usage: notes_tables.py VIEWS RUN OUTPUT", file=sys.stderr)
        return 2
    folder, run, output = arguments
    if not re.fullmatch(r"[A-Za-z0-9_.-]+", run):
        problem(f"run name '{run}' is not a plain name")
    if not os.path.isdir(os.path.dirname(os.path.abspath(output))):
        problem(f"{output}: no folder to write it in")
    if os.path.isdir(folder):
        sources = manifest_lines(folder, read_manifest(folder))
        paths = {corner: clock_tree_paths(folder, corner) for corner in CORNERS}
        means = {corner: mean_arrivals(folder, corner) for corner in CORNERS}
        slacks = {corner: port_slacks(folder, corner) for corner in SLACK_CORNERS}
        compared = {corner: comparison(folder, corner) for corner in CORNERS}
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

    text = [f".. Generated by scripts/views/notes_tables.py (make views-notes) for run {run} from MANIFEST.txt: "
            + ", ".join(sources), "",
            f".. |views_run| replace:: ``{run}``", ""]
    text += region("clock-tree-paths", tree)
    text += region("mean-arrivals", arrivals)
    text += region("port-slacks", ports)
    text += region("flat-comparison", flat)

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
