"""Writes a SPEF whose coupling capacitance is reduced to ground with a factor.

The crosstalk bound (scripts/checks.mk, CROSSTALK BOUND AND ESTIMATE) times
the top with the coupling capacitance of every signal net counted FACTOR
times: 2 for every neighbour switching against the net, 0 for every
neighbour switching with it.
Clock nets (USE CLOCK in the DEF) keep their coupling at 1, since the clock
uncertainty stands for crosstalk on the tree. Each coupling entry of a net's
*CAP section becomes a ground capacitance on the net's own node, and the
net's total in *D_NET follows. Anything that can't be read stops the script.
"""

import argparse
import re
import sys


PARTS = {"*CONN", "*CAP", "*RES", "*INDUC"}


def unescape(name):
    return name.replace("\\", "")


def clock_nets(def_path):
    """Names of the nets that the DEF marks USE CLOCK."""
    names = set()
    in_nets = False
    name = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                in_nets = True
                continue
            if in_nets and words[:2] == ["END", "NETS"]:
                break
            if not in_nets:
                continue
            if words[0] == "-":
                name = words[1]
            if name is not None and "USE" in words:
                use = words.index("USE")
                if words[use + 1:use + 2] == ["CLOCK"]:
                    names.add(unescape(name))
            if words[-1] == ";":
                name = None
    if not names:
        raise ValueError(f"{def_path}: no net with USE CLOCK")
    return names


def scale(spef_path, out_path, factor, clocks):
    name_map = {}
    counts = {"nets": 0, "clock_nets": 0, "coupling_scaled": 0, "coupling_held": 0}
    with open(spef_path) as source:
        lines = source.readlines()

    # NAME MAP
    index = 0
    while index < len(lines) and not lines[index].startswith("*D_NET"):
        match = re.match(r"^(\*\d+)\s+(\S+)\s*$", lines[index])
        if match:
            name_map[match.group(1)] = unescape(match.group(2))
        index += 1
    if not name_map:
        raise ValueError(f"{spef_path}: no name map")
    found = {name for name in name_map.values() if name in clocks}
    if not found:
        raise ValueError(f"{spef_path}: none of the DEF's {len(clocks)} clock nets is in the SPEF")

    out = lines[:index]
    while index < len(lines):
        line = lines[index]
        if not line.startswith("*D_NET"):
            out.append(line)
            index += 1
            continue
        words = line.split()
        if len(words) != 3:
            raise ValueError(f"{spef_path}:{index + 1}: unread *D_NET line")
        net_id = words[1]
        net = name_map.get(net_id, net_id)
        is_clock = net in clocks
        counts["nets"] += 1
        counts["clock_nets"] += int(is_clock)
        net_factor = 1.0 if is_clock else factor
        section = []
        index += 1
        while index < len(lines) and not lines[index].startswith("*END"):
            section.append(lines[index])
            index += 1
        if index == len(lines):
            raise ValueError(f"{spef_path}: net {net_id} has no *END")
        end = lines[index]
        index += 1

        # Nodes of the net: its own numbered nodes and the nodes of its ground caps and resistors
        own = set()
        part = None
        for entry in section:
            tokens = entry.split()
            if not tokens:
                continue
            if tokens[0] in PARTS:
                part = tokens[0]
            elif part == "*CAP" and len(tokens) == 3:
                own.add(tokens[1])
            elif part == "*RES" and len(tokens) >= 4:
                own.update(tokens[1:3])
        total = 0.0
        new_section = []
        part = None
        for entry in section:
            tokens = entry.split()
            if tokens and tokens[0] in PARTS:
                part = tokens[0]
                new_section.append(entry)
                continue
            if part != "*CAP" or not tokens:
                new_section.append(entry)
                continue
            if len(tokens) == 3:
                total += float(tokens[2])
                new_section.append(entry)
            elif len(tokens) == 4:
                first, second, value = tokens[1], tokens[2], float(tokens[3])
                if first.startswith(net_id + ":") or first in own:
                    node = first
                elif second.startswith(net_id + ":") or second in own:
                    node = second
                else:
                    raise ValueError(f"{spef_path}: net {net_id}: coupling entry '{entry.strip()}' names no node of the net")
                scaled = value * net_factor
                total += scaled
                new_section.append(f"{tokens[0]} {node} {scaled:.6g}\n")
                counts["coupling_held" if is_clock else "coupling_scaled"] += 1
            else:
                raise ValueError(f"{spef_path}: net {net_id}: unread *CAP entry '{entry.strip()}'")
        out.append(f"*D_NET {net_id} {total:.6g}\n")
        out.extend(new_section)
        out.append(end)
    if counts["coupling_scaled"] == 0:
        raise ValueError(f"{spef_path}: no coupling entry on a signal net")
    with open(out_path, "w") as handle:
        handle.writelines(out)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.factor < 0:
        parser.error("the factor is negative")
    try:
        counts = scale(args.spef, args.out, args.factor, clock_nets(args.def_path))
    except (OSError, ValueError) as error:
        print(f"crosstalk_spef: {error}", file=sys.stderr)
        return 1
    print(f"crosstalk_spef: {args.out}: factor {args.factor:g}, " +
          ", ".join(f"{name} {value}" for name, value in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
