#!/usr/bin/env python3
# ============================================================================
# check_timing_models.py : hand-off Liberty models against STA
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

from checklib import CheckFailure, require, run_check

NAME = "timing-models"

# Nominal conditions of the kit's corners, as the models state them
CORNERS = {"slow": ("SS", 0.63, 100.0), "fast": ("FF", 0.77, 0.0), "typical": ("TT", 0.70, 25.0)}

# Largest difference accepted in each class, in ps. Setup, hold and the
# insertion delay are scalars that the model takes from the same paths. The
# clock-to-output tables are looked up at the output pin's capacitance plus
# the load, which leaves out the output wire's resistance in front of the
# load: up to 12.3 ps on the top's south outputs at 4 fF (run P14).
TOLERANCE = {"setup": 0.5, "hold": 0.5, "clock_to_output": 15.0, "insertion": 0.5}
CLASSES = ("setup", "hold", "clock_to_output", "insertion")

parser = argparse.ArgumentParser(description="Compare each Liberty model with STA figures of its routed database, "
                                             "one corner for each pair.")
parser.add_argument("pairs", nargs="+", help="MODEL.lib STA.csv, repeated")
parser.add_argument("--table", help="file for the table, beside standard output")
arguments = parser.parse_args()


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.DOTALL)


def tokens(text, path):
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            if text[position:].strip():
                raise CheckFailure(f"{path}: unreadable Liberty at offset {position}")
            return
        position = found.end()
        comment, string, mark, continuation, word = found.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("word", string[1:-1])
        elif mark is not None:
            yield ("mark", mark)
        elif word is not None:
            yield ("word", word)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    """The group tree of a Liberty file. Only what the model writer emits is
    read: groups, simple attributes and complex attributes."""
    stream = list(tokens(Path(path).read_text(errors="replace"), path))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise CheckFailure(f"{path}: Liberty ends inside a statement")
        index += 1
        return stream[index - 1]

    def arguments():
        values = []
        while True:
            kind, value = take()
            if (kind, value) == ("mark", ")"):
                return values
            if kind == "word":
                values.append(value)

    def body(group):
        nonlocal index
        while True:
            kind, name = take()
            if (kind, name) == ("mark", "}"):
                return group
            if kind != "word":
                raise CheckFailure(f"{path}: unexpected '{name}' in group {group.kind}")
            kind, mark = take()
            if mark == ":":
                # one value, its semicolon sometimes left out
                kind, value = take()
                if kind != "word":
                    raise CheckFailure(f"{path}: attribute {name} without a value")
                group.attributes[name] = value
                if index < len(stream) and stream[index] == ("mark", ";"):
                    index += 1
            elif mark == "(":
                values = arguments()
                following = stream[index] if index < len(stream) else None
                if following == ("mark", "{"):
                    index += 1
                    group.groups.append(body(Group(name, values)))
                else:
                    if following == ("mark", ";"):
                        index += 1
                    group.attributes[name] = values
            else:
                raise CheckFailure(f"{path}: unexpected '{mark}' after {name}")

    kind, name = take()
    if name != "library" or take() != ("mark", "("):
        raise CheckFailure(f"{path}: not a Liberty library")
    names = arguments()
    if take() != ("mark", "{"):
        raise CheckFailure(f"{path}: library group does not open")
    return body(Group("library", names))


def numbers(values, path):
    try:
        return [float(item) for value in values for item in value.split(",") if item.strip()]
    except ValueError:
        raise CheckFailure(f"{path}: table values that are not numbers: {values}")


def table(group, path):
    values = numbers(group.attributes.get("values", []), path)
    axis = numbers(group.attributes.get("index_1", []), path)
    if not values:
        raise CheckFailure(f"{path}: table {group.kind} without values")
    if axis and len(axis) != len(values):
        raise CheckFailure(f"{path}: table {group.kind} has {len(axis)} indices and {len(values)} values")
    return axis, values


