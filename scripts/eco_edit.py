#!/usr/bin/env python3
"""Functional ECO edit from two synthesized netlists, for a routed database.

We compare the base and the new synthesized netlists by register name. Every register pin,
clock-gate enable, macro input and output port whose logic differs, and every new register,
is a changed point. Its fan-in cone is copied from the new netlist into the routed netlist,
except where the routed netlist already has a net of the same logic, which is reused. The
edit is written as a Tcl script of database commands, and a summary as JSON.

Logic is compared by simulation: every register output, input port and macro output gets the
same random words in all three netlists, under five input densities (1/32 to 31/32). Two nets
with the same words in all of them are taken as equal, and a point whose cone reaches a new
register is changed whatever its words. That is a strong but not a formal
test, so the ECO's netlist is proved equal to the new synthesized netlist afterwards.
"""
import argparse
import gzip
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

WORDS = 1 << 14
MASK = (1 << WORDS) - 1
DENSITIES = ("rare", "sparse", "half", "dense", "common")
SIBLINGS = 32


def fail(message):
    sys.exit(f"eco_edit.py: {message}")


# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            cells[name] = parse_cell(body)
    return cells


def parse_cell(body):
    cell = {"pins": {}, "functions": {}, "kind": "comb"}
    if re.search(r"\bff\s*\(", body):
        cell["kind"] = "ff"
    elif re.search(r"\blatch\s*\(", body):
        cell["kind"] = "latch"
    if re.search(r"clock_gating_integrated_cell", body):
        cell["kind"] = "icg"
    if re.search(r"\bmemory\s*\(", body) or re.search(r"\bbus\s*\(", body):
        cell["kind"] = "macro"
    for match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
        pin = match.group(1)
        chunk = body[match.end():match.end() + 4000]
        direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", chunk)
        cell["pins"][pin] = direction.group(1) if direction else "input"
        function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]+)\"", chunk)
        if function:
            cell["functions"][pin] = function.group(1)
    for match in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        chunk = body[match.end():match.end() + 2000]
        direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", chunk)
        cell["pins"][match.group(1)] = direction.group(1) if direction else "input"
    return cell


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\(\s*\)", "", expression)
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "0", expression)
    try:
        code = compile(f"({expression}) & MASK", "<liberty>", "eval")
    except SyntaxError:
        fail(f"cannot read the Liberty function {text!r}")
    return code


# Netlists

