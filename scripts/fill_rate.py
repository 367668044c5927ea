#!/usr/bin/env python3
"""Fill rate of the workload run's peak window, from its FIGURE lines.

Exit status: 0 when the run passed and L2 offered an R beat in enough of the window's
cycles, 1 otherwise, including a run that failed, timed out or left a figure out.
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

MIN_OFFERED_SHARE = 0.95
WINDOW_CYCLES = 2000

FIGURES = ("peak_start_ns", "peak_end_ns", "peak_fill_beats_per_cycle", "peak_fill_offered_share")
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)$")


def write_file_list(design_path, cell_models, out):
    with open(design_path) as handle:
        design = json.load(handle)
    bench = design["bench"]
    root = os.path.dirname(os.path.abspath(design_path))
    lines = [f"+incdir+{os.path.join(root, folder)}" for folder in design.get("inc", []) + bench.get("inc", [])]
    sources = (design["files"] + [f"macros/{name}.sv" for name in design.get("macros", [])]
               + cell_models + bench["files"])
    for source in sources:
        path = os.path.join(root, source)
        if not os.path.isfile(path):
            raise FileNotFoundError(f"source {source} is missing")
        lines.append(path)
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_simulation(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"the workload run did not finish in {timeout} s"
        except OSError as error:
            return f"the simulator could not be started: {error}"
    if result.returncode != 0:
        return f"the workload run exited with status {result.returncode}"
    return None


def read_figures(log_path):
    figures = {}
    problems = []
    verdicts = []
    with open(log_path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if line.startswith("FIGURE"):
                match = FIGURE.match(line)
                if not match:
                    problems.append(f"line {number} is not a figure: {line!r}")
                    continue
                figures[match.group(1)] = float(match.group(2))
            elif line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
                verdicts.append(line)
    if not verdicts:
        problems.append("the log has no BENCH PASS or BENCH FAIL line")
    problems += [f"the testbench reports {line!r}" for line in verdicts if not line.startswith("BENCH PASS")]
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="log of the workload run, written when --simulate is given")
    parser.add_argument("--simulate", help="simulator command of the workload run")
    parser.add_argument("--file-list", help="file list that --simulate reads, written from --design")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--cell-models", nargs="*", default=[], help="kit cell models that the RTL instantiates")
    parser.add_argument("--clock", default="clk", help="clock port of the window, period from --design")
    parser.add_argument("--min-offered", type=float, default=MIN_OFFERED_SHARE)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            period = {clock["port"]: clock["period_ns"] for clock in json.load(handle)["clocks"]}[args.clock]
    except (OSError, KeyError, ValueError) as error:
        print(f"fill-rate: FAIL: no period of {args.clock} in {args.design}: {error}")
        return 1

    failures = []
    if args.simulate:
        if not args.file_list:
            parser.error("--simulate needs --file-list")
        try:
            write_file_list(args.design, args.cell_models, args.file_list)
        except (OSError, KeyError, ValueError) as error:
            print(f"fill-rate: FAIL: cannot list the bench sources: {error}")
            return 1
        print(f"fill-rate: {args.simulate}")
        problem = run_simulation(args.simulate, args.log, args.timeout)
        if problem:
            failures.append(problem)

    try:
        figures, problems = read_figures(args.log)
    except OSError as error:
        print(f"fill-rate: FAIL: cannot read {args.log}: {error}")
        return 1
    failures += problems
    failures += [f"FIGURE {name} is missing" for name in FIGURES if name not in figures]

    if all(name in figures for name in FIGURES):
        cycles = (figures["peak_end_ns"] - figures["peak_start_ns"]) / period
        accepted = figures["peak_fill_beats_per_cycle"]
        offered = figures["peak_fill_offered_share"]
        print(f"fill-rate: window {figures['peak_start_ns']:.1f} to {figures['peak_end_ns']:.1f} ns "
              f"({cycles:.0f} cycles)")
        print(f"fill-rate: {'R beats accepted per cycle':<28} {accepted:.4f}")
        print(f"fill-rate: {'cycles with an R beat offered':<28} {offered:.4f} (at least {args.min_offered})")
        if round(cycles) != WINDOW_CYCLES:
            failures.append(f"the window is {cycles:.0f} cycles, not {WINDOW_CYCLES}")
        if not 0.0 <= offered <= 1.0 or not 0.0 <= accepted <= offered + 1e-3:
            failures.append(f"the figures do not fit together: {accepted} accepted, {offered} offered")
        if offered < args.min_offered:
            failures.append(f"L2 offered an R beat in {offered:.4f} of the window's cycles, under {args.min_offered}, "
                            "so the testbench and not the design sets the fill rate")

    for failure in failures:
        print(f"fill-rate: FAIL: {failure}")
    if failures:
        return 1
    print("fill-rate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
