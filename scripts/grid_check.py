#!/usr/bin/env python3
"""The power grid of a repaired layout is the shipped layout's.

Compares the wiring of the SPECIALNETS sections (every supply net with its
straps, rails and vias, shape by shape) of two DEFs, and the die and units
they sit in. The lists of cell pins that each supply net names are left out:
the cells that a repair adds join the supplies there. Sign-off's
[frozen] table can hold whole layers only; in the partition every grid layer
carries signal wires too, so this check stands in for the grid.

Usage: grid_check.py --label NAME START.def FINAL.def
Exits 0 when the sections are equal, 1 when they differ or cannot be read.
"""

import argparse
import sys


def grid(path):
    units = die = None
    lines = []
    inside = False
    try:
        with open(path) as text:
            for line in text:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = line.strip()
                elif line.startswith("DIEAREA"):
                    die = line.strip()
                elif line.startswith("SPECIALNETS"):
                    inside = True
                    lines.append(line.strip())
                elif inside:
                    lines.append(line.strip())
                    if line.startswith("END SPECIALNETS"):
                        break
    except OSError as error:
        print(f"grid: FAIL cannot read {path}: {error}")
        sys.exit(1)
    if units is None or die is None or not lines or not lines[-1].startswith("END SPECIALNETS"):
        print(f"grid: FAIL {path} lacks its units, die area or a whole SPECIALNETS section")
        sys.exit(1)
    # Each net's statement without the pins that it names: its name, then
    # everything from its first '+' on, one wiring statement a line
    wiring = []
    for statement in " ".join(lines[1:-1]).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            print(f"grid: FAIL {path}: unparsed SPECIALNETS statement '{statement[:80]}'")
            sys.exit(1)
        name = statement.split()[1]
        at = statement.find(" + ")
        rest = statement[at:] if at >= 0 else ""
        wiring.append(f"- {name}")
        wiring.extend(part.strip() for part in rest.replace(" NEW ", "\n NEW ").replace(" + ", "\n + ").split("\n") if part.strip())
    return units, die, wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()
    start_units, start_die, start = grid(args.start)
    final_units, final_die, final = grid(args.final)
    if (start_units, start_die) != (final_units, final_die):
        print(f"grid: FAIL {args.label}: units or die area differ between {args.start} and {args.final}")
        sys.exit(1)
    if start != final:
        for number, (one, other) in enumerate(zip(start, final)):
            if one != other:
                print(f"grid: FAIL {args.label}: the power grid differs at wiring statement {number + 1}:")
                print(f"  start: {one[:160]}")
                print(f"  final: {other[:160]}")
                break
        else:
            print(f"grid: FAIL {args.label}: the power grid has {len(start)} statements at the start and {len(final)} now")
        sys.exit(1)
    nets = sum(1 for line in start if line.startswith("- "))
    print(f"grid: {args.label} keeps the shipped power grid: {nets} supply nets, {len(start) - nets} wiring statements equal")


if __name__ == "__main__":
    main()
