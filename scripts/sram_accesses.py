#!/usr/bin/env python3
"""Count the reads and writes of each SRAM macro in a trace of a testbench run.

usage: sram_accesses.py TRACE.vcd BENCH.log

The trace must hold clk_ramp, seq_chirp_start and seq_update_busy, and A_CLK, A_MEN and
A_WEN of every macro, named INSTANCE.A_CLK and so on. An access is a rising A_CLK edge with
A_MEN at 1, a write with A_WEN at 1 and a read with A_WEN at 0. The window runs from the
first clk_ramp edge that samples seq_chirp_start high to the last edge at which
seq_update_busy falls, so it holds every chirp and every update of the run.
"""

import re
import sys

PINS = ("A_CLK", "A_MEN", "A_WEN")
PORTS = ("clk_ramp", "seq_chirp_start", "seq_update_busy")
TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    sys.exit(f"sram_accesses.py: {message}")


def read_header(trace, path):
    scale = None
    names = {}
    scopes = []
    for number, line in enumerate(trace, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]) if len(words) > 1 else next(trace).strip()
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)\b", text)
            if not match:
                fail(f"{path}:{number}: timescale not understood: {line.strip()}")
            scale = int(match[1]) * TIME_UNITS[match[2]]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            if len(words) < 6 or words[-1] != "$end":
                fail(f"{path}:{number}: variable not understood: {line.strip()}")
            names.setdefault(words[4], []).append((words[3], words[2]))
        elif words[0] == "$enddefinitions":
            if scale is None:
                fail(f"{path}: no timescale")
            return scale, names, number
    fail(f"{path}: no $enddefinitions")


def find_signals(names, path):
    ports = {}
    macros = {}
    for name, entries in names.items():
        code, width = entries[0]
        if len(entries) > 1:
            fail(f"{path}: {name} is declared {len(entries)} times")
        if name in PORTS:
            ports[name] = code
        elif name.rsplit(".", 1)[-1] in PINS:
            instance, pin = name.rsplit(".", 1)
            if width != "1":
                fail(f"{path}: {name} is {width} bits wide")
            macros.setdefault(instance, {})[pin] = code
    for port in PORTS:
        if port not in ports:
            fail(f"{path}: no {port}")
    if not macros:
        fail(f"{path}: no macro pins")
    for instance, pins in macros.items():
        missing = [pin for pin in PINS if pin not in pins]
        if missing:
            fail(f"{path}: {instance} lacks {', '.join(missing)}")
    return ports, macros


def read_log(path):
    text = open(path).read()
    summary = re.search(r"^test (\w+): (\d+) ramp edges.*$", text, re.M)
    if not summary:
        fail(f"{path}: no test summary line")
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"{path}: the run did not pass")
    return summary[0], int(summary[2])


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    trace_path, log_path = sys.argv[1:]
    summary, log_edges = read_log(log_path)

    trace = open(trace_path)
    scale, names, number = read_header(trace, trace_path)
    ports, macros = find_signals(names, trace_path)
    tracked = set(ports.values()) | {code for pins in macros.values() for code in pins.values()}

    # PER-EDGE RECORD
    # Values are taken as they stood before each time step, which is what the macro samples
    # at its edge: the enables change at the same step as the clock that launched them.
    values = {}
    changes = {}
    time = 0
    edges = []
    falls = []

    def settle():
        clock = ports["clk_ramp"]
        if changes.get(clock) == "1" and values.get(clock) == "0":
            enables = []
            for instance in sorted(macros):
                pins = macros[instance]
                if changes.get(pins["A_CLK"]) != "1" or values.get(pins["A_CLK"]) != "0":
                    fail(f"{trace_path}: {instance}.A_CLK does not rise with clk_ramp at {time}")
                enable = values.get(pins["A_MEN"])
                write = values.get(pins["A_WEN"])
                if enable not in ("0", "1") or (enable == "1" and write not in ("0", "1")):
                    fail(f"{trace_path}: {instance} enables are {enable}{write} at the edge at {time}")
                enables.append((enable == "1", write == "1"))
            edges.append((time, values.get(ports["seq_chirp_start"]) == "1", enables))
        busy = ports["seq_update_busy"]
        if changes.get(busy) == "0" and values.get(busy) == "1":
            falls.append(len(edges))
        values.update(changes)
        changes.clear()

    for number, line in enumerate(trace, number + 1):
        line = line.strip()
        if not line or line in ("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff"):
            continue
        if line[0] == "#":
            settle()
            if not line[1:].isdigit() or int(line[1:]) < time:
                fail(f"{trace_path}:{number}: bad time step: {line}")
            time = int(line[1:])
        elif line[0] in "01xzXZ":
            code = line[1:]
            if code in tracked and line[0] not in "01":
                changes[code] = "x"
            else:
                changes[code] = line[0]
        elif line[0] in "bBrR" and len(line.split()) == 2:
            if line.split()[1] in tracked:
                fail(f"{trace_path}:{number}: vector value on a one-bit signal: {line}")
        else:
            fail(f"{trace_path}:{number}: line not understood: {line}")
    settle()

    if len(edges) != log_edges:
        fail(f"{len(edges)} clk_ramp edges in {trace_path}, but the log reports {log_edges}")
    starts = [index for index, (_, start, _) in enumerate(edges) if start]
    if not starts or not falls:
        fail(f"{trace_path}: no chirp start or no update end")
    first = starts[0]
    last = max(falls) - 1
    if last < first:
        fail(f"{trace_path}: the last update ends before the first chirp starts")

    # COUNTS
    print(f"run: {summary} ({log_path})")
    print(f"trace: {trace_path}")
    for label, low, high in (("window", first, last), ("whole run", 0, len(edges) - 1)):
        cycles = high - low + 1
        low_ns = edges[low][0] * scale
        high_ns = edges[high][0] * scale
        print()
        if label == "window":
            print(f"window: clk_ramp edges {low + 1} to {high + 1} ({low_ns:.3f} to {high_ns:.3f} ns), "
                  f"first chirp start to last update end, {cycles} cycles")
        else:
            print(f"whole run: clk_ramp edges 1 to {high + 1}, {cycles} cycles")
        print(f"{'instance':<24} {'reads':>8} {'writes':>8} {'reads/cycle':>12} {'writes/cycle':>13}")
        for position, instance in enumerate(sorted(macros)):
            reads = sum(1 for _, _, enables in edges[low:high + 1] if enables[position] == (True, False))
            writes = sum(1 for _, _, enables in edges[low:high + 1] if enables[position] == (True, True))
            print(f"{instance:<24} {reads:>8} {writes:>8} {reads / cycles:>12.5f} {writes / cycles:>13.5f}")


if __name__ == "__main__":
    main()