def strip_escape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*)\bendmodule", text, flags=re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    instances = {}
    assigns = []
    for statement in re.split(r";\s*", body):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
            for name in re.split(r"\s*,\s*", declaration.group(5)):
                name = strip_escape(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = declaration.group(1)
                else:
                    ports[name] = declaration.group(1)
            continue
        if head in ("wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
            assigns.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            fail(f"cannot read the statement {statement[:80]!r} in {path}")
        master, name, pins = match.groups()
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", pins):
            text = pin.group(2).strip()
            if text.startswith("{") and text.endswith("}"):
                # A bus pin joined to a concatenation, most significant bit first
                bits = [bit for bit in re.split(r"\s*,\s*", text[1:-1].strip()) if bit]
                for position, bit in enumerate(bits):
                    connections[f"{pin.group(1)}[{len(bits) - 1 - position}]"] = net_name(bit)
            elif text:
                connections[pin.group(1)] = net_name(text)
        instances[strip_escape(name)] = (master, connections)
    return ports, instances, assigns


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    constant = re.match(r"\d*'b([01])$", text)
    if constant:
        return f"<const{constant.group(1)}>"
    return re.sub(r"\s+", "", text)


def register_key(name):
    return name.split("$", 1)[0]


class Design:
    def __init__(self, label, path, library):
        self.label = label
        self.ports, self.instances, assigns = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        self.registers = {}
        for name, (master, connections) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                fail(f"{label}: no Liberty cell {master} for {name}")
            for pin, net in connections.items():
                direction = cell["pins"].get(pin, cell["pins"].get(pin.split("[", 1)[0]))
                if direction is None:
                    fail(f"{label}: {master} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if cell["kind"] == "ff":
                self.registers[register_key(name)] = name

    def kind(self, name):
        return self.library[self.instances[name][0]]["kind"]


def random_words(key, density):
    digest = hashlib.blake2b(f"{key}|{density}".encode(), digest_size=16).digest()
    seed = int.from_bytes(digest, "little")
    import random
    generator = random.Random(seed)
    words = [generator.getrandbits(WORDS) for _ in range(3)]
    if density in ("rare", "common"):
        words += [generator.getrandbits(WORDS) for _ in range(2)]
    if density == "rare":
        return words[0] & words[1] & words[2] & words[3] & words[4]
    if density == "sparse":
        return words[0] & words[1] & words[2]
    if density == "dense":
        return words[0] | words[1] | words[2]
    if density == "common":
        return words[0] | words[1] | words[2] | words[3] | words[4]
    return words[0]


def leaf_key(design, net):
    """The name that gives a net its random words, or None if logic drives it."""
    if net.startswith("<const"):
        return None
    if net in design.ports and design.ports[net] == "input":
        return ("port", net)
    if net not in design.driver:
        if net in design.alias:
            return None
        return ("undriven", net)
    instance, pin = design.driver[net]
    kind = design.kind(instance)
    if kind == "ff":
        return ("register", register_key(instance), pin)
    if kind in ("latch", "icg", "macro"):
        return (kind, instance, pin)
    master = design.instances[instance][0]
    if not design.library[master]["functions"].get(pin):
        return ("opaque", instance, pin)
    return None


class Simulation:
    def __init__(self, design, density, compiled):
        self.design = design
        self.density = density
        self.compiled = compiled
        self.values = {}

    def value(self, net):
        stack = [net]
        values = self.values
        design = self.design
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current == "<const0>":
                values[current] = 0
                stack.pop()
                continue
            if current == "<const1>":
                values[current] = MASK
                stack.pop()
                continue
            if current in design.alias and current not in design.driver:
                source = design.alias[current]
                if source in values:
                    values[current] = values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            key = leaf_key(design, current)
            if key is not None:
                values[current] = 0 if key[0] == "undriven" else random_words(key, self.density)
                stack.pop()
                continue
            instance, pin = design.driver[current]
            master, connections = design.instances[instance]
            cell = design.library[master]
            pending = [connections[input_pin] for input_pin, direction in cell["pins"].items()
                       if direction == "input" and input_pin in connections
                       and connections[input_pin] not in values]
            if pending:
                stack.extend(pending)
                continue
            inputs = {input_pin: values[connections[input_pin]] if input_pin in connections else 0
                      for input_pin, direction in cell["pins"].items() if direction == "input"}
            code = self.compiled[(master, pin)]
            values[current] = eval(code, {"MASK": MASK}, {"v": inputs})
            stack.pop()
        return values[net]


class Signatures:
    def __init__(self, design, compiled):
        self.simulations = [Simulation(design, density, compiled) for density in DENSITIES]

    def of(self, net):
        return tuple(simulation.value(net) for simulation in self.simulations)


def compile_library(library):
    compiled = {}
    for master, cell in library.items():
        for pin, text in cell["functions"].items():
            if cell["kind"] == "comb":
                compiled[(master, pin)] = compile_function(text)
    return compiled


def digest(signature):
    hasher = hashlib.blake2b(digest_size=16)
    for word in signature:
        hasher.update(word.to_bytes(WORDS // 8, "little"))
    return hasher.hexdigest()


def clock_source(design, net):
    """The clock gate or port behind a clock net, through buffers and inverters."""
    seen = 0
    while seen < 64:
        seen += 1
        if net in design.ports:
            return ("port", net)
        if net not in design.driver:
            return ("undriven", net)
        instance, pin = design.driver[net]
        master, connections = design.instances[instance]
        cell = design.library[master]
        if cell["kind"] == "comb" and re.match(r"(BUF|INV|CKINV|HB)", master):
            inputs = [connections[p] for p, d in cell["pins"].items() if d == "input" and p in connections]
            if len(inputs) == 1:
                net = inputs[0]
                continue
        return ("cell", instance)
    return ("deep", net)


# The edit

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-twin", nargs=2, metavar=("PATTERN", "REPLACEMENT"),
                        default=[r"^DFFHQN(x\d+_)", r"SDFH\1"])
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--max-cells", type=int, default=1000,
                        help="stop when the edit would add more cells than this")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    compiled = compile_library(library)
    base = Design("base", args.base, library)
    new = Design("new", args.new, library)
    routed = Design("routed", args.routed, library)
    base_sig = Signatures(base, compiled)
    new_sig = Signatures(new, compiled)
    routed_sig = Signatures(routed, compiled)

    # Logic that a new register reaches, through gates only
    reached = set()
    frontier = [connections["QN"] for key, instance in new.registers.items() if key not in base.registers
                for connections in [new.instances[instance][1]]]
    while frontier:
        net = frontier.pop()
        if net in reached:
            continue
        reached.add(net)
        for load, load_pin in new.loads.get(net, []):
            if new.kind(load) == "comb":
                load_connections = new.instances[load][1]
                for pin, direction in library[new.instances[load][0]]["pins"].items():
                    if direction == "output" and pin in load_connections:
                        frontier.append(load_connections[pin])

    # Changed points of the new netlist
    changed = []
    new_registers = []
    for key, instance in sorted(new.registers.items()):
        master, connections = new.instances[instance]
        if key not in base.registers:
            new_registers.append(key)
            continue
        if key not in routed.registers:
            fail(f"register {key} is in both synthesized netlists but not in the routed one")
        base_instance = base.registers[key]
        base_connections = base.instances[base_instance][1]
        if connections["D"] in reached or new_sig.of(connections["D"]) != base_sig.of(base_connections["D"]):
            changed.append(("register", key, "D"))
        if clock_source(new, connections["CLK"]) != clock_source(base, base_connections["CLK"]):
            changed.append(("register", key, "CLK"))
    for instance, (master, connections) in sorted(new.instances.items()):
        if new.kind(instance) in ("icg", "macro", "latch"):
            if instance not in base.instances:
                fail(f"new {new.kind(instance)} {instance}: the edit adds registers and logic only")
            base_connections = base.instances[instance][1]
            for pin, net in connections.items():
                pins = library[master]["pins"]
                if pins.get(pin, pins.get(pin.split("[", 1)[0])) != "input" or pin in ("CLK",):
                    continue
                if pin not in base_connections or net in reached:
                    changed.append((new.kind(instance), instance, pin))
                elif new_sig.of(net) != base_sig.of(base_connections[pin]):
                    changed.append((new.kind(instance), instance, pin))
    for port, direction in sorted(new.ports.items()):
        if direction != "output":
            continue
        base_net = port if port in base.driver or port in base.alias else None
        if base_net is None or port in reached or new_sig.of(port) != base_sig.of(port):
            changed.append(("port", port, None))
    removed = sorted(key for key in base.registers if key not in new.registers)

    if any(point[0] == "port" for point in changed):
        fail("an output port changed; the edit handles register, gate, macro and latch pins only")

    # Nets of the routed netlist by logic, for reuse
    # Clock nets, tie cells and nets whose words are constant in any density are never reused,
    # because a rare condition (an address decode, say) can look constant in a sample.
    def constant_somewhere(signature):
        return any(word in (0, MASK) for word in signature)

    reusable = {}
    for net, (instance, pin) in routed.driver.items():
        kind = routed.kind(instance)
        master = routed.instances[instance][0]
        if kind not in ("comb", "ff") or re.match(r"(TIE|DECAP|FILL|TAP)", master):
            continue
        if any(load_pin in ("CLK", "clk") for load, load_pin in routed.loads.get(net, [])):
            continue
        signature = routed_sig.of(net)
        if not constant_somewhere(signature):
            reusable.setdefault(digest(signature), net)

    # Copy the cones
    cells = []
    nets = []
    mapping = {}
    reused = set()
    new_register_nets = {}
    for key in new_registers:
        instance = new.registers[key]
        new_register_nets[new.instances[instance][1]["QN"]] = key

    def materialize(net):
        if net in mapping:
            return mapping[net]
        if net in ("<const0>", "<const1>"):
            mapping[net] = net
            return net
        if net in new_register_nets:
            target = ("new_register", new_register_nets[net])
            mapping[net] = target
            return target
        key = leaf_key(new, net)
        if key is not None:
            if key[0] == "port":
                target = ("net", key[1])
            elif key[0] == "register":
                if key[1] not in routed.registers:
                    fail(f"register {key[1]} feeds a changed cone but is not in the routed netlist")
                routed_instance = routed.registers[key[1]]
                target = ("net", routed.instances[routed_instance][1][key[2]])
            elif key[0] in ("latch", "icg", "macro"):
                if key[1] not in routed.instances or key[2] not in routed.instances[key[1]][1]:
                    fail(f"{key[0]} {key[1]} pin {key[2]} is not in the routed netlist")
                target = ("net", routed.instances[key[1]][1][key[2]])
            else:
                fail(f"net {net} of the new netlist has no driver that the edit can follow ({key[0]})")
            mapping[net] = target
            return target
        # A net that a new register reaches has no equal in the routed netlist, whatever its
        # words say, since there the register does not exist.
        signature = new_sig.of(net)
        found = None
        if net not in reached and not constant_somewhere(signature):
            found = reusable.get(digest(signature))
        if found is not None and digest(signature) in forbidden:
            found = None
        if found is not None:
            reused.add(found)
            mapping[net] = ("net", found)
            return mapping[net]
        instance, pin = new.driver[net]
        master, connections = new.instances[instance]
        cell = library[master]
        inputs = [p for p, d in cell["pins"].items() if d == "input" and p in connections]
        if re.match(r"BUF", master) and len(inputs) == 1:
            mapping[net] = materialize(connections[inputs[0]])
            return mapping[net]
        index = len(cells)
        output = f"eco_net_{index}"
        mapping[net] = ("net", output)
        nets.append(output)
        cell_entry = {"name": f"eco_cell_{index}", "master": master, "pins": {}}
        cells.append(cell_entry)
        pins = cell_entry["pins"]
        for input_pin in inputs:
            pins[input_pin] = materialize(connections[input_pin])
        pins[pin] = ("net", output)
        for other_pin, direction in cell["pins"].items():
            if direction == "output" and other_pin != pin and other_pin in connections:
                fail(f"{master} {instance} drives two outputs in a changed cone")
        if len(cells) > args.max_cells:
            fail(f"the edit passes {args.max_cells} cells; the netlists differ too much for an ECO")
        return mapping[net]

    # The changed pins' present nets hold the old logic, which can look like the new logic
    # where the change shows only under a rare condition, so no net with their words is reused.
    forbidden = set()
    for kind, name, pin in changed:
        instance = routed.registers[name] if kind == "register" else name
        if instance in routed.instances and pin in routed.instances[instance][1]:
            forbidden.add(digest(routed_sig.of(routed.instances[instance][1][pin])))

    connections_out = []
    for kind, name, pin in changed:
        if kind == "register":
            instance = new.registers[name]
            if pin == "CLK":
                fail(f"the clock of register {name} changed; the edit keeps every register's clock")
            target = materialize(new.instances[instance][1][pin])
            connections_out.append({"instance": routed.registers[name], "pin": pin, "net": target})
        else:
            target = materialize(new.instances[name][1][pin])
            connections_out.append({"instance": name, "pin": pin, "net": target})

    registers_out = []
    for key in new_registers:
        instance = new.registers[key]
        master, connections = new.instances[instance]
        twin = re.sub(args.scan_twin[0], args.scan_twin[1], master)
        if twin == master:
            fail(f"new register {key} is a {master}, which has no scan twin")
        data = materialize(connections["D"])
        source = clock_source(new, connections["CLK"])
        # The registers of the same clock whose names share the longest start with the new one
        def shared(other):
            return len(os.path.commonprefix([key, other]))
        siblings = sorted(
            (other for other, other_instance in new.registers.items()
             if other != key and other in routed.registers
             and clock_source(new, new.instances[other_instance][1]["CLK"]) == source),
            key=lambda other: (-shared(other), other))[:SIBLINGS]
        siblings = [routed.registers[other] for other in siblings]
        if not siblings:
            fail(f"new register {key} has no register on its clock in the routed netlist")
        registers_out.append({"name": instance, "key": key, "master": twin, "data": data,
                              "clock_source": list(source), "siblings": siblings})

    def tcl_net(target):
        if target in ("<const0>", "<const1>"):
            return f"[eco_constant {target[6]}]"
        if target[0] == "new_register":
            return f"[eco_register_net {{{target[1]}}}]"
        return f"[eco_net {{{target[1]}}}]"

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_edit.py from the base, new and routed netlists\n\n")
        for net in nets:
            handle.write(f"eco_new_net {{{net}}}\n")
        for register in registers_out:
            handle.write(f"eco_new_register {{{register['name']}}} {{{register['key']}}} {register['master']}\n")
        for cell in cells:
            handle.write(f"eco_new_cell {{{cell['name']}}} {cell['master']}\n")
        for cell in cells:
            for pin, target in sorted(cell["pins"].items()):
                handle.write(f"eco_connect {{{cell['name']}}} {pin} {tcl_net(target)}\n")
        for register in registers_out:
            handle.write(f"eco_connect {{{register['name']}}} D {tcl_net(register['data'])}\n")
            handle.write(f"eco_register_siblings {{{register['name']}}} {{{' '.join('{' + s + '}' for s in register['siblings'])}}}\n")
        for connection in connections_out:
            handle.write(f"eco_reconnect {{{connection['instance']}}} {connection['pin']} {tcl_net(connection['net'])}\n")
        for key in removed:
            handle.write(f"eco_remove_register {{{base.registers[key]}}}\n")

    summary = {
        "changed_points": [list(point) for point in changed],
        "new_registers": [register["key"] for register in registers_out],
        "removed_registers": removed,
        "new_cells": len(cells),
        "new_cells_by_master": dict(sorted(defaultdict(int, {}).items())),
        "reused_nets": len(reused),
        "new_nets": len(nets),
    }
    by_master = defaultdict(int)
    for cell in cells:
        by_master[cell["master"]] += 1
    summary["new_cells_by_master"] = dict(sorted(by_master.items()))
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    print(f"eco_edit: {len(changed)} changed points, {len(registers_out)} new registers, "
          f"{len(removed)} removed registers, {len(cells)} new cells, {len(reused)} nets reused")


if __name__ == "__main__":
    main()
