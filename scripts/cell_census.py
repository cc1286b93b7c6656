#!/usr/bin/env python3
"""Census of a final netlist's cells for the run records: registers and the
share behind a clock gate, clock gates, clock tree buffers, hold cells and the
threshold flavours of the logic cells."""
import argparse
import re
import sys

import netlist
from slvt_share import FLAVOUR, PHYSICAL

REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^clkbuf_")
HOLD = re.compile(r"^hold\d+$")
BUFFER = re.compile(r"^(BUF|INV|CKINVDC)")


def census(path, top):
    modules = netlist.read(path)
    if top not in modules:
        raise netlist.NetlistError(f"{path} has no module {top}")
    instances = modules[top].instances
    if not instances:
        raise netlist.NetlistError(f"{path}: {top} has no instances")
    drivers = {}
    for instance in instances:
        for pin, nets in instance.pins.items():
            if pin in ("Y", "GCLK") and nets:
                drivers[nets[0]] = instance
    counts = {"cells": 0, "registers": 0, "gated": 0, "clock_gates": 0, "clock_buffers": 0, "hold": 0,
              "R": 0, "L": 0, "SL": 0}
    for instance in instances:
        if PHYSICAL.match(instance.master):
            continue
        counts["cells"] += 1
        match = FLAVOUR.search(instance.master)
        if not match:
            continue
        counts[match.group(1)] += 1
        if CLOCK_GATE.match(instance.master):
            counts["clock_gates"] += 1
        if CLOCK_BUFFER.match(instance.name):
            counts["clock_buffers"] += 1
        if HOLD.match(instance.name):
            counts["hold"] += 1
        if REGISTER.match(instance.master):
            counts["registers"] += 1
            if "CLK" not in instance.pins or not instance.pins["CLK"]:
                raise netlist.NetlistError(f"{path}: register {instance.name} has no clock")
            net = instance.pins["CLK"][0]
            for _ in range(64):
                driver = drivers.get(net)
                if driver is None:
                    break
                if CLOCK_GATE.match(driver.master):
                    counts["gated"] += 1
                    break
                if not BUFFER.match(driver.master) or "A" not in driver.pins:
                    break
                net = driver.pins["A"][0]
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="LEVEL=NETLIST")
    arguments = parser.parse_args()
    print(f"{'level':<14} {'cells':>7} {'regs':>6} {'gated':>6} {'share':>6} {'ICGs':>5} {'clkbuf':>6} {'hold':>6}"
          f" {'RVT':>6} {'LVT':>6} {'SLVT':>6}")
    status = 0
    for item in arguments.levels:
        level, _, path = item.partition("=")
        try:
            counts = census(path, level.split(":")[-1])
        except (OSError, netlist.NetlistError) as error:
            print(f"{level}: {error}")
            status = 1
            continue
        logic = counts["R"] + counts["L"] + counts["SL"]
        share = 100.0 * counts["gated"] / counts["registers"] if counts["registers"] else 0.0
        print(f"{level:<14} {counts['cells']:>7} {counts['registers']:>6} {counts['gated']:>6} {share:>5.1f}%"
              f" {counts['clock_gates']:>5} {counts['clock_buffers']:>6} {counts['hold']:>6}"
              f" {100.0 * counts['R'] / logic:>5.1f}% {100.0 * counts['L'] / logic:>5.1f}% {100.0 * counts['SL'] / logic:>5.1f}%")
    return status


if __name__ == "__main__":
    sys.exit(main())