def lookup(axis, values, point):
    """Linear interpolation, extrapolated from the end segments."""
    if not axis:
        return values[0]
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


def model_arcs(path):
    """Arcs of the one cell of a model, keyed by class, port, clock port and
    transition, with the output pins' capacitance."""
    library = parse_liberty(path)
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckFailure(f"{path}: {len(cells)} cells, where a model has one")
    cell = cells[0]
    pins = list(cell.find("pin"))
    for bus in cell.find("bus"):
        pins.extend(bus.find("pin"))

    arcs = {}
    capacitance = {}
    for pin in pins:
        port = pin.names[0]
        capacitance[port] = float(pin.attributes.get("capacitance", "0"))
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "").strip('"')
            tables = {group.kind: table(group, path) for group in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                name = "setup" if kind == "setup_rising" else "hold"
                for transition in ("rise", "fall"):
                    if f"{transition}_constraint" in tables:
                        arcs[(name, port, clock, transition)] = tables[f"{transition}_constraint"]
            elif kind == "rising_edge":
                for transition in ("rise", "fall"):
                    if f"cell_{transition}" in tables:
                        arcs[("clock_to_output", port, clock, transition)] = tables[f"cell_{transition}"]
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = kind[:3]
                for transition in ("rise", "fall"):
                    if f"cell_{transition}" in tables:
                        arcs[("insertion", port, port, f"{transition}:{side}")] = tables[f"cell_{transition}"]
            else:
                raise CheckFailure(f"{path}: pin {port} has a {kind} arc, which this check does not compare")

    conditions = (float(library.attributes.get("nom_voltage", "nan")),
                  float(library.attributes.get("nom_temperature", "nan")))
    return cell.names[0], conditions, arcs, capacitance


# ----------------------------------------------------------------------------
# STA figures
# ----------------------------------------------------------------------------
def sta_figures(path):
    """The corner, the figures to compare and the other rows of a table
    written by flow/scripts/handoff_sta.tcl."""
    corner = None
    figures = {}
    others = []
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("# corner "):
            corner = line.split()[2]
            continue
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(",")
        if header is None:
            header = fields
            if header != ["class", "port", "clock", "transition", "value_ps", "load_ff"]:
                raise CheckFailure(f"{path}:{number}: unexpected header {line}")
            continue
        if len(fields) != 6:
            raise CheckFailure(f"{path}:{number}: unreadable row {line}")
        kind, port, clock, transition, value, load = fields
        try:
            value = float(value)
            load = float(load) if load else None
        except ValueError:
            raise CheckFailure(f"{path}:{number}: unreadable row {line}")
        if kind in ("setup", "hold", "clock_to_output"):
            figures[(kind, port, clock, transition)] = (value, load)
        else:
            others.append((kind, port, clock, transition, value))
        if kind == "insertion":
            figures[("insertion", port, clock, transition)] = (value, None)
    if corner not in CORNERS:
        raise CheckFailure(f"{path}: no known corner named in the table")
    if header is None or not figures:
        raise CheckFailure(f"{path}: no figures")
    return corner, figures, others


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(model_path, sta_path):
    require(model_path, sta_path)
    level, conditions, arcs, capacitance = model_arcs(model_path)
    corner, figures, others = sta_figures(sta_path)
    label, voltage, temperature = CORNERS[corner]
    if abs(conditions[0] - voltage) > 1e-3 or abs(conditions[1] - temperature) > 1e-3:
        raise CheckFailure(f"{model_path} states {conditions[0]} V {conditions[1]} C, where {sta_path} is "
                           f"{label} ({voltage} V {temperature} C)")

    rows = []
    problems = []
    missing = sorted(set(figures) - set(arcs))
    extra = sorted(set(arcs) - set(figures))
    if missing:
        problems.append(f"{level} {label}: {len(missing)} arcs in STA and not in the model, "
                        f"first {' '.join(missing[0])}")
    if extra:
        problems.append(f"{level} {label}: {len(extra)} arcs in the model and not in STA, first {' '.join(extra[0])}")

    for kind in CLASSES:
        keys = [key for key in figures if key[0] == kind and key in arcs]
        if not keys:
            continue
        differences = []
        for key in keys:
            value, load = figures[key]
            axis, values = arcs[key]
            if kind == "clock_to_output":
                # OpenSTA adds the model's output pin capacitance to the load.
                model = lookup(axis, values, capacitance[key[1]] + load)
            else:
                model = lookup(axis, values, 0.0)
            differences.append((model - value, key))
        worst, worst_key = max(differences, key=lambda item: abs(item[0]))
        mean = sum(abs(item[0]) for item in differences) / len(differences)
        rows.append((level, label, kind, len(differences), worst, f"{worst_key[1]} {worst_key[3]}", mean))
        if abs(worst) > TOLERANCE[kind]:
            problems.append(f"{level} {label}: {kind} differs by {worst:+.1f} ps at {worst_key[1]} {worst_key[3]} "
                            f"(at most {TOLERANCE[kind]} ps)")
    return rows, problems, (level, label, others)


def report(rows, notes):
    lines = ["Liberty model minus STA on the routed database, worst per arc class (ps)", ""]
    lines.append(f"{'Level':<12} {'Corner':<7} {'Class':<16} {'Arcs':>6} {'Worst':>9} {'Mean |d|':>9}  At")
    for level, label, kind, count, worst, where, mean in rows:
        lines.append(f"{level:<12} {label:<7} {kind:<16} {count:>6} {worst:>+9.3f} {mean:>9.3f}  {where}")
    for level, label, others in notes:
        insertion = {(kind, port, transition): value for kind, port, clock, transition, value in others
                     if kind.startswith("insertion")}
        for (kind, port, transition), value in sorted(insertion.items()):
            edge = insertion.get(("insertion_edge60", port, transition))
            if kind == "insertion" and transition.startswith("rise") and edge is not None:
                lines.append(f"{level} {label}: {port} insertion {transition} {value:.1f} ps, "
                             f"{edge:.1f} ps with a 60 ps clock edge")
        drives = [(value, port) for kind, port, clock, transition, value in others if kind == "input_drive"]
        if drives:
            value, port = max(drives)
            lines.append(f"{level} {label}: input drive inside the setup and hold arcs, up to {value:.1f} ps "
                         f"({port}), median {sorted(drives)[len(drives) // 2][0]:.1f} ps")
        pins = {}
        for kind, port, clock, transition, value in others:
            if kind in ("clock_pin", "gate_pin"):
                pins.setdefault(kind, []).append(value)
        for kind, values in sorted(pins.items()):
            lines.append(f"{level} {label}: {kind.replace('_', ' ')}s ({len(values) // 2}), rise arrival "
                         f"{min(values):.1f} to {max(values):.1f} ps")
    return "\n".join(lines)


def body():
    if len(arguments.pairs) % 2:
        raise CheckFailure("give each model with its STA table")
    rows = []
    problems = []
    notes = []
    for index in range(0, len(arguments.pairs), 2):
        found, trouble, note = compare(arguments.pairs[index], arguments.pairs[index + 1])
        rows.extend(found)
        problems.extend(trouble)
        notes.append(note)
    text = report(rows, notes)
    print(text)
    if arguments.table:
        Path(arguments.table).write_text(text + "\n")
    for problem in problems:
        print(problem)
    worst = max(rows, key=lambda row: abs(row[4]))
    if problems:
        return False, problems[0]
    return True, (f"{len(arguments.pairs) // 2} models, {sum(row[3] for row in rows)} arcs; worst "
                  f"{worst[4]:+.2f} ps ({worst[2]}, {worst[0]} {worst[1]})")


sys.exit(run_check(NAME, body))
