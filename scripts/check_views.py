#!/usr/bin/env python3
# Block view check

import argparse
import fnmatch
import os
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "polaris_das"
CORNERS = {"slow": ("ss_100C_1v60", 100.0, 1.60), "fast": ("ff_n40C_1v95", -40.0, 1.95)}
CLOCKS = {"clk": 13.333, "pclk": 20.0}
UNCERTAINTY = 0.4
EDGES = ("north", "south", "east", "west")
SHOWN = 12

# Ports whose clock-to-output figures are printed beside the worst
SAMPLES = ("phase_valid", "phase_data[0]", "thru_out_data[0]", "apb_prdata[0]")
DERATED_CHECKS = {"slow": "clock-to-output at ss_100C_1v60 against the derated paths",
                  "fast": "minimum clock-to-output at ff_n40C_1v95 against the derated paths"}

# The slave ignores address bits 1:0, so they reach no gate and have no arcs.
UNUSED = ("apb_paddr[0]", "apb_paddr[1]")

# Port budgets of the functional mode: clock, direction, ports, ns
BUDGETS = {
    "adc": ("clk", "input", ["adc_*"], 5.3),
    "phase_ready": ("clk", "input", ["phase_ready"], 6.0),
    "phase_out": ("clk", "output", ["phase_valid", "phase_data", "phase_channel", "phase_last"], 5.3),
    "thru_in": ("clk", "input", ["thru_in_*"], 6.0),
    "thru_out": ("clk", "output", ["thru_out_*"], 5.3),
    "apb_in": ("pclk", "input", ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"], 8.0),
    "apb_out": ("pclk", "output", ["apb_prdata", "apb_pready", "apb_pslverr"], 8.0),
}


class Unreadable(Exception):
    pass


class Checks:
    def __init__(self):
        self.failed = {}

    def report(self, name, problems, summary):
        if problems:
            self.failed[name] = problems
            print(f"views: {name}: FAIL, {len(problems)} problems", flush=True)
            for problem in problems[:SHOWN]:
                print(f"views:   {problem}", flush=True)
            if len(problems) > SHOWN:
                print(f"views:   and {len(problems) - SHOWN} more", flush=True)
        else:
            print(f"views: {name}: pass, {summary}", flush=True)
        return not problems


def bit_name(port, index):
    return f"{port}[{index}]"


def stop(message):
    print(f"views: {message}", flush=True)
    print("views: FAIL", flush=True)
    sys.exit(1)


# Ports from the interface document

def read_interface(path):
    lines = path.read_text().splitlines()
    start = next((number for number, line in enumerate(lines) if line.strip() == "Ports"
                  and number + 1 < len(lines) and set(lines[number + 1].strip()) == {"-"}), None)
    if start is None:
        raise Unreadable(f"{path}: no Ports section")
    rows = []
    cells = None
    for number in range(start + 2, len(lines)):
        line = lines[number]
        if re.match(r"^\S", line) and rows:
            break
        row = re.match(r"^\s+\* - ?(.*)$", line)
        cell = re.match(r"^\s+- ?(.*)$", line)
        if row:
            cells = [row.group(1).strip()]
            rows.append((number + 1, cells))
        elif cell and cells is not None:
            cells.append(cell.group(1).strip())
        elif line.strip() and cells is not None:
            cells[-1] += " " + line.strip()
    if not rows or rows[0][1][:3] != ["Port", "Dir", "Width"]:
        raise Unreadable(f"{path}: the Ports table does not start with Port, Dir, Width")
    ports = {}
    for number, cells in rows[1:]:
        if len(cells) != 5:
            raise Unreadable(f"{path}:{number}: {len(cells)} cells, not 5")
        names = re.findall(r"``(\w+)``", cells[0])
        directions = [{"in": "input", "out": "output"}.get(word.strip()) for word in cells[1].split(",")]
        widths = re.fullmatch(r"(\d+(?:, \d+)*)( each)?", cells[2])
        clocks = set(re.findall(r"\w+", cells[3]))
        if not names or None in directions or not widths:
            raise Unreadable(f"{path}:{number}: can't read the row {cells[:3]}")
        widths = [int(width) for width in widths.group(1).split(", ")]
        if len(directions) == 1:
            directions *= len(names)
        if len(widths) == 1:
            widths *= len(names)
        if len(directions) != len(names) or len(widths) != len(names):
            raise Unreadable(f"{path}:{number}: {len(names)} ports against {cells[1]!r} and {cells[2]!r}")
        for name, direction, width in zip(names, directions, widths):
            ports[name] = (direction, width, clocks)
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, width, _) in ports.items():
        for index in range(width):
            bits[name if width == 1 else bit_name(name, index)] = (name, index, direction)
    return bits


# LEF abstract

def read_lef(path):
    try:
        return read_lef_words(path)
    except IndexError:
        raise Unreadable(f"{path}: ends inside a statement or block")


