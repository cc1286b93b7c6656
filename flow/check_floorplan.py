#!/usr/bin/env python3
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
USAGE = "usage: check_floorplan.py LEVEL [DEF], by default the final DEF, or the placed one before routing"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# TARGETS
# Utilization of the routed layout, cells with taps and macros over the core.
UTILIZATION = {"dce_lane": 47.0, "dce_x": 45.0}
UTILIZATION_TOLERANCE = 4.0
# Clock and hold buffers come after placement, and took the lane from 46.2%
# placed to 46.8% routed and X from 43.5% to 44.5%. A placed layout is held to
# the routed window moved down by about that growth.
PLACEMENT_GROWTH = 1.0
TOP_LAYER = {"dce_lane": "M6", "dce_x": "M6", "dce": "M7"}
SUPPLY_LAYER = {"dce_lane": "M6", "dce_x": "M6", "dce": "M9"}
CHAINS = {"dce_lane": 4, "dce_x": 4, "dce": 5}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PIN_SIDES = {
    "dce_lane": [("share_*", "bottom"), ("cfg_*", "bottom"), ("ontime_*", "top"),
                 ("spill_west_*", "left"), ("spill_east_*", "right"), ("core_clk", "bottom")],
    "dce_x": [("raster_*", "left"), ("share_*", "bottom"), ("cfg_*", "bottom")],
    "dce": [("raster_*", "left"), ("ring_*", "left"), ("scan_*", "left"), ("core_rst_n", "left"),
            ("ring_rst_n", "left"), ("core_clk", "left"), ("blank_*", "top")],
}
NOT_CELLS = ("FILLER", "DECAP")


class Failures(list):
    def check(self, condition, message):
        if not condition:
            self.append(message)


def read_settings(level):
    script = (
        'source {%s}\n'
        'foreach name [info globals] {\n'
        '  if {![array exists ::$name] && $name ni {env argv argv0 argc tcl_interactive auto_path errorInfo errorCode}} {\n'
        '    puts "$name\\t[set ::$name]"\n'
        '  }\n'
        '}\n' % os.path.join(ROOT, "flow", level, "setup.tcl"))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef_sizes(paths):
    # Size of every macro, and the sides of a block's signal pins
    sizes, pin_sides = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    pin = None
                elif words[0] == "RECT" and pin and macro in sizes:
                    x0, y0, x1, y1 = map(float, words[1:5])
                    width, height = sizes[macro]
                    side = {x0 <= 0.001: "left", x1 >= width - 0.001: "right",
                            y0 <= 0.001: "bottom", y1 >= height - 0.001: "top"}.get(True)
                    if side:
                        pin_sides.setdefault(macro, set()).add(side)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pin_sides


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wire_layers": set()}
    section = None
    statement = []
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            if words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x / units, y / units, (x + count * step) / units))
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        entry, statement = statement, []
        if section == "COMPONENTS":
            name, master = entry[1], entry[2]
            place = None
            for i, word in enumerate(entry):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (float(entry[i + 2]) / units, float(entry[i + 3]) / units, entry[i + 5])
            design["components"][name] = (master, place)
        elif section == "PINS":
            name = entry[1]
            layer, place, box = None, None, None
            for i, word in enumerate(entry):
                if word == "LAYER":
                    layer = entry[i + 1]
                    box = [float(entry[i + k]) / units for k in (3, 4, 7, 8)]
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (float(entry[i + 2]) / units, float(entry[i + 3]) / units)
            design["pins"][name] = (layer, place, box)
        elif section in ("NETS", "SPECIALNETS"):
            name = entry[1]
            terms = re.findall(r"\( (\S+) (\S+) \)", " ".join(entry[:entry.index(";")]))
            if section == "NETS":
                design["nets"][name] = [(inst, pin) for inst, pin in terms if not re.match(r"^-?\d", inst)]
                for i, word in enumerate(entry):
                    if word in ("ROUTED", "NEW", "FIXED") and i + 1 < len(entry) and entry[i + 1] in LAYERS:
                        design["wire_layers"].add(entry[i + 1])
    return design


def side_of(point, die, tolerance=0.5):
    x, y = point
    left, bottom, right, top = die
    if abs(x - left) <= tolerance:
        return "left"
    if abs(x - right) <= tolerance:
        return "right"
    if abs(y - bottom) <= tolerance:
        return "bottom"
    if abs(y - top) <= tolerance:
        return "top"
    return "inside"


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def macro_box(place, size):
    x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side_after(orient, side):
    mirror_y = {"left": "right", "right": "left"}
    mirror_x = {"top": "bottom", "bottom": "top"}
    if orient == "FN":
        return mirror_y.get(side, side)
    if orient == "FS":
        return mirror_x.get(side, side)
    if orient == "S":
        return mirror_y.get(mirror_x.get(side, side), mirror_x.get(side, side))
    return side


