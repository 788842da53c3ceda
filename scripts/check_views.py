#!/usr/bin/env python3
"""Hand-off views check of the wobble detector."""

import argparse
import re
import sys
from pathlib import Path

TOP = "wobble_detector"
EDGE_TOLERANCE = 0.005
TABLE_TOLERANCE = 0.01
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
POWER_LAYER = "TopMetal1"
CHIP_LAYERS = ["TopMetal1", "TopMetal2"]
POWER_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SIDES = ["North", "East", "South", "West"]
TABLE_COLUMNS = ["Port", "Direction", "Side", "Layer", "From (um)", "To (um)"]
CORNER_VOLTAGE = {"slow": 1.08, "fast": 1.32}

# Clocks and required arcs by mode
# Each arc names its ports, the related clock and the timing types that
# satisfy it. An empty related clock stands for the clock pin's own tree
# path, which the timing tool writes without a related_pin.
MODE_CLOCKS = {
    "func": ["core_clk", "pix_clk", "lens_clk"],
    "shift": ["scan_clk"],
}
SHIFT_INPUTS = ["fe_pixel", "fe_marker", "res_ready", "lens_ack", "lens_phase", "scan_in"]
SHIFT_OUTPUTS = ["acq_pixel", "acq_marker", "res_data", "res_valid", "res_last",
                 "lens_focus", "lens_valid", "scan_out"]
RESETS = ["core_rst_n", "pix_rst_n", "lens_rst_n"]
RESET_TYPES = ["setup_rising", "recovery_rising"]
REQUIRED_ARCS = {
    "func": [
        (MODE_CLOCKS["func"], "", ["min_clock_tree_path"]),
        (MODE_CLOCKS["func"], "", ["max_clock_tree_path"]),
        (["fe_pixel", "fe_marker"], "pix_clk", ["setup_rising"]),
        (["fe_pixel", "fe_marker"], "pix_clk", ["hold_rising"]),
        (["res_ready"], "core_clk", ["setup_rising"]),
        (["res_ready"], "core_clk", ["hold_rising"]),
        (["lens_ack", "lens_phase"], "lens_clk", ["setup_rising"]),
        (["lens_ack", "lens_phase"], "lens_clk", ["hold_rising"]),
        (["acq_pixel", "acq_marker"], "pix_clk", ["rising_edge"]),
        (["res_data", "res_valid", "res_last"], "core_clk", ["rising_edge"]),
        (["lens_focus", "lens_valid"], "lens_clk", ["rising_edge"]),
        (["core_rst_n"], "core_clk", RESET_TYPES),
        (["pix_rst_n"], "pix_clk", RESET_TYPES),
        (["lens_rst_n"], "lens_clk", RESET_TYPES),
    ],
    "shift": [
        (MODE_CLOCKS["shift"], "", ["min_clock_tree_path"]),
        (MODE_CLOCKS["shift"], "", ["max_clock_tree_path"]),
        (SHIFT_INPUTS, "scan_clk", ["setup_rising"]),
        (SHIFT_INPUTS, "scan_clk", ["hold_rising"]),
        (RESETS, "scan_clk", RESET_TYPES),
        (SHIFT_OUTPUTS, "scan_clk", ["rising_edge"]),
    ],
}


class Report:
    """Progress lines and failure counts by group."""

    def __init__(self, quiet=False):
        self.quiet = quiet
        self.failures = {}

    def note(self, group, text):
        if not self.quiet:
            print(f"views: {group}: {text}", flush=True)

    def fail(self, group, text):
        self.failures[group] = self.failures.get(group, 0) + 1
        stream = sys.stderr if self.quiet else sys.stdout
        print(f"views: FAIL {group}: {text}", file=stream, flush=True)

    def summary(self, group):
        number = self.failures.get(group, 0)
        self.note(group, "pass" if number == 0 else count(number, "failure"))

    def total(self):
        return sum(self.failures.values())


def describe(bits):
    # Name bits by port, with runs of indexes
    indexes = {}
    for bit in bits:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
        if match:
            indexes.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            indexes.setdefault(bit, [])
    parts = []
    for port in sorted(indexes):
        numbers = sorted(set(indexes[port]), reverse=True)
        if not numbers:
            parts.append(port)
            continue
        runs = []
        for number in numbers:
            if runs and runs[-1][1] == number + 1:
                runs[-1][1] = number
            else:
                runs.append([number, number])
        text = ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)
        parts.append(f"{port}[{text}]")
    return " ".join(parts)


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def format_rect(rect):
    return " ".join(f"{value:g}" for value in rect)


# RTL ports

def read_rtl(path, report):
    # Collect the top module's ports from its header
    group = "rtl"
    if not path.is_file():
        report.fail(group, f"{path} is missing")
        return None
    ports = {}
    inside = False
    closed = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("//", 1)[0].strip()
        if not inside:
            inside = re.match(rf"module\s+{TOP}\b", text) is not None
            continue
        if text == ");":
            closed = True
            break
        if not text or text.startswith("parameter") or text in (") (", ")(", "#("):
            continue
        match = re.fullmatch(r"(input|output)\s+logic\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*,?", text)
        if not match:
            report.fail(group, f"{path}:{number}: cannot read the port line '{text}'")
            continue
        direction, high, low, name = match.groups()
        if name in ports:
            report.fail(group, f"{path}:{number}: port {name} is declared twice")
        ports[name] = (direction, None if high is None else int(high), None if low is None else int(low))
    if not inside:
        report.fail(group, f"{path} has no module {TOP}")
        return None
    if not closed:
        report.fail(group, f"{path}: the header of module {TOP} has no closing ');'")
        return None
    if not ports:
        report.fail(group, f"{path}: module {TOP} has no ports")
        return None
    return ports


