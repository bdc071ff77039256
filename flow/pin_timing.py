#!/usr/bin/env python3
import os
import re
import sys
from decimal import ROUND_HALF_UP, Decimal

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
LOAD_PF = 10.0

INPUT_GROUPS = [
    ("fabric inputs", ["arr_valid", "arr_desc", "arr_conn", "dep_credit"], "fabric_clk"),
    ("spi_mosi", ["spi_mosi"], "spi_sck"),
    ("spi_cs_n", ["spi_cs_n"], "spi_sck"),
]
OUTPUT_GROUPS = [
    ("fabric outputs", ["arr_ready", "dep_valid", "dep_desc", "dep_conn"], "fabric_clk"),
    ("spi_miso", ["spi_miso"], "spi_sck"),
]

CONSTRAINT_TYPES = {
    "setup_rising", "setup_falling", "hold_rising", "hold_falling",
    "recovery_rising", "recovery_falling", "removal_rising", "removal_falling",
}
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational"}
INSERTION_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
TABLES = {
    "constraint": {"rise_constraint", "fall_constraint"},
    "delay": {"cell_rise", "cell_fall", "rise_transition", "fall_transition"},
    "insertion": {"cell_rise", "cell_fall"},
}
SENSES = {"positive_unate", "negative_unate", "non_unate"}
TIME_UNITS = {"ps": 0.001, "ns": 1.0, "us": 1000.0}
CAP_UNITS = {"ff": 0.001, "pf": 1.0}


class ViewError(Exception):
    pass


# LIBERTY READER

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<newline>\n)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<open>")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}:{line}: unexpected character {text[position]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "open":
            raise ViewError(f"{path}:{line}: unterminated string")
        if kind == "string":
            tokens.append(("word", value[1:-1], line))
        elif kind in ("punct", "word", "newline"):
            tokens.append((kind if kind != "punct" else value, value, line))
        line += value.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Reader:
    def __init__(self, text, path):
        self.path = path
        self.tokens = tokenize(text, path)
        self.index = 0

    def fail(self, line, message):
        raise ViewError(f"{self.path}:{line}: {message}")

    def peek(self, skip_newlines=True):
        if skip_newlines:
            while self.tokens[self.index][0] == "newline":
                self.index += 1
        return self.tokens[self.index]

    def take(self, kind, skip_newlines=True):
        token = self.peek(skip_newlines)
        if token[0] == "end" and kind != "end":
            self.fail(token[2], "file ends inside an open group (truncated file)")
        if token[0] != kind:
            self.fail(token[2], f"expected {kind!r}, found {token[1]!r}")
        self.index += 1
        return token

    def library(self):
        top = Group("", [], 1)
        self.statements(top, "end")
        libraries = top.children("library")
        if len(libraries) != 1 or len(top.groups) != 1:
            self.fail(1, "file does not hold exactly one library group")
        return libraries[0]

    def statements(self, group, closing):
        while self.peek()[0] != closing:
            self.statement(group)
        self.take(closing)

    def statement(self, group):
        _, name, line = self.take("word")
        token = self.peek()

        # A line end also closes a simple attribute, because OpenSTA writes the cell area without a semicolon.
        if token[0] == ":":
            self.index += 1
            words = []
            while self.peek(False)[0] == "word":
                words.append(self.take("word", False)[1])
            if not words:
                self.fail(line, f"attribute {name} has no value")
            if self.peek(False)[0] == ";":
                self.index += 1
            elif self.peek(False)[0] not in ("newline", "end"):
                self.fail(line, f"attribute {name} is not terminated")
            if name in group.attributes:
                self.fail(line, f"attribute {name} given twice in {group.kind}")
            group.attributes[name] = (" ".join(words), line)
            return

        # group or complex attribute
        self.take("(")
        args = []
        while self.peek()[0] != ")":
            args.append(self.take("word")[1])
            if self.peek()[0] == ",":
                self.index += 1
            elif self.peek()[0] != ")":
                self.fail(line, f"bad argument list of {name}")
        self.take(")")
        token = self.peek(False)
        if token[0] == "{":
            self.index += 1
            child = Group(name, args, line)
            self.statements(child, "}")
            group.groups.append(child)
        elif token[0] == ";":
            self.index += 1
            group.complex.append((name, args, line))
        elif token[0] in ("newline", "end"):
            group.complex.append((name, args, line))
        else:
            self.fail(line, f"unexpected {token[1]!r} after {name}(...)")