def read_lef_words(path):
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0]
        words += [(word, number) for word in re.findall(r'"[^"]*"|;|[^\s;]+', line)]
    position = 0

    def statement():
        nonlocal position
        begin = position
        while position < len(words) and words[position][0] != ";":
            position += 1
        if position == len(words):
            raise Unreadable(f"{path}:{words[begin][1]}: statement without ';'")
        position += 1
        return [word for word, _ in words[begin:position - 1]]

    macro = None
    while position < len(words):
        word, number = words[position]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while words[position][0] != "END":
                position += 1
            position += 2
        elif word == "MACRO":
            if macro is not None:
                raise Unreadable(f"{path}:{number}: a second MACRO")
            macro = {"name": words[position + 1][0], "pins": {}, "origin": (0.0, 0.0), "size": None}
            position += 2
            while words[position][0] != "END":
                keyword, number = words[position]
                if keyword == "PIN":
                    pin = read_lef_pin(path, words, position)
                    macro["pins"][pin["name"]] = pin
                    position = pin["end"]
                elif keyword == "OBS":
                    while words[position][0] != "END":
                        position += 1
                    position += 1
                else:
                    fields = statement()
                    if keyword == "SIZE":
                        if len(fields) != 4 or fields[2] != "BY":
                            raise Unreadable(f"{path}:{number}: SIZE {fields}")
                        macro["size"] = (float(fields[1]), float(fields[3]))
                    elif keyword == "ORIGIN":
                        macro["origin"] = (float(fields[1]), float(fields[2]))
            if words[position + 1][0] != macro["name"]:
                raise Unreadable(f"{path}:{words[position][1]}: END {words[position + 1][0]} inside MACRO")
            position += 2
        elif word == "END" and words[position + 1][0] == "LIBRARY":
            position += 2
        else:
            raise Unreadable(f"{path}:{number}: unexpected {word}")
    if macro is None or macro["size"] is None:
        raise Unreadable(f"{path}: no MACRO with a SIZE")
    return macro


def read_lef_pin(path, words, position):
    name = words[position + 1][0]
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": [], "gate": False}
    position += 2
    while True:
        word, number = words[position]
        if word == "END":
            if words[position + 1][0] != name:
                raise Unreadable(f"{path}:{number}: END {words[position + 1][0]} inside PIN {name}")
            pin["end"] = position + 2
            return pin
        if word == "PORT":
            position += 1
            layer = None
            while words[position][0] != "END":
                begin = position
                while words[position][0] != ";":
                    position += 1
                fields = [field for field, _ in words[begin:position]]
                position += 1
                if fields[0] == "LAYER":
                    layer = fields[1]
                elif fields[0] in ("RECT", "POLYGON"):
                    if fields[1] == "MASK":
                        fields = fields[2:]
                    else:
                        fields = fields[1:]
                    numbers = [float(field) for field in fields]
                    xs, ys = numbers[0::2], numbers[1::2]
                    if layer is None or len(numbers) < 4 or len(numbers) % 2:
                        raise Unreadable(f"{path}:{words[begin][1]}: shape of {name} not readable")
                    pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
                elif fields[0] != "CLASS":
                    raise Unreadable(f"{path}:{words[begin][1]}: {fields[0]} in a PORT of {name}")
            position += 1
            continue
        begin = position
        while words[position][0] != ";":
            position += 1
        fields = [field for field, _ in words[begin:position]]
        position += 1
        if fields[0] == "DIRECTION":
            pin["direction"] = fields[1].lower()
        elif fields[0] == "USE":
            pin["use"] = fields[1]
        elif fields[0] == "ANTENNAGATEAREA":
            pin["gate"] = True


# Liberty views

LIBERTY_TOKEN = re.compile(r'(\s+|\\\r?\n|/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"\\/]+|/)', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def liberty_tokens(path):
    text = path.read_text()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line}: can't read {text[position:position + 20]!r}")
        if match.group(2):
            tokens.append((match.group(2)[1:-1], line, True))
        elif match.group(3) or match.group(4):
            tokens.append((match.group(0), line, False))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def expect(symbol):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != symbol or tokens[position][2]:
            where = tokens[min(position, len(tokens) - 1)][1]
            raise Unreadable(f"{path}:{where}: expected {symbol!r}")
        position += 1

    def body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                raise Unreadable(f"{path}: group {group.kind} at line {group.line} is not closed")
            name, line, quoted = tokens[position]
            if name == "}" and not quoted:
                position += 1
                return group
            position += 1
            if tokens[position][0] == ":":
                position += 1
                value, value_line, _ = tokens[position]
                position += 1
                # Some writers end a simple attribute with the line alone.
                if tokens[position][0] == ";" or tokens[position][1] == value_line:
                    expect(";")
                group.attributes[name] = value
            elif tokens[position][0] == "(":
                position += 1
                args = []
                while tokens[position][0] != ")" or tokens[position][2]:
                    if tokens[position][0] != "," or tokens[position][2]:
                        args.append(tokens[position][0])
                    position += 1
                position += 1
                if tokens[position][0] == "{" and not tokens[position][2]:
                    position += 1
                    group.groups.append(body(Group(name, args, line)))
                else:
                    expect(";")
                    group.attributes.setdefault(name, []).append(args)
            else:
                raise Unreadable(f"{path}:{line}: can't read the statement {name}")

    name, line, _ = tokens[0]
    if name != "library":
        raise Unreadable(f"{path}:{line}: no library group")
    position = 1
    expect("(")
    library = Group("library", [tokens[position][0]], line)
    position += 1
    expect(")")
    expect("{")
    try:
        body(library)
    except IndexError:
        raise Unreadable(f"{path}: ends inside the group at line {library.line}")
    if position != len(tokens):
        raise Unreadable(f"{path}:{tokens[position][1]}: text after the library group")
    return library


