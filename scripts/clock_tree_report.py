#!/usr/bin/env python3
"""Structure of the clock trees of a routed DEF: levels, leaves, clock gates and wire.

Exit status: 0 when the DEF was read and every tree keeps its --max-levels bound, 1 otherwise.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import InputError, read_lef  # noqa: E402

BUFFER = re.compile(r"(BUF|INV|CKINV|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")
MACRO_CLOCK_PINS = ("clk", "rclk", "wclk")
WIRE_OPTIONS = {"TAPER": 0, "TAPERRULE": 1, "STYLE": 1, "SHAPE": 1, "MASK": 1}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self):
        self.units = 1000
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.wire = {}
        self.pin_net = {}


def statements(lines, start, section, path):
    """The statements of a DEF section, each as a list of words, and the line after its END."""
    words = []
    number = start
    while number < len(lines):
        line = lines[number]
        number += 1
        stripped = line.strip()
        if stripped == f"END {section}":
            if words:
                raise InputError(f"{path}:{number}: the last statement of {section} has no ';'")
            return number
        words.extend(stripped.split())
        if words and words[-1] == ";":
            if words[0] != "-":
                raise InputError(f"{path}:{number}: cannot parse '{' '.join(words[:6])}' in {section}")
            yield words[:-1]
            words = []
    raise InputError(f"{path}: {section} has no END")


def wire_length(words, net, path):
    """Length in DEF units of the routed segments in words, which start after ROUTED or FIXED."""
    length = 0
    index = 0
    previous = None
    expect_layer = True
    while index < len(words):
        word = words[index]
        if word == "+":
            return length, index
        if word == "NEW":
            expect_layer = True
            previous = None
            index += 1
            continue
        if expect_layer:
            index += 1
            expect_layer = False
            continue
        if word in WIRE_OPTIONS:
            index += 1 + WIRE_OPTIONS[word]
        elif word == "(":
            point, index = read_point(words, index, previous, net, path)
            if previous is not None:
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
        elif word == "RECT":
            index = closing(words, index, net, path) + 1
        elif word == "VIRTUAL":
            # No wire runs to a virtual point, only on from it
            previous, index = read_point(words, index + 1, previous, net, path)
        elif word in ORIENTATIONS or re.fullmatch(r"[A-Za-z_][\w$.\-]*", word):
            index += 1
        else:
            raise InputError(f"{path}: cannot parse '{word}' in the wiring of net {net}")
    return length, index


def closing(words, index, net, path):
    try:
        return words.index(")", index)
    except ValueError:
        raise InputError(f"{path}: the wiring of net {net} has an unclosed '('")


def read_point(words, index, previous, net, path):
    """A routing point ( x y [extension] ), where * repeats the previous coordinate."""
    close = closing(words, index, net, path)
    values = words[index + 1:close]
    if words[index] != "(" or len(values) not in (2, 3):
        raise InputError(f"{path}: net {net} has a point of {len(values)} values")
    try:
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
    except (TypeError, ValueError):
        raise InputError(f"{path}: net {net} has the point ( {' '.join(values)} )")
    return (x, y), close + 1


def read_def(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    layout = Layout()
    seen = set()
    number = 0
    while number < len(lines):
        words = lines[number].split()
        number += 1
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            layout.units = int(words[3])
        elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
            section = words[0]
            seen.add(section)
            reader = statements(lines, number, section, path)
            while True:
                try:
                    statement = next(reader)
                except StopIteration as end:
                    number = end.value
                    break
                if section == "COMPONENTS":
                    layout.cells[plain(statement[1])] = statement[2]
                elif section == "PINS":
                    if "NET" not in statement or "DIRECTION" not in statement:
                        raise InputError(f"{path}: pin {statement[1]} has no NET or DIRECTION")
                    layout.ports[plain(statement[1])] = (plain(statement[statement.index("NET") + 1]),
                                                         statement[statement.index("DIRECTION") + 1])
                else:
                    read_net(statement, layout, path)
        elif words[0] == "SPECIALNETS":
            while number < len(lines) and lines[number].strip() != "END SPECIALNETS":
                number += 1
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in seen:
            raise InputError(f"{path} has no {section} section")
    return layout


def read_net(words, layout, path):
    net = plain(words[1])
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise InputError(f"{path}: cannot parse the connections of net {net}")
        pins.append((plain(words[index + 1]), words[index + 2]))
        index += 4
    length = 0
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise InputError(f"{path}: cannot parse '{words[index]}' in net {net}")
        option = words[index + 1]
        if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            part, used = wire_length(words[index + 2:], net, path)
            length += part
            index += 2 + used
        elif option in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL",
                        "SHIELDNET", "XTALK", "FREQUENCY"):
            index += 3
        else:
            raise InputError(f"{path}: net {net} has the option {option}, which this report does not read")
    layout.nets[net] = pins
    layout.wire[net] = length


class Tree:
    def __init__(self, name, net, driver):
        self.name = name
        self.root_net = net
        self.root_driver = driver
        self.sinks = []
        self.buffers = []
        self.gates = []
        self.leaves = Counter()
        self.from_gates = 0
        self.from_root = 0
        self.others = []
        self.nets = []


def find_root(layout, masters, name, where):
    """The net and driver of a clock root: a port, or the one output of an instance group that
    leaves the group and reaches registers' clock pins."""
    if where in layout.ports:
        net, direction = layout.ports[where]
        if direction != "INPUT":
            raise InputError(f"the root of {name}, port {where}, is not an input")
        return net, ("PIN", where)
    prefix = where + "."
    found = []
    for net, pins in layout.nets.items():
        driver = [(cell, pin) for cell, pin in pins if cell.startswith(prefix) and direction_of(layout, masters, cell, pin) == "OUTPUT"]
        if not driver or all(cell.startswith(prefix) for cell, _ in pins):
            continue
        trial = Tree(name, net, driver[0])
        walk(layout, masters, trial)
        if trial.sinks:
            found.append((net, driver[0]))
    if len(found) != 1:
        raise InputError(f"{len(found)} outputs of {where} reach clock pins outside it, so the root of {name} is not known")
    return found[0]