def port_bits(name, port):
    direction, high, low = port
    if high is None:
        return [name]
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def expand_ports(ports):
    # Map every bit to its direction and port
    bits = {}
    for name, port in ports.items():
        for bit in port_bits(name, port):
            bits[bit] = (port[0], name)
    return bits


def port_text(name, port):
    direction, high, low = port
    return name if high is None else f"{name}[{high}:{low}]"


def is_clock(port_name):
    return port_name.endswith("_clk")


# LEF abstract

class LefError(Exception):
    pass


class LefReader:
    """Token cursor over a LEF file."""

    def __init__(self, text):
        self.tokens = []
        for line in text.splitlines():
            self.tokens.extend(line.split("#", 1)[0].replace(";", " ; ").split())
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise LefError("the file ends inside a block")
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def end(self, name):
        if self.take() != "END" or self.take() != name:
            raise LefError(f"{name} is not closed by END {name}")

    def geometry(self, shapes, unknown, owner):
        # Read LAYER and RECT statements up to END
        layer = None
        while self.peek() != "END":
            words = self.statement()
            if not words:
                continue
            kind = words[0]
            if kind == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif kind == "RECT":
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                try:
                    x1, y1, x2, y2 = (float(value) for value in values)
                except ValueError:
                    raise LefError(f"{owner} has an unreadable RECT: {' '.join(words)}")
                if layer is None:
                    raise LefError(f"{owner} has a RECT before any LAYER")
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif kind != "CLASS":
                unknown.append(" ".join(words))
        self.take()


def read_lef(text):
    # Read the macros of an abstract
    reader = LefReader(text)
    macros = []
    while reader.peek() is not None:
        token = reader.take()
        if token == "MACRO":
            macros.append(read_macro(reader))
        elif token in ("UNITS", "PROPERTYDEFINITIONS"):
            while reader.peek() != "END":
                reader.statement()
            reader.end(token)
        elif token == "END":
            if reader.take() != "LIBRARY":
                raise LefError("an END at the top level names no LIBRARY")
        else:
            reader.statement()
    return macros


def read_macro(reader):
    macro = {"name": reader.take(), "statements": {}, "pins": [], "obstructions": [], "unknown": []}
    while True:
        token = reader.peek()
        if token == "END":
            reader.end(macro["name"])
            return macro
        if token == "PIN":
            reader.take()
            macro["pins"].append(read_pin(reader))
        elif token == "OBS":
            reader.take()
            reader.geometry(macro["obstructions"], macro["unknown"], "OBS")
        else:
            words = reader.statement()
            macro["statements"].setdefault(words[0], []).append(words[1:])


def read_pin(reader):
    pin = {"name": reader.take(), "direction": None, "use": None, "shapes": [], "unknown": []}
    while True:
        token = reader.peek()
        if token == "END":
            reader.end(pin["name"])
            return pin
        if token == "PORT":
            reader.take()
            reader.geometry(pin["shapes"], pin["unknown"], f"pin {pin['name']}")
            continue
        words = reader.statement()
        if words and words[0] in ("DIRECTION", "USE") and len(words) >= 2:
            pin[words[0].lower()] = words[1]


def inside_outline(rect, width, height):
    x1, y1, x2, y2 = rect
    return (x1 >= -EDGE_TOLERANCE and y1 >= -EDGE_TOLERANCE
            and x2 <= width + EDGE_TOLERANCE and y2 <= height + EDGE_TOLERANCE)


def covers_outline(rect, width, height):
    x1, y1, x2, y2 = rect
    return (x1 <= EDGE_TOLERANCE and y1 <= EDGE_TOLERANCE
            and x2 >= width - EDGE_TOLERANCE and y2 >= height - EDGE_TOLERANCE)


def load_lef(path, report, group):
    # Read the one macro, its outline and its pins
    if not path.is_file():
        report.fail(group, f"{path} is missing")
        return None
    try:
        macros = read_lef(path.read_text())
    except LefError as error:
        report.fail(group, f"cannot read {path}: {error}")
        return None
    names = [macro["name"] for macro in macros]
    if names != [TOP]:
        report.fail(group, f"{path} must hold exactly one MACRO {TOP}, it holds {names}")
    macro = next((macro for macro in macros if macro["name"] == TOP), None)
    if macro is None:
        return None
    statements = macro["statements"]
    try:
        for origin in statements.get("ORIGIN", []):
            if [float(value) for value in origin] != [0.0, 0.0]:
                report.fail(group, f"ORIGIN is {' '.join(origin)}, not 0 0")
        size = statements["SIZE"]
        if len(size) != 1 or len(size[0]) != 3 or size[0][1] != "BY":
            raise ValueError
        width, height = float(size[0][0]), float(size[0][2])
    except (KeyError, ValueError):
        report.fail(group, f"cannot read the ORIGIN or SIZE of {TOP}")
        return None
    pins = {}
    for pin in macro["pins"]:
        if pin["name"] in pins:
            report.fail(group, f"pin {pin['name']} appears twice")
        pins[pin["name"]] = pin
    return {"macro": macro, "width": width, "height": height,
            "pins": {name: pin for name, pin in pins.items() if name not in POWER_PINS},
            "power": {name: pin for name, pin in pins.items() if name in POWER_PINS}}


