"""Renames the spare flip-flops that a metal-only change took after the registers they hold.

A change names the output net of each spare flip-flop that it takes after the register of
the RTL (eco/spare_logic.tcl, make_register). The synthesized netlist of the patched RTL
has an instance driving a net of the same name. The equivalence check reads a copy of the
routed netlist in which each such spare carries that instance's name, so that the prover
pairs the registers by name as it does the rest. Only instance names change.
"""
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(spare_\d+_\d+)\s+\(")
OUTPUT_PIN = re.compile(r"\.Q\((\\\S+ |[\w\[\]]+)\s*\)")
SYNTH_INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+ |\w+)\s*\(")


def statements(lines):
    """Yields (first line index, text) of each instance statement, which may span lines."""
    start = None
    for index, line in enumerate(lines):
        if start is None and (INSTANCE.match(line) or SYNTH_INSTANCE.match(line)):
            start = index
        if start is not None and line.rstrip().endswith(");"):
            yield start, "".join(lines[start:index + 1])
            start = None


def register_instances(path):
    """Maps each register output net of the synthesized netlist to the instance driving it."""
    with open(path) as file:
        lines = file.readlines()
    drivers = {}
    for _, text in statements(lines):
        match = SYNTH_INSTANCE.match(text)
        output = OUTPUT_PIN.search(text)
        if match and output and "df" in match.group(1):
            drivers[output.group(1).strip()] = match.group(2).strip()
    return drivers


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: name_spare_registers.py ROUTED.v SYNTHESIZED.v OUT.v")
    routed, synthesized, out = sys.argv[1:]
    drivers = register_instances(synthesized)
    with open(routed) as file:
        lines = file.readlines()
    renamed = []
    for start, text in statements(lines):
        match = INSTANCE.match(text)
        if not match or "dfrbp" not in match.group(2):
            continue
        output = OUTPUT_PIN.search(text)
        if not output:
            continue
        net = output.group(1).strip()
        if net not in drivers:
            sys.exit(f"name_spare_registers: {match.group(3)} drives {net}, which no register of {synthesized} drives")
        name = drivers[net]
        if not name.startswith("\\"):
            name = "\\" + name
        lines[start] = lines[start].replace(f" {match.group(3)} (", f" {name} (", 1)
        renamed.append(f"{match.group(3)} -> {name}")
    with open(out, "w") as file:
        file.writelines(lines)
    for line in renamed:
        print(line)
    print(f"spare flip-flops renamed: {len(renamed)}")


if __name__ == "__main__":
    main()