def numbers(text, path, line):
    try:
        return [float(field) for field in text.replace(",", " ").split()]
    except ValueError:
        raise ViewError(f"{path}:{line}: bad number list {text!r}")


def unit_scale(text, units, path, line, what):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise ViewError(f"{path}:{line}: {what} {text!r} not understood")
    return float(match.group(1)) * units[match.group(2).lower()]


# VIEW MODEL

class Arc:
    def __init__(self, pin, group, kind):
        self.pin = pin
        self.related = group.attributes.get("related_pin", ("", 0))[0]
        self.type = group.attributes["timing_type"][0]
        self.when = group.attributes.get("when", ("", 0))[0]
        self.kind = kind
        self.line = group.line
        self.tables = {}


class View:
    def __init__(self, path, corner):
        self.path = path
        self.corner = corner
        with open(path) as source:
            text = source.read()
        library = Reader(text, path).library()
        self.check_library(library, corner)
        self.read_units(library)

        self.templates = {}
        for template in library.children("lu_table_template"):
            self.templates[template.name()] = template

        cells = library.children("cell")
        if len(cells) != 1:
            self.fail(library.line, f"{len(cells)} cell groups, expected one")
        cell = cells[0]
        try:
            self.area = float(cell.attributes["area"][0])
        except (KeyError, ValueError):
            self.fail(cell.line, "cell has no numeric area")

        self.pins = {}
        self.buses = {}
        self.arcs = []
        widths = self.bus_widths(library)
        for pin in cell.children("pin"):
            self.read_pin(pin)
        for bus in cell.children("bus"):
            if bus.children("timing"):
                self.fail(bus.line, f"timing() directly in bus {bus.name()} is not understood")
            bits = [pin.name() for pin in bus.children("pin")]
            if len(bits) != widths.get(bus.attributes.get("bus_type", ("", 0))[0]):
                self.fail(bus.line, f"bus {bus.name()} has {len(bits)} pins, not its bus type's width")
            for pin in bus.children("pin"):
                if not re.fullmatch(re.escape(bus.name()) + r"\[\d+\]", pin.name()):
                    self.fail(pin.line, f"pin {pin.name()} does not name a bit of bus {bus.name()}")
                self.read_pin(pin, bus.attributes.get("direction", ("", 0))[0])
            self.buses[bus.name()] = bits

        # A timing() group anywhere else would be dropped by the walk above, so count them all.
        total = count_groups(library, "timing")
        if total != len(self.arcs):
            self.fail(cell.line, f"{total - len(self.arcs)} timing() groups outside a cell pin")

        for arc in self.arcs:
            if arc.related and arc.related not in self.pins:
                self.fail(arc.line, f"related_pin {arc.related} of {arc.pin} is not a pin of the cell")

    def fail(self, line, message):
        place = f"{self.path}:{line}" if line else self.path
        raise ViewError(f"{place}: {message}")

    def check_library(self, library, corner):
        expected = f"vcs_chip_{corner}"
        if library.name() != expected:
            self.fail(library.line, f"library is named {library.name()}, expected {expected}")
        match = re.fullmatch(r"[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C", corner)
        voltage = float(f"{match.group(1)}.{match.group(2)}")
        temperature = float(match.group(4)) * (-1 if match.group(3) else 1)
        for name, value in (("nom_voltage", voltage), ("nom_temperature", temperature)):
            text, line = library.attributes.get(name, ("", library.line))
            if numbers(text, self.path, line) != [value]:
                self.fail(line, f"{name} {text!r} does not match corner {corner}")

    def read_units(self, library):
        text, line = library.attributes.get("time_unit", ("", library.line))
        self.time_scale = unit_scale(text, TIME_UNITS, self.path, line, "time_unit")
        units = [entry for entry in library.complex if entry[0] == "capacitive_load_unit"]
        if len(units) != 1 or len(units[0][1]) != 2:
            self.fail(library.line, "no single capacitive_load_unit(value, unit)")
        _, (value, unit), line = units[0]
        self.load = LOAD_PF / unit_scale(value + unit, CAP_UNITS, self.path, line, "capacitive_load_unit")

    def bus_widths(self, library):
        widths = {}
        for bus_type in library.children("type"):
            text, line = bus_type.attributes.get("bit_width", ("", bus_type.line))
            widths[bus_type.name()] = int(numbers(text, self.path, line)[0]) if text else None
        return widths

    def read_pin(self, pin, direction=""):
        name = pin.name()
        if name in self.pins:
            self.fail(pin.line, f"pin {name} given twice")
        self.pins[name] = pin.attributes.get("direction", (direction, 0))[0]
        for timing in pin.children("timing"):
            self.arcs.append(self.read_arc(name, timing))

    def read_arc(self, pin, timing):
        if timing.args or timing.complex:
            self.fail(timing.line, f"timing() of {pin} has arguments or complex attributes")
        unknown = set(timing.attributes) - {"related_pin", "timing_type", "timing_sense", "when"}
        if unknown:
            self.fail(timing.line, f"timing() of {pin} has unknown attributes {sorted(unknown)}")
        if "timing_type" not in timing.attributes:
            self.fail(timing.line, f"timing() of {pin} has no timing_type")
        sense = timing.attributes.get("timing_sense", ("positive_unate", 0))[0]
        if sense not in SENSES:
            self.fail(timing.line, f"timing_sense {sense} of {pin} not understood")

        timing_type = timing.attributes["timing_type"][0]
        if timing_type in CONSTRAINT_TYPES:
            kind = "constraint"
        elif timing_type in DELAY_TYPES:
            kind = "delay"
        elif timing_type in INSERTION_TYPES:
            kind = "insertion"
        else:
            self.fail(timing.line, f"timing_type {timing_type} of {pin} not understood")
        arc = Arc(pin, timing, kind)
        if (kind == "insertion") != (not arc.related):
            self.fail(timing.line, f"{timing_type} arc of {pin} with unexpected related_pin {arc.related!r}")

        for table in timing.groups:
            if table.kind not in TABLES[kind] or table.kind in arc.tables:
                self.fail(table.line, f"table {table.kind} in {timing_type} arc of {pin} not understood")
            if kind == "delay":
                arc.tables[table.kind] = self.load_table(table)
            else:
                arc.tables[table.kind] = self.scalar_table(table)
        if not arc.tables:
            self.fail(timing.line, f"{timing_type} arc of {pin} has no table")
        if kind == "delay" and not {"cell_rise", "cell_fall"} & set(arc.tables):
            self.fail(timing.line, f"{timing_type} arc of {pin} has no cell_rise or cell_fall")
        return arc

    def table_values(self, table):
        rows = [entry for entry in table.complex if entry[0] == "values"]
        if len(rows) != 1 or len(rows[0][1]) != 1:
            self.fail(table.line, f"{table.kind} needs exactly one row of values")
        _, (text,), line = rows[0]
        return numbers(text, self.path, line)

    def scalar_table(self, table):
        if table.args != ["scalar"] or table.attributes or len(table.complex) != 1:
            self.fail(table.line, f"{table.kind} is not a scalar table")
        values = self.table_values(table)
        if len(values) != 1:
            self.fail(table.line, f"scalar {table.kind} holds {len(values)} values")
        return values[0] * self.time_scale

    def load_table(self, table):
        template = self.templates.get(table.name())
        if template is None:
            self.fail(table.line, f"{table.kind} uses unknown template {table.name()!r}")
        variables = {name: value for name, (value, _) in template.attributes.items()
                     if name.startswith("variable_")}
        if variables != {"variable_1": "total_output_net_capacitance"}:
            self.fail(template.line, f"template {table.name()} is not indexed by load alone")

        # The table's own index overrides the template's.
        index = None
        for source in (template, table):
            for name, args, line in source.complex:
                if name == "index_1" and len(args) == 1:
                    index = numbers(args[0], self.path, line)
                elif name != "values" or source is template:
                    self.fail(line, f"{name} in {table.kind} not understood")
        if table.attributes:
            self.fail(table.line, f"{table.kind} has unexpected attributes")
        if not index or any(b <= a for a, b in zip(index, index[1:])):
            self.fail(table.line, f"{table.kind} has no ascending load index")
        values = self.table_values(table)
        if len(values) != len(index):
            self.fail(table.line, f"{table.kind} has {len(values)} values for {len(index)} index points")
        return (index, values, table.line)

    def at_load(self, arc, name):
        index, values, line = arc.tables[name]
        load = self.load
        if not index[0] <= load <= index[-1]:
            self.fail(line, f"{LOAD_PF:g} pF lies outside the {name} index of {arc.pin} "
                            f"({index[0]:g} to {index[-1]:g})")
        for i in range(len(index) - 1):
            if index[i] <= load <= index[i + 1]:
                fraction = (load - index[i]) / (index[i + 1] - index[i])
                return (values[i] + fraction * (values[i + 1] - values[i])) * self.time_scale