def check_lef(path, bits, report):
    # Check the abstract's macro, pins and obstructions
    group = "lef"
    lef = load_lef(path, report, group)
    if lef is None:
        return None
    macro, width, height = lef["macro"], lef["width"], lef["height"]
    classes = [" ".join(words) for words in macro["statements"].get("CLASS", [])]
    report.note(group, f"macro {TOP}, CLASS {' '.join(classes) or 'none'}, SIZE {width:g} BY {height:g} um")
    if classes != ["BLOCK"]:
        report.fail(group, "the macro's CLASS must be BLOCK")
    signal_pins = lef["pins"]
    pins = {**signal_pins, **lef["power"]}
    report.note(group, f"{len(signal_pins)} signal pins, {len(lef['power'])} power pins "
                       f"(RTL: {len(bits)} bits)")

    # Check the power pins
    for name, use in POWER_PINS.items():
        pin = pins.get(name)
        if pin is None:
            report.fail(group, f"power pin {name} is missing")
            continue
        if pin["direction"] != "INOUT" or pin["use"] != use:
            report.fail(group, f"pin {name} is DIRECTION {pin['direction']} USE {pin['use']}, "
                               f"not INOUT {use}")
        layers = sorted({layer for layer, rect in pin["shapes"]})
        if layers != [POWER_LAYER]:
            report.fail(group, f"pin {name} has shapes on {layers}, not only on {POWER_LAYER}")
        straps = [rect for layer, rect in pin["shapes"]
                  if layer == POWER_LAYER and rect[1] <= EDGE_TOLERANCE
                  and rect[3] >= height - EDGE_TOLERANCE]
        if not straps:
            report.fail(group, f"pin {name} has no strap over the full height of the block")
        report.note(group, f"{name} USE {pin['use']}, {len(pin['shapes'])} shapes on "
                           f"{'/'.join(layers)}, {len(straps)} straps of full height")

    # Compare the signal pins with the RTL bits
    missing = [bit for bit in bits if bit not in signal_pins]
    extra = [name for name in signal_pins if name not in bits]
    if missing:
        report.fail(group, f"{count(len(missing), 'RTL bit')} without a pin: {describe(missing)}")
    if extra:
        report.fail(group, f"{count(len(extra), 'pin')} not in the RTL: {describe(extra)}")
    problems = {}
    for name, pin in signal_pins.items():
        if name not in bits:
            continue
        direction, port = bits[name]
        if pin["direction"] != direction.upper():
            problems.setdefault(f"DIRECTION is not {direction.upper()}", []).append(name)
        uses = ["SIGNAL", "CLOCK"] if is_clock(port) else ["SIGNAL"]
        if pin["use"] not in uses:
            problems.setdefault(f"USE is not {' or '.join(uses)}", []).append(name)
        if not pin["shapes"]:
            problems.setdefault("no shape", []).append(name)
        if pin["unknown"]:
            problems.setdefault(f"unreadable shape ({pin['unknown'][0]})", []).append(name)
        if any(layer not in SIGNAL_LAYERS for layer, rect in pin["shapes"]):
            problems.setdefault("shape outside the signal layers Metal1 to Metal5", []).append(name)
    for problem, names in problems.items():
        report.fail(group, f"{problem}: {describe(names)}")

    # Keep every pin shape inside the outline
    for name, pin in pins.items():
        for layer, rect in pin["shapes"]:
            if not inside_outline(rect, width, height):
                report.fail(group, f"pin {name} shape {format_rect(rect)} on {layer} lies outside "
                                   f"the outline 0 0 {width:g} {height:g}")

    # Check the obstructions
    if macro["unknown"]:
        report.fail(group, f"unreadable OBS statements: {macro['unknown'][:3]}")
    layers = {}
    for layer, rect in macro["obstructions"]:
        layers.setdefault(layer, []).append(rect)
    report.note(group, "OBS on " + ", ".join(f"{layer} ({len(rects)})" for layer, rects in layers.items()))
    for layer in SIGNAL_LAYERS:
        if not any(covers_outline(rect, width, height) for rect in layers.get(layer, [])):
            report.fail(group, f"OBS has no rectangle covering the outline on {layer}")
    for layer in CHIP_LAYERS:
        if layer in layers:
            report.fail(group, f"OBS covers the power pins with {count(len(layers[layer]), 'rectangle')} "
                               f"on {layer}")
    for layer, rects in layers.items():
        for rect in rects:
            if not inside_outline(rect, width, height):
                report.fail(group, f"OBS rectangle {format_rect(rect)} on {layer} lies outside the outline")
    return lef


# Pin sides and the integration notes' pin table

def place_pin(pin, width, height):
    # Find the edges a pin touches and its centre along them
    edges = {}
    for layer, rect in pin["shapes"]:
        x1, y1, x2, y2 = rect
        touched = {
            "West": abs(x1) <= EDGE_TOLERANCE,
            "East": abs(x2 - width) <= EDGE_TOLERANCE,
            "South": abs(y1) <= EDGE_TOLERANCE,
            "North": abs(y2 - height) <= EDGE_TOLERANCE,
        }
        for side, touches in touched.items():
            if touches:
                edges.setdefault(side, []).append(rect)
    layers = sorted({layer for layer, rect in pin["shapes"]})
    if len(edges) != 1:
        return None, layers, None, sorted(edges)
    side, rects = next(iter(edges.items()))
    if side in ("North", "South"):
        centre = (min(rect[0] for rect in rects) + max(rect[2] for rect in rects)) / 2
    else:
        centre = (min(rect[1] for rect in rects) + max(rect[3] for rect in rects)) / 2
    return side, layers, centre, [side]


