#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["memories", "hardened partitions", "registers", "clock tree", "clock gates", "hold cells",
         "spare cells", "fill, tap and decap", "other logic"]
PARTITIONS = {"dce_x", "dce_lane"}

# CELL FAMILIES OF THE KIT
# A kit cell is FAMILY, a drive strength (x1, xp33, x4f, none for fill and taps)
# and the threshold flavour.
KIT_CELL = re.compile(r"^([A-Z][A-Z0-9_]*?)(?:x(?:p\d+|\d+)f?)?_ASAP7_75t_(?:R|L|SL)$")
SEQUENTIAL = re.compile(r"^(SDF[HL]|DFF[HL]QN?|DFFASRHQN|ASYNC_DFFH|DHL|DLL)$")
CLOCK_GATE = re.compile(r"^ICG$")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)$")
COMBINATIONAL = re.compile(r"^(AND[2-5]|OR[2-5]|NAND[2-5]|NOR[2-5]|XN?OR2|AOI?\d+|OAI?\d+|A2O1A1O?1?I|O2A1O1I"
                           r"|MAJI?|FA|HA|INV|BUF|HB[1-4]|CKINVDC|TIEHI|TIELO)$")
MEMORY = re.compile(r"^(fakeram|fakeregfile)\w*$")

# INSTANCE NAMES OF THE LAYOUT
# The clock tree builder and the flow name clock buffers clkbuf_*, hold repair
# names its buffers holdN, and the flow's spare groups are spare_GROUP_N_*.
CLOCK_BUFFER = re.compile(r"^clkbuf_")
HOLD = re.compile(r"^hold\d+$")
SPARE = re.compile(r"^(spare_[a-z0-9]+)_\d+_")
SYNTHESIS = re.compile(r"^_\d+_$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
REPAIR = re.compile(r"^(rebuffer|load_slew|remap)\d+$")
ECO = re.compile(r"^eco\d+_")


class Refused(Exception):
    pass


def unit_of(instance):
    """First hierarchy level, with its generate index dropped; the level's own cells have none."""
    if "." not in instance:
        return "(own)"
    return re.sub(r"\[\d+\]$", "", instance.split(".", 1)[0])


def cell_family(cell):
    match = KIT_CELL.match(cell)
    return match.group(1) if match else None


def classify(instance, cell):
    if MEMORY.match(cell):
        return "memories", f"{unit_of(instance)} ({cell})"
    if cell in PARTITIONS:
        return "hardened partitions", cell
    family = cell_family(cell)
    known = family and (SEQUENTIAL.match(family) or CLOCK_GATE.match(family) or FILL.match(family)
                        or COMBINATIONAL.match(family))
    if not known:
        raise Refused(f"unknown cell kind {cell} of {instance}")
    if FILL.match(family):
        return "fill, tap and decap", family.lower()
    spare = SPARE.match(instance)
    if spare:
        return "spare cells", spare.group(1)
    if CLOCK_GATE.match(family):
        return "clock gates", "(inferred)" if instance.startswith("clockgate") else unit_of(instance)
    if CLOCK_BUFFER.match(instance):
        if instance.startswith("clkbuf_macro_"):
            return "clock tree", "memory clock pins"
        if instance.startswith("clkbuf_balance"):
            return "clock tree", "balance"
        return "clock tree", "tree"
    if HOLD.match(instance):
        return "hold cells", "repair"
    if family in ("TIEHI", "TIELO"):
        return "other logic", "ties"
    if SEQUENTIAL.match(family):
        return "registers", unit_of(instance)
    if SYNTHESIS.match(instance):
        return "other logic", "synthesis"
    if PORT_BUFFER.match(instance):
        return "other logic", "port buffers"
    if REPAIR.match(instance):
        return "other logic", "repair"
    if ECO.match(instance):
        return "other logic", "ECO"
    if "." in instance:
        return "other logic", unit_of(instance)
    return "other logic", "other names"


def number(text, column, line):
    try:
        value = float(text)
    except ValueError:
        raise Refused(f"line {line}: {column} is not a number: {text!r}")
    if not math.isfinite(value):
        raise Refused(f"line {line}: {column} is {text}")
    return value


def read_groups(path):
    groups = {}
    total = 0.0
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise Refused(f"{path} is empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Refused(f"{path} lacks the column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise Refused(f"line {line}: {len(fields)} fields where the header has {len(header)}")
            instance = fields[index["instance"]]
            cell = fields[index["cell"]]
            if not instance or not cell:
                raise Refused(f"line {line}: no instance or cell name")
            parts = [number(fields[index[column]], column, line) for column in COLUMNS[2:5]]
            power = number(fields[index["total_w"]], "total_w", line)
            # The timer sums in single precision, and an internal power can come out slightly negative.
            if abs(sum(parts) - power) > 1e-5 * abs(power) + 1e-15:
                raise Refused(f"line {line}: total_w {power} is not internal + switching + leakage ({sum(parts)})")
            key = classify(instance, cell)
            count, watts = groups.get(key, (0, 0.0))
            groups[key] = (count + 1, watts + power)
            total += power
            rows += 1
    if rows == 0:
        raise Refused(f"{path} has no instance")
    return groups, total, rows


def report_power(path):
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        raise Refused(f"{path} has no power_mw figure")
    return figures["power_mw"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", help="the run's report.json, for the power that sign-off adds to the instances")
    arguments = parser.parse_args()
    try:
        groups, total, rows = read_groups(arguments.instances)
        signed = report_power(arguments.report) if arguments.report else None
    except (Refused, OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    print(f"{'kind':<22}{'unit':<38}{'cells':>8}{'mW':>11}{'share':>8}")
    ordered = sorted(groups.items(), key=lambda item: (KINDS.index(item[0][0]), -item[1][1], item[0][1]))
    summed = 0.0
    cells = 0
    for (kind, unit), (count, watts) in ordered:
        print(f"{kind:<22}{unit:<38}{count:>8}{watts * 1e3:>11.4f}{100 * watts / total if total else 0:>7.1f}%")
        summed += watts
        cells += count
    print(f"{'total':<60}{cells:>8}{total * 1e3:>11.4f}")
    if cells != rows or abs(summed - total) > 1e-9 * total + 1e-15:
        print(f"power_groups: the groups hold {cells} cells and {summed * 1e3:.6f} mW, the file {rows} and {total * 1e3:.6f} mW",
              file=sys.stderr)
        return 1

    # Stated macro power and, at the top, the partitions' own runs are added by
    # sign-off and are not in the instance table.
    if signed is not None:
        print(f"{'sign-off power_mw':<68}{signed:>11.4f}")
        print(f"{'added beyond the instances':<68}{signed - total * 1e3:>11.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