def count_groups(group, kind):
    return sum((child.kind == kind) + count_groups(child, kind) for child in group.groups)


def members(view, names):
    pins = []
    for name in names:
        if name in view.buses:
            pins += view.buses[name]
        elif name in view.pins:
            pins.append(name)
        else:
            view.fail(0, f"pin or bus {name} is missing")
    return pins


# FORMATTING

# Round half up on the decimal text, because binary rounding prints a view's 1.09350 as 1.093.
def number(value):
    rounded = Decimal(repr(value)).quantize(Decimal("0.001"), ROUND_HALF_UP)
    return "0.000" if rounded == 0 else str(rounded)


def span(values):
    low, high = min(values), max(values)
    return number(low) if low == high else f"{number(low)} to {number(high)}"


def heading(label, names):
    return label if len(names) > 1 else f"``{label}``"


def edge(table):
    return "rising" if table.startswith(("rise", "cell_rise")) else "falling"


def where(arc, table):
    text = f"``{arc.pin}`` {edge(table)}"
    return text + f" (when ``{arc.when}``)" if arc.when else text


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + cell)
    return lines + [""]


# TABLES

def input_rows(views, used):
    rows = []
    for label, names, clock in INPUT_GROUPS:
        for view in views:
            pins = members(view, names)
            for pin in pins:
                if view.pins[pin] != "input":
                    view.fail(0, f"{pin} of {label} is not an input")
            found = {"setup_rising": [], "hold_rising": []}
            for arc in view.arcs:
                if arc.pin in pins and arc.related == clock and arc.type in found:
                    used.add(id(arc))
                    found[arc.type] += [(value, where(arc, table), edge(table))
                                        for table, value in arc.tables.items()]
            for timing_type, entries in found.items():
                if not entries:
                    view.fail(0, f"{label} has no {timing_type} arc from {clock}")

            # Every pin of a group must be timed, or its range would quietly leave it out.
            for pin in pins:
                for timing_type in found:
                    if not any(arc.pin == pin and arc.related == clock and arc.type == timing_type
                               for arc in view.arcs):
                        view.fail(0, f"{pin} has no {timing_type} arc from {clock}")

            cells = [heading(label, names), f"``{view.corner}``"]
            if len(pins) > 1:
                for timing_type in found:
                    worst = max(found[timing_type])
                    cells += [span([entry[0] for entry in found[timing_type]]), worst[1]]
            else:
                for timing_type in found:
                    by_edge = {}
                    for value, _, name in found[timing_type]:
                        by_edge.setdefault(name, []).append(value)
                    cells.append(", ".join(f"{span(by_edge[name])} {name}"
                                           for name in ("rising", "falling") if name in by_edge))
                    cells.append(max(found[timing_type])[1])
            rows.append(cells)
    return rows


