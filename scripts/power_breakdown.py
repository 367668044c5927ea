#!/usr/bin/env python3
"""Power of a sign-off run by sign-off group, by cell class and by design unit.

Exit status: 0 when every input was read and the groups add up, 1 otherwise.
"""

import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict, deque
from pathlib import Path

GROUPS = ("clock", "sequential", "combinational", "macro")
CLASSES = (
    "scan flops",
    "other flops and latches",
    "clock-tree buffers and inverters",
    "clock gates",
    "delay cells",
    "other buffers and inverters",
    "other logic",
    "fill, decap, tap and tie cells",
)
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# The timer adds a row's parts in single precision, so they meet its total only to about 1e-7
ROW_TOLERANCE = 1e-6
# Report figures are compared at the precision that the run record quotes
FIGURE_TOLERANCE_MW = 0.005


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """{master: (class, {pin: direction})} from LEF files; bus pins go by their base name."""
    masters = {}
    for path in paths:
        master = pin = None
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = ["", {}]
            elif master and words[0] == "CLASS" and pin is None:
                masters[master][0] = " ".join(word for word in words[1:] if word != ";")
            elif master and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif master and pin and words[0] == "DIRECTION":
                masters[master][1][pin] = words[1]
            elif master and words[0] == "END" and len(words) > 1:
                if words[1] == master:
                    master = None
                elif words[1] == pin or re.sub(r"\[\d+\]$", "", words[1]) == pin:
                    pin = None
    if not masters:
        raise InputError("the LEF files define no cell")
    return {name: (kind, pins) for name, (kind, pins) in masters.items()}


