#!/usr/bin/env python3
"""Serial order of the wrapper boundary register, traced through a gate-level netlist."""

import argparse
import gzip
import random
import re
import sys

WIDTH = 128
MASK = (1 << WIDTH) - 1


def read_liberty(paths):
    """Cells by name: {'storage': bool, 'pins': {pin: [direction, function]}}."""
    cells = {}
    keys = ("cell", "pin", "direction", "function", "ff", "latch", "statetable", "clock_gating_integrated_cell")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            lines = handle.read().splitlines()
        cell = pin = None
        for line in lines:
            line = line.strip()
            if not line.startswith(keys):
                continue
            match = re.match(r'(\w+)\s*(?:\(\s*"?([^")]*?)"?\s*\)|:\s*"?([^";]*)"?\s*;)', line)
            if not match:
                continue
            key, group_name, value = match.groups()
            if key == "cell" and group_name is not None:
                cell = cells.setdefault(group_name, {"storage": False, "pins": {}})
                pin = None
            elif key == "pin" and group_name is not None and cell is not None:
                pin = cell["pins"].setdefault(group_name, ["", ""])
            elif key == "direction" and value is not None and pin is not None:
                pin[0] = value
            elif key == "function" and value is not None and pin is not None:
                pin[1] = value
            elif key in ("ff", "latch", "statetable", "clock_gating_integrated_cell") and cell is not None:
                cell["storage"] = True
                pin = None
    return cells


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    code = compile(f"({expression}) & MASK", function, "eval")
    return names, code


def read_netlist(path):
    """Instances as (master, name, {pin: net}), and assigns as (target, source)."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    instances, assigns = [], []
    for statement in split_statements(body):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            target, source = statement[len("assign"):].split("=", 1)
            assigns.append((net_name(target), net_name(source)))
            continue
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+" + identifier + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"wbr_order: cannot read the statement '{statement[:80]}'")
        master, name, connections = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+|[^()\s{][^()]*?|\{[^}]*\})?)\s*\)", connections):
            if value and not value.startswith("{"):
                pins[pin] = net_name(value)
        instances.append((master, name.lstrip("\\"), pins))
    return instances, assigns


def split_statements(body):
    """Split on semicolons outside escaped identifiers."""
    statements, current, index = [], [], 0
    while index < len(body):
        character = body[index]
        if character == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
        index += 1
    statements.append("".join(current))
    return statements


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--serial-in", default="tdi", help="port that feeds the first cell")
    parser.add_argument("--shift-register", required=True,
                        help="instance name prefix of the flop that holds the wrapper shift enable")
    parser.add_argument("--hold-low", nargs="*", default=["scan_en"], help="ports held at 0")
    parser.add_argument("--expect", type=int, help="number of boundary cells the register must have")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances, assigns = read_netlist(args.netlist)

    functions = {}
    drivers = {}
    storage_outputs = {}
    flops = []
    for index, (master, name, pins) in enumerate(instances):
        cell = cells.get(master)
        if cell is None:
            continue
        if cell["storage"]:
            # A latch on the serial path is the lockup between two trees: pass its data through
            if re.match(r"D[HL]L", master) and "D" in pins and "Q" in pins:
                drivers[pins["Q"]] = ("latch", pins["D"])
                continue
            for pin, (direction, _) in cell["pins"].items():
                if direction == "output" and pin in pins:
                    storage_outputs[pins[pin]] = name
            if "D" in pins and ("QN" in pins or "Q" in pins):
                flops.append((name, pins["D"], pins.get("QN", pins.get("Q"))))
            continue
        for pin, (direction, function) in cell["pins"].items():
            if direction != "output" or pin not in pins or not function:
                continue
            if function not in functions:
                functions[function] = compile_function(function)
            inputs, code = functions[function]
            drivers[pins[pin]] = ("gate", code, [(input_name, pins.get(input_name)) for input_name in inputs])
    for target, source in assigns:
        drivers[target] = ("latch", source)

    shift_flops = [(name, out) for out, name in storage_outputs.items() if name.startswith(args.shift_register)]
    if len(shift_flops) != 1:
        raise SystemExit(f"wbr_order: {len(shift_flops)} output nets of {args.shift_register}*, expected 1")
    shift_net = shift_flops[0][1]
    shift_inverted = any(name == shift_flops[0][0] and "QN" in pins and pins["QN"] == shift_net
                         for _, name, pins in instances)

    generator = random.Random(1)
    free = {}

    def evaluate(forced):
        values = dict(forced)
        sys.setrecursionlimit(200000)

        def value(net):
            if net is None:
                return 0
            if net in values:
                return values[net]
            if net in ("1'b0", "1'h0"):
                return 0
            if net in ("1'b1", "1'h1"):
                return MASK
            driver = drivers.get(net)
            if driver is None:
                if net not in free:
                    free[net] = generator.getrandbits(WIDTH)
                result = free[net]
            elif driver[0] == "latch":
                values[net] = 0
                result = value(driver[1])
            else:
                _, code, inputs = driver
                scope = {"MASK": MASK}
                for input_name, input_net in inputs:
                    scope[input_name] = value(input_net)
                result = eval(code, scope)
            values[net] = result
            return result

        return value

    hold = {port: 0 for port in args.hold_low}
    shifting = evaluate({**hold, shift_net: 0 if shift_inverted else MASK})
    holding = evaluate({**hold, shift_net: MASK if shift_inverted else 0})

    sources = {}
    for out, name in storage_outputs.items():
        vector = shifting(out)
        sources.setdefault(vector, []).append(name)
        sources.setdefault(vector ^ MASK, []).append(name)
    port_vector = shifting(args.serial_in)
    sources.setdefault(port_vector, []).append("port:" + args.serial_in)
    sources.setdefault(port_vector ^ MASK, []).append("port:" + args.serial_in)

    successors = {}
    for name, d_net, _ in flops:
        shifted = shifting(d_net)
        found = sources.get(shifted, [])
        if len(found) != 1 or found[0] == name:
            continue
        if holding(d_net) == shifted:
            continue
        successors.setdefault(found[0], []).append(name)

    order = []
    at = "port:" + args.serial_in
    while at in successors:
        following = successors[at]
        if len(following) != 1:
            raise SystemExit(f"wbr_order: the register branches after {at} to {following}")
        at = following[0]
        if at in order:
            raise SystemExit(f"wbr_order: the register meets {at} twice")
        order.append(at)
    if not order:
        raise SystemExit(f"wbr_order: no boundary cell takes {args.serial_in} in shift")
    if args.expect is not None and len(order) != args.expect:
        raise SystemExit(f"wbr_order: the register ends after {len(order)} cells at {order[-1]}, "
                         f"not after {args.expect}")

    with open(args.out, "w") as handle:
        for name in order:
            handle.write(name + "\n")
    units = {}
    for name in order:
        unit = name.split(".", 1)[0]
        units[unit] = units.get(unit, 0) + 1
    print(f"wbr_order: {len(order)} cells from {args.serial_in}: "
          + ", ".join(f"{unit} {count}" for unit, count in units.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
