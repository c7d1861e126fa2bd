#!/usr/bin/env python3
"""Pin reference of a routed top: its DEF's header, die, rows, blocks and pins.

Usage: pin_reference.py SOURCE_DEF OUTPUT_DEF NOTE MASTER...
Writes OUTPUT_DEF with a comment line NOTE, the DEF header (version to
units), DIEAREA, every ROW, the components of the named masters and the
PINS section of SOURCE_DEF, and exits 1 if any of them is missing. The
sign-off's comparison of a layout with its start needs at least one cell in
the start, so the macros and partitions come along with their places.
"""

import re
import sys


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    source, output, note = sys.argv[1:4]
    masters = set(sys.argv[4:])
    text = open(source).read()

    header = re.search(r"^VERSION .*?^UNITS DISTANCE MICRONS \d+ ;\n", text, re.S | re.M)
    die = re.search(r"^DIEAREA .*;\n", text, re.M)
    rows = re.findall(r"^ROW .*;\n", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n.*?^END PINS\n", text, re.S | re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS\n", text, re.S | re.M)
    blocks = []
    if components:
        blocks = [line + "\n" for line in components.group(1).split("\n")
                  if re.match(r"\s*- \S+ (\S+) ", line) and re.match(r"\s*- \S+ (\S+) ", line).group(1) in masters]
    found_masters = {re.match(r"\s*- \S+ (\S+) ", line).group(1) for line in blocks}
    missing = [name for name, found in (("header", header), ("DIEAREA", die), ("ROW", rows), ("PINS", pins)) if not found]
    missing += [f"component of {master}" for master in sorted(masters - found_masters)]
    if missing:
        print(f"pin_reference: FAIL {source} has no {', '.join(missing)}")
        return 1

    with open(output, "w") as out:
        out.write(f"# {note}\n")
        out.write(header.group(0))
        out.write(die.group(0))
        out.writelines(rows)
        out.write(f"COMPONENTS {len(blocks)} ;\n")
        out.writelines(blocks)
        out.write("END COMPONENTS\n")
        out.write(pins.group(0))
        out.write("END DESIGN\n")
    count = int(re.match(r"PINS (\d+)", pins.group(0)).group(1))
    print(f"pin_reference: {count} pins, {len(blocks)} blocks and {len(rows)} rows of {source} in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