def direction_of(layout, masters, cell, pin):
    if cell == "PIN":
        return "OUTPUT" if layout.ports[pin][1] == "INPUT" else "INPUT"
    master = layout.cells.get(cell)
    if master not in masters:
        raise InputError(f"the DEF's instance {cell} is of {master}, which is in no LEF file")
    base = re.sub(r"\[\d+\]$", "", pin)
    if base not in masters[master][1]:
        raise InputError(f"{master} has no pin {pin} (instance {cell})")
    return masters[master][1][base]


def walk(layout, masters, tree):
    """Every sink below the root, with its buffer levels, its levels counting clock gates and the gates above it."""
    stack = [(tree.root_net, tree.root_driver, 0, 0, None, ())]
    visited = set()
    while stack:
        net, driver, buffers, levels, parent, gates = stack.pop()
        if net in visited:
            raise InputError(f"the tree of {tree.name} reaches net {net} twice")
        visited.add(net)
        tree.nets.append(net)
        for cell, pin in layout.nets[net]:
            if (cell, pin) == driver:
                continue
            direction = direction_of(layout, masters, cell, pin)
            if direction == "OUTPUT":
                raise InputError(f"net {net} of the {tree.name} tree has a second driver, {cell}/{pin}")
            if cell == "PIN":
                tree.others.append(f"port {pin}")
                continue
            master = layout.cells[cell]
            kind = masters[master][0]
            if kind == "BLOCK" and pin in MACRO_CLOCK_PINS or REGISTER.match(master) and pin == "CLK":
                tree.sinks.append((cell, pin, buffers, levels, gates))
                if parent and parent[1] == "buffer":
                    tree.leaves[parent[0]] += 1
                elif parent:
                    tree.from_gates += 1
                else:
                    tree.from_root += 1
            elif master.startswith("ICG") and pin == "CLK":
                output = layout.pin_net.get((cell, "GCLK"))
                tree.gates.append((cell, buffers, output))
                if output:
                    stack.append((output, (cell, "GCLK"), buffers, levels + 1, (cell, "gate"), gates + (cell,)))
            elif BUFFER.match(master) and pin == "A":
                output = layout.pin_net.get((cell, "Y"))
                tree.buffers.append((cell, master))
                if output:
                    stack.append((output, (cell, "Y"), buffers + 1, levels + 1, (cell, "buffer"), gates))
            else:
                tree.others.append(f"{cell}/{pin} ({master})")