def place_bits(lef, bits, report, group):
    # Give every bit with a pin its side, layers and centre
    places = {}
    problems = {}
    for bit in bits:
        pin = lef["pins"].get(bit)
        if pin is None:
            continue
        side, layers, centre, edges = place_pin(pin, lef["width"], lef["height"])
        if side is None:
            problem = "on no edge of the outline" if not edges else f"on {len(edges)} edges ({'/'.join(edges)})"
            problems.setdefault(problem, []).append(bit)
            continue
        places[bit] = (side, layers, centre)
    for problem, names in problems.items():
        report.fail(group, f"{count(len(names), 'pin')} {problem}: {describe(names)}")
    return places


def place_ports(ports, places, report, group):
    # Reduce the bits of each port to one side, layer and span
    rows = []
    for name, port in ports.items():
        bit_places = [places[bit] for bit in port_bits(name, port) if bit in places]
        if len(bit_places) != len(port_bits(name, port)):
            report.fail(group, f"port {name} has bits without a placed pin")
            continue
        sides = sorted({side for side, layers, centre in bit_places})
        layers = sorted({layer for side, layer_list, centre in bit_places for layer in layer_list})
        if len(sides) != 1 or len(layers) != 1:
            report.fail(group, f"port {name} spans sides {sides} and layers {layers}")
            continue
        centres = [centre for side, layer_list, centre in bit_places]
        rows.append((port_text(name, port), port[0], sides[0], layers[0], min(centres), max(centres)))
    return rows


def format_table(rows):
    # Write the pin table as an RST simple table
    cells = [TABLE_COLUMNS] + [[f"``{port}``", direction, side, layer, f"{low:.2f}", f"{high:.2f}"]
                               for port, direction, side, layer, low, high in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(TABLE_COLUMNS))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def sort_rows(rows):
    return sorted(rows, key=lambda row: (SIDES.index(row[2]), row[4], row[0]))


def is_rule(line):
    return re.fullmatch(r"=+( +=+)+\s*", line) is not None


def split_row(line, spans):
    # Cut a table line at the rule's columns
    # Returns None when text crosses a column gap.
    if line[:spans[0][0]].strip():
        return None
    cells = []
    for index, (start, end) in enumerate(spans):
        if index + 1 < len(spans):
            if line[end:spans[index + 1][0]].strip():
                return None
            cells.append(line[start:end].strip())
        else:
            cells.append(line[start:].strip())
    return cells


def read_pin_table(path, report, group):
    # Find the pin table among the notes' simple tables
    if not path.is_file():
        report.fail(group, f"{path} is missing")
        return None
    lines = path.read_text().splitlines()
    tables = []
    index = 0
    while index < len(lines):
        if not is_rule(lines[index]):
            index += 1
            continue
        rule = lines[index].rstrip()
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]
        rules = [number for number in range(index + 1, len(lines)) if lines[number].rstrip() == rule][:2]
        if len(rules) < 2:
            index += 1
            continue
        header = split_row(lines[index + 1], spans) if rules[0] == index + 2 else None
        body = [(number + 1, lines[number]) for number in range(rules[0] + 1, rules[1])]
        tables.append((index + 1, header, spans, body))
        index = rules[1] + 1
    found = [table for table in tables
             if table[1] is not None and table[1][:len(TABLE_COLUMNS)] == TABLE_COLUMNS]
    if len(found) != 1:
        report.fail(group, f"{path} must hold exactly one pin table with the columns "
                           f"{', '.join(TABLE_COLUMNS)}, it holds {len(found)}")
        return None
    start, header, spans, body = found[0]
    rows = []
    for number, line in body:
        if not line.strip():
            continue
        cells = split_row(line, spans)
        if cells is None or len(cells) < len(TABLE_COLUMNS):
            report.fail(group, f"{path}:{number}: cannot read the table row '{line.strip()}'")
            continue
        if not cells[0]:
            # Accept a continuation line of a later column only.
            if any(cells[:len(TABLE_COLUMNS)]):
                report.fail(group, f"{path}:{number}: the table row has no port '{line.strip()}'")
            continue
        rows.append((number, cells[:len(TABLE_COLUMNS)]))
    report.note(group, f"pin table at {path}:{start}, {len(rows)} rows")
    return rows


