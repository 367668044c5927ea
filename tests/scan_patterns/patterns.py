#!/usr/bin/env python3
"""Load, capture and unload patterns through the scan chains, with their expected unload from the RTL."""

import argparse
import fnmatch
import random
import re
import sys
from pathlib import Path

CHAINS = 16
SEQUENTIAL_MASTER = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_MASTER = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
LOCKUP_MASTER = re.compile(r"^DLL\w*_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

# A register bit as synthesis names it: the RTL path of the bit and the kind of flop after $
REGISTER_NAME = re.compile(
    r"^(?P<path>(?:[A-Za-z_]\w*(?:\[\d+\])*\.)*[A-Za-z_]\w*(?:\[\d+\])*)\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_$")

# Inputs file: one hex value a line, in this order, shared by both testbenches
INPUTS = [
    ("capture_pclk", 1), ("capture_rst_n", 1), ("capture_presetn", 1),
    ("req_valid", 1), ("req_stream", 3), ("req_lane_mask", 8), ("req_index", 256),
    ("ret_ready", 1), ("l2_arready", 1), ("l2_rvalid", 1), ("l2_rdata", 256), ("l2_rid", 8),
    ("l2_rresp", 2), ("l2_rlast", 1), ("apb_psel", 1), ("apb_penable", 1), ("apb_pwrite", 1),
    ("apb_paddr", 12), ("apb_pwdata", 32), ("tms", 1), ("tdi", 1),
]
CAPTURES = {"clk": (0, 1, 1), "clk+reset": (0, 0, 1), "pclk": (1, 1, 1), "pclk+reset": (1, 1, 0)}
VARIANTS = "abc"


def fail(message):
    sys.exit(f"scan_patterns: {message}")


def read_order(path):
    flops = []
    lockups = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5 or fields[2] not in ("flop", "lockup"):
                fail(f"{path}:{number}: unexpected line: {line.strip()}")
            chain, position = int(fields[0]), int(fields[1])
            if fields[2] == "flop":
                flops.append((chain, position, fields[3], fields[4]))
            else:
                lockups.append((chain, position, fields[3]))
    if not flops:
        fail(f"no flops in {path}")
    for chain in range(CHAINS):
        positions = sorted(position for number, position, _, _ in flops if number == chain)
        if positions != list(range(len(positions))) or not positions:
            fail(f"chain {chain} in {path} has no flops or gaps in its positions")
    if any(chain >= CHAINS for chain, _, _, _ in flops):
        fail(f"{path} has more than {CHAINS} chains")
    return sorted(flops), lockups


def read_instances(path):
    text = Path(path).read_text()
    instances = {}
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        instances[name.lstrip("\\")] = master
    if not instances:
        fail(f"no instances found in {path}")
    return instances


def read_exceptions(path):
    unscanned = []
    unmapped = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3 or fields[0] not in ("unscanned", "unmapped"):
                fail(f"{path}:{number}: expected 'unscanned GLOB REASON' or 'unmapped NAME REASON'")
            if fields[0] == "unscanned":
                unscanned.append([fields[1], fields[2], 0])
            else:
                unmapped[fields[1]] = fields[2]
    return unscanned, unmapped


def read_macros(folder):
    """Read register of each macro model: the model's only output, which it drives from a flop."""
    ports = {}
    for model in sorted(Path(folder).glob("*.sv")):
        text = model.read_text()
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        outputs = re.findall(r"output\s+logic\s*\[(\d+):0\]\s*(\w+)", text)
        if not module or len(outputs) != 1:
            fail(f"{model}: expected one module with one output")
        width, port = outputs[0]
        ports[module.group(1)] = (port, int(width) + 1)
    return ports


def hierarchical(path, escaped):
    """SV reference below the testbench's dut: escaped for the flat netlist, plain for the RTL."""
    if escaped:
        return f"dut.\\{path} "
    return f"dut.{path}"


def command_map(args):
    flops, lockups = read_order(args.order)
    instances = read_instances(args.netlist)
    unscanned, unmapped = read_exceptions(args.exceptions)
    macro_ports = read_macros(args.macros)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    errors = []

    # Every chain member is in the netlist, and every scan flop is in a chain
    in_chains = set()
    for chain, position, name, _ in flops:
        master = instances.get(name)
        if master is None:
            errors.append(f"chain {chain} position {position}: {name} is not in the netlist")
        elif not SCAN_MASTER.match(master):
            errors.append(f"chain {chain} position {position}: {name} is a {master}, not a scan flop")
        in_chains.add(name)
    for chain, position, name in lockups:
        if not LOCKUP_MASTER.match(instances.get(name, "")):
            errors.append(f"lockup {name} of chain {chain} is not a latch of the netlist")
        in_chains.add(name)
    for name, master in sorted(instances.items()):
        if name in in_chains or not SEQUENTIAL_MASTER.match(master):
            continue
        if SCAN_MASTER.match(master):
            errors.append(f"scan flop {name} is in no chain")
            continue
        for entry in unscanned:
            if fnmatch.fnmatchcase(name, entry[0]):
                entry[2] += 1
                break
        else:
            errors.append(f"{master} {name} is outside the chains and not listed as unscanned")
    for pattern, _, count in unscanned:
        if count == 0:
            errors.append(f"unscanned entry {pattern} matches no cell of the netlist")

    # RTL register bit of each chain flop
    rows = []
    seen = {}
    for index, (chain, position, name, _) in enumerate(flops):
        match = REGISTER_NAME.match(name)
        if name in unmapped:
            rows.append((index, chain, position, name, "-"))
            continue
        if not match:
            errors.append(f"chain {chain} position {position}: {name} names no RTL register bit")
            continue
        path = match.group("path")
        if path in seen:
            errors.append(f"{name} and {seen[path]} are both {path}")
        seen[path] = name
        rows.append((index, chain, position, name, path))
    for name in unmapped:
        if name not in in_chains:
            errors.append(f"unmapped entry {name} is no chain flop")

    # Macro read registers
    macros = []
    for name, master in sorted(instances.items()):
        if master in macro_ports:
            port, width = macro_ports[master]
            macros.append((name, master, port, width))
    if not macros:
        errors.append("no macros of macros/ in the netlist")

    if errors:
        for error in errors[:40]:
            print(f"scan_patterns: {error}", file=sys.stderr)
        fail(f"{len(errors)} errors in the chain map")

    with open(out / "flops.tsv", "w") as handle:
        handle.write("# index\tchain\tposition\tnetlist\trtl\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
    read_bits = sum(width for _, _, _, width in macros)
    with open(out / "macros.tsv", "w") as handle:
        handle.write("# offset\twidth\tinstance\tmodel\tport\n")
        offset = 0
        for name, master, port, width in macros:
            handle.write(f"{offset}\t{width}\t{name}\t{master}\t{port}\n")
            offset += width
    lengths = [sum(1 for flop in flops if flop[0] == chain) for chain in range(CHAINS)]
    (out / "chain_lengths.txt").write_text(" ".join(str(length) for length in lengths) + "\n")
    (out / "chain_lengths.hex").write_text("".join(f"{length:04x}\n" for length in lengths))

    # Deposit and read-back tasks for both testbenches
    source = f"from {args.order} and {args.netlist}"
    with open(out / "rtl_state.svh", "w") as handle:
        handle.write(f"// Generated by tests/scan_patterns/patterns.py {source}\n")
        handle.write(f"localparam int FLOPS = {len(flops)};\nlocalparam int READ_BITS = {read_bits};\n\n")
        handle.write("logic state [FLOPS];\nlogic captured [FLOPS];\nlogic reads [READ_BITS];\n\n")
        handle.write("task automatic load_state();\n")
        for index, _, _, _, path in rows:
            if path != "-":
                handle.write(f"  {hierarchical(path, False)} = state[{index}];\n")
        handle.write("endtask\n\ntask automatic save_state();\n")
        for index, _, _, _, path in rows:
            value = "1'bx" if path == "-" else hierarchical(path, False)
            handle.write(f"  captured[{index}] = {value};\n")
        handle.write("endtask\n\n")
        write_reads_task(handle, macros, escaped=False)
    with open(out / "gate_reads.svh", "w") as handle:
        handle.write(f"// Generated by tests/scan_patterns/patterns.py {source}\n")
        handle.write(f"localparam int READ_BITS = {read_bits};\n\nlogic reads [READ_BITS];\n\n")
        write_reads_task(handle, macros, escaped=True)

    listed = sum(count for _, _, count in unscanned)
    print(f"scan_patterns: {len(flops)} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}, "
          f"{len(lockups)} lockup latches, {len(rows) - len(unmapped)} mapped to RTL register bits, "
          f"{len(unmapped)} listed as unmapped")
    print(f"scan_patterns: {listed} sequential cells outside the chains, all listed; "
          f"{len(macros)} macros with {read_bits} read register bits")
    return 0


def write_reads_task(handle, macros, escaped):
    handle.write("task automatic load_reads();\n")
    offset = 0
    for name, _, port, width in macros:
        target = hierarchical(name, escaped)
        for bit in range(width):
            handle.write(f"  {target}.{port}[{bit}] = reads[{offset + bit}];\n")
        offset += width
    handle.write("endtask\n")


def read_map(folder):
    rows = []
    with open(Path(folder) / "flops.tsv") as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            index, chain, position, name, path = line.rstrip("\n").split("\t")
            rows.append((int(index), int(chain), int(position), name, path))
    read_bits = 0
    with open(Path(folder) / "macros.tsv") as handle:
        for line in handle:
            if not line.startswith("#"):
                read_bits += int(line.split("\t")[1])
    return rows, read_bits


def write_bits(path, bits):
    Path(path).write_text("".join(f"{bit}\n" for bit in bits))


def read_bits(path, count):
    try:
        values = Path(path).read_text().split()
    except FileNotFoundError:
        fail(f"{path} is missing")
    values = [value for value in values if not value.startswith("//")]
    if len(values) != count or any(value not in ("0", "1", "x", "z", "X", "Z") for value in values):
        fail(f"{path} does not hold {count} bits")
    return [value.lower() for value in values]


def command_state(args):
    """One random chain state and macro read value, with the scan_in words that load it.

    The shift file has the layout of a pattern's, with nothing to compare."""
    rows, read_bits_count = read_map(args.map)
    lengths = [int(value) for value in (Path(args.map) / "chain_lengths.txt").read_text().split()]
    cycles = max(lengths)
    index_of = {(chain, position): index for index, chain, position, _, _ in rows}
    generator = random.Random(args.seed)
    load = [generator.getrandbits(1) for _ in rows]
    reads = [generator.getrandbits(1) for _ in range(read_bits_count)]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_bits(out / "state.load", load)
    write_bits(out / "state.reads", reads)
    with open(out / "state.shift", "w") as handle:
        for cycle in range(cycles):
            word = 0
            for chain, length in enumerate(lengths):
                position = cycles - 1 - cycle
                if position < length:
                    word |= (load[index_of[(chain, position)]] ^ (position & 1)) << chain
            handle.write(f"00000000{word:04x}\n")
    print(f"scan_patterns: chain state of {len(rows)} flops and {read_bits_count} macro read bits "
          f"drawn with seed {args.seed}, {cycles} shift cycles")
    return 0


def command_draw(args):
    rows, read_bits_count = read_map(args.map)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("pattern_*"):
        stale.unlink()
    generator = random.Random(args.seed)
    for number, capture in enumerate(args.captures):
        if capture not in CAPTURES:
            fail(f"capture {capture} is none of {', '.join(CAPTURES)}")
        prefix = out / f"pattern_{number}"
        write_bits(f"{prefix}.load", [generator.getrandbits(1) for _ in rows])
        reads = [generator.getrandbits(1) for _ in range(read_bits_count)]
        write_bits(f"{prefix}.reads_a", reads)
        write_bits(f"{prefix}.reads_b", [1 - bit for bit in reads])
        write_bits(f"{prefix}.reads_c", [generator.getrandbits(1) for _ in range(read_bits_count)])
        values = list(CAPTURES[capture]) + [generator.getrandbits(width) for _, width in INPUTS[3:]]
        # An APB capture writes a staging register, so that more of the slave takes part
        if capture.startswith("pclk"):
            names = [name for name, _ in INPUTS]
            values[names.index("apb_psel")] = 1
            values[names.index("apb_pwrite")] = 1
            values[names.index("apb_paddr")] = 0x040 + 4 * generator.randrange(4)
        with open(f"{prefix}.inputs", "w") as handle:
            for (name, width), value in zip(INPUTS, values):
                handle.write(f"{value:0{(width + 3) // 4}x} // {name}\n")
    print(f"scan_patterns: {len(args.captures)} patterns drawn with seed {args.seed}: {' '.join(args.captures)}")
    return 0


def unit(path):
    return path.split(".")[0] if "." in path else path


def command_expect(args):
    rows, _ = read_map(args.map)
    folder = Path(args.patterns)
    lengths = [int(value) for value in (Path(args.map) / "chain_lengths.txt").read_text().split()]
    cycles = max(lengths)
    index_of = {(chain, position): index for index, chain, position, _, _ in rows}
    path_of = {index: path for index, _, _, _, path in rows}
    count = len(rows)
    patterns = sorted(folder.glob("pattern_*.load"), key=lambda item: int(item.stem.split("_")[1]))
    if not patterns:
        fail(f"no patterns in {folder}")

    summary = []
    for number in range(len(patterns)):
        prefix = folder / f"pattern_{number}"
        load = [int(bit) for bit in read_bits(f"{prefix}.load", count)]
        captured = {variant: read_bits(f"{prefix}.capture_{variant}", count) for variant in VARIANTS}
        expected = captured["a"]
        unknown = set()
        macro = set()
        for index in range(count):
            values = [captured[variant][index] for variant in VARIANTS]
            if any(value in ("x", "z") for value in values):
                unknown.add(index)
            elif len(set(values)) > 1:
                macro.add(index)

        # Per shift cycle: the scan_in bits that load the state, and the scan_out bits that
        # unload the capture. Each flop inverts on QN, so a bit that has passed p flops is
        # inverted p times.
        with open(f"{prefix}.shift", "w") as handle:
            for cycle in range(cycles):
                load_word = expect_word = care_word = 0
                for chain, length in enumerate(lengths):
                    position = cycles - 1 - cycle
                    if position < length:
                        load_word |= (load[index_of[(chain, position)]] ^ (position & 1)) << chain
                    if cycle < length:
                        index = index_of[(chain, length - 1 - cycle)]
                        if index not in unknown and index not in macro:
                            bit = int(expected[index]) ^ (cycle & 1) ^ 1
                            expect_word |= bit << chain
                            care_word |= 1 << chain
                handle.write(f"{care_word:04x}{expect_word:04x}{load_word:04x}\n")

        units = {}
        for index in macro | unknown:
            units[unit(path_of[index])] = units.get(unit(path_of[index]), 0) + 1
        changed = sum(1 for index in range(count) if index not in unknown and int(expected[index]) != load[index])
        summary.append((number, count - len(macro) - len(unknown), len(macro), len(unknown), changed, units))

    with open(folder / "expect.txt", "w") as handle:
        for number, compared, macro_count, unknown_count, changed, units in summary:
            line = (f"pattern {number}: {compared} bits compared, {macro_count} masked after the macros' "
                    f"read registers, {unknown_count} masked as unknown, {changed} changed by the capture")
            print(f"scan_patterns: {line}")
            handle.write(line + "\n")
            if units:
                handle.write("  masked by unit: " + ", ".join(
                    f"{name} {units[name]}" for name in sorted(units, key=lambda name: -units[name])) + "\n")
    return 0


def command_cells(args):
    """Compared and changed bits of the listed chain places (such as the WBR cells) in each pattern."""
    rows, _ = read_map(args.map)
    index_of = {(chain, position): index for index, chain, position, _, _ in rows}
    groups = {}
    with open(args.cells) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("\t")
            place = (int(fields[3]), int(fields[4]))
            if place not in index_of:
                fail(f"{args.cells}: chain {place[0]} has no position {place[1]}")
            groups.setdefault(fields[2], []).append(index_of[place])
    folder = Path(args.patterns)
    count = len(rows)
    for number in range(args.count):
        prefix = folder / f"pattern_{number}"
        load = read_bits(f"{prefix}.load", count)
        captured = {variant: read_bits(f"{prefix}.capture_{variant}", count) for variant in VARIANTS}
        parts = []
        for name in sorted(groups):
            compared = changed = 0
            for index in groups[name]:
                values = {captured[variant][index] for variant in VARIANTS}
                if len(values) == 1 and values <= {"0", "1"}:
                    compared += 1
                    changed += captured["a"][index] != load[index]
            parts.append(f"{name} {compared} of {len(groups[name])} compared, {changed} changed")
        print(f"scan_patterns: pattern {number} cells: " + ", ".join(parts))
    return 0


def command_flip(args):
    """Copy of a pattern's shift file with one compared unload bit inverted."""
    lengths = [int(value) for value in (Path(args.map) / "chain_lengths.txt").read_text().split()]
    lines = Path(args.shift).read_text().split()
    for position in range(args.position, lengths[args.chain]):
        cycle = lengths[args.chain] - 1 - position
        line = lines[cycle]
        if int(line[0:4], 16) >> args.chain & 1:
            expect = int(line[4:8], 16) ^ (1 << args.chain)
            lines[cycle] = f"{line[0:4]}{expect:04x}{line[8:12]}"
            Path(args.out).write_text("\n".join(lines) + "\n")
            print(f"scan_patterns: expected bit of chain {args.chain} position {position} flipped")
            return 0
    fail(f"chain {args.chain} has no compared bit from position {args.position}")


def command_tie(args):
    """Copy of the netlist with the D input of one flop tied to the opposite of its expected capture.

    The flop is one whose capture differs from its load, so that it is clocked in the pattern."""
    rows, _ = read_map(args.map)
    lengths = [int(value) for value in (Path(args.map) / "chain_lengths.txt").read_text().split()]
    shift = Path(args.shift).read_text().split()
    load = read_bits(args.load, len(rows))
    by_place = {(chain, position): (index, name) for index, chain, position, name, _ in rows}
    length = lengths[args.chain]
    for position in range(args.position, length):
        cycle = length - 1 - position
        index, name = by_place[(args.chain, position)]
        if int(shift[cycle][0:4], 16) >> args.chain & 1:
            bit = (int(shift[cycle][4:8], 16) >> args.chain & 1) ^ (cycle & 1) ^ 1
            if bit != int(load[index]):
                break
    else:
        fail(f"chain {args.chain} has no compared flop from position {args.position} that the capture changes")
    text = Path(args.netlist).read_text()
    instance = re.compile(r"\s\\?" + re.escape(name) + r"\s+\((.*?)\);", re.S).search(text)
    if not instance:
        fail(f"{name} is not in {args.netlist}")
    data = re.search(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", instance.group(1))
    if not data:
        fail(f"no D connection on {name}")
    start = instance.start(1) + data.start(1)
    end = instance.start(1) + data.end(1)
    Path(args.out).write_text(text[:start] + f"1'b{1 - bit}" + text[end:])
    print(f"scan_patterns: D of {name} (chain {args.chain} position {position}) tied to {1 - bit}, "
          f"its expected capture is {bit}")
    return 0


def command_report(args):
    """Table of the netlist run against the expected counts; fails on anything but a clean pass."""
    planned = {}
    for line in (Path(args.patterns) / "expect.txt").read_text().splitlines():
        match = re.match(r"pattern (\d+): (\d+) bits compared, (\d+) masked after the macros' read registers, "
                         r"(\d+) masked as unknown, (\d+) changed by the capture$", line)
        if match:
            planned[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    results = {}
    closing = None
    for line in Path(args.log).read_text().splitlines():
        match = re.match(r"scan_patterns: pattern (\d+), (\d+) bits compared, (\d+) masked, (\d+) wrong$", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        match = re.match(r"scan_patterns: (\d+) passed, (\d+) failed$", line)
        if match:
            closing = (int(match.group(1)), int(match.group(2)))
    captures = {}
    for number in range(args.count):
        inputs = Path(args.patterns) / f"pattern_{number}.inputs"
        values = [line.split()[0] for line in inputs.read_text().splitlines()] if inputs.exists() else []
        if len(values) >= 3:
            captures[number] = ("pclk" if values[0] == "1" else "clk") + \
                ("" if values[1] == "1" and values[2] == "1" else " in reset")

    problems = []
    print(f"{'pattern':>7}  {'capture':<14} {'compared':>8} {'macros':>6} {'unknown':>7} {'changed':>7} {'wrong':>5}")
    for number in range(args.count):
        if number not in planned or number not in results:
            problems.append(f"pattern {number} has no {'expected counts' if number not in planned else 'result'}")
            continue
        compared, macro, unknown, changed = planned[number]
        run_compared, run_masked, wrong = results[number]
        print(f"{number:>7}  {captures.get(number, '?'):<14} {run_compared:>8} {macro:>6} {unknown:>7} {changed:>7} {wrong:>5}")
        if run_compared != compared or run_masked != macro + unknown:
            problems.append(f"pattern {number}: the netlist run compared {run_compared} bits, {compared} were expected")
        if wrong:
            problems.append(f"pattern {number}: {wrong} bits wrong")
    if closing != (args.count, 0):
        problems.append(f"the run did not close with {args.count} passed, 0 failed")
    for problem in problems:
        print(f"scan_patterns: {problem}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    mapping = commands.add_parser("map", help="chain flops to RTL register bits, and the deposit tasks")
    mapping.add_argument("--order", required=True)
    mapping.add_argument("--netlist", required=True)
    mapping.add_argument("--exceptions", required=True)
    mapping.add_argument("--macros", required=True, help="folder of the macro models")
    mapping.add_argument("--out", required=True)

    draw = commands.add_parser("draw", help="random load states, macro read values and inputs")
    draw.add_argument("--map", required=True)
    draw.add_argument("--seed", type=int, default=1)
    draw.add_argument("--captures", nargs="+", required=True)
    draw.add_argument("--out", required=True)

    state = commands.add_parser("state", help="one random chain state and its scan_in words")
    state.add_argument("--map", required=True)
    state.add_argument("--seed", type=int, default=1)
    state.add_argument("--out", required=True)

    expect = commands.add_parser("expect", help="expected unload and mask from the RTL captures")
    expect.add_argument("--map", required=True)
    expect.add_argument("--patterns", required=True)

    cells = commands.add_parser("cells", help="compared and changed bits of listed chain places")
    cells.add_argument("--map", required=True)
    cells.add_argument("--patterns", required=True)
    cells.add_argument("--cells", required=True, help="file of cell, name, group, chain and position, tab-separated")
    cells.add_argument("--count", type=int, required=True)

    flip = commands.add_parser("flip")
    flip.add_argument("--map", required=True)
    flip.add_argument("--shift", required=True)
    flip.add_argument("--chain", type=int, default=5)
    flip.add_argument("--position", type=int, default=100)
    flip.add_argument("--out", required=True)

    tie = commands.add_parser("tie")
    tie.add_argument("--map", required=True)
    tie.add_argument("--netlist", required=True)
    tie.add_argument("--shift", required=True)
    tie.add_argument("--load", required=True)
    tie.add_argument("--chain", type=int, default=9)
    tie.add_argument("--position", type=int, default=400)
    tie.add_argument("--out", required=True)

    report = commands.add_parser("report", help="results of the netlist run against the expected counts")
    report.add_argument("--patterns", required=True)
    report.add_argument("--log", required=True)
    report.add_argument("--count", type=int, required=True)

    args = parser.parse_args()
    return {"map": command_map, "draw": command_draw, "state": command_state, "cells": command_cells, "expect": command_expect,
            "flip": command_flip, "tie": command_tie, "report": command_report}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
