#!/usr/bin/env python3
"""IEEE 1450.6 CTL view of the TAP, the IEEE 1500 wrapper and the scan chains of the final layout."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wbr_order import read_liberty, read_netlist  # noqa: E402

CHAINS = 16

# Ports that have no boundary cell
TEST_PORTS = {"clk", "rst_n", "pclk", "presetn", "tck", "trst_n", "tms", "tdi", "tdo",
              "test_mode", "scan_en", "scan_in", "scan_out"}

# TAP instructions that reach the wrapper (vaf_tap), and the wrapper instructions (vaf_wrapper)
IR_CODES = {"WIR": 0x3, "WDR": 0x4}
WRAPPER_CODES = {"WS_BYPASS": 0, "WS_INTEST": 1, "WS_EXTEST": 2, "WP_INTEST": 3, "WP_EXTEST": 4}

# The safe value of an output is its reset value: 0, except for the fixed AR fields, which keep
# their legal encoding. The return data and the read address are not reset.
FIXED_OUTPUTS = {"l2_arlen": 0, "l2_arsize": 5, "l2_arburst": 1, "l2_arcache": 3, "l2_arprot": 2}
UNRESET_OUTPUTS = {"ret_data", "l2_araddr"}

TREE_CLOCKS = {"u_core_switch": "clk", "u_apb_switch": "pclk"}


class Netlist:
    def __init__(self, path, liberty):
        self.cells = read_liberty(liberty)
        self.instances, assigns = read_netlist(path)
        self.by_name = {}
        self.driver = {}
        self.readers = defaultdict(list)
        for index, (master, name, pins) in enumerate(self.instances):
            self.by_name[name] = index
            cell = self.cells.get(master)
            if cell is None:
                raise SystemExit(f"write_ctl: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                direction = cell["pins"].get(pin, ["", ""])[0]
                if direction == "output":
                    self.driver[net] = (index, pin)
                elif direction == "input":
                    self.readers[net].append((index, pin))
        for target, source in assigns:
            self.readers[source].append((None, target))
            self.driver[target] = (None, source)
        self.ports = read_ports(path)
        self.clock_roots = {}

    def master(self, index):
        return self.instances[index][0]

    def name(self, index):
        return self.instances[index][1]

    def pin(self, index, pin):
        return self.instances[index][2].get(pin)

    def is_storage(self, index):
        return self.cells[self.master(index)]["storage"]


def read_ports(path):
    """Port bits of the top module as {name: direction}, in declaration order."""
    ports = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|endmodule)\b", line):
                break
    return ports


def is_repeater(master):
    return re.match(r"(BUF|INV|HB)", master) is not None


def is_chain_repeater(master):
    """Buffers, inverters and delay cells that timing repair may put on a chain, the clock
    inverters (CKINVDC) among them."""
    return re.match(r"(CK)?(BUF|INV|HB)", master) is not None


def inverts(master):
    return re.match(r"(CK)?INV", master) is not None


def clock_of(netlist, index):
    """Clock pin of the tree that reaches a register: clk, pclk or a port."""
    cache = netlist.clock_roots
    net = netlist.pin(index, "CLK")
    seen = []
    while net not in cache:
        seen.append(net)
        if net in netlist.ports:
            cache[net] = net
            break
        driver = netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f"write_ctl: clock net {net} of {netlist.name(index)} has no driver")
        source, pin = driver
        if source is None:
            net = pin
            continue
        master = netlist.master(source)
        if master.startswith("ICG"):
            net = netlist.pin(source, "CLK")
        elif is_repeater(master):
            net = netlist.pin(source, "A")
        else:
            unit = netlist.name(source).split(".", 1)[0]
            if unit not in TREE_CLOCKS:
                raise SystemExit(f"write_ctl: clock of {netlist.name(index)} comes from {netlist.name(source)}")
            cache[net] = TREE_CLOCKS[unit]
            break
    for net_seen in seen:
        cache[net_seen] = cache[net]
    return cache[net]


def chain_successors(netlist, net):
    """Scan inputs, stitching latches and scan_out gates that a chain net reaches through
    repeaters, each with the number of inverters passed on the way (0 or 1)."""
    found = []
    stack = [(net, 0)]
    visited = set()
    while stack:
        net, inverted = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        for index, pin in netlist.readers.get(net, []):
            if index is None:
                stack.append((pin, inverted))
                continue
            master = netlist.master(index)
            name = netlist.name(index)
            if master.startswith("SDFH") and pin == "SI":
                found.append((index, inverted))
            elif name.startswith("scan_lockup_") and pin == "D":
                found.append((index, inverted))
            elif name.startswith("scan_out_gate_") and pin == "A":
                found.append((index, inverted))
            elif is_chain_repeater(master) and pin == "A":
                stack.append((netlist.pin(index, "Y"), inverted ^ inverts(master)))
    return found


def output_port(netlist, net):
    """Port that a net reaches through repeaters, and the inverters passed (0 or 1)."""
    stack = [(net, 0)]
    while stack:
        net, inverted = stack.pop()
        if net in netlist.ports:
            return net, inverted
        for index, pin in netlist.readers.get(net, []):
            if index is None:
                stack.append((pin, inverted))
            elif is_chain_repeater(netlist.master(index)) and pin == "A":
                stack.append((netlist.pin(index, "Y"), inverted ^ inverts(netlist.master(index))))
    return None, 0


def trace_chain(netlist, chain):
    """The chain's flops from scan_in to scan_out, and its inversion: 1 when scan_out shows the
    bit that entered at scan_in inverted. Each SDFH flop inverts (it has only QN), and so does
    each inverter on the way; lockup latches and the scan_out gate do not."""
    flops = []
    inversion = 0
    net = f"scan_in[{chain}]"
    while True:
        following = chain_successors(netlist, net)
        if len(following) != 1:
            names = [netlist.name(index) for index, _ in following]
            raise SystemExit(f"write_ctl: chain {chain} goes on from net {net} to {len(following)} places {names[:4]}")
        index, inverted = following[0]
        inversion ^= inverted
        name = netlist.name(index)
        if name.startswith("scan_out_gate_"):
            port, inverted = output_port(netlist, netlist.pin(index, "Y"))
            if port != f"scan_out[{chain}]":
                raise SystemExit(f"write_ctl: chain {chain} ends at {port}")
            return flops, inversion ^ inverted
        if name.startswith("scan_lockup_"):
            net = netlist.pin(index, "Q")
        else:
            if index in flops:
                raise SystemExit(f"write_ctl: chain {chain} meets {name} twice")
            flops.append(index)
            inversion ^= 1
            net = netlist.pin(index, "QN")


def cone(netlist, start, forward, depth):
    """Registers within depth logic levels of a net, repeaters not counted."""
    found = set()
    frontier = [(start, 0)]
    visited = set()
    while frontier:
        net, level = frontier.pop()
        if (net, level) in visited or net is None:
            continue
        visited.add((net, level))
        if forward:
            for index, pin in netlist.readers.get(net, []):
                if index is None:
                    frontier.append((pin, level))
                elif netlist.is_storage(index):
                    found.add(index)
                elif level < depth or is_repeater(netlist.master(index)):
                    step = 0 if is_repeater(netlist.master(index)) else 1
                    for out_pin, (direction, _) in netlist.cells[netlist.master(index)]["pins"].items():
                        if direction == "output" and netlist.pin(index, out_pin):
                            frontier.append((netlist.pin(index, out_pin), level + step))
        else:
            driver = netlist.driver.get(net)
            if driver is None:
                continue
            index, pin = driver
            if index is None:
                frontier.append((pin, level))
            elif netlist.is_storage(index):
                found.add(index)
            elif level < depth or is_repeater(netlist.master(index)):
                step = 0 if is_repeater(netlist.master(index)) else 1
                for in_pin, (direction, _) in netlist.cells[netlist.master(index)]["pins"].items():
                    if direction == "input" and netlist.pin(index, in_pin):
                        frontier.append((netlist.pin(index, in_pin), level + step))
    return found


def def_pin_order(path, names):
    """Boundary ports in pin order: the south edge from west to east, then the west edge from south to north."""
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise SystemExit(f"write_ctl: no DIEAREA in {path}")
    x_low, y_low, x_high, y_high = map(int, die.groups())
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"write_ctl: no PINS section in {path}")
    places = {}
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if place:
            places[name] = tuple(map(int, place.groups()))
    south, west = [], []
    for name in names:
        if name not in places:
            raise SystemExit(f"write_ctl: port {name} is not placed in {path}")
        x, y = places[name]
        if y - y_low <= min(x - x_low, x_high - x, y_high - y):
            south.append((x, name))
        elif x - x_low <= min(x_high - x, y_high - y):
            west.append((y, name))
        else:
            raise SystemExit(f"write_ctl: boundary port {name} at ({x}, {y}) is on neither the south nor the west edge")
    return [name for _, name in sorted(south)] + [name for _, name in sorted(west)]


def quoted(name):
    return '"' + name + '"'


def bits(value, width):
    return format(value, f"0{width}b")


def bus_name(port):
    return port.split("[", 1)[0]


def bus_bit(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else 0


def safe_value(port):
    if bus_name(port) in FIXED_OUTPUTS:
        return (FIXED_OUTPUTS[bus_name(port)] >> bus_bit(port)) & 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--wbr-order", required=True, help="boundary cells from tdi, as wbr_order.py traces them")
    parser.add_argument("--chains-order", required=True, help="the chain list of the clock tree stage, checked against the netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.liberty)

    # Boundary register
    with open(args.wbr_order) as handle:
        boundary_names = [line.strip() for line in handle if line.strip()]
    boundary = []
    for name in boundary_names:
        if name not in netlist.by_name:
            raise SystemExit(f"write_ctl: boundary cell {name} is not in the netlist")
        boundary.append(netlist.by_name[name])

    # Scan chains
    chains = []
    for chain in range(CHAINS):
        flops, inversion = trace_chain(netlist, chain)
        clocks = sorted({clock_of(netlist, index) for index in flops})
        chains.append({"flops": flops, "clocks": clocks, "inversion": inversion})
    half = (len(boundary) + 1) // 2
    segments = [boundary[:half], boundary[half:]]
    for chain, segment in enumerate(segments):
        if chains[chain]["flops"][:len(segment)] != segment:
            raise SystemExit(f"write_ctl: chain {chain} does not begin with its {len(segment)} boundary cells")
    stitched = defaultdict(list)
    with open(args.chains_order) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and not line.startswith("#") and fields[2] == "flop":
                stitched[int(fields[0])].append(fields[3])
    for chain in range(CHAINS):
        names = [netlist.name(index) for index in chains[chain]["flops"]]
        if stitched[chain] != names:
            raise SystemExit(f"write_ctl: chain {chain} of the netlist differs from {args.chains_order}")

    # Ports of the boundary cells, checked through the logic
    boundary_ports = [name for name in netlist.ports if bus_name(name) not in TEST_PORTS]
    ports = def_pin_order(args.def_file, boundary_ports)
    if len(ports) != len(boundary):
        raise SystemExit(f"write_ctl: {len(ports)} boundary ports for {len(boundary)} boundary cells")
    cells = []
    for position, (port, index) in enumerate(zip(ports, boundary)):
        direction = netlist.ports[port]
        reach = cone(netlist, port, forward=direction == "input", depth=3)
        if index not in reach:
            raise SystemExit(f"write_ctl: boundary cell {position} ({netlist.name(index)}) is not within "
                             f"three logic levels of port {port}")
        name = netlist.name(index)
        dedicated = re.search(r"\.boundary\b", name) is not None
        reset_value = "X" if bus_name(port) in UNRESET_OUTPUTS else str(safe_value(port))
        cells.append({
            "name": name, "port": port, "direction": direction,
            "kind": "Dedicated" if dedicated else "Shared",
            "clock": clock_of(netlist, index), "safe": safe_value(port), "reset": reset_value,
        })

    # Instruction and bypass registers
    def register(prefix):
        found = []
        for name, index in netlist.by_name.items():
            match = re.match(re.escape(prefix) + r"(?:\[(\d+)\])?\$", name)
            if match and netlist.is_storage(index):
                found.append((int(match.group(1) or 0), name))
        if not found:
            raise SystemExit(f"write_ctl: no register {prefix} in the netlist")
        return [name for _, name in sorted(found, reverse=True)]

    ir_cells = register("u_tap.ir_shift")
    wir_cells = register("u_wrapper.wir_shift")
    wby_cells = register("u_wrapper.wby")
    if len(ir_cells) != 4:
        raise SystemExit(f"write_ctl: {len(ir_cells)} instruction register bits, the TAP has 4")
    if max(WRAPPER_CODES.values()) >= 1 << len(wir_cells):
        raise SystemExit(f"write_ctl: {len(wir_cells)} WIR bits cannot hold the wrapper instructions")

    write(args, netlist, cells, chains, ir_cells, wir_cells, wby_cells)
    print(f"write_ctl: WIR {len(wir_cells)} bits, WBR {len(cells)} cells, chains "
          + " ".join(str(len(chain['flops'])) for chain in chains))
    return 0


MODES = [
    # name, test mode, test_mode, scan_en in shift, registers, data between tdi and tdo
    ("WS_BYPASS", "Bypass", 0, 0, "tap wrapper", "Bypass"),
    ("WS_INTEST", "InternalTest", 0, 0, "tap wrapper", "Boundary"),
    ("WS_EXTEST", "ExternalTest", 0, 0, "tap wrapper", "Boundary"),
    ("WP_INTEST", "InternalTest", 1, 1, "tap wrapper internal", None),
    ("WP_EXTEST", "ExternalTest", 1, 1, "tap wrapper internal", None),
]

NOTES = {
    "WS_BYPASS": ["WBY is the data register under WDR. WIR codes 5 to 7 act as WS_BYPASS."],
    "WS_INTEST": ["TCK reaches the core and APB trees in Capture-DR and Shift-DR only.",
                  "clk and pclk must run until the clock switches have taken TCK."],
    "WS_EXTEST": ["TCK reaches the core and APB trees in Capture-DR and Shift-DR only.",
                  "clk and pclk must run until the clock switches have taken TCK.",
                  "rst_n must be high. Under a core reset the cells of ret_last, ret_lane_mask,",
                  "ret_error, ret_data, l2_araddr and l2_arid load from the core at Capture-DR",
                  "instead of holding."],
    "WP_INTEST": ["The WBR is loaded through chain_0 and chain_1 together with the core chains.",
                  "tck is pulsed with clk and pclk in shift, because chain_1 holds WBY and the WIR shift",
                  "stage, and tms stays low so that the TAP rests in Run-Test/Idle.",
                  "rst_n and presetn are low while scan_en is high and high for the capture. The reset",
                  "and APB synchronizer stages are not scanned, and with the resets high in shift they",
                  "would take chain data and leave the capture unknown."],
    "WP_EXTEST": ["The WBR is loaded through chain_0 and chain_1.",
                  "tck is pulsed with clk and pclk in shift, because chain_1 holds WBY and the WIR shift",
                  "stage, and tms stays low so that the TAP rests in Run-Test/Idle."],
}


def write(args, netlist, cells, chains, ir_cells, wir_cells, wby_cells):
    half = (len(cells) + 1) // 2
    lines = []
    add = lines.append

    add("STIL 1.0 { CTL 2005; }")
    add("")
    add("Header {")
    add('  Title "Maritsa-VAF test access: TAP, IEEE 1500 wrapper and scan chains";')
    add(f'  Source "Generated by scripts/write_ctl.py from the final netlist {os.path.basename(args.netlist)} '
        f'and DEF {os.path.basename(args.def_file)}. Do not edit.";')
    add("  Ann {* Instruction codes are written with the bit shifted in last on the left. *}")
    add("  Ann {* ScanCells run from ScanIn to ScanOut, so WBR cell 0 is next to tdi. *}")
    add("}")
    add("")
    add("UserKeywords TapInstruction WrapperCells CellKind CellClock CaptureInTest CaptureExTest CoreResetValue;")
    add("")

    add("Signals {")
    for port, direction in netlist.ports.items():
        add(f"  {quoted(port)} {'In' if direction == 'input' else 'Out'};")
    add("}")
    add("")

    def scan_chain(name, length, scan_in, scan_out, clocks, cell_names=(), statements=()):
        add(f"  ScanChain {quoted(name)} {{")
        add(f"    ScanLength {length};")
        add(f"    ScanIn {quoted(scan_in)};")
        add(f"    ScanOut {quoted(scan_out)};")
        for statement in statements:
            add(f"    {statement}")
        add(f"    ScanMasterClock {' '.join(quoted(clock) for clock in clocks)};")
        if cell_names:
            add("    ScanCells")
            for cell in cell_names:
                add(f"      {quoted(cell)}")
            add("    ;")
        add("  }")

    # Registers
    add("ScanStructures tap {")
    scan_chain("IR", len(ir_cells), "tdi", "tdo", ["tck"], ir_cells)
    add("}")
    add("")
    add("ScanStructures wrapper {")
    scan_chain("WIR", len(wir_cells), "tdi", "tdo", ["tck"], wir_cells)
    scan_chain("WBY", len(wby_cells), "tdi", "tdo", ["tck"], wby_cells)
    scan_chain("WBR", len(cells), "tdi", "tdo", ["tck"], [cell["name"] for cell in cells])
    add("}")
    add("")
    add("ScanStructures internal {")
    for chain, info in enumerate(chains):
        length = len(info["flops"])
        statements = [f"ScanInversion {info['inversion']};", 'ScanEnable "scan_en";']
        if chain == 0:
            statements.append(f'WrapperCells "WBR" 0..{half - 1};')
        elif chain == 1:
            statements.append(f'WrapperCells "WBR" {half}..{len(cells) - 1};')
        scan_chain(f"chain_{chain}", length, f"scan_in[{chain}]", f"scan_out[{chain}]", info["clocks"],
                   statements=statements)
    add("}")
    add("")

    # Signals and boundary cells in every mode
    add("Environment maritsa_vaf {")
    add("  CTLMode {")
    add("    Internal {")
    add('      "tck" { DataType TestControl ScanMasterClock; }')
    add('      "tms" { DataType TestControl; }')
    add('      "tdi" { DataType TestData ScanDataIn; }')
    add('      "tdo" { DataType TestData ScanDataOut; }')
    add('      "trst_n" { DataType TestControl Reset { ActiveState ForceDown; } }')
    add('      "clk" { DataType MasterClock; }')
    add('      "pclk" { DataType MasterClock; }')
    add('      "rst_n" { DataType Reset { ActiveState ForceDown; } }')
    add('      "presetn" { DataType Reset { ActiveState ForceDown; } }')
    for chain in range(len(chains)):
        add(f'      "scan_in[{chain}]" {{ DataType ScanDataIn {{ ScanDataType Internal; }} }}')
        add(f'      "scan_out[{chain}]" {{ DataType ScanDataOut {{ ScanDataType Internal; }} }}')
    for cell in cells:
        state = "ForceUp" if cell["safe"] else "ForceDown"
        add(f"      {quoted(cell['port'])} {{")
        add("        DataType Functional;")
        add("        Wrapper IEEE1500;")
        if cell["direction"] == "input":
            add(f"        IsConnected In {{ StateElement Scan {quoted(cell['name'])}; }}")
        else:
            add(f"        IsConnected Out {{ StateElement Scan {quoted(cell['name'])}; }}")
        add(f"        CellKind {cell['kind']};")
        add(f"        CellClock {quoted(cell['clock'])};")

        # Input cells, shared ones too, hold in the inward capture and take their pin in the
        # outward one (From the Core Wrapper Concept to the DC and Tessent Flow, sections 2.1
        # and 2.2, and the forum discussion on shared wrapper cell capture).
        if cell["direction"] == "input":
            add("        CaptureInTest Hold;")
            add("        CaptureExTest Pin;")
        else:
            add("        CaptureInTest Core;")
            add("        CaptureExTest Hold;")
            add(f"        CoreResetValue {cell['reset']};")
        add(f"        SafeState {state};")
        add("      }")
    add("    }")
    add("  }")

    # Test modes
    for name, kind, test_mode, shift_enable, registers, data in MODES:
        add("")
        add(f"  CTLMode {name} {{")
        add(f"    TestMode {kind};")
        add(f"    TestModeForWrapper {name} {bits(WRAPPER_CODES[name], len(wir_cells))};")
        add(f"    TapInstruction WIR {bits(IR_CODES['WIR'], len(ir_cells))};")
        if name.startswith("WS"):
            add(f"    TapInstruction WDR {bits(IR_CODES['WDR'], len(ir_cells))};")
        add(f"    DomainReferences {{ ScanStructures {registers}; }}")
        for note in NOTES[name]:
            add(f"    Ann {{* {note} *}}")
        add("    Internal {")
        add(f'      "test_mode" {{ DataType TestMode {{ ActiveState {"ForceUp" if test_mode else "ForceDown"}; }} }}')
        if shift_enable:
            add('      "scan_en" { DataType ScanEnable { ActiveState ForceUp; } }')
            add('      "tck" { DataType TestControl ScanMasterClock; }')
            add('      "tms" { DataType Constant { ActiveState ForceDown; } }')
            add('      "clk" { DataType ScanMasterClock MasterClock; }')
            add('      "pclk" { DataType ScanMasterClock MasterClock; }')
        else:
            add('      "scan_en" { DataType Constant { ActiveState ForceDown; } }')
        if data:
            add(f'      "tdi" {{ DataType TestData ScanDataIn {{ ScanDataType {data}; }} }}')
            add(f'      "tdo" {{ DataType TestData ScanDataOut {{ ScanDataType {data}; }} }}')
        if name == "WS_EXTEST":
            add('      "rst_n" { DataType Constant { ActiveState ForceUp; } }')
        elif name == "WP_INTEST":
            add('      "rst_n" { DataType TestControl Reset; }')
            add('      "presetn" { DataType TestControl Reset; }')
        elif shift_enable:
            add('      "rst_n" { DataType Constant { ActiveState ForceUp; } }')
            add('      "presetn" { DataType Constant { ActiveState ForceUp; } }')
        add("    }")
        add("  }")
    add("}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