class Liberty:
    def __init__(self, path):
        self.path = path
        self.library = read_liberty(path)
        self.templates = {group.args[0]: group for group in self.library.find("lu_table_template")}
        self.types = {group.args[0]: group for group in self.library.find("type")}
        cells = self.library.find("cell", DESIGN)
        if len(cells) != 1:
            raise Unreadable(f"{path}: {len(cells)} cells named {DESIGN}")
        self.cell = cells[0]
        self.pins = {}
        self.buses = {}
        for pin in self.cell.find("pin"):
            self.pins[pin.args[0]] = pin
        for bus in self.cell.find("bus"):
            kind = self.types.get(bus.attributes.get("bus_type"))
            if kind is None:
                raise Unreadable(f"{path}:{bus.line}: bus {bus.args[0]} has no type")
            self.buses[bus.args[0]] = (bus, kind)
            for pin in bus.find("pin"):
                self.pins[pin.args[0]] = pin

    def direction(self, pin_name):
        pin = self.pins[pin_name]
        if "direction" in pin.attributes:
            return pin.attributes["direction"]
        base = pin_name.split("[")[0]
        return self.buses[base][0].attributes.get("direction") if base in self.buses else None

    # Load on an output: the chip's own load and the pin's wire inside the block
    def load(self, pin_name, outside):
        pin = self.pins[pin_name].attributes
        return outside + max(float(pin.get(name, "0")) for name in ("capacitance", "rise_capacitance", "fall_capacitance"))

    def arcs(self, pin_name, timing_type, related=None):
        return [timing for timing in self.pins[pin_name].find("timing")
                if timing.attributes.get("timing_type") == timing_type
                and timing.attributes.get("related_pin") == related]

    # Evaluate one table at the given slews and load
    def table(self, group, point):
        template = group.args[0] if group.args else "scalar"
        values = [float(value) for row in group.attributes.get("values", []) for entry in row
                  for value in entry.split(",") if value.strip()]
        if template == "scalar":
            if len(values) != 1:
                raise Unreadable(f"{self.path}:{group.line}: scalar table with {len(values)} values")
            return values[0]
        if template not in self.templates:
            raise Unreadable(f"{self.path}:{group.line}: no template {template}")
        axes = []
        for number in (1, 2, 3):
            variable = self.templates[template].attributes.get(f"variable_{number}")
            if variable is None:
                break
            index = group.attributes.get(f"index_{number}") or self.templates[template].attributes.get(f"index_{number}")
            if not index or variable not in point:
                raise Unreadable(f"{self.path}:{group.line}: axis {variable} not readable")
            axes.append(([float(value) for value in index[0][0].split(",")], point[variable]))
        size = 1
        for index, _ in axes:
            size *= len(index)
        if size != len(values) or len(axes) > 2:
            raise Unreadable(f"{self.path}:{group.line}: {len(values)} values for a table of {size}")
        if len(axes) == 1:
            return interpolate(axes[0][0], values, axes[0][1])
        first, second = axes
        width = len(second[0])
        rows = [interpolate(second[0], values[row * width:(row + 1) * width], second[1]) for row in range(len(first[0]))]
        return interpolate(first[0], rows, first[1])

    # Worst value of the arcs' tables
    def worst(self, arcs, tables, point):
        found = [self.table(table, point) for timing in arcs for name in tables for table in timing.find(name)]
        if not found:
            raise Unreadable(f"{self.path}: arcs without {' or '.join(tables)} tables")
        return max(found)


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and x > index[upper]:
        upper += 1
    x0, x1 = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


# Pin order

def read_pin_order(path):
    groups = []
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0]
        if not line.strip():
            continue
        fields = line.split()
        if raw[0].isspace():
            if not groups:
                raise Unreadable(f"{path}:{number}: continuation before any group")
            names = fields
        else:
            if len(fields) < 5 or fields[0] not in EDGES:
                raise Unreadable(f"{path}:{number}: not 'edge layer from to pins...': {line.strip()}")
            try:
                span = (float(fields[2]), float(fields[3]))
            except ValueError:
                raise Unreadable(f"{path}:{number}: span {fields[2]} {fields[3]} is not in um")
            groups.append({"edge": fields[0], "layer": fields[1], "span": span, "line": number, "pins": []})
            names = fields[4:]
        for name in names:
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            if match:
                first, last = int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                groups[-1]["pins"] += [bit_name(match.group(1), index) for index in range(first, last + step, step)]
            elif re.fullmatch(r"\w+(\[\d+\])?", name):
                groups[-1]["pins"].append(name)
            else:
                raise Unreadable(f"{path}:{number}: pin name {name} not readable")
    if not groups:
        raise Unreadable(f"{path}: no pin groups")
    return groups


# Failing cases

