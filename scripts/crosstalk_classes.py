#!/usr/bin/env python3
"""Classes of what moves under the crosstalk bound, on the shipped layouts.

Reads the paths that scripts/crosstalk_paths.tcl lists (each end under the
bound's slack limit, with the delay of every net on its worst path counted
once and under the bound), and each level's routed DEF and sign-off
extraction, and sorts:

- setup, by net on the late paths: a weak driver (x1 and the fractional
  sizes, buffers and inverters up to x2) on a long routed net; a long net
  whose coupling goes mostly to port and partition-pin nets (the
  distribution and batch buses, the raster crossbar and the scan ports);
  another long net; a short net;
- hold, by end: a path from a scan input port, from another input port, or
  from a register.

Usage: crosstalk_classes.py --level partition DEF SPEF --level top DEF SPEF
           [--long UM] [--bus-share SHARE] [--moved PS] --title TEXT
           --output FILE RESULT...
Exits 1 on a result, DEF or SPEF that it cannot read.
"""

import argparse
import re
import sys
from collections import defaultdict

WEAK = re.compile(r"x(p\d+|1)(f?)_ASAP7")
WEAK_BUFFER = re.compile(r"^(BUF|INV)[A-Za-z]*x(p\d+|1|2)(f?)_ASAP7")


def fail(text):
    print(f"classes: FAIL {text}")
    sys.exit(1)


def weak(cell):
    return bool(WEAK.search(cell) or WEAK_BUFFER.search(cell))


def read_def(path):
    """Routed length in um and the port or block pins of each net."""
    length = defaultdict(float)
    ports = defaultdict(set)
    units = None
    in_nets = False
    net = None
    with open(path) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1].replace("\\", "")
            if net is None:
                continue
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                if inst == "PIN":
                    ports[net].add("port:" + pin.replace("\\", ""))
                elif re.match(r"^u_part\d+$", inst):
                    ports[net].add("partition:" + pin.replace("\\", ""))
            if stripped.startswith(("+ ROUTED", "NEW", "+ FIXED", "+ COVER")) or (
                    stripped.startswith("(") and " ( " in stripped):
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", stripped)
                last = None
                for x, y in points:
                    if last is not None:
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        length[net] += abs(x - last[0]) + abs(y - last[1])
                    else:
                        x, y = int(x), int(y)
                    last = (x, y)
    if units is None or not in_nets:
        fail(f"{path} has no units or no nets")
    return {net: value / units for net, value in length.items()}, ports


def read_spef(path, wanted):
    """Coupling of each wanted net, by aggressor, and its total capacitance."""
    names = {}
    coupling = defaultdict(lambda: defaultdict(float))
    total = {}
    section = None
    current = None
    with open(path) as text:
        for line in text:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                words = line.split()
                current = names.get(words[1], words[1])
                total[current] = float(words[2])
                section = None
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES") or line.startswith("*END"):
                section = None
                continue
            if section == "cap" and current in wanted:
                words = line.split()
                if len(words) == 4:
                    other = words[2].split(":")[0]
                    coupling[current][names.get(other, other)] += float(words[3])
    if not total:
        fail(f"{path} holds no nets")
    return coupling, total


