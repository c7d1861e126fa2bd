#!/usr/bin/env python3
"""Cells that the ECO removed, against the sign-off configuration's exceptions.

Each pass of the ECO lists every change in its report, one line each: kind,
instance, cell and details. The cells that it swept are the only start cells
that the ECO layout may lack, so the [frozen] table of the ECO's sign-off
configuration must except exactly those.

    eco_except.py REPORT... CONFIG           check: exit 1 on any difference
    eco_except.py REPORT... CONFIG --write   write the list into CONFIG

The list in CONFIG stands between the two marker lines below, and --write
rewrites only those lines.
"""

import sys
import tomllib

BEGIN = "# Removed by the ECO: written by scripts/eco_except.py from the ECO's change report"
END = "# End of the cells removed by the ECO"


def removed_cells(report):
    cells = []
    with open(report) as lines:
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] not in ("added", "removed", "rerouted", "resized", "sized"):
                sys.exit(f"eco-except: {report}:{number}: unknown kind {words[0]!r}")
            if words[0] == "removed":
                cells.append(words[1].strip("{}"))
    return sorted(set(cells))


def configured_cells(config):
    with open(config, "rb") as handle:
        frozen = tomllib.load(handle).get("frozen")
    if frozen is None:
        sys.exit(f"eco-except: {config} has no [frozen] table")
    return sorted(name for name in frozen.get("except", []) if not name.startswith("FILLER"))


def write(config, cells):
    with open(config) as handle:
        text = handle.read().split("\n")
    try:
        first = text.index(BEGIN)
        last = text.index(END)
    except ValueError:
        sys.exit(f"eco-except: {config} lacks the marker lines of the list")
    body = ["except = ["] + [f'    "{cell}",' for cell in cells] + ["]"]
    text[first + 1:last] = body
    with open(config, "w") as handle:
        handle.write("\n".join(text))


def main():
    arguments = sys.argv[1:]
    writing = arguments[-1:] == ["--write"]
    if writing:
        arguments = arguments[:-1]
    if len(arguments) < 2 or any(argument.startswith("--") for argument in arguments):
        sys.exit(__doc__)
    reports, config = arguments[:-1], arguments[-1]
    removed = sorted(set(cell for report in reports for cell in removed_cells(report)))
    if writing:
        write(config, removed)
        print(f"eco-except: wrote {len(removed)} removed cells into {config}")
        return
    listed = configured_cells(config)
    missing = sorted(set(removed) - set(listed))
    extra = sorted(set(listed) - set(removed))
    for cell in missing:
        print(f"eco-except: {cell} was removed but is not excepted in {config}")
    for cell in extra:
        print(f"eco-except: {cell} is excepted in {config} but the ECO did not remove it")
    if missing or extra:
        print(f"eco-except: FAIL, write the list again with {sys.argv[0]} {' '.join(reports)} {config} --write")
        sys.exit(1)
    print(f"eco-except: the {len(removed)} removed cells are the ones that {config} excepts")


if __name__ == "__main__":
    main()
