#!/usr/bin/env python3
"""Floorplan and scan check of a placed maritsa_vaf DEF against the layout settings."""

import argparse
import collections
import os
import re
import subprocess
import sys

# Targets
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
BANK_CHANNEL = (16.0, 24.0)
TAP_REACH = 30.0
SCAN_CHAINS = 16
CHAIN_SPREAD = 0.02
SIGNAL_TOP_LAYER = "M7"
SUPPLY_ONLY_LAYERS = ("M8", "M9")

SOUTH_ORDER = [
    ("req_valid", 1), ("req_ready", 1), ("req_stream", 3), ("req_lane_mask", 8), ("req_index", 256),
    ("ret_valid", 1), ("ret_ready", 1), ("ret_last", 1), ("ret_lane_mask", 8), ("ret_error", 8),
    ("ret_data", 256),
    ("l2_arvalid", 1), ("l2_arready", 1), ("l2_araddr", 40), ("l2_arid", 8), ("l2_arlen", 8),
    ("l2_arsize", 3), ("l2_arburst", 2), ("l2_arcache", 4), ("l2_arprot", 3), ("l2_rvalid", 1),
    ("l2_rready", 1), ("l2_rid", 8), ("l2_rresp", 2), ("l2_rlast", 1), ("l2_rdata", 256),
]
WEST_PORTS = [
    ("clk", 1), ("rst_n", 1), ("pclk", 1), ("presetn", 1), ("tck", 1), ("trst_n", 1), ("tms", 1),
    ("tdi", 1), ("tdo", 1), ("apb_psel", 1), ("apb_penable", 1), ("apb_pwrite", 1), ("apb_paddr", 12),
    ("apb_pwdata", 32), ("apb_prdata", 32), ("apb_pready", 1), ("apb_pslverr", 1), ("test_mode", 1),
    ("scan_en", 1), ("scan_in", 16), ("scan_out", 16),
]

# DEF orientations that mirror x, and those that mirror y
FLIPS_X = {"FN", "S"}
FLIPS_Y = {"FS", "S"}


def bits(buses):
    names = []
    for name, width in buses:
        names += [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]
    return names


def read_settings(path):
    script = (f'source {{{os.path.abspath(path)}}}\n'
              'foreach name [lsort [info globals]] {\n'
              '  if {![array exists ::$name] && ![string match tcl* $name]} {\n'
              '    puts "$name\\t[set ::$name]"\n'
              '  }\n'
              '}\n')
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in output.splitlines() if "\t" in line)


def tcl_list(text):
    return text.replace("{", " ").replace("}", " ").split()


