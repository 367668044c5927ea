#!/usr/bin/env python3
"""Reads the CTL view of the wrapper and writes the include file of the wrapper testbench."""

import argparse
import os
import re
import sys

TOKEN = re.compile(r'\s+|//[^\n]*|/\*.*?\*/|\{\*.*?\*\}|"[^"]*"|[{};]|[^\s{};"]+', re.S)


class Block:
    def __init__(self, words):
        self.words = words
        self.statements = []
        self.blocks = []

    def find(self, *words):
        return [block for block in self.blocks if block.words == list(words)]

    def one(self, *words):
        found = self.find(*words)
        if len(found) != 1:
            fail(f"{len(found)} blocks '{' '.join(words)}' in '{' '.join(self.words)}', expected 1")
        return found[0]

    def statement(self, keyword):
        found = [words for words in self.statements if words[0] == keyword]
        if len(found) != 1:
            fail(f"{len(found)} statements {keyword} in '{' '.join(self.words)}', expected 1")
        return found[0][1:]


def fail(message):
    raise SystemExit(f"read_ctl: {message}")


def parse(text):
    root = Block([])
    stack = [root]
    words = []
    for token in TOKEN.findall(text):
        if token.startswith("{*"):
            if words == ["Ann"]:
                words = []
            continue
        if token.isspace() or token.startswith(("//", "/*")):
            continue
        if token == "{":
            block = Block(words)
            stack[-1].blocks.append(block)
            stack.append(block)
            words = []
        elif token == "}":
            if words:
                fail(f"statement '{' '.join(words)}' lacks its semicolon")
            stack.pop()
            if not stack:
                fail("unbalanced braces")
        elif token == ";":
            if words:
                stack[-1].statements.append(words)
            words = []
        else:
            words.append(token.strip('"'))
    if len(stack) != 1 or words:
        fail("the file ends inside a block")
    return root


def scan_chain(root, structures, name):
    chain = root.one("ScanStructures", structures).one("ScanChain", name)
    length = int(chain.statement("ScanLength")[0])
    cells = [words[1:] for words in chain.statements if words[0] == "ScanCells"]
    cells = cells[0] if cells else []
    if cells and len(cells) != length:
        fail(f"{name} has {len(cells)} cells but ScanLength {length}")
    return length, cells


def signal_level(mode, signal):
    for block in mode.one("Internal").blocks:
        if block.words == [signal]:
            for data_type in block.blocks:
                for words in data_type.statements:
                    if words[0] == "ActiveState":
                        return data_type.words[1], 1 if words[1] == "ForceUp" else 0
    return None, None


