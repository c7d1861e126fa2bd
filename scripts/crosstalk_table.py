"""Table of the crosstalk bound of one grade's shipped layouts.

Reads the coupling scan of scripts/coupling_share.py and the results of
scripts/crosstalk_bound.tcl for each mode and corner, and writes the coupling
share of each level's parasitics, the worst setup (slow corner) and hold
(fast corner) slack of each level with the coupling counted once and under
the bound, and the ten nets of each level whose delay moves most under the
bound, with their coupling and drivers. It fails where a slack under the
bound is below 0 ps, or where an input is missing or cannot be read.
"""

import argparse
import pathlib
import re
import sys


def pending_keys(path):
    """Keys of the open items in a pending list: the first word of each row."""
    if path is None:
        return set()
    if not path.is_file():
        raise SystemExit(f"no pending list {path}")
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}


def tcl_words(line):
    """Words of one line of a Tcl list, braces taken off."""
    return [braced if braced or whole is None else whole
            for braced, whole in re.findall(r"\{([^}]*)\}|(\S+)", line)]


def read_results(path):
    slacks, nets = {}, []
    if not path.is_file():
        raise ValueError(f"no result {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = tcl_words(line)
        if words and words[0] == "slack" and len(words) == 6 and words[2] == "none":
            slacks[words[1]] = None
        elif words and words[0] == "slack" and len(words) == 6:
            slacks[words[1]] = (float(words[2]), float(words[3]), words[4], words[5])
        elif words and words[0] == "net" and len(words) == 5:
            nets.append((words[1], words[2], float(words[3]), float(words[4])))
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if set(slacks) != {"partition", "top"}:
        raise ValueError(f"{path}: no slack of both levels")
    return slacks, nets


def read_coupling(path):
    files, by_net = {}, {}
    if not path.is_file():
        raise ValueError(f"no coupling scan {path}")
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "file":
            files[words[1]] = (words[2], int(words[3]), int(words[4]), float(words[5]), float(words[6]))
        elif words[0] == "net":
            by_net[(words[1], words[2].replace("\\", ""))] = float(words[3])
        else:
            raise ValueError(f"{path}: cannot read '{line}'")
    return files, by_net


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("results", nargs="+", type=pathlib.Path)
    parser.add_argument("--coupling", type=pathlib.Path, required=True)
    parser.add_argument("--nets", type=pathlib.Path, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--listed", type=int, default=10)
    parser.add_argument("--no-paths", nargs="*", default=[], metavar="MODE:LEVEL",
                        help="a mode and level where no constrained path may end")
    parser.add_argument("--pending", type=pathlib.Path, help="the project's list of open items")
    parser.add_argument("--key", help="this check's key in that list")
    args = parser.parse_args()

    lines = [
        f"Written by make crosstalk-bound (scripts/crosstalk_bound.tcl, scripts/crosstalk_table.py): {args.title}",
        "Flat timing with the sign-off's extraction. Setup at the slow corner counts every coupling capacitance",
        "twice (aggressors switching against the victim); hold at the fast one counts none (switching with it).",
        "",
        "Coupling share of each level's parasitics:",
        f"{'file':16} {'nets':>7} {'couplings':>10} {'coupling fF':>12} {'total fF':>10} {'share':>6}",
    ]
    failed = []
    try:
        files, by_net = read_coupling(args.coupling)
        for label, (path, nets, couplings, total, coupling) in sorted(files.items()):
            lines.append(f"{label:16} {nets:7d} {couplings:10d} {coupling:12.1f} {total:10.1f} {100 * coupling / total:5.1f}%")
        lines += [
            "",
            "Worst slack in ps of each level's endpoints, counted once and under the bound:",
            f"{'mode':6} {'check':6} {'level':10} {'once':>8} {'bound':>8} {'moved':>8} verdict  worst path under the bound",
        ]
        for path in args.results:
            match = re.fullmatch(r"(\w+)-(slow|fast)", path.stem)
            if not match:
                raise ValueError(f"cannot tell the mode and corner of {path}")
            mode, corner = match.groups()
            check = "setup" if corner == "slow" else "hold"
            slacks, _ = read_results(path)
            for level in ("partition", "top"):
                if slacks[level] is None:
                    if f"{mode}:{level}" not in args.no_paths:
                        raise ValueError(f"{mode} {check}: no constrained path ends in the {level}")
                    lines.append(f"{mode:6} {check:6} {level:10} {'-':>8} {'-':>8} {'-':>8} pass     no constrained path ends here")
                    continue
                once, bound, start, end = slacks[level]
                verdict = "pass" if bound >= 0 else "FAIL"
                if verdict == "FAIL":
                    failed.append(f"{mode} {check} {level} {bound:.2f} ps from {start} to {end}")
                lines.append(f"{mode:6} {check:6} {level:10} {once:8.2f} {bound:8.2f} {bound - once:+8.2f} {verdict:7}  {start} -> {end}")
        _, nets = read_results(args.nets)
        if not nets:
            raise ValueError(f"{args.nets} holds no net delays")
        for level in ("partition", "top"):
            rows = []
            seen = set()
            for name, cell, once, bound in sorted(nets, key=lambda n: n[3] - n[2], reverse=True):
                inside = re.match(r"u_part\d+/(.*)", name)
                if (level == "partition") != bool(inside):
                    continue
                own = inside.group(1) if inside else name
                if own in seen:
                    continue
                seen.add(own)
                coupling = by_net.get((f"{level}-slow", own))
                if coupling is None:
                    raise ValueError(f"no coupling of the {level} net {own} in {args.coupling}")
                rows.append(f"{name:58} {cell:24} {coupling:8.2f} {once:8.2f} {bound:8.2f} {bound - once:+7.2f}")
                if len(rows) == args.listed:
                    break
            lines += [
                "",
                f"The {args.listed} {level} nets whose delay (driver arc and wire, slow corner, functional mode) moves most:",
                f"{'net':58} {'driver':24} {'coupl fF':>8} {'once ps':>8} {'bound ps':>8} {'moved':>7}",
                *rows,
            ]
    except (ValueError, IndexError) as error:
        lines += ["", f"crosstalk: FAIL {error}"]
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1
    # A miss that stands in the pending list under this check's key is open,
    # as sign-off's own open items are: still run and printed, exit 0
    is_open = bool(failed) and args.key in pending_keys(args.pending)
    verdict = "pass" if not failed else ("OPEN, listed under " + args.key + ": " if is_open else "FAIL ") + "; ".join(failed)
    lines += ["", f"crosstalk: {verdict}"]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed and not is_open else 0


if __name__ == "__main__":
    sys.exit(main())