class Lef:
    def __init__(self, paths):
        self.layers = {}
        self.layer_order = []
        self.cells = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        text = open(path).read()
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            if re.search(r"TYPE ROUTING", body):
                direction = re.search(r"DIRECTION (\w+)", body).group(1)
                self.layers[name] = direction
                self.layer_order.append(name)
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            cell_class = re.search(r"CLASS ([\w ]+?) ;", body).group(1)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)\s*\n(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin.group(2))]
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT", rects)
            self.cells[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                "class": cell_class, "pins": pins}

    def layer_index(self, name):
        return self.layer_order.index(name)


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA ([^;]*);", text).group(1).replace("(", " ").replace(")", " ").split()]
        self.die = [v / self.unit for v in (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))]
        self.rows = [(float(m.group(1)) / self.unit, float(m.group(2)) / self.unit, int(m.group(3)),
                      float(m.group(4)) / self.unit)
                     for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        self.tracks = {}
        for m in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", text, re.M):
            self.tracks[(m.group(4), m.group(1))] = (int(m.group(2)) / self.unit, int(m.group(3)) / self.unit)
        self.components = {}
        for body in self.section(text, "COMPONENTS"):
            m = re.match(r"(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body, re.S)
            if m:
                name, master, status, x, y, orient = m.groups()
                self.components[name] = (master, status, int(x) / self.unit, int(y) / self.unit, orient)
            else:
                name, master = body.split()[:2]
                self.components[name] = (master, "UNPLACED", None, None, None)
        self.pins = {}
        for body in self.section(text, "PINS"):
            name = body.split()[0]
            use = re.search(r"\+ USE (\w+)", body)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            layer = re.search(r"\+ LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            place = re.search(r"\+ (?:FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\S+)", body)
            if not layer or not place:
                self.pins[name] = None
                continue
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
            self.pins[name] = (layer.group(1), (x + x0) / self.unit, (y + y0) / self.unit,
                               (x + x1) / self.unit, (y + y1) / self.unit)
        self.blockages = []
        for body in self.section(text, "BLOCKAGES"):
            if body.startswith("PLACEMENT"):
                rect = [int(v) / self.unit for v in re.findall(r"-?\d+", body.split("RECT", 1)[1])]
                self.blockages.append(rect[:4])
        self.special_layers = collections.defaultdict(set)
        self.special_use = {}
        for body in self.section(text, "SPECIALNETS"):
            name = body.split()[0]
            use = re.search(r"\+ USE (\w+)", body)
            self.special_use[name] = use.group(1) if use else "SIGNAL"
            self.special_layers[name].update(re.findall(r"(?:ROUTED|NEW) (\S+)", body))
        self.nets = {}
        self.net_layers = set()
        for body in self.section(text, "NETS"):
            name = body.split()[0]
            head = body.split("+", 1)[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", body))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            return []
        return [item.strip().rstrip(";").strip() for item in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]]


class Checker:
    def __init__(self):
        self.results = []

    def check(self, name, failures, summary):
        self.results.append((name, failures))
        if failures:
            print(f"FAIL {name}: {summary}")
            for failure in failures[:12]:
                print(f"     {failure}")
            if len(failures) > 12:
                print(f"     ... and {len(failures) - 12} more")
        else:
            print(f"PASS {name}: {summary}")


def macro_box(lef, placement):
    master, _, x, y, orient = placement
    cell = lef.cells[master]
    width, height = (cell["height"], cell["width"]) if orient in ("W", "E", "FW", "FE") else (cell["width"], cell["height"])
    return x, y, x + width, y + height


def pin_edge(lef, placement):
    """Edge, west or east, of the placed macro that holds its signal pins."""
    master, _, _, _, orient = placement
    cell = lef.cells[master]
    xs = [(r[0] + r[2]) / 2 for pin, (_, rects) in cell["pins"].items() if pin not in ("VDD", "VSS") for r in rects]
    west = sum(xs) / len(xs) < cell["width"] / 2
    if orient in FLIPS_X:
        west = not west
    return "west" if west else "east"


def cell_area(lef, master):
    cell = lef.cells[master]
    return cell["width"] * cell["height"]


def utilization(lef, design, core):
    area = sum(cell_area(lef, master) for master, *_ in design.components.values())
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="flow/settings.tcl")
    parser.add_argument("--start-def", help="floorplan DEF for the starting utilization "
                        "(default: floorplan/NAME.def beside the placed DEF's folder)")
    parser.add_argument("--require-chains", action="store_true",
                        help="fail if the scan chains are not stitched yet")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef = Lef([settings["TECH_LEF"]] + tcl_list(settings["SC_LEFS"]) + tcl_list(settings["MACRO_LEFS"]))
    design = Def(args.def_path)
    start_path = args.start_def or os.path.join(
        os.path.dirname(os.path.dirname(os.path.abspath(args.def_path))), "floorplan", os.path.basename(args.def_path))
    start = Def(start_path)
    checker = Checker()

    margin = float(settings["CORE_MARGIN"])
    core = (design.die[0] + margin, design.die[1] + margin, design.die[2] - margin, design.die[3] - margin)
    core_center = (core[0] + core[2]) / 2

    # Outline and utilization
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    aspect = width / height
    target = float(settings["CORE_UTILIZATION"])
    start_utilization = utilization(lef, start, core)
    failures = []
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        failures.append(f"die {width:.2f} x {height:.2f} um is {aspect:.3f}:1, not {ASPECT}:1")
    if target != UTILIZATION:
        failures.append(f"CORE_UTILIZATION is {target}, the target is {UTILIZATION}")
    if abs(start_utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"starting utilization {start_utilization:.1f}% is not {UTILIZATION} +- {UTILIZATION_TOLERANCE}%")
    rows_outside = [row for row in design.rows
                    if row[0] < core[0] - 1e-6 or row[1] < core[1] - 1e-6 or row[1] > core[3] + 1e-6
                    or row[0] + row[2] * row[3] > core[2] + 1e-6]
    if rows_outside:
        failures.append(f"{len(rows_outside)} rows leave the core")
    checker.check("outline", failures,
                  f"die {width:.2f} x {height:.2f} um ({aspect:.3f}:1), core {core[2] - core[0]:.2f} x "
                  f"{core[3] - core[1]:.2f} um, utilization {start_utilization:.1f}% at the start and "
                  f"{utilization(lef, design, core):.1f}% placed")

    # Pins
    failures = []
    south = bits(SOUTH_ORDER)
    west = bits(WEST_PORTS)
    missing = [name for name in south + west if design.pins.get(name) is None]
    if missing:
        failures.append(f"{len(missing)} ports without a placed pin, first {missing[:4]}")
    extra = sorted(set(design.pins) - set(south) - set(west))
    if extra:
        failures.append(f"ports outside the pin plan: {extra[:6]}")
    sides = {}
    for name, pin in design.pins.items():
        if pin is None:
            continue
        layer, x0, y0, x1, y1 = pin
        side = ("south" if abs(y0 - design.die[1]) < 1e-6 else "north" if abs(y1 - design.die[3]) < 1e-6
                else "west" if abs(x0 - design.die[0]) < 1e-6 else "east" if abs(x1 - design.die[2]) < 1e-6 else "inside")
        sides[name] = side
        wanted = "south" if name in south else "west"
        direction = "VERTICAL" if wanted == "south" else "HORIZONTAL"
        if side != wanted:
            failures.append(f"{name} is on the {side} edge, not the {wanted}")
        elif lef.layers.get(layer) != direction:
            failures.append(f"{name} is on {layer}, which is not {direction.lower()}")
        if lef.layer_index(layer) > lef.layer_index(SIGNAL_TOP_LAYER):
            failures.append(f"{name} is on {layer}, above {SIGNAL_TOP_LAYER}")
    placed_south = sorted((pin[1], name) for name, pin in design.pins.items() if sides.get(name) == "south")
    order = [name for _, name in placed_south]
    if order != [name for name in south if sides.get(name) == "south"]:
        first = next(i for i, (a, b) in enumerate(zip(order, south)) if a != b) if order else 0
        failures.append(f"south pins leave the frozen order at position {first}: "
                        f"{order[first:first + 3]} where {south[first:first + 3]} belong")
    checker.check("pins", failures, f"{sum(s == 'south' for s in sides.values())} south in the frozen order, "
                  f"{sum(s == 'west' for s in sides.values())} west")

    # Macros
    failures = []
    macros = {name: placement for name, placement in design.components.items()
              if lef.cells[placement[0]]["class"].startswith("BLOCK")}
    site_width = design.rows[0][3] if design.rows else 0.054
    m4_offset, m4_pitch = design.tracks.get(("M4", "Y"), (0.012, 0.048))
    boxes = {}
    for name, placement in macros.items():
        master, status, x, y, orient = placement
        if status != "FIXED":
            failures.append(f"{name} is {status}, not fixed")
            continue
        box = macro_box(lef, placement)
        boxes[name] = box
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            failures.append(f"{name} leaves the core")
        if abs((x - core[0]) / site_width - round((x - core[0]) / site_width)) > 1e-6:
            failures.append(f"{name} at x {x:.3f} is off the placement grid")
        cell = lef.cells[master]
        for pin, (direction, rects) in cell["pins"].items():
            if pin in ("VDD", "VSS"):
                continue
            center = (rects[0][1] + rects[0][3]) / 2
            center = y + (cell["height"] - center if orient in FLIPS_Y else center)
            if abs((center - m4_offset) / m4_pitch - round((center - m4_offset) / m4_pitch)) > 1e-6:
                failures.append(f"{name} pin {pin} at y {center:.3f} is off the M4 tracks")
                break
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                failures.append(f"{first} overlaps {second}")

    def by_index(master, pattern, count):
        found = {}
        for name, placement in macros.items():
            if placement[0] == master:
                match = re.search(pattern, name)
                found[int(match.group(1)) if match else -1] = name
        if sorted(found) != list(range(count)):
            failures.append(f"{master}: expected instances 0 to {count - 1}, found {sorted(found)}")
            return None
        return found

    banks = by_index(settings["BANK_MASTER"], r"g_bank\W*(\d+)\W", 8)
    tags = by_index(settings["TAG_MASTER"], r"g_way\W*(\d+)\W", 4)
    queues = by_index(settings["QUEUE_MASTER"], r"g_half\W*(\d+)\W", 2)
    if banks and all(name in boxes for name in banks.values()):
        row = [boxes[banks[b]] for b in range(8)]
        for b, box in enumerate(row):
            if abs(box[3] - core[3]) > 1e-6:
                failures.append(f"bank {b} top at {box[3]:.3f} is not flush with the core's north edge {core[3]:.3f}")
            if b > 0 and box[0] < row[b - 1][2]:
                failures.append(f"bank {b} is not east of bank {b - 1}")
        for sector in range(4):
            west_bank, east_bank = banks[2 * sector], banks[2 * sector + 1]
            if pin_edge(lef, macros[west_bank]) != "east" or pin_edge(lef, macros[east_bank]) != "west":
                failures.append(f"pair {sector}: banks {2 * sector} and {2 * sector + 1} do not face each other")
            channel = boxes[east_bank][0] - boxes[west_bank][2]
            if not BANK_CHANNEL[0] <= channel <= BANK_CHANNEL[1]:
                failures.append(f"pair {sector}: channel of {channel:.2f} um is not about 20 um")
    bank_bottom = min((boxes[n][1] for n in (banks or {}).values() if n in boxes), default=core[3])
    if tags and all(name in boxes for name in tags.values()):
        stack = sorted((boxes[tags[w]] for w in range(4)), key=lambda box: box[1])
        if len({round(box[0], 6) for box in stack}) != 1:
            failures.append("tag macros are not stacked in one column")
        gap = float(settings["TAG_STACK_GAP"])
        grid = float(settings["MACRO_GRID_Y"])
        if any(abs(stack[i + 1][1] - stack[i][3] - gap) > grid + 1e-6 for i in range(3)):
            failures.append(f"tag macros are not {gap} um apart in their stack")
        if (stack[0][0] + stack[0][2]) / 2 >= core_center:
            failures.append("tag stack is not west of centre")
        if stack[-1][3] > bank_bottom:
            failures.append("tag stack is not in the south band")
        if any(pin_edge(lef, macros[tags[w]]) != "east" for w in range(4)):
            failures.append("tag pins do not face east toward the compare logic")
    if queues and all(name in boxes for name in queues.values()):
        low, high = boxes[queues[0]], boxes[queues[1]]
        if abs(low[1] - high[1]) > 1e-6 or low[2] > high[0]:
            failures.append("queue macros are not side by side, half 0 west")
        middle = (low[0] + high[2]) / 2
        if abs(middle - core_center) > 0.1 * (core[2] - core[0]):
            failures.append(f"queue pair centre {middle:.1f} is not in the middle of the south band ({core_center:.1f})")
        if max(low[3], high[3]) > bank_bottom:
            failures.append("queue macros are not in the south band")
        if pin_edge(lef, macros[queues[0]]) != "east" or pin_edge(lef, macros[queues[1]]) != "west":
            failures.append("queue halves do not face each other")
    checker.check("macros", failures, f"{len(macros)} macros, banks flush north in facing pairs, "
                  f"tags stacked west of centre, queue halves in the middle")

    # Keep-outs
    failures = []
    halo = float(settings["MACRO_HALO"])
    row_min = float(settings["ROW_MIN_WIDTH"])

    def near_macro(x0, y0, x1, y1):
        return any(x0 < b[2] + halo - 1e-6 and b[0] - halo + 1e-6 < x1 and y0 < b[3] + halo - 1e-6
                   and b[1] - halo + 1e-6 < y1 for b in boxes.values())

    for x, y, count, step in design.rows:
        if count * step < row_min - 1e-6:
            failures.append(f"row at ({x:.2f}, {y:.2f}) is {count * step:.2f} um long, under {row_min} um")
        if near_macro(x, y, x + count * step, y + 0.27):
            failures.append(f"row at ({x:.2f}, {y:.2f}) enters a macro's halo")
    inside = 0
    for name, (master, status, x, y, orient) in design.components.items():
        cell = lef.cells[master]
        if x is None or cell["class"].startswith("BLOCK"):
            continue
        if near_macro(x, y, x + cell["width"], y + cell["height"]):
            inside += 1
            if inside <= 5:
                failures.append(f"{name} at ({x:.2f}, {y:.2f}) lies within a macro's halo")
    if inside > 5:
        failures.append(f"{inside - 5} more cells lie within a macro's halo")
    checker.check("keep-outs", failures, f"halo of {halo} um around every macro clear of rows and cells, "
                  f"no row under {row_min} um, {len(design.blockages)} placement blockages")

    # Taps
    failures = []
    taps = collections.defaultdict(list)
    row_height = lef.cells[settings["TAP_CELL"]]["height"]
    for name, (master, status, x, y, orient) in design.components.items():
        if lef.cells[master]["class"] == "CORE WELLTAP" and x is not None:
            taps[round(y / row_height)].append(x + lef.cells[master]["width"] / 2)
    far = 0
    for name, (master, status, x, y, orient) in design.components.items():
        cell = lef.cells[master]
        if x is None or cell["class"].startswith("BLOCK") or cell["class"] == "CORE WELLTAP":
            continue
        cx = x + cell["width"] / 2
        row = round(y / row_height)
        distance = min((abs(cx - tap) for tap in taps.get(row, [])), default=float("inf"))
        if distance > TAP_REACH:
            far += 1
            if far <= 5:
                failures.append(f"{name} at ({cx:.2f}, {y:.2f}) is {distance:.1f} um from a tap in its row")
    if far > 5:
        failures.append(f"{far - 5} more cells are out of reach of a tap")
    tap_count = sum(len(v) for v in taps.values())
    checker.check("taps", failures, f"{tap_count} taps, every cell within {TAP_REACH} um of one in its row")

    # Routing layers
    failures = []
    if settings.get("MAX_ROUTING_LAYER") != SIGNAL_TOP_LAYER:
        failures.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {SIGNAL_TOP_LAYER}")
    high = sorted(layer for layer in design.net_layers
                  if layer in lef.layers and lef.layer_index(layer) > lef.layer_index(SIGNAL_TOP_LAYER))
    if high:
        failures.append(f"signal wires on {high}")
    for net, layers in design.special_layers.items():
        on_top = sorted(layers & set(SUPPLY_ONLY_LAYERS))
        if on_top and design.special_use.get(net) not in ("POWER", "GROUND"):
            failures.append(f"{net} is not a supply net but has wires on {on_top}")
    for net in ("VDD", "VSS"):
        if not set(SUPPLY_ONLY_LAYERS) <= design.special_layers.get(net, set()):
            failures.append(f"{net} has no straps on both {' and '.join(SUPPLY_ONLY_LAYERS)}")
    checker.check("layers", failures, f"signals at most {SIGNAL_TOP_LAYER}, "
                  f"{' and '.join(SUPPLY_ONLY_LAYERS)} for VDD and VSS only")

    # Scan
    failures = []
    exclude = re.compile(settings["SCAN_EXCLUDE"])
    plain = [name for name, (master, *_) in design.components.items()
             if master.startswith("DFFHQN") and not exclude.search(name)]
    if plain:
        failures.append(f"{len(plain)} DFFHQN flops left unswapped, first {plain[:3]}")
    scan_flops = {name for name, (master, *_) in design.components.items() if master.startswith("SDFH")}
    pins_on = {}
    loads = collections.defaultdict(list)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pins_on[(inst, pin)] = net
            loads[net].append((inst, pin))
    drivers = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst != "PIN" and lef.cells[design.components[inst][0]]["pins"].get(pin, ("",))[0] == "OUTPUT":
                drivers[net] = inst

    def repeats(inst):
        return inst != "PIN" and re.match(r"(CK)?(BUF|INV|HB)|DLL|DHL", design.components[inst][0])

    # The scan enable and its buffer tree
    enable_nets, queue = set(), [pins_on.get(("PIN", settings["SCAN_ENABLE_PORT"]))]
    while queue:
        current = queue.pop()
        if current is None or current in enable_nets:
            continue
        enable_nets.add(current)
        for inst, pin in loads[current]:
            if repeats(inst) and not re.match(r"DLL|DHL", design.components[inst][0]):
                queue.extend(pins_on[(inst, out_pin)] for out_pin, (direction, _) in
                             lef.cells[design.components[inst][0]]["pins"].items()
                             if direction == "OUTPUT" and (inst, out_pin) in pins_on)

    def passes(inst):
        """Buffers, inverters, lockup latches, and the AND gates that hold scan_out low outside shift."""
        if repeats(inst):
            return True
        return (inst != "PIN" and design.components[inst][0].startswith("AND2")
                and any(pins_on.get((inst, pin)) in enable_nets for pin in ("A", "B")))

    def reached(net, stop):
        """Pins reached from a net through buffers, inverters and lockup latches."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if stop(inst, pin):
                    found.append((inst, pin))
                elif passes(inst) and lef.cells[design.components[inst][0]]["pins"][pin][0] == "INPUT":
                    for out_pin, (direction, _) in lef.cells[design.components[inst][0]]["pins"].items():
                        if direction == "OUTPUT" and (inst, out_pin) in pins_on:
                            queue.append(pins_on[(inst, out_pin)])
        return found

    enable_net = pins_on.get(("PIN", settings["SCAN_ENABLE_PORT"]))
    enabled = {inst for inst, pin in reached(enable_net, lambda inst, pin: pin == "SE")} if enable_net else set()
    unenabled = sorted(scan_flops - enabled)
    if unenabled:
        failures.append(f"{len(unenabled)} scan flops whose SE does not reach {settings['SCAN_ENABLE_PORT']}, "
                        f"first {unenabled[:3]}")
    tied = [name for name in scan_flops
            if re.match(r"TIE", design.components.get(drivers.get(pins_on.get((name, "SI")), ""), ("",))[0])]
    if len(tied) == len(scan_flops):
        state = "SI tied low, chains not stitched yet"
        if args.require_chains:
            failures.append("scan chains are not stitched")
    else:
        lengths = []
        chained = set()
        for chain in range(SCAN_CHAINS):
            net = pins_on.get(("PIN", f"scan_in[{chain}]"))
            length = 0
            while True:
                step = reached(net, lambda inst, pin: pin == "SI" or (inst == "PIN" and pin.startswith("scan_out"))) if net else []
                if len(step) != 1:
                    failures.append(f"chain {chain} branches or stops after {length} flops")
                    break
                inst, pin = step[0]
                if inst == "PIN":
                    if pin != f"scan_out[{chain}]":
                        failures.append(f"chain {chain} ends at {pin}")
                    break
                if inst in chained:
                    failures.append(f"chain {chain} meets {inst} a second time")
                    break
                chained.add(inst)
                length += 1
                net = pins_on.get((inst, "QN"))
            lengths.append(length)
        unchained = scan_flops - chained
        if unchained:
            failures.append(f"{len(unchained)} scan flops on no chain, first {sorted(unchained)[:3]}")
        mean = sum(lengths) / len(lengths) if lengths else 0
        if mean and max(lengths) > (1 + CHAIN_SPREAD) * mean:
            failures.append(f"longest chain {max(lengths)} is over {CHAIN_SPREAD:.0%} above the mean {mean:.1f}")
        state = f"{SCAN_CHAINS} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
    checker.check("scan", failures, f"{len(scan_flops)} scan flops, {state}")

    failed = sum(1 for _, f in checker.results if f)
    print(f"floorplan: {len(checker.results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
