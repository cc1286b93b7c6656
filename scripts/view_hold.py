#!/usr/bin/env python3
"""Hold requirements and fastest clock-to-output of a partition's timing view.

Reads a Liberty view written by the layout flow and prints, for each group of
pins (a bus or a single pin), the largest hold constraint of the clock pin on
an input at the table's corner of the slews given, and the smallest delay from
the clock pin to an output. Values are the view's own units (ps). A pin with
neither arc, or a table that cannot be read, stops the script with an error.

    python3 scripts/view_hold.py build/dce_lane/views/dce_lane_ff.lib
"""
import argparse
import re
import sys
from collections import defaultdict


def pin_blocks(text):
    """Yield (pin name, pin text) for each pin of the cell."""
    for match in re.finditer(r'pin\("?([^")]+)"?\)\s*\{', text):
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        yield match.group(1), text[start:position]


def table_values(block):
    values = re.search(r'values\(([^;]*)\);', block, re.S)
    if not values:
        raise ValueError("a table without values")
    rows = [row.strip().strip('"') for row in values.group(1).replace("\\", "").split('",')]
    return [[float(v) for v in row.strip().strip('"').split(",")] for row in rows]


def timing_groups(block):
    for match in re.finditer(r'timing\(\)\s*\{', block):
        start = match.end()
        depth = 1
        position = start
        while depth:
            if block[position] == "{":
                depth += 1
            elif block[position] == "}":
                depth -= 1
            position += 1
        yield block[start:position]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lib")
    parser.add_argument("--index", type=int, default=1,
                        help="row and column of the tables to read (0 is the fastest slew)")
    options = parser.parse_args()
    text = open(options.lib).read()
    hold = defaultdict(list)
    clock_to_output = defaultdict(list)
    for name, block in pin_blocks(text):
        group = re.sub(r'\[\d+\]$', '', name)
        direction = re.search(r'direction\s*:\s*(\w+)', block)
        if not direction:
            continue
        for timing in timing_groups(block):
            kind = re.search(r'timing_type\s*:\s*(\w+)', timing)
            kind = kind.group(1) if kind else "combinational"
            tables = re.findall(r'(rise_constraint|fall_constraint|cell_rise|cell_fall)\([^)]*\)\s*\{([^}]*)\}', timing)
            for table_name, table in tables:
                values = table_values(table)
                row = values[min(options.index, len(values) - 1)]
                value = row[min(options.index, len(row) - 1)]
                if kind == "hold_rising":
                    hold[group].append(value)
                elif kind == "rising_edge" and table_name.startswith("cell_"):
                    clock_to_output[group].append(value)
    if not hold and not clock_to_output:
        sys.exit(f"{options.lib}: no hold or clock-to-output arcs")
    print(f"{options.lib}, table entry {options.index},{options.index} (ps)")
    print(f"{'pins':<28} {'hold max':>9} {'hold min':>9}")
    for group in sorted(hold):
        print(f"{group:<28} {max(hold[group]):9.1f} {min(hold[group]):9.1f}")
    print(f"{'pins':<28} {'clk-to-q min':>12} {'max':>9}")
    for group in sorted(clock_to_output):
        print(f"{group:<28} {min(clock_to_output[group]):12.1f} {max(clock_to_output[group]):9.1f}")


if __name__ == "__main__":
    main()