def read_instances(path):
    rows = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != HEADER:
        raise InputError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            parts = [float(field) for field in fields[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse '{line}'")
        if fields[0] in rows:
            raise InputError(f"{path}:{number}: {fields[0]} is listed twice")
        if abs(sum(parts[:3]) - parts[3]) > ROW_TOLERANCE * abs(parts[3]) + 1e-15:
            raise InputError(f"{path}:{number}: {fields[0]} has internal, switching and leakage of "
                             f"{sum(parts[:3]) * 1e3:.6g} mW but a total of {parts[3] * 1e3:.6g} mW")
        rows[fields[0]] = (fields[1], *parts)
    if not rows:
        raise InputError(f"{path} lists no instance")
    return rows


def read_clock_groups(path):
    """Sign-off's clock and sequential groups; a later line for the same instance wins, as in sign-off."""
    group_of = {}
    finished = False
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if match := re.fullmatch(r"GROUP (clock|sequential) (\S+)", line):
            group_of[match[2]] = match[1]
        elif line == "SCRIPT FINISHED":
            finished = True
        elif not re.fullmatch(r"CLOCK \S+ \S+ \d+", line):
            raise InputError(f"{path}:{number}: cannot parse '{line}'")
    if not finished:
        raise InputError(f"{path} has no SCRIPT FINISHED line, so the timer did not end its run")
    for group in ("clock", "sequential"):
        if group not in group_of.values():
            raise InputError(f"{path} has no {group} group")
    return group_of


def read_macro_figures(path):
    """power.macro_mw of the sign-off configuration and the files that it includes."""
    figures = {}
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    included = config.get("include")
    if included:
        for name in [included] if isinstance(included, str) else included:
            candidates = [Path(name), Path(path).parent / Path(name).name]
            found = next((candidate for candidate in candidates if candidate.exists()), None)
            if found is None:
                raise InputError(f"{path} includes {name}, which is not there")
            figures |= read_macro_figures(found)
    figures |= config.get("power", {}).get("macro_mw", {})
    return figures


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.#=]|\S")


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = defaultdict(list)
        self.inputs = set()
        self.outputs = set()


def parse_netlist(path, masters):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    tokens = [plain(token) if token.startswith("\\") else token for token in TOKEN.findall(text)]
    netlist = Netlist()
    widths = {}
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise InputError(f"{path}: expected '{token}' but found '{found}' near token {position}")
        position += 1

    def take():
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"{path}: the netlist ends early")
        position += 1
        return tokens[position - 1]

    def signal():
        """One expression of a connection as a list of bit names, MSB first."""
        token = take()
        if token == "{":
            bits = signal()
            while tokens[position] == ",":
                take()
                bits += signal()
            expect("}")
            return bits
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
            return [None] * len(token.split("'")[1][1:].replace("_", ""))
        if token in ("(", ")", "[", "]", "{", "}", ":", ";", ",", ".", "#", "="):
            raise InputError(f"{path}: cannot parse the connection at '{token}'")
        if position < len(tokens) and tokens[position] == "[":
            take()
            high = int(take())
            if tokens[position] == ":":
                take()
                low = int(take())
                expect("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            expect("]")
            return [f"{token}[{high}]"]
        if token in widths:
            high, low = widths[token]
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        return [token]

    expect("module")
    take()
    while tokens[position] != ";":
        take()
    take()

    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take()
                high = int(take())
                expect(":")
                low = int(take())
                expect("]")
                width = (high, low)
            while True:
                name = take()
                if width:
                    widths[name] = width
                step = -1 if width and width[0] >= width[1] else 1
                bits = [f"{name}[{index}]" for index in range(width[0], width[1] + step, step)] if width else [name]
                if keyword == "input":
                    netlist.inputs.update(bits)
                elif keyword == "output":
                    netlist.outputs.update(bits)
                elif keyword == "inout":
                    raise InputError(f"{path}: inout port {name} is not supported")
                if take() == ";":
                    break
            continue
        if keyword == "assign":
            raise InputError(f"{path}: assign statements are not supported, the netlist must be flat cells")
        master = keyword
        if master not in masters:
            raise InputError(f"{path}: cell {master} is in no LEF file")
        instance = take()
        expect("(")
        netlist.cells[instance] = master
        pin_directions = masters[master][1]
        while tokens[position] != ")":
            expect(".")
            pin = take()
            if pin not in pin_directions:
                raise InputError(f"{path}: {master} has no pin {pin} (instance {instance})")
            expect("(")
            bits = signal() if tokens[position] != ")" else []
            expect(")")
            for bit in bits:
                if bit is not None:
                    netlist.pins[bit].append((instance, pin, pin_directions[pin]))
            if tokens[position] == ",":
                take()
        expect(")")
        expect(";")
    if not netlist.cells:
        raise InputError(f"{path} holds no cell")
    return netlist


def unit_of(name):
    """The unit of a hierarchical name: its first level, or the level below a top-level generate block."""
    levels = name.split(".")
    if len(levels) < 2:
        return None
    if re.fullmatch(r"g_\w+\[\d+\]", levels[0]) and len(levels) > 2:
        return levels[1]
    return levels[0]


def classify(cell, group, kind):
    if kind != "CORE":
        return "fill, decap, tap and tie cells"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith("HB"):
        return "delay cells"
    if re.match(r"(BUF|INV|CKINV)", cell):
        return "clock-tree buffers and inverters" if group == "clock" else "other buffers and inverters"
    if group == "sequential":
        return "scan flops" if cell.startswith("SDF") else "other flops and latches"
    return "other logic"


def assign_units(netlist, group_of, masters):
    """{instance: unit or None} for every standard cell and macro of the netlist."""
    loads = defaultdict(list)
    outputs_of = defaultdict(list)
    for net, pins in netlist.pins.items():
        for instance, pin, direction in pins:
            if direction == "OUTPUT":
                outputs_of[instance].append(net)
            else:
                loads[net].append((instance, pin))

    terminal = {}
    unit = {}
    for instance, master in netlist.cells.items():
        named = unit_of(instance)
        if named:
            unit[instance] = named
            if group_of.get(instance) == "sequential" or masters[master][0] == "BLOCK":
                terminal[instance] = named

    # Other cells take the unit of the nearest named register or macro that they drive
    for instance in netlist.cells:
        if instance in unit or group_of.get(instance) == "clock":
            continue
        seen = {instance}
        level = [instance]
        found = Counter()
        while level and not found:
            following = []
            for current in level:
                for net in outputs_of[current]:
                    for load, _ in loads[net]:
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in terminal:
                            found[terminal[load]] += 1
                        else:
                            following.append(load)
            level = following
        unit[instance] = min(found, key=lambda name: (-found[name], name)) if found else None

    # Clock cells go with the registers that they clock, by majority. A lockup latch
    # counts with the unit that its output feeds.
    sinks_below = {}

    def clock_sinks(instance):
        if instance in sinks_below:
            return sinks_below[instance]
        sinks_below[instance] = Counter()
        found = Counter()
        for net in outputs_of[instance]:
            for load, _ in loads[net]:
                if load in terminal:
                    found[terminal[load]] += 1
                elif group_of.get(load) == "sequential" and unit.get(load):
                    found[unit[load]] += 1
                elif group_of.get(load) == "clock":
                    found.update(clock_sinks(load))
        sinks_below[instance] = found
        return found

    for instance in netlist.cells:
        if instance in unit or group_of.get(instance) != "clock":
            continue
        found = clock_sinks(instance)
        unit[instance] = min(found, key=lambda name: (-found[name], name)) if found else None
    return unit


def gated_flops(netlist, group_of):
    """Registers whose clock passes a clock gate on its way from the root."""
    driver = {}
    for net, pins in netlist.pins.items():
        for instance, pin, direction in pins:
            if direction == "OUTPUT":
                driver[net] = instance
    inputs = defaultdict(dict)
    for net, pins in netlist.pins.items():
        for instance, pin, direction in pins:
            if direction != "OUTPUT":
                inputs[instance][pin] = net
    gated = set()
    for instance, master in netlist.cells.items():
        if group_of.get(instance) != "sequential" or "CLK" not in inputs[instance]:
            continue
        net = inputs[instance]["CLK"]
        for _ in range(1000):
            source = driver.get(net)
            if source is None:
                break
            cell = netlist.cells[source]
            if cell.startswith("ICG"):
                gated.add(instance)
                break
            if not re.match(r"(BUF|INV|CKINV)", cell) or "A" not in inputs[source]:
                break
            net = inputs[source]["A"]
        else:
            raise InputError(f"the clock of {instance} runs through a loop of buffers")
    return gated


def table(title, columns, lines):
    widths = [max(len(str(row[index])) for row in [columns] + lines) for index in range(len(columns))]
    text = [title, "-" * len(title)]
    for row in [columns] + lines:
        cells = [str(value).ljust(width) if index == 0 else str(value).rjust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        text.append("  ".join(cells).rstrip())
    return "\n".join(text) + "\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--power", required=True, help="sign-off power folder (instances.tsv, clocks.log)")
    parser.add_argument("--instances", help="instance table in place of the folder's instances.tsv")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--config", required=True, help="sign-off configuration, for power.macro_mw")
    parser.add_argument("--report", required=True, help="sign-off report.json whose figures the groups must match")
    parser.add_argument("--tsv", help="write each instance's group, class and unit here")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        rows = read_instances(args.instances or Path(args.power) / "instances.tsv")
        group_of = read_clock_groups(Path(args.power) / "clocks.log")
        added_mw = read_macro_figures(args.config)
        netlist = parse_netlist(args.netlist, masters)

        # Names must agree between the table, the groups and the netlist
        if missing := sorted(set(group_of) - set(rows)):
            raise InputError(f"clocks.log names {len(missing)} instances that the power table lacks, e.g. {missing[0]}")
        for name, (cell, *_) in rows.items():
            if cell not in masters:
                raise InputError(f"cell {cell} of {name} is in no LEF file")
        physical = {name for name, (cell, *_) in rows.items() if masters[cell][0] != "CORE" and masters[cell][0] != "BLOCK"}
        if missing := sorted(set(rows) - set(netlist.cells) - physical):
            raise InputError(f"{len(missing)} instances of the power table are not in the netlist, e.g. {missing[0]}")
        if missing := sorted(set(netlist.cells) - set(rows)):
            raise InputError(f"{len(missing)} netlist instances have no power, e.g. {missing[0]}")
        for name in set(netlist.cells) & set(rows):
            if netlist.cells[name] != rows[name][0]:
                raise InputError(f"{name} is {netlist.cells[name]} in the netlist but {rows[name][0]} in the power table")

        # Sign-off's groups, with the configured figure added to every copy of a macro
        group = {}
        watts = {}
        for name, (cell, *_, power) in rows.items():
            kind = masters[cell][0]
            group[name] = "macro" if kind == "BLOCK" else "pad" if kind.startswith("PAD") else group_of.get(name, "combinational")
            watts[name] = power
        added = {}
        for master, milliwatts in added_mw.items():
            copies = [name for name, (cell, *_) in rows.items() if cell == master and masters[cell][0] == "BLOCK"]
            if not copies or not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
                raise InputError(f"power.macro_mw: {master} is no macro of the design, or its figure is not above zero")
            for name in copies:
                added[name] = milliwatts / 1e3
        sums = {name: sum(watts[instance] + added.get(instance, 0.0) for instance in rows if group[instance] == name)
                for name in GROUPS + ("pad",)}
        total = sum(watts.values()) + sum(added.values())

        # The report's groups against its total and against the table
        try:
            figures = json.loads(Path(args.report).read_text())["figures"]
            reported = {name: float(figures[f"{name}_power_mw"]) for name in GROUPS + ("pad",)}
            reported_total = float(figures["power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise InputError(f"cannot read the power figures of {args.report}: {error!r}")
        problems = []
        if abs(sum(reported.values()) - reported_total) > FIGURE_TOLERANCE_MW:
            problems.append(f"the report's groups add up to {sum(reported.values()):.3f} mW, not its total of {reported_total:.3f} mW")
        for name, value in reported.items():
            if abs(sums[name] * 1e3 - value) > FIGURE_TOLERANCE_MW:
                problems.append(f"the {name} group is {sums[name] * 1e3:.3f} mW here but {value:.3f} mW in the report")
        if abs(total * 1e3 - reported_total) > FIGURE_TOLERANCE_MW:
            problems.append(f"the total is {total * 1e3:.3f} mW here but {reported_total:.3f} mW in the report")

        # Classes and units
        classes = {name: classify(rows[name][0], group[name], masters[rows[name][0]][0])
                   for name in rows if group[name] not in ("macro", "pad")}
        unit = assign_units(netlist, group_of, masters)
        gated = gated_flops(netlist, group_of)
    except InputError as error:
        print(f"power_breakdown: {error}")
        return 1

    output = []
    lines = [[name, f"{sum(1 for instance in rows if group[instance] == name):,}", mw(sums[name]),
              f"{100 * sums[name] / total:.1f}"] for name in GROUPS]
    if sums["pad"]:
        lines.append(["pad", "", mw(sums["pad"]), f"{100 * sums['pad'] / total:.1f}"])
    lines.append(["total", f"{len(rows):,}", mw(total), "100.0"])
    output.append(table("Sign-off groups", ["group", "instances", "mW", "%"], lines))
    macro_views = sum(watts[name] for name in rows if group[name] == "macro")
    output.append(f"macro group: {mw(macro_views)} mW from the SRAM views and {mw(sum(added.values()))} mW "
                  f"from power.macro_mw on {len(added)} instances\n")

    cells = sum(watts[name] for name in classes)
    lines = []
    for name in CLASSES:
        members = [instance for instance in classes if classes[instance] == name]
        power = sum(watts[instance] for instance in members)
        lines.append([name, f"{len(members):,}", mw(power), f"{100 * power / cells:.1f}" if cells else "0.0"])
    macros = sum(1 for name in group if group[name] == "macro")
    lines.append(["all standard cells", f"{len(classes):,}", mw(cells), "100.0"])
    lines.append(["macros (views)", f"{macros}", mw(macro_views), ""])
    lines.append(["macros (power.macro_mw)", f"{len(added)}", mw(sum(added.values())), ""])
    output.append(table("Standard cells by class", ["class", "cells", "mW", "% of standard cells"], lines))

    crossing = Counter()
    for name, kind in classes.items():
        crossing[kind, group[name]] += 1
    lines = [[kind] + [f"{crossing[kind, name]:,}" for name in GROUPS[:3]] for kind in CLASSES]
    output.append(table("Classes in sign-off's groups (cells)", ["class"] + list(GROUPS[:3]), lines))

    per_unit = defaultdict(lambda: defaultdict(float))
    for name in classes:
        if classes[name] == "fill, decap, tap and tie cells":
            continue
        name_unit = unit.get(name) or "(not assigned)"
        if group[name] == "sequential" and unit_of(name):
            part = "flops"
        elif group[name] == "clock":
            part = "clock"
        else:
            part = "other"
        per_unit[name_unit][part + " cells"] += 1
        per_unit[name_unit][part] += watts[name]
        if name in gated:
            per_unit[name_unit]["gated"] += 1
    order = sorted(per_unit, key=lambda name: (name == "(not assigned)", -sum(per_unit[name][part] for part in ("flops", "clock", "other"))))
    lines = []
    for name in order:
        figures = per_unit[name]
        power = figures["flops"] + figures["clock"] + figures["other"]
        lines.append([name, f"{int(figures['flops cells']):,}", f"{int(figures['gated']):,}", mw(figures["flops"]),
                      f"{int(figures['clock cells']):,}", mw(figures["clock"]), f"{int(figures['other cells']):,}",
                      mw(figures["other"]), mw(power), f"{100 * power / cells:.1f}"])
    output.append(table("Standard cells by unit",
                        ["unit", "flops", "gated", "flop mW", "clock cells", "clock mW", "other cells", "other mW", "mW", "%"],
                        lines))
    output.append("Flops are the named registers, gated ones sit behind a clock gate. Clock cells go with the "
                  "registers below them by majority, other cells with the nearest named registers or macros "
                  "that they drive.\n")

    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("instance\tcell\tgroup\tclass\tunit\tgated\ttotal_w\n")
            for name, (cell, *_, power) in rows.items():
                handle.write(f"{name}\t{cell}\t{group[name]}\t{classes.get(name, 'macro')}\t{unit.get(name) or ''}\t"
                             f"{'yes' if name in gated else ''}\t{power}\n")

    print("\n".join(output))
    for problem in problems:
        print(f"FAIL: {problem}")
    print("power breakdown: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