def check_level(level, def_path):
    failures = Failures()
    settings = read_settings(level)
    design = read_def(def_path)
    die = design["die"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    lefs = [os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
    lefs += glob.glob(os.path.join(PLATFORM, "lef", "fake*.lef"))
    lefs += glob.glob(os.path.join(ROOT, "build", "*", "views", "*.lef"))
    sizes, pin_sides = read_lef_sizes(lefs)
    routed = os.path.basename(def_path).startswith("final")

    # Utilization and macros
    cell_area = 0.0
    macros = {}
    for name, (master, place) in design["components"].items():
        failures.check(place is not None, "%s is not placed" % name)
        if master.startswith(NOT_CELLS) or place is None:
            continue
        width, height = sizes[master]
        cell_area += width * height
        if master in pin_sides:
            macros[name] = (master, macro_box(place, sizes[master]), place[2])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * cell_area / core_area
    print("%s: utilization %.1f%% of a %.1f x %.1f um core" % (level, utilization, core[2] - core[0], core[3] - core[1]))
    if level in UTILIZATION:
        target = UTILIZATION[level]
        if not routed:
            target -= PLACEMENT_GROWTH
        failures.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                       "utilization %.1f%% is not within %.0f points of %.1f%%" % (utilization, UTILIZATION_TOLERANCE, target))

    # Keep-outs and macro orientation
    halo = float(settings.get("macro_halo", 0))
    for name, (master, place) in design["components"].items():
        if place is None or name in macros or master.startswith(("TAPCELL",)):
            continue
        width, height = sizes.get(master, (0, 0))
        x0, y0 = place[0], place[1]
        for macro, (_, box, _) in macros.items():
            if (x0 < box[2] + halo - 0.01 and x0 + width > box[0] - halo + 0.01
                    and y0 < box[3] + halo - 0.01 and y0 + height > box[1] - halo + 0.01):
                failures.append("%s stands in the keep-out of %s" % (name, macro))
                break
    for name, (master, box, orient) in macros.items():
        for side in pin_sides[master]:
            facing = pin_side_after(orient, side)
            strip = {"left": (box[0] - 4, box[1], box[0], box[3]), "right": (box[2], box[1], box[2] + 4, box[3]),
                     "bottom": (box[0], box[1] - 4, box[2], box[1]), "top": (box[0], box[3], box[2], box[3] + 4)}[facing]
            inside = strip[0] >= core[0] - 0.01 and strip[2] <= core[2] + 0.01 and strip[1] >= core[1] - 0.01 and strip[3] <= core[3] + 0.01
            if level == "dce":
                inside = strip[0] >= die[0] and strip[2] <= die[2] and strip[1] >= die[1] and strip[3] <= die[3]
            blocked = any(other != name and strip[0] < b[2] and strip[2] > b[0] and strip[1] < b[3] and strip[3] > b[1]
                          for other, (_, b, _) in macros.items())
            failures.check(inside and not blocked, "%s has its %s pins facing the core edge or another macro" % (name, facing))

    # Pin sides
    pins = design["pins"]
    for pattern, side in PIN_SIDES[level]:
        regex = re.compile("^" + pattern.replace("*", ".*") + "$")
        matched = [name for name in pins if regex.match(name)]
        failures.check(matched, "no port matches %s" % pattern)
        for name in matched:
            layer, place, _ = pins[name]
            failures.check(place is not None and side_of(place, die) == side, "%s is not on the %s edge" % (name, side))
    if level == "dce_lane":
        middle = (die[1] + die[3]) / 2
        span = float(settings["spill_span"])
        for name in pins:
            if name.startswith("spill_"):
                failures.check(abs(pins[name][1][1] - middle) <= span / 2 + 0.5, "%s is not at mid height" % name)
        failures.check(abs(pins["core_clk"][1][0] - (die[0] + die[2]) / 2) <= 2.0, "core_clk is not at the middle of the south edge")
    if level == "dce":
        failures.check(pins["core_clk"][1][1] - die[1] <= 10.0, "core_clk is not at the southwest corner")
        lanes = sorted((box[0], box[2], name) for name, (master, box, _) in macros.items() if master == "dce_lane")
        for k in range(64):
            left, right, lane = lanes[k // 16]
            for bit in range(8 * k, 8 * k + 8):
                x = pins["blank_data[%d]" % bit][1][0]
                failures.check(left - 0.5 <= x <= right + 0.5, "blank_data[%d] is not above %s" % (bit, lane))
        order = [pins["blank_data[%d]" % bit][1][0] for bit in range(512)]
        failures.check(order == sorted(order), "blank_data is not in ascending order from west to east")

    # Routing and supply layers
    top_layer = TOP_LAYER[level]
    above = [layer for layer in design["wire_layers"] if LAYERS.index(layer) > LAYERS.index(top_layer)]
    failures.check(not above, "signal wires on %s, above %s" % (" ".join(sorted(above)), top_layer))
    failures.check(settings["signal_layers"].split("-")[1] == top_layer,
                   "signal_layers %s does not end at %s" % (settings["signal_layers"], top_layer))
    for name in pins:
        layer = pins[name][0]
        if name in ("VDD", "VSS"):
            failures.check(layer == SUPPLY_LAYER[level], "%s pins are on %s, not %s" % (name, layer, SUPPLY_LAYER[level]))
        elif layer is not None:
            failures.check(LAYERS.index(layer) <= LAYERS.index(top_layer), "port %s is on %s" % (name, layer))

    # Scan chains
    check_chains(level, design, settings, failures)
    return failures


def check_chains(level, design, settings, failures):
    components = design["components"]
    driven = {}
    loads = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            loads.setdefault(net, []).append((inst, pin))
            driven[(inst, pin)] = net
    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    skip = [re.compile(pattern.replace(".", r"\.").replace("*", ".*").replace("[", r"\[").replace("]", r"\]"))
            for pattern in settings.get("scan_skip", "").split()]
    seen = set()

    def reach(net):
        # Loads of a net, through the buffers and inverters that repair put in
        found, queue, visited = [], [net], set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                master = components.get(inst, ("", None))[0]
                if pin == "A" and re.match(r"(BUF|HB|INV)", master):
                    if (inst, "Y") in driven:
                        queue.append(driven[(inst, "Y")])
                else:
                    found.append((inst, pin, master))
        return found

    for chain in range(CHAINS[level]):
        net = driven.get(("PIN", "scan_in[%d]" % chain))
        length, steps, ended = 0, 0, False
        while net is not None and steps < 100000 and not ended:
            steps += 1
            following = []
            for inst, pin, master in reach(net):
                if inst == "PIN" and pin == "scan_out[%d]" % chain:
                    ended = True
                elif pin == "SI" and inst in scan_flops:
                    failures.check(inst not in seen, "%s is in two chains" % inst)
                    seen.add(inst)
                    length += 1
                    following.append(driven.get((inst, "QN")))
                elif pin == "scan_in[%d]" % chain and master in ("dce_x", "dce_lane"):
                    following.append(driven.get((inst, "scan_out[%d]" % chain)))
            failures.check(len(following) <= 1, "chain %d forks after %d flops" % (chain, length))
            net = following[0] if following else None
        failures.check(ended, "chain %d does not reach scan_out[%d]" % (chain, chain))
        failures.check(length > 0 or level == "dce", "chain %d has no flops" % chain)
        print("%s: chain %d has %d flops of its own" % (level, chain, length))
    missing = scan_flops - seen
    failures.check(not missing, "%d scan flops are in no chain, such as %s" % (len(missing), sorted(missing)[:1]))
    for name, (master, _) in components.items():
        if any(pattern.fullmatch(name) for pattern in skip):
            failures.check(not master.startswith("SDF"), "synchronizer first stage %s is a scan flop" % name)
    for name, (master, _) in components.items():
        if master.startswith("DFFHQN") and not any(pattern.fullmatch(name) for pattern in skip):
            failures.append("%s is a plain flop outside the chains" % name)


def main():
    if len(sys.argv) < 2:
        print(USAGE)
        return 2
    level = sys.argv[1]
    if len(sys.argv) > 2:
        def_path = sys.argv[2]
    else:
        def_path = os.path.join(ROOT, "build", level, "final.def")
        if not os.path.exists(def_path):
            def_path = os.path.join(ROOT, "build", level, "place.def")
    if not os.path.exists(def_path):
        print("%s: no layout at %s" % (level, def_path))
        return 1
    failures = check_level(level, def_path)
    for failure in failures[:40]:
        print("FAIL %s: %s" % (level, failure))
    if len(failures) > 40:
        print("FAIL %s: %d more" % (level, len(failures) - 40))
    print("%s: %s (%s)" % (level, "FAIL" if failures else "PASS", os.path.relpath(def_path, ROOT)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
