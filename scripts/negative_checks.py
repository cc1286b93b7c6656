import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys


def doctor(source, target, pattern, replacement, count=0):
    with open(source) as handle:
        text = handle.read()
    text, made = re.subn(pattern, replacement, text, count=count, flags=re.MULTILINE)
    if made == 0:
        raise SystemExit(f"nothing to change in {source} for {pattern}")
    with open(target, "w") as handle:
        handle.write(text)
    return made


def run(name, folder, makefile, target, settings):
    command = ["make", "--no-print-directory", "-f", makefile, target, f"CHECKS={folder}"] + settings
    with open(os.path.join(folder, name + ".out"), "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(os.path.join(folder, name + ".out")) as handle:
        evidence = [line.rstrip() for line in handle if "FAIL" in line or "unknown at" in line]
    state = "failed, as it should" if result.returncode != 0 else "PASSED ON A BAD INPUT"
    print(f"{name}: {target} {state}")
    for line in evidence[:8]:
        print(f"    {line}")
    return result.returncode != 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--makefile", default="Makefile")
    parser.add_argument("--build", default="build")
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()
    folder = os.path.join(arguments.build, "checks", "negative")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    # Parasitics and library copies of the real run serve here too.
    for shared in ("parasitics", "liberty", "cells"):
        if os.path.isdir(os.path.join(arguments.build, "checks", shared)):
            os.symlink(os.path.join("..", shared), os.path.join(folder, shared))
    common = [f"TOOL_THREADS={arguments.threads}"]

    # DOCTORED CONSTRAINTS
    sdc = os.path.join(folder, "sdc")
    os.makedirs(sdc)
    for path in glob.glob("constraints/*.sdc"):
        shutil.copy(path, sdc)
    top = os.path.join(sdc, "dce.func.sdc")
    doctor(top, top, r"set core_period 943", "set core_period 600")
    with open(top, "a") as handle:
        handle.write("set_clock_latency -source 300 [get_clocks core_clk]\n")
    lane = os.path.join(sdc, "dce_lane.func.sdc")
    with open(lane, "a") as handle:
        handle.write("set_max_transition -clock_path 5 [get_clocks core_clk]\n")
    doctored_sdc = common + [f"CHECKS_SDC_DIR={sdc}"]

    # DOCTORED NETLISTS
    lane_netlist = os.path.join(arguments.build, "dce_lane", "final.v")
    slvt = os.path.join(folder, "dce_lane_slvt.v")
    doctor(lane_netlist, slvt, r"_ASAP7_75t_R\b", "_ASAP7_75t_SL")
    cut = os.path.join(folder, "dce_lane_cut_chain.v")
    doctor(lane_netlist, cut, r"(SDFHx\d_ASAP7_75t_\w+ [^;]*?\.SI\()[^)]*\)", r"\g<1>_cut_)", count=1)
    held = os.path.join(folder, "dce_lane_held_flop.v")
    doctor(lane_netlist, held, r"(SDFHx\d_ASAP7_75t_\w+ [^;]*?\.SE\()[^)]*\)", r"\g<1>1'b0)", count=1)

    # DOCTORED RTL
    with open("designs/dce.json") as handle:
        files = json.load(handle)["files"]
    registers = os.path.join(folder, "dce_regs.sv")
    doctor("rtl/dce_regs.sv", registers, r"^(\s*)enable_q <= 1'b0;", r"\1enable_q <= enable_q;")
    rtl = " ".join(registers if path == "rtl/dce_regs.sv" else path for path in files)
    residual = os.path.join(folder, "dce_lane_residual.sv")
    doctor("rtl/dce_lane_residual.sv", residual, r"assign read_enable = read_slot && !read_first;", "assign read_enable = read_slot;")
    first_read_rtl = " ".join(residual if path == "rtl/dce_lane_residual.sv" else path for path in files)
    staging = os.path.join(folder, "dce_x_staging.sv")
    doctor("rtl/dce_x_staging.sv", staging, r"^(\s*)parity_2 <= read_parity;", r"\1parity_2 <= !read_parity;")
    parity_rtl = " ".join(staging if path == "rtl/dce_x_staging.sv" else path for path in files)

    passed = [
        run("flat_timing", folder, arguments.makefile, "check-flat-timing", doctored_sdc),
        run("clock_tree", folder, arguments.makefile, "check-clock-tree", doctored_sdc),
        run("slvt", folder, arguments.makefile, "check-slvt", common + [f"CHECKS_NETLIST_dce_lane={slvt}"]),
        run("scan_cut", folder, arguments.makefile, "check-scan-shift", common + [f"CHECKS_NETLIST_dce_lane={cut}"]),
        run("scan_held", folder, arguments.makefile, "check-scan-shift", common + [f"CHECKS_NETLIST_dce_lane={held}"]),
        run("four_state", folder, arguments.makefile, "check-four-state", common + [f"CHECKS_RTL={rtl}"]),
        run("first_read", folder, arguments.makefile, "check-memory-use", common + [f"CHECKS_RTL={first_read_rtl}"]),
        run("lane_parity", folder, arguments.makefile, "check-memory-use", common + [f"CHECKS_RTL={parity_rtl}"]),
        run("clock_slew", folder, arguments.makefile, "check-clock-slew", doctored_sdc),
    ]
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