def vector(values):
    return f"{len(values)}'b" + "".join(str(value) for value in reversed(values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ctl", required=True)
    parser.add_argument("--out", required=True, help="folder of the include files")
    parser.add_argument("--swap-cells", nargs=2, type=int, metavar="POSITION",
                        help="exchange two WBR cells in the description, to see the testbench fail")
    args = parser.parse_args()

    with open(args.ctl) as handle:
        text = handle.read()
    if not text.startswith("STIL 1.0"):
        fail(f"{args.ctl} is no STIL file")
    root = parse(text)

    directions = {words[0]: words[1] for words in root.one("Signals").statements}
    ir_length, _ = scan_chain(root, "tap", "IR")
    wir_length, _ = scan_chain(root, "wrapper", "WIR")
    wby_length, _ = scan_chain(root, "wrapper", "WBY")
    wbr_length, wbr_cells = scan_chain(root, "wrapper", "WBR")
    if not wbr_cells:
        fail("the WBR lists no cells")
    if args.swap_cells:
        first, second = args.swap_cells
        wbr_cells[first], wbr_cells[second] = wbr_cells[second], wbr_cells[first]
    position = {name: index for index, name in enumerate(wbr_cells)}
    if len(position) != wbr_length:
        fail("a WBR cell is listed twice")

    # Boundary cells
    environment = [block for block in root.blocks if block.words[:1] == ["Environment"]]
    if len(environment) != 1:
        fail("no single Environment block")
    environment = environment[0]
    common = environment.one("CTLMode")
    cells = [None] * wbr_length
    for block in common.one("Internal").blocks:
        port = block.words[0]
        connected = [inner for inner in block.blocks if inner.words[:1] == ["IsConnected"]]
        if not connected:
            continue
        side = connected[0].words[1]
        element = connected[0].statement("StateElement")
        if element[0] != "Scan" or element[1] not in position:
            fail(f"port {port} connects to {element}, which is no WBR cell")
        index = position[element[1]]
        if cells[index] is not None:
            fail(f"WBR cell {index} serves {cells[index]['port']} and {port}")
        attributes = {words[0]: words[1:] for words in block.statements}
        expected_side = {"In": "In", "Out": "Out"}.get(directions.get(port))
        if side != expected_side:
            fail(f"port {port} is {directions.get(port)} but connects {side}")
        cells[index] = {
            "port": port,
            "output": side == "Out",
            "intest": attributes["CaptureInTest"][0],
            "extest": attributes["CaptureExTest"][0],
            "reset": attributes.get("CoreResetValue", ["X"])[0],
            "safe": 1 if attributes["SafeState"][0] == "ForceUp" else 0,
        }
    missing = [index for index, cell in enumerate(cells) if cell is None]
    if missing:
        fail(f"{len(missing)} WBR cells have no port, the first is {missing[0]}")

    # Modes
    modes = {}
    for name in ("WS_BYPASS", "WS_INTEST", "WS_EXTEST"):
        mode = environment.one("CTLMode", name)
        code = mode.statement("TestModeForWrapper")
        if code[0] != name or len(code[1]) != wir_length:
            fail(f"{name} has the wrapper code {code}")
        instructions = {words[1]: words[2] for words in mode.statements if words[0] == "TapInstruction"}
        for register in ("WIR", "WDR"):
            if len(instructions.get(register, "")) != ir_length:
                fail(f"{name} has no {ir_length}-bit TAP instruction {register}")
        test_type, test_mode = signal_level(mode, "test_mode")
        scan_type, scan_enable = signal_level(mode, "scan_en")
        if test_mode is None or scan_type != "Constant":
            fail(f"{name} does not hold test_mode and scan_en")
        modes[name] = {"code": code[1], "ir": instructions, "test_mode": test_mode, "scan_en": scan_enable}
    for name in modes:
        if modes[name]["ir"] != modes["WS_BYPASS"]["ir"]:
            fail(f"{name} uses other TAP instructions than WS_BYPASS")

    # WP_EXTEST and the chains that carry the WBR
    parallel = environment.one("CTLMode", "WP_EXTEST")
    parallel_code = parallel.statement("TestModeForWrapper")
    if parallel_code[0] != "WP_EXTEST" or len(parallel_code[1]) != wir_length:
        fail(f"WP_EXTEST has the wrapper code {parallel_code}")
    _, parallel_test_mode = signal_level(parallel, "test_mode")
    enable_type, shift_level = signal_level(parallel, "scan_en")
    if parallel_test_mode is None or enable_type != "ScanEnable":
        fail("WP_EXTEST does not set test_mode and the scan enable")
    held = {signal: signal_level(parallel, signal) for signal in ("rst_n", "presetn")}
    inward = environment.one("CTLMode", "WP_INTEST")
    inward_code = inward.statement("TestModeForWrapper")
    if inward_code[0] != "WP_INTEST" or len(inward_code[1]) != wir_length:
        fail(f"WP_INTEST has the wrapper code {inward_code}")
    _, inward_test_mode = signal_level(inward, "test_mode")
    inward_enable, inward_shift = signal_level(inward, "scan_en")
    if inward_test_mode != 1 or inward_enable != "ScanEnable" or inward_shift != shift_level:
        fail("WP_INTEST does not set test_mode and the scan enable as WP_EXTEST does")
    chain_of = [None] * wbr_length
    place_of = [None] * wbr_length
    chain_lengths = {}
    shift_clocks = set()
    for chain in root.one("ScanStructures", "internal").blocks:
        scan_in = re.fullmatch(r"scan_in\[(\d+)\]", chain.statement("ScanIn")[0])
        if not scan_in:
            fail(f"{chain.words[1]} starts at {chain.statement('ScanIn')[0]}")
        port = int(scan_in.group(1))
        length = int(chain.statement("ScanLength")[0])
        chain_lengths[port] = length
        if int(chain.statement("ScanInversion")[0]) != length % 2:
            fail(f"{chain.words[1]} of {length} flops must have ScanInversion {length % 2}")
        ranges = [words for words in chain.statements if words[0] == "WrapperCells"]
        if ranges:
            first, last = (int(value) for value in ranges[0][2].split(".."))
            for index in range(first, last + 1):
                chain_of[index] = port
                place_of[index] = index - first
            shift_clocks.update(chain.statement("ScanMasterClock"))
    if sorted(chain_lengths) != list(range(len(chain_lengths))):
        fail(f"the chains start at scan_in {sorted(chain_lengths)}")
    if None in chain_of:
        fail(f"WBR cell {chain_of.index(None)} is in no chain")

    # Include file
    ir = modes["WS_BYPASS"]["ir"]
    lines = [f"// Written by tests/wrapper_sim/read_ctl.py from {args.ctl}"]
    if args.swap_cells:
        lines.append(f"// WBR cells {args.swap_cells[0]} and {args.swap_cells[1]} exchanged")
    lines += [
        f"localparam int IR_LENGTH = {ir_length};",
        f"localparam bit [IR_LENGTH-1:0] IR_WIR = {ir_length}'b{ir['WIR']};",
        f"localparam bit [IR_LENGTH-1:0] IR_WDR = {ir_length}'b{ir['WDR']};",
        f"localparam int WIR_LENGTH = {wir_length};",
        f"localparam int WBY_LENGTH = {wby_length};",
        f"localparam int WBR_LENGTH = {wbr_length};",
    ]
    for name, mode in modes.items():
        lines.append(f"localparam bit [WIR_LENGTH-1:0] {name} = {wir_length}'b{mode['code']};")
        lines.append(f"localparam bit {name}_TEST_MODE = 1'b{mode['test_mode']};")
        lines.append(f"localparam bit {name}_SCAN_EN = 1'b{mode['scan_en']};")
    lines += [
        f"localparam bit [WIR_LENGTH-1:0] WP_EXTEST = {wir_length}'b{parallel_code[1]};",
        f"localparam bit WP_EXTEST_TEST_MODE = 1'b{parallel_test_mode};",
        f"localparam bit WP_EXTEST_SHIFT = 1'b{shift_level};",
    ]
    lines.append(f"localparam bit [WIR_LENGTH-1:0] WP_INTEST = {wir_length}'b{inward_code[1]};")
    for signal, (kind, level) in held.items():
        if kind != "Constant":
            fail(f"WP_EXTEST does not hold {signal}")
        lines.append(f"localparam bit WP_EXTEST_{signal.upper()} = 1'b{level};")
    for clock in ("clk", "pclk", "tck"):
        lines.append(f"localparam bit WP_SHIFT_{clock.upper()} = 1'b{int(clock in shift_clocks)};")
    lines += [
        f"localparam int CHAINS = {len(chain_lengths)};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(chain_lengths[port]) for port in sorted(chain_lengths))}}};",
        f"localparam int CELL_CHAIN [WBR_LENGTH] = '{{{', '.join(str(value) for value in chain_of)}}};",
        f"localparam int CELL_PLACE [WBR_LENGTH] = '{{{', '.join(str(value) for value in place_of)}}};",
        f"localparam bit [WBR_LENGTH-1:0] CELL_OUTPUT = {vector([int(cell['output']) for cell in cells])};",
        f"localparam bit [WBR_LENGTH-1:0] INTEST_HOLD = {vector([int(cell['intest'] == 'Hold') for cell in cells])};",
        f"localparam bit [WBR_LENGTH-1:0] EXTEST_PIN = {vector([int(cell['extest'] == 'Pin') for cell in cells])};",
        f"localparam bit [WBR_LENGTH-1:0] RESET_KNOWN = {vector([int(cell['reset'] in ('0', '1')) for cell in cells])};",
        f"localparam bit [WBR_LENGTH-1:0] RESET_VALUE = {vector([int(cell['reset'] == '1') for cell in cells])};",
        f"localparam bit [WBR_LENGTH-1:0] SAFE_VALUE = {vector([cell['safe'] for cell in cells])};",
    ]
    with open(os.path.join(args.out, "wrapper_map.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Pins of the cells
    lines = lines[:1]
    for index, cell in enumerate(cells):
        if not cell["output"]:
            lines.append(f"assign {cell['port']} = drive[{index}];")
        lines.append(f"assign seen[{index}] = {cell['port']};")
    with open(os.path.join(args.out, "wrapper_pins.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    # Place of each cell in the chains, for the WP_INTEST results
    with open(os.path.join(args.out, "wbr_cells.tsv"), "w") as handle:
        handle.write("# cell\tport\tdirection\tchain\tposition\n")
        for index, cell in enumerate(cells):
            direction = "out" if cell["output"] else "in"
            handle.write(f"{index}\t{cell['port']}\t{direction}\t{chain_of[index]}\t{place_of[index]}\n")
    print(f"read_ctl: IR {ir_length}, WIR {wir_length}, WBY {wby_length}, WBR {wbr_length} cells, "
          + ", ".join(f"{name} {mode['code']}" for name, mode in modes.items())
          + f", WP_EXTEST {parallel_code[1]}, WP_INTEST {inward_code[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