def read_case(path):
    edits = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "move" and len(fields) == 4 and fields[2] in EDGES:
            edits.append(("move", fields[1], fields[2], float(fields[3])))
        elif fields[0] == "drop" and len(fields) == 4 and fields[1] in CORNERS:
            edits.append(("drop", fields[1], fields[2], fields[3]))
        elif fields[0] == "scale" and len(fields) == 5 and fields[1] in CORNERS and fields[3] == "rising_edge" \
                and re.fullmatch(r"\d+(\.\d+)?", fields[4]):
            edits.append(("scale", fields[1], fields[2], float(fields[4])))
        else:
            raise Unreadable(f"{path}:{number}: not 'move PIN EDGE UM', 'drop CORNER PIN TIMING_TYPE' "
                             f"or 'scale CORNER PINS rising_edge FACTOR'")
    if not edits:
        raise Unreadable(f"{path}: no edits")
    return edits


# Put one pin's shapes on another edge, at the given distance along it
def move_pin(lef_text, pin, edge, along, size):
    width, height = size
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", lef_text, re.M | re.S)
    if not block:
        raise Unreadable(f"case: {pin} is not in the LEF")

    def place(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
        wide, deep = max(x2 - x1, y2 - y1), min(x2 - x1, y2 - y1)
        if edge in ("north", "south"):
            y = height - wide if edge == "north" else 0.0
            box = (along - deep / 2, y, along + deep / 2, y + wide)
        else:
            x = width - wide if edge == "east" else 0.0
            box = (x, along - deep / 2, x + wide, along + deep / 2)
        return match.group(1) + " ".join(f"{value:.3f}" for value in box) + " ;"

    moved = re.sub(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", place, block.group(0))
    return lef_text[:block.start()] + moved + lef_text[block.end():]


# Take out one timing group of one pin
def drop_arc(lib_text, pin, timing_type):
    start = lib_text.find(f'pin("{pin}")')
    if start < 0:
        raise Unreadable(f"case: {pin} is not in the Liberty view")
    found = re.compile(rf"timing_type\s*:\s*{re.escape(timing_type)}\s*;").search(lib_text, start)
    group = lib_text.rfind("timing()", start, found.start()) if found else -1
    if group < 0 or lib_text.find('pin("', start + 5, found.start()) >= 0:
        raise Unreadable(f"case: {pin} has no {timing_type} arc")
    depth = 0
    position = lib_text.index("{", group)
    while True:
        if lib_text[position] == "{":
            depth += 1
        elif lib_text[position] == "}":
            depth -= 1
            if depth == 0:
                break
        position += 1
    line_start = lib_text.rfind("\n", 0, group) + 1
    return lib_text[:line_start] + lib_text[position + 2:]


# Scale the delay tables of every clock-to-output arc of the matching pins
def scale_arcs(lib_text, pattern, factor):
    def scale_row(row):
        return '"' + ",".join(f"{float(value) * factor:.6g}" for value in row.group(1).split(",")) + '"'

    def scale_table(table):
        return table.group(1) + re.sub(r'"([^"]*)"', scale_row, table.group(2)) + table.group(3)

    pieces = []
    done = 0
    pin = None
    pins = set()
    for found in re.finditer(r'\bpin\("([^"]+)"\)\s*\{|\btiming\(\)\s*\{', lib_text):
        if found.group(1) is not None:
            pin = found.group(1)
            continue
        depth = 0
        end = found.end() - 1
        while True:
            depth += {"{": 1, "}": -1}.get(lib_text[end], 0)
            end += 1
            if depth == 0:
                break
        group = lib_text[found.start():end]
        if pin is None or not fnmatch.fnmatchcase(pin, pattern) or not re.search(r"timing_type\s*:\s*rising_edge\s*;", group):
            continue
        pins.add(pin)
        pieces += [lib_text[done:found.start()],
                   re.sub(r"(\bcell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()(.*?)(\);)", scale_table, group, flags=re.S)]
        done = end
    pieces.append(lib_text[done:])
    if not pins:
        raise Unreadable(f"case: no pin matching {pattern} has a rising_edge arc")
    return "".join(pieces), pins


# Derated output paths from the timer: {(port, clock): {(edge, timing): ns}}
def read_paths(path, corner):
    lines = path.read_text().splitlines()
    if len(lines) < 3 or not lines[0].startswith(f"# {corner} ") or lines[1] != "port,clock,rise_early,rise_late,fall_early,fall_late":
        raise Unreadable(f"{path}: not a table of derated paths at {corner}")
    paths = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split(",")
        try:
            times = [float(field) for field in fields[2:]]
        except ValueError:
            raise Unreadable(f"{path}:{number}: can't read {line!r}")
        if len(fields) != 6 or (fields[0], fields[1]) in paths:
            raise Unreadable(f"{path}:{number}: {line!r} is no new port and clock with four times")
        paths[(fields[0], fields[1])] = dict(zip([("rise", "early"), ("rise", "late"), ("fall", "early"), ("fall", "late")], times))
    return paths


def main():
    parser = argparse.ArgumentParser(description="Read the block's LEF and Liberty views as an integrator and check them.")
    parser.add_argument("--views", default="build/polaris_das/views", help="folder with the LEF and Liberty views")
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--insertion", action="append", default=[], metavar="CLOCK=NS",
                        help="mean arrival of the clock at the registers at ss, as given to the chip")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help=f"clock period in place of the table's ({', '.join(f'{name} {value}' for name, value in CLOCKS.items())})")
    parser.add_argument("--budget", action="append", default=[], metavar="GROUP=NS",
                        help=f"port budget in place of the table's ({', '.join(BUDGETS)})")
    parser.add_argument("--clock-slew", type=float, default=0.0,
                        help="clock pin slew (ns) at which the arcs are read, the one the insertion was measured at")
    parser.add_argument("--data-slew", type=float, default=0.2, help="input pin slew (ns) at which the setup arcs are read")
    parser.add_argument("--load", type=float, default=0.020,
                        help="load (pF) that the chip puts on each output, beside the pin's own capacitance")
    parser.add_argument("--paths", action="append", default=[], metavar="CORNER=FILE",
                        help="table of the derated output paths that the timer measured at slow and at fast")
    parser.add_argument("--path-tolerance", type=float, default=0.02,
                        help="share by which a clock-to-output arc may differ from its derated path")
    parser.add_argument("--case", help="rule that breaks a copy of the views; the run must then fail on it")
    parser.add_argument("--out", help="folder for the broken copy of a case")
    args = parser.parse_args()
    os.chdir(ROOT)
    checks = Checks()

    # Read the arguments
    budgets = dict(BUDGETS)
    for entry in args.budget:
        name, _, value = entry.partition("=")
        if name not in budgets or not re.fullmatch(r"\d+(\.\d+)?", value):
            stop(f"--budget {entry}: name one of {', '.join(BUDGETS)} and give ns")
        clock, direction, patterns, _ = budgets[name]
        budgets[name] = (clock, direction, patterns, float(value))
    periods = dict(CLOCKS)
    for entry in args.period:
        name, _, value = entry.partition("=")
        if name not in CLOCKS or not re.fullmatch(r"\d+(\.\d+)?", value):
            stop(f"--period {entry}: name clk or pclk and give ns")
        periods[name] = float(value)
    insertion = {}
    for entry in args.insertion:
        name, _, value = entry.partition("=")
        if name not in CLOCKS or not re.fullmatch(r"\d+(\.\d+)?", value):
            stop(f"--insertion {entry}: name clk or pclk and give ns")
        insertion[name] = float(value)
    missing = sorted({clock for clock, *_ in budgets.values()} - set(insertion))
    if missing:
        stop(f"no --insertion for {', '.join(missing)}; take it from the integration notes")
    path_files = {}
    for entry in args.paths:
        name, _, value = entry.partition("=")
        if name not in CORNERS or not value:
            stop(f"--paths {entry}: name slow or fast and give the table")
        path_files[name] = Path(value)
    missing = sorted(set(CORNERS) - set(path_files))
    if missing:
        stop(f"no --paths for {', '.join(missing)}; measure the derated output paths first")
    for clock, value in sorted(insertion.items()):
        print(f"views: insertion of {clock} at ss {value:.3f} ns (period {periods[clock]} ns, uncertainty {UNCERTAINTY} ns)",
              flush=True)
    print(f"views: arcs read at clock slew {args.clock_slew} ns, input slew {args.data_slew} ns, "
          f"output load {args.load} pF and the pin's own", flush=True)

    # Find the views
    views = Path(args.views)
    files = {"lef": views / f"{DESIGN}.lef"}
    for corner, (name, _, _) in CORNERS.items():
        files[corner] = views / f"{DESIGN}_{name}.lib"
    for path in list(files.values()) + list(path_files.values()) + [Path(args.pin_order), Path(args.interface)]:
        if not path.is_file():
            stop(f"{path} is missing")

    # Break a copy for the failing case
    expected = set()
    broken = set()
    if args.case:
        try:
            edits = read_case(Path(args.case))
        except Unreadable as error:
            stop(str(error))
        out = Path(args.out or Path(os.environ.get("CHECKS", "build/polaris_das/checks")) / "views_case")
        if out.exists():
            shutil.rmtree(out)
        out.mkdir(parents=True)
        copies = {key: out / path.name for key, path in files.items()}
        texts = {key: path.read_text() for key, path in files.items()}
        try:
            size = read_lef(files["lef"])["size"]
            for edit in edits:
                if edit[0] == "move":
                    _, pin, edge, along = edit
                    texts["lef"] = move_pin(texts["lef"], pin, edge, along, size)
                    expected.add("pin edges")
                    broken.add(pin)
                    print(f"views: case {args.case}: {pin} moved to the {edge} edge at {along} um", flush=True)
                elif edit[0] == "scale":
                    _, corner, pattern, factor = edit
                    texts[corner], pins = scale_arcs(texts[corner], pattern, factor)
                    expected.add(DERATED_CHECKS[corner])
                    broken |= pins
                    print(f"views: case {args.case}: rising_edge arcs of {len(pins)} pins matching {pattern} "
                          f"scaled by {factor} in the {corner} view", flush=True)
                else:
                    _, corner, pin, timing_type = edit
                    texts[corner] = drop_arc(texts[corner], pin, timing_type)
                    expected.add(f"arcs at {CORNERS[corner][0]}")
                    if corner == "slow" and timing_type in ("setup_rising", "rising_edge"):
                        expected.add("budgets at ss_100C_1v60")
                    broken.add(pin)
                    print(f"views: case {args.case}: {timing_type} arc of {pin} taken out of the {corner} view", flush=True)
        except Unreadable as error:
            stop(str(error))
        for key, path in copies.items():
            path.write_text(texts[key])
        files = copies
        print(f"views: case copies in {out}", flush=True)

    # Read the views
    try:
        ports = read_interface(Path(args.interface))
        bits = port_bits(ports)
        print(f"views: {args.interface}: {len(ports)} ports, {len(bits)} bits", flush=True)
        groups = read_pin_order(Path(args.pin_order))
        print(f"views: {args.pin_order}: {len(groups)} pin groups, {sum(len(group['pins']) for group in groups)} pins",
              flush=True)
        macro = read_lef(files["lef"])
        print(f"views: {files['lef']}: MACRO {macro['name']}, {macro['size'][0]} by {macro['size'][1]} um, "
              f"{len(macro['pins'])} pins", flush=True)
        libraries = {}
        for corner in CORNERS:
            libraries[corner] = Liberty(files[corner])
            print(f"views: {files[corner]}: library {libraries[corner].library.args[0]}, "
                  f"{len(libraries[corner].pins)} pins", flush=True)
        paths = {}
        for corner, path in path_files.items():
            paths[corner] = read_paths(path, CORNERS[corner][0])
            print(f"views: {path}: derated paths to {len(paths[corner])} outputs at {CORNERS[corner][0]}", flush=True)
    except (Unreadable, ValueError, IndexError) as error:
        stop(f"can't read the views: {error}")

    # Check the abstract's ports
    problems = []
    if macro["name"] != DESIGN:
        problems.append(f"MACRO is {macro['name']}, not {DESIGN}")
    if macro["origin"] != (0.0, 0.0):
        problems.append(f"ORIGIN {macro['origin']} is not at the die corner")
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for bit, (port, _, direction) in bits.items():
        if bit not in signals:
            problems.append(f"{bit} is missing")
        elif signals[bit]["direction"] != direction:
            problems.append(f"{bit} is {signals[bit]['direction']}, not {direction}")
        elif not signals[bit]["shapes"]:
            problems.append(f"{bit} has no shape")
    problems += [f"{name} is no port of the design" for name in sorted(set(signals) - set(bits))]
    checks.report("LEF ports", problems, f"{len(bits)} bits of {len(ports)} ports with their directions and widths")

    # Check the Liberty ports
    for corner, library in libraries.items():
        problems = []
        name, temperature, voltage = CORNERS[corner]
        attributes = library.library.attributes
        if float(attributes.get("nom_temperature", "nan")) != temperature or float(attributes.get("nom_voltage", "nan")) != voltage:
            problems.append(f"nominal {attributes.get('nom_temperature')} C, {attributes.get('nom_voltage')} V, "
                            f"not those of {name}")
        for port, (direction, width, _) in ports.items():
            if width > 1:
                if port not in library.buses:
                    problems.append(f"bus {port} is missing")
                    continue
                bus, kind = library.buses[port]
                declared = int(kind.attributes.get("bit_width", "0"))
                span = sorted((int(kind.attributes.get("bit_from", "-1")), int(kind.attributes.get("bit_to", "-1"))))
                if declared != width or span != [0, width - 1]:
                    problems.append(f"bus {port} is {declared} bits from {span[0]} to {span[1]}, not {width}")
            for index in range(width):
                bit = port if width == 1 else bit_name(port, index)
                if bit not in library.pins:
                    problems.append(f"{bit} is missing")
                elif library.direction(bit) != direction:
                    problems.append(f"{bit} is {library.direction(bit)}, not {direction}")
        problems += [f"{pin} is no port of the design" for pin in sorted(set(library.pins) - set(bits))]
        checks.report(f"Liberty ports at {name}", problems, f"{len(bits)} bits with their directions and bus widths")

    # Check the pins against the pin order
    problems = []
    planned = {}
    for group in groups:
        for order, pin in enumerate(group["pins"]):
            if pin in planned:
                problems.append(f"{pin} is planned twice ({args.pin_order} lines {planned[pin][0]['line']} and {group['line']})")
            planned[pin] = (group, order)
    problems += [f"{bit} has no planned edge" for bit in bits if bit not in planned]
    problems += [f"{pin} in {args.pin_order} is no port bit" for pin in planned if pin not in bits]
    width, height = macro["size"]
    tolerance = 0.005
    places = {}
    for pin, (group, order) in planned.items():
        if pin not in signals or not signals[pin]["shapes"]:
            continue
        edge, (low, high) = group["edge"], sorted(group["span"])
        for layer, x1, y1, x2, y2 in signals[pin]["shapes"]:
            touches = {"west": abs(x1) < tolerance, "east": abs(x2 - width) < tolerance,
                       "south": abs(y1) < tolerance, "north": abs(y2 - height) < tolerance}
            along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
            if not touches[edge]:
                found = [name for name, touched in touches.items() if touched] or ["no"]
                problems.append(f"{pin} at ({x1}, {y1}) ({x2}, {y2}) is on the {'/'.join(found)} edge, "
                                f"not the {edge} edge of line {group['line']}")
            elif layer != group["layer"]:
                problems.append(f"{pin} is on {layer}, not {group['layer']}")
            elif not low <= along <= high:
                problems.append(f"{pin} at {along:.3f} um lies outside {low} to {high} um on the {edge} edge")
            else:
                places.setdefault(group["line"], []).append((order, along, pin))
    for line, placed in places.items():
        placed.sort()
        for (_, before, first), (_, after, second) in zip(placed, placed[1:]):
            if after <= before:
                problems.append(f"{second} at {after:.3f} um does not follow {first} at {before:.3f} um (line {line})")
    checks.report("pin edges", problems, f"{len(planned)} pins on their planned edges, layers, spans and in order")

    # Check the clock pins
    problems = []
    for corner, library in libraries.items():
        for clock in CLOCKS:
            if clock not in library.pins or library.pins[clock].attributes.get("clock") != "true":
                problems.append(f"{clock} is no clock pin at {CORNERS[corner][0]}")
    checks.report("clock pins", problems, f"{' and '.join(CLOCKS)} are clock pins in both views")

    # Find the timed ports of each budget group
    timed = {}
    problems = []
    for group, (clock, direction, patterns, _) in budgets.items():
        members = [port for port in ports if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
        if not members:
            problems.append(f"budget group {group} matches no port")
        for port in members:
            if ports[port][0] != direction or clock not in ports[port][2]:
                problems.append(f"{port} is {ports[port][0]} on {sorted(ports[port][2])}, but {group} is {direction} on {clock}")
        timed[group] = [bit for bit, (port, _, _) in bits.items() if port in members]
    if problems:
        checks.report("budget groups", problems, "")

    # Leave out the unused inputs that reach no gate
    unused = [bit for bit in UNUSED if bit in signals and not signals[bit]["gate"]]
    for group in timed:
        timed[group] = [bit for bit in timed[group] if bit not in unused]
    if unused:
        print(f"views: {', '.join(unused)} reach no gate in the LEF, so they are left untimed", flush=True)

    # Check the arcs that the ports need
    needs = {"input": ("setup_rising", "hold_rising"), "output": ("rising_edge",)}
    for corner, library in libraries.items():
        problems = []
        count = 0
        for group, (clock, direction, _, _) in budgets.items():
            for bit in timed[group]:
                if bit not in library.pins:
                    continue
                for timing_type in needs[direction]:
                    count += 1
                    if not library.arcs(bit, timing_type, clock):
                        problems.append(f"{bit} has no {timing_type} arc from {clock}")
        checks.report(f"arcs at {CORNERS[corner][0]}", problems, f"{count} setup, hold and clock-to-output arcs")

    # Check the corners apart
    # A view written with both corners loaded takes the slow clock-to-output delays.
    problems = []
    compared = 0
    slow, fast = libraries["slow"], libraries["fast"]
    try:
        for group, (clock, direction, _, _) in budgets.items():
            if direction != "output":
                continue
            for bit in timed[group]:
                arcs = [library.arcs(bit, "rising_edge", clock) if bit in library.pins else [] for library in (slow, fast)]
                if not all(arcs):
                    continue
                late = [library.worst(found, ("cell_rise", "cell_fall"),
                                      {"input_net_transition": args.clock_slew,
                                       "total_output_net_capacitance": library.load(bit, args.load)})
                        for library, found in zip((slow, fast), arcs)]
                compared += 1
                if late[1] >= late[0]:
                    problems.append(f"{bit}: {late[1]:.3f} ns at ff_n40C_1v95 against {late[0]:.3f} ns at ss_100C_1v60")
    except Unreadable as error:
        problems.append(str(error))
    checks.report("corners apart", problems, f"{compared} clock-to-output arcs faster at ff_n40C_1v95 than at ss_100C_1v60")

    # Check the clock-to-output arcs against the block's derated paths
    # The slow view's late arcs must carry the late derate and the fast view's
    # early arcs the early one. The writer puts the early arcs in the groups
    # with an sdf_cond. The arcs are read at the timer's own conditions.
    for corner, library in libraries.items():
        timing = "late" if corner == "slow" else "early"
        problems = []
        compared = []
        outputs = [pin for pin in library.pins if library.direction(pin) == "output"]
        for bit in outputs:
            for clock in CLOCKS:
                arcs = [arc for arc in library.arcs(bit, "rising_edge", clock)
                        if ("sdf_cond" in arc.attributes) == (timing == "early")]
                path = paths[corner].get((bit, clock))
                if not arcs and not path:
                    continue
                if not arcs:
                    problems.append(f"{bit} has a derated path from {clock} but no {timing} rising_edge arc")
                    continue
                if not path:
                    problems.append(f"{bit}: no derated path from {clock} measured for its {timing} arc")
                    continue
                point = {"input_net_transition": args.clock_slew, "total_output_net_capacitance": library.load(bit, args.load)}
                for edge in ("rise", "fall"):
                    try:
                        pick = max if timing == "late" else min
                        arc = pick(library.table(table, point) for found in arcs for table in found.find(f"cell_{edge}"))
                    except (Unreadable, ValueError) as error:
                        problems.append(f"{bit}: {timing} {edge} arc from {clock} not readable ({error})")
                        continue
                    target = path[(edge, timing)]
                    error = (arc - target) / target
                    compared.append((abs(error), bit, clock, edge, arc, target, error))
                    if abs(error) > args.path_tolerance:
                        problems.append(f"{bit} from {clock}: {edge} arc {arc:.3f} ns against the derated path "
                                        f"{target:.3f} ns, {error:+.1%}")
        extra = sorted({port for port, _ in paths[corner]} - set(outputs))
        problems += [f"{port} has a derated path but is no output of the view" for port in extra]
        for _, bit, clock, edge, arc, target, error in [row for row in compared if row[1] in SAMPLES] + sorted(compared)[-1:]:
            print(f"views: {CORNERS[corner][0]} {bit} from {clock}, {timing} {edge}: arc {arc:.3f} ns, "
                  f"derated path {target:.3f} ns ({error:+.2%})", flush=True)
        checks.report(DERATED_CHECKS[corner], problems,
                      f"{len(compared)} {timing} arcs within {args.path_tolerance:.0%} of the derated paths")

    # Check the insertion against the slow view's clock tree
    problems = []
    point = {"input_net_transition": args.clock_slew}
    tree = {}
    for clock in sorted(insertion):
        timings = {kind: slow.arcs(clock, kind) if clock in slow.pins else []
                   for kind in ("min_clock_tree_path", "max_clock_tree_path")}
        if not all(timings.values()):
            problems.append(f"{clock} has no clock tree path in the slow view")
            continue
        try:
            earliest = min(slow.table(table, point) for timing in timings["min_clock_tree_path"] for table in timing.find("cell_rise"))
            latest = max(slow.table(table, point) for timing in timings["max_clock_tree_path"] for table in timing.find("cell_rise"))
        except (Unreadable, ValueError) as error:
            problems.append(f"{clock}: clock tree path not readable ({error})")
            continue
        tree[clock] = (earliest, latest)
        if not earliest <= insertion[clock] <= latest:
            problems.append(f"{clock} insertion {insertion[clock]:.3f} ns lies outside the view's clock tree, "
                            f"{earliest:.3f} to {latest:.3f} ns")
    checks.report("insertion", problems, ", ".join(f"{clock} {insertion[clock]:.3f} ns within {low:.3f} to {high:.3f} ns"
                                                   for clock, (low, high) in tree.items()))

    # Check the port budgets at ss
    # The chip clocks its own registers at the block's mean register arrival,
    # one insertion after the block's clock pin, which the arcs count from. An
    # input therefore meets its budget when budget + setup <= period -
    # uncertainty - insertion, and an output when clock-to-output + budget <=
    # period - uncertainty + insertion.
    problems = []
    rows = []
    for group, (clock, direction, _, budget) in budgets.items():
        limit = periods[clock] - UNCERTAINTY + (insertion[clock] if direction == "output" else -insertion[clock])
        worst = None
        for bit in timed[group]:
            if bit not in slow.pins:
                continue
            if direction == "input":
                arcs = slow.arcs(bit, "setup_rising", clock)
                tables = ("rise_constraint", "fall_constraint")
                point = {"related_pin_transition": args.clock_slew, "constrained_pin_transition": args.data_slew}
            else:
                arcs = slow.arcs(bit, "rising_edge", clock)
                tables = ("cell_rise", "cell_fall")
                point = {"input_net_transition": args.clock_slew, "total_output_net_capacitance": slow.load(bit, args.load)}
            if not arcs:
                problems.append(f"{bit}: no arc to judge its budget by")
                continue
            try:
                arc = slow.worst(arcs, tables, point)
            except Unreadable as error:
                problems.append(f"{bit}: {error}")
                continue
            margin = limit - budget - arc
            if worst is None or margin < worst[0]:
                worst = (margin, bit, arc)
            if margin < 0:
                problems.append(f"{bit}: {budget} ns budget and {arc:.3f} ns arc exceed {limit:.3f} ns by {-margin:.3f} ns")
        if worst is None:
            problems.append(f"{group}: no port judged")
            continue
        rows.append((group, clock, direction[:-3] if direction == "output" else "in", budget, worst[2], limit, worst[0], worst[1]))
    print(f"views: {'group':12} {'clock':5} {'dir':6} {'budget':>7} {'arc':>7} {'limit':>7} {'margin':>7}  worst port",
          flush=True)
    for group, clock, direction, budget, arc, limit, margin, bit in rows:
        print(f"views: {group:12} {clock:5} {direction:6} {budget:7.3f} {arc:7.3f} {limit:7.3f} {margin:7.3f}  {bit}",
              flush=True)
    checks.report("budgets at ss_100C_1v60", problems, f"{len(rows)} port groups within their budgets")

    # Judge the run
    # Judge a case by whether its own pins fail, and nothing else
    if args.case:
        unexplained = [problem for problems in checks.failed.values() for problem in problems
                       if not any(re.search(rf"(^|\s){re.escape(pin)}[\s:]", problem) for pin in broken)]
        missed = sorted(expected - set(checks.failed))
        for problem in unexplained:
            print(f"views: case: not from the case: {problem}", flush=True)
        for name in missed:
            print(f"views: case: {name} did not fail", flush=True)
        if not unexplained and not missed:
            named = ", ".join(sorted(broken)) if len(broken) <= SHOWN else f"{len(broken)} pins of the case"
            print(f"views: case: each failure comes from {named}", flush=True)
    print("views: FAIL" if checks.failed else "views: PASS", flush=True)
    return 1 if checks.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"views: the check stopped on {type(error).__name__}: {error}", flush=True)
        print("views: FAIL", flush=True)
        sys.exit(1)
