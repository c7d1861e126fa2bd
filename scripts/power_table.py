"""Power breakdown of each level from its sign-off run.

Reads the power figures that each sign-off run records in its report.json
(the workload at the power corner): total, internal, switching, leakage,
clock, sequential, combinational and macro power, and the run's notes on
estimates. For a top it splits the macro power into its partitions, each
counted with its own run's total, and its other macros, and reads the run's
power table of instances (power/instances.tsv) for the leakage that the
top's SLVT hold buffers draw. It fails on a missing run, figure or table.
"""

import argparse
import json
import pathlib
import re
import sys

FIGURES = ("power", "internal_power", "switching_power", "leakage_power", "clock_power",
           "sequential_power", "combinational_power", "macro_power")


def figures_of(run):
    report = run / "report.json"
    if not report.is_file():
        raise ValueError(f"no sign-off report {report}")
    data = json.loads(report.read_text())
    values = {}
    for name in FIGURES:
        value = data.get("figures", {}).get(f"{name}_mw")
        if not isinstance(value, (int, float)):
            raise ValueError(f"{report} has no figure {name}_mw")
        values[name] = float(value)
    notes = data.get("checks", {}).get("power", {}).get("notes", [])
    return values, notes


def hold_leakage(run, prefixes):
    """Leakage in mW of the SLVT hold buffers, of the standard cells and of every instance."""
    table = run / "power" / "instances.tsv"
    if not table.is_file():
        raise ValueError(f"no power table {table}")
    slvt_hold = cells = total = 0.0
    count = 0
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t")[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
        raise ValueError(f"{table}: unexpected header")
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 6:
            raise ValueError(f"{table}: cannot read '{line}'")
        name, cell, leakage = words[0], words[1], float(words[4]) * 1e3
        total += leakage
        if re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
            cells += leakage
            if cell.endswith("_SL") and any(name.startswith(p) for p in prefixes):
                slvt_hold += leakage
                count += 1
    return count, slvt_hold, cells, total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grade", action="append", nargs=3, metavar=("GRADE", "PARTITION_RUN", "TOP_RUN"), required=True)
    parser.add_argument("--runs", type=pathlib.Path, required=True, help="folder of the sign-off runs")
    parser.add_argument("--hold-prefix", action="append", required=True)
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    lines = [
        f"Written by make power-table (scripts/power_table.py) from each level's sign-off run in {args.runs}",
        "Power in mW of the workload at the power corner (TT), as each run's report.json records it.",
        "",
        f"{'grade':8} {'level':22} {'total':>8} {'internal':>9} {'switching':>9} {'leakage':>8} "
        f"{'clock':>7} {'sequential':>10} {'combinational':>13} {'macro':>8}",
    ]
    notes = []
    extra = []
    failed = []
    try:
        for grade, part_run, top_run in args.grade:
            part, part_notes = figures_of(args.runs / part_run)
            top, top_notes = figures_of(args.runs / top_run)
            for run, values in ((part_run, part), (top_run, top)):
                lines.append(
                    f"{grade:8} {run:22} {values['power']:8.2f} {values['internal_power']:9.2f} "
                    f"{values['switching_power']:9.2f} {values['leakage_power']:8.3f} {values['clock_power']:7.2f} "
                    f"{values['sequential_power']:10.2f} {values['combinational_power']:13.2f} {values['macro_power']:8.2f}")
            partitions = args.partitions * part["power"]
            count, slvt_hold, cells, total = hold_leakage(args.runs / top_run, args.hold_prefix)
            extra += [
                f"{grade}: {top_run} macro power {top['macro_power']:.2f} mW = {args.partitions} partitions at "
                f"{part['power']:.2f} mW ({partitions:.2f} mW) + the top's SRAMs {top['macro_power'] - partitions:.2f} mW (estimate)",
                f"{grade}: {part_run} macro power {part['macro_power']:.2f} mW: the register files (estimate)",
                f"{grade}: {top_run} leakage {total * 1e3:.1f} uW, of which standard cells {cells * 1e3:.1f} uW; "
                f"{count} SLVT hold buffers draw {slvt_hold * 1e3:.2f} uW, {100 * slvt_hold / total:.1f}% of the top's "
                f"leakage and {100 * slvt_hold / cells:.1f}% of its standard cells'",
            ]
            for note in part_notes + top_notes:
                if note not in notes:
                    notes.append(note)
    except (ValueError, KeyError) as error:
        failed.append(str(error))
    lines += ["", *extra, "", "Notes of the sign-off runs:", *[f"- {note}" for note in notes]]
    lines += ["", f"power: {'FAIL ' + '; '.join(failed) if failed else 'table written'}"]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