def output_rows(views, used):
    rows = []
    for label, names, clock in OUTPUT_GROUPS:
        for view in views:
            pins = members(view, names)
            delays, transitions = [], []
            for arc in view.arcs:
                if arc.pin not in pins or arc.related != clock or arc.type != "rising_edge":
                    continue
                if view.pins[arc.pin] != "output":
                    view.fail(arc.line, f"{arc.pin} of {label} is not an output")
                if len(arc.tables) != 4:
                    view.fail(arc.line, f"clock-to-out arc of {arc.pin} lacks some of its four tables")
                used.add(id(arc))
                for table in ("cell_rise", "cell_fall"):
                    delays.append((view.at_load(arc, table), where(arc, table)))
                for table in ("rise_transition", "fall_transition"):
                    transitions.append(view.at_load(arc, table))
            for pin in pins:
                if not any(arc.pin == pin and arc.related == clock and arc.type == "rising_edge"
                           for arc in view.arcs):
                    view.fail(0, f"{pin} has no rising_edge arc from {clock}")
            rows.append([heading(label, names), f"``{view.corner}``", span([value for value, _ in delays]),
                         min(delays)[1], max(delays)[1], number(max(transitions))])
    return rows


def insertion_rows(views, used):
    clocks = sorted({arc.pin for view in views for arc in view.arcs if arc.kind == "insertion"})
    rows = []
    for clock in clocks:
        for view in views:
            earliest, latest = [], []
            for arc in view.arcs:
                if arc.pin == clock and arc.kind == "insertion":
                    used.add(id(arc))
                    target = earliest if arc.type == "min_clock_tree_path" else latest
                    target += [(value, edge(table)) for table, value in arc.tables.items()]
            if not earliest or not latest:
                view.fail(0, f"clock {clock} lacks a min or max clock tree path")
            first, last = min(earliest), max(latest)
            rows.append([f"``{clock}``", f"``{view.corner}``",
                         f"{number(first[0])} {first[1]}", f"{number(last[0])} {last[1]}"])
    return rows


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def other_rows(views, used):
    keys = sorted({(arc.pin, arc.related, arc.type, arc.when)
                   for view in views for arc in view.arcs if id(arc) not in used},
                  key=lambda key: [natural(part) for part in key])
    rows = []
    for pin, related, timing_type, when in keys:
        for view in views:
            for arc in view.arcs:
                if (arc.pin, arc.related, arc.type, arc.when) != (pin, related, timing_type, when):
                    continue
                if arc.kind == "constraint":
                    values = [arc.tables.get(name) for name in ("rise_constraint", "fall_constraint")]
                else:
                    values = [view.at_load(arc, name) if name in arc.tables else None
                              for name in ("cell_rise", "cell_fall")]
                kind = f"{timing_type} (when ``{when}``)" if when else timing_type
                rows.append([f"``{pin}``", f"``{related}``", kind, f"``{view.corner}``"]
                            + ["n/a" if value is None else number(value) for value in values])
    return rows


