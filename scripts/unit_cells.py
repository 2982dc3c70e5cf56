#!/usr/bin/env python3
"""Cells of a flat synthesized netlist by unit.

Usage: unit_cells.py NETLIST [NETLIST ...]. Registers, clock gates and SRAMs carry their
unit in their instance names. A gate without a name is counted with the unit of the
registers that its output reaches first, going forward through other gates, and a gate
that reaches registers of several units at the same depth goes with the unit that most
of them belong to.
"""
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
UNITS = ["u_edge", "u_ramp", "u_moment", "u_update", "u_limit", "u_cfg"]


def read_cells(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)
        cells.append((master, name.lstrip("\\"), pins))
    if not cells:
        raise SystemExit(f"{path}: no cells read")
    return cells


def unit_of_name(name):
    first = name.split(".")[0]
    if first in UNITS:
        return first
    if re.match(r"_\d+_$", name):
        return None
    return "top"


def count(path):
    cells = read_cells(path)
    loads = collections.defaultdict(list)
    outputs = {}
    for index, (master, name, pins) in enumerate(cells):
        outputs[index] = []
        for pin, net in pins:
            if not net:
                continue
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                outputs[index].append(net)
            else:
                loads[net].append(index)
    units = [unit_of_name(name) for _, name, _ in cells]
    resolved = list(units)
    for index, unit in enumerate(units):
        if unit is not None:
            continue
        seen = {index}
        frontier = [index]
        found = collections.Counter()
        while frontier and not found:
            following = []
            for cell in frontier:
                for net in outputs[cell]:
                    for load in loads[net]:
                        if load in seen:
                            continue
                        seen.add(load)
                        if units[load] is not None:
                            found[units[load]] += 1
                        else:
                            following.append(load)
            frontier = following
        resolved[index] = found.most_common(1)[0][0] if found else "top"
    table = collections.Counter(resolved)
    macros = sum(1 for master, _, _ in cells if master.startswith("RM_"))
    return table, macros, len(cells)


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    results = [count(path) for path in sys.argv[1:]]
    header = "unit".ljust(10) + "".join(f"{path.split('/')[-1]:>22s}" for path in sys.argv[1:])
    print(header)
    for unit in UNITS + ["top"]:
        print(unit.ljust(10) + "".join(f"{table[unit]:22,d}" for table, _, _ in results))
    print("total".ljust(10) + "".join(f"{total:22,d}" for _, _, total in results))
    print("of which macros" + "".join(f"{macros:17d}" for _, macros, _ in results))


if __name__ == "__main__":
    main()