def check_sides(lef, ports, bits, notes_path, report):
    # Check pin sides against the notes' pin table
    group = "sides"
    if lef is None:
        report.fail(group, "the abstract could not be read, so no side is checked")
        return
    places = place_bits(lef, bits, report, group)
    counts = {side: sum(1 for place in places.values() if place[0] == side) for side in SIDES}
    report.note(group, ", ".join(f"{side} {count}" for side, count in counts.items()) + " pins")
    rows = read_pin_table(notes_path, report, group)
    if rows is None:
        return

    # Check each row against the RTL and the abstract
    seen = {}
    for number, cells in rows:
        where = f"{notes_path.name}:{number}"
        port_cell, direction, side, layer, low_text, high_text = cells
        match = re.fullmatch(r"``(\w+)(?:\[(\d+):(\d+)\])?``", port_cell)
        if not match:
            report.fail(group, f"{where}: cannot read the port '{port_cell}'")
            continue
        name = match.group(1)
        if name not in ports:
            report.fail(group, f"{where}: {name} is not a port of the RTL")
            continue
        seen[name] = seen.get(name, 0) + 1
        port = ports[name]
        if port_cell != f"``{port_text(name, port)}``":
            report.fail(group, f"{where}: {port_cell} does not match the RTL port {port_text(name, port)}")
        if direction != port[0]:
            report.fail(group, f"{where}: {name} is {direction} in the table, {port[0]} in the RTL")
        if side not in SIDES:
            report.fail(group, f"{where}: cannot read the side '{side}'")
            continue
        try:
            low, high = float(low_text), float(high_text)
        except ValueError:
            report.fail(group, f"{where}: cannot read From '{low_text}' or To '{high_text}'")
            continue
        port_places = [places.get(bit) for bit in port_bits(name, port)]
        if None in port_places:
            report.fail(group, f"{where}: {name} has bits without a pin on one edge")
            continue
        wrong_side = [bit for bit, place in zip(port_bits(name, port), port_places) if place[0] != side]
        wrong_layer = [bit for bit, place in zip(port_bits(name, port), port_places) if place[1] != [layer]]
        if wrong_side:
            report.fail(group, f"{where}: pins not on the {side} edge: {describe(wrong_side)}")
        if wrong_layer:
            report.fail(group, f"{where}: pins not on {layer}: {describe(wrong_layer)}")
        centres = [place[2] for place in port_places]
        if abs(min(centres) - low) > TABLE_TOLERANCE or abs(max(centres) - high) > TABLE_TOLERANCE:
            report.fail(group, f"{where}: {name} pins span {min(centres):.2f} to {max(centres):.2f} um, "
                               f"the table gives {low_text} to {high_text}")
    for name, port in ports.items():
        if seen.get(name, 0) != 1:
            report.fail(group, f"port {port_text(name, port)} is in {seen.get(name, 0)} rows of the pin table")


# Netlists

INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
POWER_CONNECTION = re.compile(r"\.(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(VDD|VSS)\s*\)")
DECLARATION = re.compile(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+(?:\s*,\s*[\w$]+)*)\s*;")


def read_netlist(path, report, group):
    # Read the module header, then count instances and supply pins
    result = {"ports": None, "declared": {}, "instances": 0, "vdd_pins": 0, "vss_pins": 0,
              "other_supply_pins": 0, "unpowered": [], "masters": {}}
    modules = []
    header = None
    statement = None
    unknown = []
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()

            # Start a new statement
            if statement is None:
                if not text or text.startswith("//") or text == "endmodule":
                    continue
                kind = None
                if text.startswith("module "):
                    kind = "module"
                elif modules and modules[-1] == TOP:
                    if DECLARATION.fullmatch(text):
                        kind = "declaration"
                    elif text.startswith("wire "):
                        kind = "wire"
                    elif INSTANCE.match(text):
                        kind = "instance"
                if kind is None:
                    unknown.append(f"{number}: {text[:60]}")
                    continue
                statement = {"kind": kind, "text": [], "line": number, "VDD": False, "VSS": False}
                if kind == "instance":
                    result["instances"] += 1
                    statement["name"] = INSTANCE.match(text).group(2)
                    master = INSTANCE.match(text).group(1)
                    result["masters"][master] = result["masters"].get(master, 0) + 1

            # Collect the text and the supply pins
            statement["text"].append(text)
            if statement["kind"] == "instance":
                for pin, net in POWER_CONNECTION.findall(text):
                    statement[net] = True
                    if pin == net:
                        result["vdd_pins" if net == "VDD" else "vss_pins"] += 1
                    else:
                        result["other_supply_pins"] += 1
            if text.endswith(";"):
                close_statement(statement, result, modules, report, group, path)
                statement = None
    if statement is not None:
        report.fail(group, f"{path}:{statement['line']}: the statement is not closed by ';'")
    if unknown:
        report.fail(group, f"{path}: {len(unknown)} lines of unknown kind, first at line {unknown[0]}")
    if modules != [TOP]:
        report.fail(group, f"{path} must hold module {TOP} alone, it holds {modules}")
    return result


def close_statement(statement, result, modules, report, group, path):
    # Take the port list, a declaration or an instance's supplies
    text = " ".join(statement["text"]) if statement["kind"] != "instance" else ""
    if statement["kind"] == "module":
        match = re.fullmatch(r"module\s+([\w$]+)\s*\((.*)\)\s*;", text)
        if not match:
            report.fail(group, f"{path}:{statement['line']}: cannot read the module header")
            modules.append("?")
            return
        modules.append(match.group(1))
        if match.group(1) == TOP:
            result["ports"] = [name.strip() for name in match.group(2).split(",") if name.strip()]
    elif statement["kind"] == "declaration":
        match = DECLARATION.fullmatch(text)
        direction, high, low, names = match.groups()
        for name in re.split(r"\s*,\s*", names):
            if name in result["declared"]:
                report.fail(group, f"{path}:{statement['line']}: {name} is declared twice")
            result["declared"][name] = (direction, None if high is None else int(high),
                                        None if low is None else int(low))
    elif statement["kind"] == "instance":
        if not (statement["VDD"] and statement["VSS"]):
            result["unpowered"].append(statement["name"])