def bus_of(ports):
    """Bus name of a net on a port or partition pin, such as dist_data."""
    for entry in sorted(ports):
        kind, pin = entry.split(":", 1)
        return pin.split("[")[0]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", metavar=("LEVEL", "DEF", "SPEF"), required=True)
    parser.add_argument("--long", type=float, default=20.0)
    parser.add_argument("--bus-share", type=float, default=0.3)
    parser.add_argument("--moved", type=float, default=2.0)
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("results", nargs="+")
    args = parser.parse_args()

    ends = []
    stages = defaultdict(list)
    for path in args.results:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "end" and len(words) == 8:
                ends.append(dict(level=words[1], check=words[2], mode=words[3], once=float(words[4]),
                                 bound=float(words[5]), start=words[6].strip("{}"), end=words[7].strip("{}")))
            elif words[0] == "stage" and len(words) == 6:
                if not ends:
                    fail(f"{path}: a stage before any end")
                stages[(words[1].strip("{}"), ends[-1]["check"], ends[-1]["mode"])].append(
                    dict(net=words[2].strip("{}").replace("\\", ""), cell=words[3], once=float(words[4]), bound=float(words[5])))
            else:
                fail(f"{path}: unparsed line '{line}'")

    # Nets on the late paths, by level, with their largest move
    late = {}
    for end in ends:
        if end["check"] != "setup":
            continue
        for stage in stages[(end["end"], "setup", end["mode"])]:
            moved = stage["bound"] - stage["once"]
            if moved < args.moved:
                continue
            level = "partition" if re.match(r"^u_part\d+/", stage["net"]) else "top"
            local = re.sub(r"^u_part\d+/", "", stage["net"])
            key = (level, local)
            if key not in late or moved > late[key]["moved"]:
                late[key] = dict(level=level, net=local, cell=stage["cell"], moved=moved,
                                 once=stage["once"], bound=stage["bound"], end=end["end"])

    layouts = {}
    for level, def_path, spef_path in args.level:
        length, ports = read_def(def_path)
        wanted = {key[1] for key in late if key[0] == level}
        coupling, total = read_spef(spef_path, wanted)
        layouts[level] = (length, ports, coupling, total)

    classes = defaultdict(list)
    for key, entry in sorted(late.items()):
        if entry["level"] not in layouts:
            fail(f"no layout for the {entry['level']} net {entry['net']}")
        length, ports, coupling, total = layouts[entry["level"]]
        net = entry["net"]
        if net not in length:
            fail(f"net {net} is not in the {entry['level']} DEF")
        entry["length"] = length[net]
        aggressors = coupling.get(net, {})
        summed = sum(aggressors.values())
        on_bus = defaultdict(float)
        for other, value in aggressors.items():
            bus = bus_of(ports.get(other, ()))
            if bus:
                on_bus[bus] += value
        bus_total = sum(on_bus.values())
        entry["coupling"] = summed
        entry["share"] = summed / total[net] if total.get(net) else 0.0
        entry["bus_share"] = bus_total / summed if summed else 0.0
        entry["bus"] = max(on_bus, key=on_bus.get) if on_bus else "-"
        if entry["length"] < args.long:
            kind = "short net"
        elif weak(entry["cell"]):
            kind = "weak driver on a long net"
        elif entry["bus_share"] >= args.bus_share:
            kind = "long net beside a bus"
        else:
            kind = "long net, other aggressors"
        classes[(entry["level"], kind)].append(entry)

    hold = defaultdict(list)
    for end in ends:
        if end["check"] != "hold":
            continue
        if end["start"].startswith("scan_in"):
            kind = "from a scan input port"
        elif "/" not in end["start"] and "$" not in end["start"] and "." not in end["start"]:
            kind = "from another input port"
        else:
            kind = "from a register"
        hold[(end["level"], kind)].append(end)

    out = []
    out.append(f"Written by make crosstalk-classes (scripts/crosstalk_paths.tcl, scripts/crosstalk_classes.py): {args.title}")
    out.append("Flat timing under the crosstalk bound (coupling counted twice for setup at the slow corner, not at all")
    out.append("for hold at the fast one), on each end under the limit of the path lists, in every mode.")
    out.append("")
    out.append("Ends under the limit:")
    out.append(f"{'check':6} {'level':10} {'mode':6} {'ends':>5} {'under 0':>8} {'worst':>8}")
    groups = defaultdict(list)
    for end in ends:
        groups[(end["check"], end["level"], end["mode"])].append(end)
    for (check, level, mode), members in sorted(groups.items()):
        out.append(f"{check:6} {level:10} {mode:6} {len(members):5d} {sum(1 for e in members if e['bound'] < 0):8d} "
                   f"{min(e['bound'] for e in members):8.2f}")
    out.append("")
    out.append(f"Setup: nets on those late paths whose delay moves by {args.moved} ps or more, by class")
    out.append(f"(long from {args.long} um of routed wire; beside a bus where {args.bus_share:.0%} of the coupling")
    out.append("goes to nets on ports or partition pins)")
    out.append(f"{'level':10} {'class':28} {'nets':>5} {'moved ps':>9} {'worst':>7}")
    for (level, kind), members in sorted(classes.items()):
        out.append(f"{level:10} {kind:28} {len(members):5d} {sum(m['moved'] for m in members):9.1f} "
                   f"{max(m['moved'] for m in members):7.1f}")
    out.append("")
    out.append("The nets that move most in each class:")
    out.append(f"{'level':10} {'net':34} {'driver':24} {'um':>6} {'coupl':>6} {'bus':>5} {'aggressor bus':16} {'moved':>6}")
    for (level, kind), members in sorted(classes.items()):
        out.append(f"  {kind}")
        for member in sorted(members, key=lambda m: -m["moved"])[:5]:
            out.append(f"{level:10} {member['net'][:34]:34} {member['cell'][:24]:24} {member['length']:6.1f} "
                       f"{member['share']:6.0%} {member['bus_share']:5.0%} {member['bus'][:16]:16} {member['moved']:6.1f}")
    out.append("")
    out.append("Hold: ends under the limit by where their path starts, each end once over the modes")
    out.append(f"{'level':10} {'class':26} {'ends':>5} {'under 0':>8} {'worst':>7} {'modes':12}  worst path")
    for (level, kind), members in sorted(hold.items()):
        worst = min(members, key=lambda e: e["bound"])
        distinct = {e["end"] for e in members}
        missed = {e["end"] for e in members if e["bound"] < 0}
        modes = ",".join(sorted({e["mode"] for e in members}))
        out.append(f"{level:10} {kind:26} {len(distinct):5d} {len(missed):8d} {worst['bound']:7.2f} {modes:12}  "
                   f"{worst['start']} -> {worst['end']}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