def summary(tree, layout, maximum):
    lines = [f"{tree.name}", "-" * len(tree.name)]
    if not tree.sinks:
        lines.append("no register or SRAM clock pin below the root")
        return "\n".join(lines) + "\n"
    buffer_levels = [sink[2] for sink in tree.sinks]
    gate_levels = [sink[3] for sink in tree.sinks]
    registers = sum(1 for sink in tree.sinks if sink[1] == "CLK")
    inverters = sum(1 for _, master in tree.buffers if INVERTER.match(master))
    leaf_sizes = list(tree.leaves.values())
    wire = sum(layout.wire[net] for net in tree.nets) / layout.units
    leaf_nets = {layout.pin_net[cell, "Y"] for cell in tree.leaves}
    leaf_wire = sum(layout.wire[net] for net in leaf_nets) / layout.units
    deepest = max(tree.sinks, key=lambda sink: sink[2])
    rows = [
        ("root", f"port {tree.root_driver[1]}" if tree.root_driver[0] == "PIN" else "/".join(tree.root_driver)),
        ("sinks", f"{len(tree.sinks):,} ({registers:,} register, {len(tree.sinks) - registers} SRAM clock pins)"),
        ("buffers and inverters", f"{len(tree.buffers):,} ({inverters} inverters)"),
        ("leaf buffers", f"{len(leaf_sizes):,}"),
        ("sinks per leaf", f"mean {sum(leaf_sizes) / len(leaf_sizes):.1f}, max {max(leaf_sizes)}" if leaf_sizes else "none"),
        ("sinks on a gate or the root directly", f"{tree.from_gates + tree.from_root}"),
        ("buffer levels", f"max {max(buffer_levels)}, mean {sum(buffer_levels) / len(buffer_levels):.2f}, "
                          f"min {min(buffer_levels)}"),
        ("levels with clock gates", f"max {max(gate_levels)}, mean {sum(gate_levels) / len(gate_levels):.2f}"),
        ("deepest sink", f"{deepest[0]}/{deepest[1]} at {deepest[2]} buffer levels"),
        ("clock gates", f"{len(tree.gates)}"),
        ("sinks behind a clock gate", f"{sum(1 for sink in tree.sinks if sink[3] > sink[2]):,}"),
        ("routed wire", f"{wire:,.1f} um on {len(tree.nets):,} nets, {leaf_wire:,.1f} um of it on leaf nets"),
        ("other loads", f"{len(tree.others)}" + (f": {', '.join(tree.others[:4])}" if tree.others else "")),
    ]
    if maximum is not None:
        rows.append(("bound", f"at most {maximum} buffer levels"))
    width = max(len(label) for label, _ in rows)
    lines += [f"{label.ljust(width)}  {value}" for label, value in rows]
    histogram = Counter(buffer_levels)
    lines.append("sinks by buffer level: " + ", ".join(f"{level}: {histogram[level]:,}" for level in sorted(histogram)))
    return "\n".join(lines) + "\n"


def gate_table(tree, layout):
    below = Counter()
    direct = Counter()
    for sink in tree.sinks:
        below.update(sink[4])
        if sink[4]:
            direct[sink[4][-1]] += 1
    rows = [("gate", "buffer levels above", "loads", "sinks directly below", "all sinks below")]
    for cell, levels, output in sorted(tree.gates, key=lambda gate: (-below[gate[0]], gate[0])):
        loads = len(layout.nets[output]) - 1 if output else 0
        rows.append((cell, str(levels), str(loads), f"{direct[cell]:,}", f"{below[cell]:,}"))
    title = f"Clock gates of {tree.name}"
    lines = [title, "-" * len(title)]
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    for row in rows:
        lines.append("  ".join(value.ljust(widths[0]) if index == 0 else value.rjust(widths[index])
                               for index, value in enumerate(row)))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--clock", action="append", required=True, metavar="NAME=ROOT",
                        help="a clock and its root: a port, or the instance group whose output drives the tree")
    parser.add_argument("--max-levels", action="append", default=[], metavar="NAME=N",
                        help="fail when a sink of the clock is more than N buffer levels below its root")
    parser.add_argument("--gates", action="store_true", help="list every clock gate with its fanout")
    args = parser.parse_args()

    try:
        clocks = dict(item.split("=", 1) for item in args.clock)
        bounds = {name: int(value) for name, value in (item.split("=", 1) for item in args.max_levels)}
    except ValueError:
        print("clock_tree_report: --clock takes NAME=ROOT and --max-levels NAME=N")
        return 1
    if unknown := sorted(set(bounds) - set(clocks)):
        print(f"clock_tree_report: --max-levels names {', '.join(unknown)}, which no --clock gives")
        return 1

    try:
        masters = read_lef(args.lef)
        layout = read_def(args.def_file)
        for net, pins in layout.nets.items():
            for cell, pin in pins:
                layout.pin_net[cell, pin] = net
                direction_of(layout, masters, cell, pin)
        trees = []
        for name, where in clocks.items():
            tree = Tree(name, *find_root(layout, masters, name, where))
            walk(layout, masters, tree)
            trees.append(tree)
    except InputError as error:
        print(f"clock_tree_report: {error}")
        return 1

    failures = []
    for tree in trees:
        print(summary(tree, layout, bounds.get(tree.name)))
        if args.gates and tree.gates:
            print(gate_table(tree, layout))
        if not tree.sinks:
            failures.append(f"{tree.name} reaches no register or SRAM clock pin from its root")
        elif tree.name in bounds:
            deepest = max(sink[2] for sink in tree.sinks)
            over = [sink for sink in tree.sinks if sink[2] > bounds[tree.name]]
            if over:
                over.sort(key=lambda sink: -sink[2])
                failures.append(f"{tree.name} has {len(over):,} of {len(tree.sinks):,} sinks more than {bounds[tree.name]} "
                                f"buffer levels below its root, the deepest at {deepest} ({over[0][0]}/{over[0][1]})")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("clock trees: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