def arc_count(view):
    counts = {}
    for arc in view.arcs:
        counts[arc.type] = counts.get(arc.type, 0) + 1
    detail = ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
    return (f"* ``{view.corner}``: cell area {view.area:.3f}, "
            f"{len(view.arcs)} timing arcs ({detail})")


def check_corners_agree(views):
    keys = [sorted({(arc.pin, arc.related, arc.type, arc.when) for arc in view.arcs}) for view in views]
    for view, view_keys in zip(views[1:], keys[1:]):
        if view_keys != keys[0]:
            for first, second, arcs in ((views[0], view, keys[0]), (view, views[0], view_keys)):
                lost = sorted(set(arcs) - set(keys[views.index(second)]))
                if lost:
                    text = " ".join(filter(None, lost[0]))
                    more = f", and {len(lost) - 1} more arcs differ" if len(lost) > 1 else ""
                    second.fail(0, f"has no arc {text}, which {first.corner} has{more}")


# REPORT

def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_timing.py VIEWS_DIR")
    directory = sys.argv[1]
    files = [f"vcs_chip_{corner}.lib" for corner in CORNERS]

    try:
        views = []
        for corner, name in zip(CORNERS, files):
            path = os.path.join(directory, name)
            if not os.path.isfile(path):
                raise ViewError(f"{path}: missing")
            views.append(View(path, corner))
        check_corners_agree(views)

        used = set()
        inputs = input_rows(views, used)
        outputs = output_rows(views, used)
        insertion = insertion_rows(views, used)
        others = other_rows(views, used)
    except (ViewError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"pin_timing: error: {error}")

    corners = ", ".join(CORNERS[:-1]) + f" and {CORNERS[-1]}"
    lines = [f".. Generated by make pin-timing (flow/pin_timing.py) from the views in {directory}: "
             + ", ".join(files) + ".", ""]
    lines += list_table(
        f"Input setup and hold, corners {corners} (ns)",
        ["pins", "corner", "setup", "worst setup", "hold", "worst hold"], inputs)
    lines += list_table(
        f"Output clock-to-out at {LOAD_PF:g} pF, corners {corners} (ns)",
        ["pins", "corner", "delay", "earliest", "latest", "transition, up to"], outputs)
    if others:
        lines += list_table(
            f"Other arcs, corners {corners} (ns, delays at {LOAD_PF:g} pF)",
            ["pin", "related pin", "type", "corner", "rising", "falling"], others)
    lines += list_table(
        f"Clock insertion in the model, corners {corners} (ns)",
        ["clock", "corner", "earliest", "latest"], insertion)
    lines += [arc_count(view) for view in views]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