def check_netlist(path, ports, power, report):
    # Compare a netlist's ports with the RTL
    group = "netlist"
    if path is None:
        report.fail(group, f"no {'--power-netlist' if power else '--netlist'} given")
        return None
    if not path.is_file():
        report.fail(group, f"{path} is missing")
        return None
    result = read_netlist(path, report, group)
    if result["ports"] is None:
        report.fail(group, f"{path} has no module {TOP} header")
        return None
    expected = dict(ports)
    supplies = {name: result["declared"].get(name) for name in POWER_PINS}
    if power:
        for name, declared in supplies.items():
            if declared is None or declared[0] not in ("inout", "input") or declared[1] is not None:
                report.fail(group, f"{path.name}: supply {name} is declared as {declared}, "
                                   f"not as an inout or input bit")
            expected[name] = declared or ("inout", None, None)
    else:
        for name, declared in supplies.items():
            if declared is not None or name in result["ports"]:
                report.fail(group, f"{path.name} has the supply port {name}")

    # Compare the port list and declarations
    listed = result["ports"]
    if len(set(listed)) != len(listed):
        report.fail(group, f"{path.name}: the port list repeats a name")
    if set(listed) != set(expected):
        report.fail(group, f"{path.name}: the port list differs from the RTL, "
                           f"missing {sorted(set(expected) - set(listed))}, extra {sorted(set(listed) - set(expected))}")
    for name in sorted(set(result["declared"]) | set(expected)):
        declared = result["declared"].get(name)
        if declared != expected.get(name):
            report.fail(group, f"{path.name}: {name} is declared {declared}, the RTL has {expected.get(name)}")

    # Count instances and supply pins
    supply_text = ", ".join(f"{name} {supplies[name][0] if supplies[name] else 'absent'}" for name in POWER_PINS)
    report.note(group, f"{path.name}: {len(listed)} ports ({supply_text}), {result['instances']} instances")
    if result["instances"] == 0:
        report.fail(group, f"{path.name} has no cell instance")
    if power:
        report.note(group, f"{path.name}: {result['vdd_pins']} .VDD( and {result['vss_pins']} .VSS( pins, "
                           f"{result['other_supply_pins']} other pins on VDD or VSS")
        if result["vdd_pins"] == 0 or result["vss_pins"] == 0:
            report.fail(group, f"{path.name} connects no .VDD( or no .VSS( pin")
        if result["unpowered"]:
            report.fail(group, f"{path.name}: {len(result['unpowered'])} instances miss VDD or VSS, "
                               f"first {result['unpowered'][:3]}")
    elif result["vdd_pins"] or result["vss_pins"] or result["other_supply_pins"]:
        report.fail(group, f"{path.name} connects pins to VDD or VSS")
    return result


# Liberty timing models

class LibertyError(Exception):
    pass


LIBERTY_TOKEN = re.compile(
    r'(?P<skip>\s+|/\*.*?\*/|\\[ \t]*\r?\n)'
    r'|(?P<string>"(?:[^"\\\n]|\\.)*")'
    r'|(?P<punct>[{}();:,])'
    r'|(?P<word>(?:[^\s{}();:,"\\/]|/(?!\*))+)',
    re.S)


def liberty_tokens(text):
    # Split a Liberty file into words, strings and punctuation
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(("word", value[1:-1], line))
        elif kind != "skip":
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    # Build the group tree of one library
    tokens = liberty_tokens(text)
    position = 0

    def take(expected_kind=None):
        nonlocal position
        if position >= len(tokens):
            raise LibertyError("the file ends inside a group")
        token = tokens[position]
        if expected_kind and token[0] != expected_kind:
            raise LibertyError(f"line {token[2]}: expected a {expected_kind}, found '{token[1]}'")
        position += 1
        return token

    def arguments():
        values = []
        take("punct")
        while True:
            kind, value, line = take()
            if value == ")" and kind == "punct":
                return values
            if kind == "word":
                values.append(value)
            elif value != ",":
                raise LibertyError(f"line {line}: unexpected '{value}' in an argument list")

    def body(group):
        while True:
            kind, value, line = take()
            if kind == "punct" and value == "}":
                return
            if kind != "word":
                raise LibertyError(f"line {line}: expected a name, found '{value}'")
            next_kind, next_value, next_line = tokens[position] if position < len(tokens) else (None, None, line)
            if next_value == ":":
                take()
                values = []
                while True:
                    item = take()
                    if item[1] == ";" and item[0] == "punct":
                        break
                    if item[0] == "punct":
                        raise LibertyError(f"line {item[2]}: unexpected '{item[1]}' in attribute {value}")
                    values.append(item[1])
                group.attributes.setdefault(value, []).append(" ".join(values))
            elif next_value == "(":
                values = arguments()
                if position < len(tokens) and tokens[position][1] == "{":
                    take()
                    child = Group(value, values, line)
                    group.groups.append(child)
                    body(child)
                else:
                    if position < len(tokens) and tokens[position][1] == ";":
                        take()
                    group.attributes.setdefault(value, []).append(values)
            else:
                raise LibertyError(f"line {line}: cannot read the statement '{value}'")

    kind, value, line = take("word")
    if value != "library":
        raise LibertyError(f"line {line}: the file does not start with a library group")
    library = Group("library", arguments(), line)
    if take()[1] != "{":
        raise LibertyError("the library group has no body")
    body(library)
    if position != len(tokens):
        raise LibertyError(f"line {tokens[position][2]}: text after the library group")
    return library


def table_values(group):
    # Read every number of a table group's values
    numbers = []
    for rows in group.attributes.get("values", []):
        for row in rows:
            numbers.extend(float(value) for value in row.split(","))
    if not numbers:
        raise LibertyError(f"line {group.line}: {group.kind} has no values")
    return numbers


