#!/usr/bin/env python3
# Worst path of a timing report, in a few lines

import argparse
import re
import sys

STAGE = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+){1,4}([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*([-\d.]+)\s+slack\s+\((MET|VIOLATED)\)")


def paths(text):
    """Split a report into its paths, each from its startpoint to its slack."""
    block = []
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            block = [line]
        elif block:
            block.append(line)
            if SLACK.match(line):
                yield block
                block = []


def summary(block, scale, least):
    slack = float(SLACK.match(block[-1]).group(1)) * scale
    start = block[0].split(":", 1)[1].strip()
    end = next(line for line in block if line.startswith("Endpoint:")).split(":", 1)[1].strip()
    clocks = [line.strip() for line in block if line.strip().startswith("(")][:2]
    lines = [f"start  {start} {clocks[0] if clocks else ''}".rstrip(),
             f"end    {end} {clocks[1] if len(clocks) > 1 else ''}".rstrip()]
    start_name = start.split()[0]
    end_name = end.split()[0]
    arrival = None
    launch = None
    capture = None
    data = False
    for line in block:
        if "clock network delay" in line:
            network = float(line.split()[1]) * scale
            if arrival is None:
                launch = network if launch is None else launch
            elif capture is None:
                capture = network
            continue
        if "data arrival time" in line and arrival is None:
            arrival = float(line.split()[0]) * scale
            data = False
            continue
        match = STAGE.match(line)
        if not match:
            continue
        delay = float(match.group(1)) * scale
        time = float(match.group(2)) * scale
        pin = match.group(4)
        if arrival is None and not data and (pin.startswith(start_name + "/") or pin == start_name):
            launch = time if launch is None else launch
            data = True
            if pin != start_name and delay == 0.0:
                continue
        if arrival is not None and capture is None and pin.startswith(end_name + "/"):
            capture = time
        if data and delay >= least:
            lines.append(f"  {delay:7.1f} ps {match.group(3)} {pin} ({match.group(5)})")
    if launch is not None:
        lines.insert(2, f"launch clock at the start {launch:.1f} ps")
    if capture is not None:
        lines.append(f"capture clock at the end {capture:.1f} ps")
    if arrival is not None:
        lines.append(f"arrival {arrival:.1f} ps")
    lines.append(f"slack  {slack:+.1f} ps")
    return slack, lines


def main():
    parser = argparse.ArgumentParser(description="Print the worst path of a timing report.")
    parser.add_argument("report")
    parser.add_argument("--unit", choices=["ns", "ps"], default="ns", help="time unit of the report")
    parser.add_argument("--least", type=float, default=20.0, help="smallest stage delay to print, in ps")
    parser.add_argument("--type", choices=["max", "min"], help="only setup (max) or hold (min) paths")
    options = parser.parse_args()
    scale = 1000.0 if options.unit == "ns" else 1.0
    with open(options.report) as handle:
        blocks = list(paths(handle.read()))
    if options.type:
        blocks = [block for block in blocks if f"Path Type: {options.type}" in "\n".join(block)]
    if not blocks:
        sys.exit(f"worst_path: no path with a slack in {options.report}")
    slack, lines = min((summary(block, scale, options.least) for block in blocks), key=lambda item: item[0])
    print(f"{options.report}: worst of {len(blocks)} paths")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
