#!/usr/bin/env python3
"""Compare the port timing of maritsa_vaf's Liberty model with that of the flat layout."""

import argparse
import csv
import re
import sys
from collections import OrderedDict

COLUMNS = ["port", "direction", "clock", "period_ps", "setup_or_max_ps", "hold_or_min_ps", "macro"]


class BadTable(Exception):
    pass


def read_table(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != COLUMNS:
                raise BadTable(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
            rows = OrderedDict()
            for number, row in enumerate(reader, start=2):
                try:
                    float(row["period_ps"])
                    for column in ("setup_or_max_ps", "hold_or_min_ps"):
                        if row[column] != "none":
                            float(row[column])
                except (TypeError, ValueError):
                    raise BadTable(f"{path} line {number}: unreadable row {row}")
                rows[row["port"]] = row
    except OSError as error:
        raise BadTable(str(error))
    if not rows:
        raise BadTable(f"{path}: no ports")
    return rows


def figures(row):
    """Setup and hold of an input, or late and early clock-to-output of an output, from its slacks."""
    period = float(row["period_ps"])
    late, early = row["setup_or_max_ps"], row["hold_or_min_ps"]
    if row["direction"] == "input":
        names = ("setup", "hold")
        values = (None if late == "none" else period - float(late), None if early == "none" else -float(early))
    else:
        names = ("output max", "output min")
        values = (None if late == "none" else period - float(late), None if early == "none" else float(early))
    slacks = (None if late == "none" else float(late), None if early == "none" else float(early))
    return list(zip(names, values, slacks))


def group_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat", required=True, help="port table of the flat layout")
    parser.add_argument("--model", required=True, help="port table of the Liberty model")
    parser.add_argument("--optimistic-ps", type=float, required=True,
                        help="largest slack the model may add to the flat design's")
    parser.add_argument("--pessimistic-ps", type=float, required=True,
                        help="largest slack the model may take from the flat design's")
    parser.add_argument("--rows", help="file for every port's figures")
    args = parser.parse_args()

    try:
        flat = read_table(args.flat)
        model = read_table(args.model)
    except BadTable as error:
        print(f"compare_views: {error}")
        return 2

    failures = []
    for port in flat.keys() - model.keys():
        failures.append(f"{port}: in the flat design, not in the model")
    for port in model.keys() - flat.keys():
        failures.append(f"{port}: in the model, not in the flat design")

    rows = []
    for port, flat_row in flat.items():
        if port not in model:
            continue
        model_row = model[port]
        for key in ("direction", "clock"):
            if flat_row[key] != model_row[key]:
                failures.append(f"{port}: {key} {flat_row[key]} in the flat design, {model_row[key]} in the model")
        for (name, flat_value, flat_slack), (_, model_value, model_slack) in zip(figures(flat_row), figures(model_row)):
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                side = "model" if model_slack is None else "flat design"
                failures.append(f"{port} {name}: no path in the {side}")
                continue
            # Both tables were timed under the same constraints, so a slack difference is the
            # figure's own. More slack in the model could hide a chip-level violation, so that
            # side has the tighter bound.
            optimism = model_slack - flat_slack
            verdict = "ok"
            if optimism > args.optimistic_ps:
                verdict = "optimistic"
                failures.append(f"{port} {name}: model {model_value:.2f} ps, flat {flat_value:.2f} ps, "
                                f"{optimism:.2f} ps optimistic (bound {args.optimistic_ps:g})")
            elif -optimism > args.pessimistic_ps:
                verdict = "pessimistic"
                failures.append(f"{port} {name}: model {model_value:.2f} ps, flat {flat_value:.2f} ps, "
                                f"{-optimism:.2f} ps pessimistic (bound {args.pessimistic_ps:g})")
            estimate = flat_row["macro"] == "1"
            rows.append((port, name, flat_value, model_value, model_value - flat_value, optimism, estimate, verdict))

    if args.rows:
        with open(args.rows, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(["port", "figure", "flat_ps", "model_ps", "difference_ps", "optimism_ps", "estimate", "verdict"])
            for port, name, flat_value, model_value, difference, optimism, estimate, verdict in rows:
                writer.writerow([port, name, f"{flat_value:.2f}", f"{model_value:.2f}", f"{difference:.2f}",
                                 f"{optimism:.2f}", "estimate" if estimate else "", verdict])

    # Worst port of each bus and figure, by distance from the flat design
    worst = OrderedDict()
    for row in rows:
        key = (group_name(row[0]), row[1])
        if key not in worst or abs(row[5]) > abs(worst[key][5]):
            worst[key] = row
    print(f"{'port':<20} {'figure':<11} {'flat_ps':>9} {'model_ps':>9} {'diff_ps':>8} {'optimism':>9}")
    for (group, name), row in sorted(worst.items()):
        mark = " estimate" if row[6] else ""
        print(f"{row[0]:<20} {name:<11} {row[2]:9.2f} {row[3]:9.2f} {row[4]:8.2f} {row[5]:9.2f}{mark}")

    # Worst of the hold figures, then of the setup figures
    for check, names in (("hold", ("hold", "output min")), ("setup", ("setup", "output max"))):
        checked = [row for row in rows if row[1] in names]
        if not checked:
            continue
        most = max(checked, key=lambda row: row[5])
        least = min(checked, key=lambda row: row[5])
        print(f"compare_views: {check} figures ({', '.join(names)}), {len(checked)} at "
              f"{len({row[0] for row in checked})} ports, model at most {most[5]:.2f} ps optimistic ({most[0]} {most[1]}) "
              f"and {-least[5]:.2f} ps pessimistic ({least[0]} {least[1]})")

    optimisms = [row[5] for row in rows]
    estimates = sum(1 for row in rows if row[6])
    print(f"compare_views: {len(rows)} figures of {len(flat)} ports, model at most {max(optimisms):.2f} ps optimistic "
          f"and {-min(optimisms):.2f} ps pessimistic; bounds {args.optimistic_ps:g} ps optimistic, "
          f"{args.pessimistic_ps:g} ps pessimistic; {estimates} figures rest on the macros' typical views")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"compare_views: FAIL, {len(failures)} figures beyond the bounds or unmatched")
        return 1
    print("compare_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
