#!/usr/bin/env python3
"""Sign-off figures of each shipped layout before and after the crosstalk ECO.

Reads the report.json of each pair of sign-off runs (the layout that the ECO
started from, and the repaired one) and writes one table: every setup and
hold slack by mode and corner, the worst of each, what the ECO changed
(cells added, removed, resized and moved, nets rerouted, from the repaired
run's frozen check), wire length, cell area, leakage and total power, static
drop and the clock tree's figures.

Usage: si_table.py --runs FOLDER --pair LABEL BEFORE AFTER [--pair ...] --output FILE
Exits 1 on a missing run or figure.
"""

import argparse
import json
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns$")
FIGURES = [
    ("setup_slack_ns", "worst setup slack, ps", 1000.0),
    ("hold_slack_ns", "worst hold slack, ps", 1000.0),
    ("wire_length_um", "wire length, um", 1.0),
    ("vias", "vias", 1.0),
    ("cell_area_um2", "cell area, um2", 1.0),
    ("placed_cells", "placed cells", 1.0),
    ("leakage_power_mw", "leakage power, uW", 1000.0),
    ("power_mw", "total power, mW", 1.0),
    ("ir_drop_pct", "static drop, %", 1.0),
    ("clock_latency_ns", "clock latency, ps", 1000.0),
    ("clock_skew_ns", "clock skew, ps", 1000.0),
]
CHANGES = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]


def fail(text):
    print(f"si table: FAIL {text}")
    sys.exit(1)


def figures(runs, name):
    path = Path(runs, name, "report.json")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    return report.get("verdict", "?"), report.get("figures", {})


def number(value):
    if isinstance(value, dict):
        value = value.get("value")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "BEFORE", "AFTER"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    out = ["Written by make si-table (scripts/si_table.py): sign-off figures of each shipped layout before and",
           "after release 1.4's crosstalk ECO, from the report.json of each sign-off run", ""]
    for label, before, after in args.pair:
        verdict_before, old = figures(args.runs, before)
        verdict_after, new = figures(args.runs, after)
        out.append(f"{label}: {before} ({verdict_before}) -> {after} ({verdict_after})")
        out.append(f"  {'figure':34} {'before':>12} {'after':>12} {'change':>10}")
        slacks = sorted(name for name in set(old) | set(new) if SLACK.match(name))
        rows = [(name, name.replace("_ns", ", ps"), 1000.0) for name in slacks] + FIGURES
        for name, title, scale in rows:
            if name not in old or name not in new:
                fail(f"{name} is missing from {before if name not in old else after}")
            one, other = number(old[name]), number(new[name])
            if one is None or other is None:
                fail(f"{name} has no value in {before if one is None else after}")
            one, other = float(one) * scale, float(other) * scale
            out.append(f"  {title:34} {one:12.2f} {other:12.2f} {other - one:+10.2f}")
        for name in CHANGES:
            if name not in new:
                fail(f"{name} is missing from {after}: its frozen check did not run")
            out.append(f"  {name:34} {'':>12} {float(number(new[name])):12.0f}")
        out.append("")
    Path(args.output).write_text("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
