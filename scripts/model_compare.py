"""Partition timing model against flat timing, across each partition pin.

Reads the tables of scripts/boundary_slack.tcl for the top alone (the
partitions as their timing views, as sign-off times the top) and for flat
timing (the partitions' netlists and parasitics) of one layout, in each mode,
setup at the slow corner and hold at the fast one. In each mode and check it
takes the partition pins of the worst paths by either timing, as many as
--paths gives, and fails where the top alone reads a pin's slack more than
--tolerance ps better than flat timing does, or where a table is missing,
unreadable or lacks a pin that the other has. A mode named by --no-paths must
have no constrained path across a partition pin in either timing, and every
other mode must have some. Paths whose worst path at the top ends at a top
output port are listed apart: their required time comes from the port's
budget, not from the partition's model. Those over the tolerance must stand
in the pending list under --key, and are printed as open.
"""

import argparse
import pathlib
import sys


def pending_keys(path):
    """Keys of the open items in a pending list: the first word of each row."""
    if path is None:
        return set()
    if not path.is_file():
        raise SystemExit(f"no pending list {path}")
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}

CHECKS = (("setup", "slow"), ("hold", "fast"))


def read_table(path):
    """Pin -> (direction, slack) of one table."""
    if not path.is_file():
        raise ValueError(f"no table {path}")
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace("{", "").replace("}", "").split()
        if len(words) != 4 or words[1] not in ("input", "output"):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        try:
            table[words[0]] = (words[1], float(words[2]), words[3])
        except ValueError:
            raise ValueError(f"{path}:{number}: cannot read '{line}'") from None
    return table


def modes_in(folder):
    names = sorted(p.stem.split("-")[1] for p in folder.glob("top-*-slow.txt"))
    if not names:
        raise ValueError(f"no table of the top alone in {folder}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--paths", type=int, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--listed", type=int, default=5)
    parser.add_argument("--no-paths", nargs="*", default=[], metavar="MODE")
    parser.add_argument("--pending", type=pathlib.Path, help="the project's list of open items")
    parser.add_argument("--key", help="this check's key in that list")
    args = parser.parse_args()

    lines = [
        f"Written by scripts/model_compare.py (make model-check): {args.title}",
        f"Slack in ps across partition pins; the top alone may read at most {args.tolerance:g} ps better than flat.",
        f"Per mode and check: the pins of the {args.paths} worst paths by either timing.",
        "",
        f"{'mode':6} {'check':6} {'pins':>5} {'top worst':>10} {'flat worst':>10} "
        f"{'most optimistic':>16} {'most pessimistic':>16} verdict",
    ]
    details = []
    failed = []
    ports = []
    try:
        modes = modes_in(args.folder)
        for mode in modes:
            for check, corner in CHECKS:
                top = read_table(args.folder / f"top-{mode}-{corner}.txt")
                flat = read_table(args.folder / f"flat-{mode}-{corner}.txt")
                if set(top) != set(flat):
                    odd = sorted(set(top) ^ set(flat))
                    raise ValueError(f"{mode} {check}: {len(odd)} pins in one table only, such as {odd[:3]}")
                if mode in args.no_paths:
                    if top:
                        raise ValueError(f"{mode} {check}: {len(top)} pins have constrained paths, where none was expected")
                    lines.append(f"{mode:6} {check:6} {0:5d} {'-':>10} {'-':>10} {'-':>16} {'-':>16} pass, no path crosses")
                    continue
                if not top:
                    raise ValueError(f"{mode} {check}: no constrained path crosses a partition pin")
                chosen = set(sorted(top, key=lambda pin: top[pin][1])[: args.paths])
                chosen |= set(sorted(flat, key=lambda pin: flat[pin][1])[: args.paths])
                # Paths that end at a top output port take their required
                # time from the port's budget, which each timer counts from
                # the reference register in its own way; the partition's
                # model is judged on the others
                for kind in ("model", "port"):
                    picked = [pin for pin in chosen if ("/" in top[pin][2]) == (kind == "model")]
                    if not picked:
                        continue
                    rows = sorted(((top[pin][1] - flat[pin][1], pin) for pin in picked), reverse=True)
                    worst_gap, worst_pin = rows[0]
                    best_gap, _ = rows[-1]
                    if kind == "model":
                        verdict = "pass" if worst_gap <= args.tolerance else "FAIL"
                        if verdict == "FAIL":
                            failed.append(f"{mode} {check} {worst_pin} {worst_gap:+.2f} ps")
                    else:
                        verdict = "to a port" + ("" if worst_gap <= args.tolerance else ", over the tolerance")
                        if worst_gap > args.tolerance:
                            ports.append(f"{mode} {check} {worst_pin} {worst_gap:+.2f} ps")
                    lines.append(
                        f"{mode:6} {check:6} {len(picked):5d} {min(top[pin][1] for pin in picked):10.2f} "
                        f"{min(flat[pin][1] for pin in picked):10.2f} {worst_gap:+16.2f} {best_gap:+16.2f} {verdict}"
                    )
                    for gap, pin in rows[: args.listed]:
                        details.append(
                            f"{mode:6} {check:6} {pin:28} {top[pin][0]:6} {top[pin][1]:9.2f} {flat[pin][1]:9.2f} "
                            f"{gap:+8.2f}  {top[pin][2]}"
                        )
    except ValueError as error:
        lines.append(f"FAIL {error}")
        failed.append(str(error))
    lines += [
        "",
        f"The {args.listed} pins of each row that the top alone reads most optimistically:",
        f"{'mode':6} {'check':6} {'pin':28} {'dir':6} {'top':>9} {'flat':>9} {'top-flat':>8}  end of the top's path",
        *details,
        "",
    ]
    if ports:
        listed = args.key in pending_keys(args.pending)
        lines.append("Paths to top output ports over the tolerance (the output budgets, not the partition's model): "
                     + "; ".join(ports) + (f"; open, listed under {args.key}" if listed else "; FAIL, not listed as open"))
        if not listed:
            failed.append("paths to top output ports over the tolerance are not listed as open")
    lines.append(f"model: {'FAIL ' + '; '.join(failed) if failed else 'pass'}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