def read_liberty(path, report, group):
    # Collect the cell's bits and their timing arcs
    try:
        library = parse_liberty(path.read_text())
    except (LibertyError, OSError) as error:
        report.fail(group, f"cannot read {path}: {error}")
        return None
    cells = library.children("cell")
    names = [cell.arguments[0] if cell.arguments else "?" for cell in cells]
    if names != [TOP]:
        report.fail(group, f"{path.name} must hold exactly one cell {TOP}, it holds {names}")
        if TOP not in names:
            return None
    cell = cells[names.index(TOP)]

    model = {"library": library.arguments[0] if library.arguments else "?", "bits": {}, "arcs": {}}
    for name in ("nom_voltage", "nom_temperature"):
        try:
            model[name] = float(library.attribute(name))
        except (TypeError, ValueError):
            report.fail(group, f"{path.name} has no readable {name}")
            model[name] = None

    # Flatten pins and bus bits
    entries = [(pin, None) for pin in cell.children("pin")]
    for bus in cell.children("bus"):
        entries.extend((pin, bus) for pin in bus.children("pin"))
        if not bus.children("pin"):
            report.fail(group, f"{path.name}: bus {bus.arguments} has no pins")
    for pin, bus in entries:
        name = pin.arguments[0] if len(pin.arguments) == 1 else None
        if name is None or not re.fullmatch(r"\w+(\[\d+\])?", name):
            report.fail(group, f"{path.name}:{pin.line}: cannot read the pin name {pin.arguments}")
            continue
        direction = pin.attribute("direction") or (bus.attribute("direction") if bus else None)
        if bus is not None and bus.attribute("direction") not in (None, direction):
            report.fail(group, f"{path.name}: bus {bus.arguments[0]} and its pin {name} differ in direction")
        model["bits"].setdefault(name, []).append({"direction": direction, "clock": pin.attribute("clock")})
        for timing in pin.children("timing"):
            timing_type = timing.attribute("timing_type", "combinational")
            related = (timing.attribute("related_pin") or "").split() or [""]
            tables = []
            for table in ("cell_rise", "cell_fall"):
                for child in timing.children(table):
                    try:
                        tables.extend(table_values(child))
                    except (LibertyError, ValueError) as error:
                        report.fail(group, f"{path.name}:{child.line}: cannot read the table: {error}")
            for clock in related:
                model["arcs"].setdefault((name, clock, timing_type), []).extend(tables)
    return model


def check_liberty_file(path, ports, bits, report):
    # Check one timing model on its own
    group = "liberty"
    if not path.is_file():
        report.fail(group, f"{path} is missing")
        return None
    match = re.fullmatch(rf"{TOP}_(func|shift)_(slow|fast)\.lib", path.name)
    if not match:
        report.fail(group, f"cannot tell mode and corner from the name {path.name}")
        return None
    mode, corner = match.groups()
    model = read_liberty(path, report, group)
    if model is None:
        return None
    model.update(path=path, mode=mode, corner=corner)
    voltage, temperature = model["nom_voltage"], model["nom_temperature"]
    report.note(group, f"{path.name}: library {model['library']}, {mode} {corner}, "
                       f"nom_voltage {voltage}, nom_temperature {temperature}")
    if voltage is not None and abs(voltage - CORNER_VOLTAGE[corner]) > 0.005:
        report.fail(group, f"{path.name}: nom_voltage {voltage} V does not fit the {corner} corner "
                           f"({CORNER_VOLTAGE[corner]} V)")

    # Compare the pins with the RTL
    missing = [bit for bit in bits if bit not in model["bits"]]
    extra = [name for name in model["bits"] if name not in bits]
    twice = [name for name, entries in model["bits"].items() if len(entries) > 1]
    wrong = [bit for bit in bits if bit in model["bits"]
             and model["bits"][bit][0]["direction"] != bits[bit][0]]
    for problem, names in (("RTL bits missing", missing), ("pins not in the RTL", extra),
                           ("pins given twice", twice), ("pins whose direction differs from the RTL", wrong)):
        if names:
            report.fail(group, f"{path.name}: {problem} ({len(names)}): {describe(names)}")
    for clock in MODE_CLOCKS[mode]:
        entries = model["bits"].get(clock)
        if entries and entries[0]["clock"] != "true":
            report.fail(group, f"{path.name}: clock pin {clock} lacks 'clock : true'")

    # Check the required arcs bit by bit
    for port_names, related, types in REQUIRED_ARCS[mode]:
        lacking = []
        for port in port_names:
            if port not in ports:
                report.fail(group, f"the required arcs name {port}, which is not an RTL port")
                continue
            for bit in port_bits(port, ports[port]):
                if not any((bit, related, timing_type) in model["arcs"] for timing_type in types):
                    lacking.append(bit)
        if lacking:
            source = f"to {related}" if related else "of its own clock tree"
            report.fail(group, f"{path.name}: no {' or '.join(types)} arc {source} on {describe(lacking)}")

    # Print the largest clock to output and the clock trees
    outputs = [(max(values), bit, clock) for (bit, clock, timing_type), values in model["arcs"].items()
               if timing_type == "rising_edge" and values]
    if outputs:
        value, bit, clock = max(outputs)
        report.note(group, f"{path.name}: clock to output at most {value:.3f} ns ({bit} from {clock}), "
                           f"{len(model['arcs'])} arcs")
    else:
        report.fail(group, f"{path.name} has no clock-to-output arc")
    for clock in MODE_CLOCKS[mode]:
        early = model["arcs"].get((clock, "", "min_clock_tree_path"))
        late = model["arcs"].get((clock, "", "max_clock_tree_path"))
        if early and late:
            report.note(group, f"{path.name}: {clock} tree path {min(early):.3f} to {max(late):.3f} ns")
    return model


