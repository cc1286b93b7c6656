#!/usr/bin/env python3
"""Pin order of a level as its layout placed it, from the routed DEF.

Writes one line per signal pin: edge (W, E, S, N), order along that edge
(south to north on W and E, west to east on S and N), name, direction, layer
and the pin's centre in um. Supply pins, which are straps, are left out and
counted. A pin that stands on no edge, or a DEF without a die or pins, stops
the script with an error.

    python3 flow/pin_order.py build/dce_lane/final.def > dce_lane.pins
"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_order.py LEVEL.def")
    text = open(sys.argv[1]).read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text, re.M)
    pins = re.search(r'^PINS \d+ ;\n(.*?)^END PINS', text, re.M | re.S)
    if not (units and die and pins):
        sys.exit(f"{sys.argv[1]}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    rows = []
    supplies = 0
    for entry in pins.group(1).split(" ;\n"):
        name = re.search(r'-\s+(\S+)\s+\+ NET', entry)
        if not name:
            continue
        if "+ SPECIAL" in entry:
            supplies += 1
            continue
        direction = re.search(r'\+ DIRECTION (\w+)', entry)
        layer = re.search(r'\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
        place = re.search(r'\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)', entry)
        if not (direction and layer and place):
            sys.exit(f"{sys.argv[1]}: pin {name.group(1)} has no direction, layer shape or place")
        x, y = int(place.group(1)), int(place.group(2))
        if place.group(3) != "N":
            sys.exit(f"{sys.argv[1]}: pin {name.group(1)} has orientation {place.group(3)}, which is not read")
        left, bottom, right, top = (int(v) for v in layer.groups()[1:])
        if x + left == x0:
            edge, key = "W", y
        elif x + right == x1:
            edge, key = "E", y
        elif y + bottom == y0:
            edge, key = "S", x
        elif y + top == y1:
            edge, key = "N", x
        else:
            sys.exit(f"{sys.argv[1]}: pin {name.group(1)} at ({x}, {y}) is on no edge")
        rows.append((edge, key, name.group(1), direction.group(1), layer.group(1), x / scale, y / scale))
    if not rows:
        sys.exit(f"{sys.argv[1]}: no signal pins")
    print(f"# pin order of {sys.argv[1]}: {len(rows)} signal pins, {supplies} supply pins left out")
    print("# edge order name direction layer x_um y_um")
    for edge in "WESN":
        placed = sorted((row for row in rows if row[0] == edge), key=lambda row: row[1])
        for order, row in enumerate(placed):
            print(f"{edge} {order} {row[2]} {row[3]} {row[4]} {row[5]:.3f} {row[6]:.3f}")


if __name__ == "__main__":
    main()
