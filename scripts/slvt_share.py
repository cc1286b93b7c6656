import argparse
import re
import sys

import netlist

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def count(path, top):
    modules = netlist.read(path)
    if top not in modules:
        raise netlist.NetlistError(f"{path} has no module {top}")
    counts = {"R": 0, "L": 0, "SL": 0, "physical": 0, "other": 0}
    for instance in modules[top].instances:
        match = FLAVOUR.search(instance.master)
        if PHYSICAL.match(instance.master):
            counts["physical"] += 1
        elif match:
            counts[match.group(1)] += 1
        else:
            counts["other"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("levels", nargs="+", help="LEVEL=NETLIST")
    arguments = parser.parse_args()

    lines = ["SLVT share of the logic cells of each final netlist (fill, decap and tap cells left out; macros and partitions apart)",
             "",
             f"{'level':<10} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'share':>7} {'limit':>7}  result"]
    failed = False
    for item in arguments.levels:
        level, _, path = item.partition("=")
        try:
            counts = count(path, level)
        except (OSError, netlist.NetlistError) as error:
            lines.append(f"{level:<10} cannot read {path}: {error}  FAIL")
            failed = True
            continue
        cells = counts["R"] + counts["L"] + counts["SL"]
        share = 100.0 * counts["SL"] / cells if cells else float("nan")
        good = cells > 0 and share <= arguments.limit
        failed |= not good
        lines.append(f"{level:<10} {cells:>7} {counts['R']:>7} {counts['L']:>7} {counts['SL']:>7} {share:>6.1f}% {arguments.limit:>6.1f}%  {'pass' if good else 'FAIL'}")
    lines.append("")
    lines.append("FAIL" if failed else "PASS")
    report = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
