"""Coupling capacitance in parasitics files.

For each SPEF file given as LABEL=PATH, sums the capacitance that each net
lists to ground and to other nets, and writes one line a file: label, path,
nets, coupling entries, total and coupling capacitance in fF, the coupling
share, and then each net's own coupling in fF. It fails on a file that is
missing, that it cannot read, or that holds no coupling capacitance, since
the crosstalk bound then has nothing to bound.
"""

import argparse
import pathlib
import sys

UNITS_FF = {"F": 1e15, "PF": 1e3, "NF": 1e6, "UF": 1e9, "FF": 1.0, "AF": 1e-3}


def scan(path):
    """Nets, coupling entries, total and coupling fF, and coupling by net name."""
    scale = None
    names = {}
    nets = 0
    couplings = 0
    total = 0.0
    coupling = 0.0
    by_net = {}
    section = None
    net = None
    with open(path, errors="replace") as spef:
        for line in spef:
            if not line.strip() or line.startswith("//"):
                continue
            words = line.split()
            head = words[0]
            if head == "*C_UNIT":
                scale = float(words[1]) * UNITS_FF[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "names"
            elif head == "*D_NET":
                if scale is None:
                    raise ValueError(f"{path}: no *C_UNIT before the first net")
                net = names.get(words[1], words[1])
                nets += 1
                by_net.setdefault(net, 0.0)
                total += float(words[2]) * scale
                section = None
            elif head == "*CAP":
                section = "cap"
            elif head.startswith("*") and section == "names" and len(words) == 2 and head[1:].isdigit():
                names[head] = words[1]
            elif head in ("*RES", "*CONN", "*END", "*INDUCT"):
                section = None
            elif section == "cap":
                if len(words) == 4:
                    value = float(words[3]) * scale
                    couplings += 1
                    coupling += value
                    by_net[net] = by_net.get(net, 0.0) + value
                elif len(words) != 3:
                    raise ValueError(f"{path}: cannot read the capacitance line '{line.strip()}'")
    if scale is None or nets == 0:
        raise ValueError(f"{path}: no nets")
    return nets, couplings, total, coupling, by_net


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+", metavar="LABEL=PATH")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()
    lines = []
    failed = []
    for item in args.files:
        label, _, path = item.partition("=")
        try:
            if not path or not pathlib.Path(path).is_file():
                raise ValueError(f"no parasitics file '{path}' for {label}")
            nets, couplings, total, coupling, by_net = scan(path)
            if couplings == 0 or coupling <= 0.0:
                raise ValueError(f"{path} holds no coupling capacitance")
        except (ValueError, KeyError, IndexError) as error:
            print(f"coupling: FAIL {label}: {error}")
            failed.append(label)
            continue
        share = coupling / total
        print(f"coupling: {label} {path}: {nets} nets, {couplings} couplings, "
              f"{coupling:.1f} of {total:.1f} fF ({100 * share:.1f}%)")
        lines.append(f"file {label} {path} {nets} {couplings} {total:.3f} {coupling:.3f} {share:.5f}")
        lines += [f"net {label} {name} {value:.4f}" for name, value in by_net.items()]
    if failed:
        return 1
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