def compare_corners(models, report):
    # Compare the fast models with the slow ones
    # A fast model written with slow delays passes every other check, so every
    # clock-to-output and clock tree delay must come out below its slow value.
    group = "liberty"
    for mode in MODE_CLOCKS:
        slow = models.get((mode, "slow"))
        fast = models.get((mode, "fast"))
        if slow is None or fast is None:
            report.fail(group, f"{mode}: no readable pair of slow and fast models to compare")
            continue
        slow_arcs, fast_arcs = set(slow["arcs"]), set(fast["arcs"])
        if slow_arcs != fast_arcs:
            only_slow = sorted({f"{bit} {clock} {kind}".strip() for bit, clock, kind in slow_arcs - fast_arcs})
            only_fast = sorted({f"{bit} {clock} {kind}".strip() for bit, clock, kind in fast_arcs - slow_arcs})
            report.fail(group, f"{mode}: {len(only_slow)} arcs only at slow (first {only_slow[:3]}), "
                               f"{len(only_fast)} only at fast (first {only_fast[:3]})")

        # Compare the largest delay of every shared arc
        compared = 0
        not_faster = []
        for arc in sorted(slow_arcs & fast_arcs):
            bit, clock, timing_type = arc
            if timing_type not in ("rising_edge", "max_clock_tree_path"):
                continue
            if not slow["arcs"][arc] or not fast["arcs"][arc]:
                report.fail(group, f"{mode}: arc {bit} {clock} {timing_type} has no delay table")
                continue
            compared += 1
            slow_value, fast_value = max(slow["arcs"][arc]), max(fast["arcs"][arc])
            if fast_value >= slow_value:
                not_faster.append((bit, clock or bit, timing_type, slow_value, fast_value))
        report.note(group, f"{mode}: {len(slow_arcs & fast_arcs)} arcs in both corners, "
                           f"{compared} delays compared")
        if not_faster:
            bit, clock, timing_type, slow_value, fast_value = not_faster[0]
            report.fail(group, f"{mode}: {count(len(not_faster), 'arc')} not faster at the fast corner, "
                               f"first {bit} from {clock} {timing_type}: slow {slow_value:.3f} ns, "
                               f"fast {fast_value:.3f} ns")


# Table mode and main

def print_table(args):
    # Print the pin table for the integration notes
    report = Report(quiet=True)
    ports = read_rtl(args.rtl, report)
    if ports is None:
        return 1
    bits = expand_ports(ports)
    lef = load_lef(args.lef, report, "lef")
    if lef is None:
        return 1
    places = place_bits(lef, bits, report, "sides")
    rows = place_ports(ports, places, report, "sides")
    if report.total():
        print("VIEWS FAIL: no pin table written", file=sys.stderr)
        return 1
    print(format_table(sort_rows(rows)))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the RTL "
                                                 "and the integration notes.")
    parser.add_argument("--rtl", type=Path, required=True, help="top RTL file")
    parser.add_argument("--lef", type=Path, required=True, help="abstract LEF")
    parser.add_argument("--netlist", type=Path, help="netlist without supply ports")
    parser.add_argument("--power-netlist", type=Path, help="netlist with VDD and VSS")
    parser.add_argument("--liberty", type=Path, nargs="+", default=[],
                        help=f"timing models named {TOP}_MODE_CORNER.lib")
    parser.add_argument("--notes", type=Path, help="integration notes with the pin table")
    parser.add_argument("--physical", nargs="*", default=[],
                        help="cells that only the netlist with supplies holds, such as decaps")
    parser.add_argument("--table", action="store_true",
                        help="print the pin table from the LEF and the RTL, and stop")
    args = parser.parse_args()
    if args.table:
        return print_table(args)
    report = Report()

    # Read the RTL ports
    ports = read_rtl(args.rtl, report)
    if ports is None:
        print("VIEWS FAIL")
        return 1
    bits = expand_ports(ports)
    inputs = sum(1 for direction, port in bits.values() if direction == "input")
    report.note("rtl", f"{len(ports)} ports, {len(bits)} bits ({inputs} in, {len(bits) - inputs} out)")
    report.summary("rtl")

    # Check the abstract and the pin sides
    lef = check_lef(args.lef, bits, report)
    report.summary("lef")
    if args.notes is None:
        report.fail("sides", "no integration notes given (--notes)")
    else:
        check_sides(lef, ports, bits, args.notes, report)
    report.summary("sides")

    # Check the netlists
    plain = check_netlist(args.netlist, ports, False, report)
    powered = check_netlist(args.power_netlist, ports, True, report)
    if plain and powered:
        physical = sum(powered["masters"].get(master, 0) for master in args.physical)
        stray = sum(plain["masters"].get(master, 0) for master in args.physical)
        report.note("netlist", f"{physical} physical cells ({', '.join(args.physical) or 'none named'}) "
                               f"in the netlist with supplies")
        if stray:
            report.fail("netlist", f"the netlist without supplies holds {stray} physical cells")
        powered = dict(powered, instances=powered["instances"] - physical)
    if plain and powered and plain["instances"] != powered["instances"]:
        report.fail("netlist", f"the netlists differ in instances: {plain['instances']} "
                               f"against {powered['instances']} with supplies")
    report.summary("netlist")

    # Check the timing models
    models = {}
    for path in args.liberty:
        model = check_liberty_file(path, ports, bits, report)
        if model is None:
            continue
        key = (model["mode"], model["corner"])
        if key in models:
            report.fail("liberty", f"two models for {key[0]} {key[1]}")
        models[key] = model
    compare_corners(models, report)
    report.summary("liberty")

    print("VIEWS PASS" if report.total() == 0 else "VIEWS FAIL", flush=True)
    return 0 if report.total() == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
