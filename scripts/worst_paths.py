#!/usr/bin/env python3
"""List the worst setup or hold paths of a sign-off run, one line each.

The ranking and the slacks are the sign-off run's own (timing/MODE/CORNER/sta.tsv). Each
path is then timed again from the run's layout, parasitics and constraints, to split its
slack into clock arrivals, the launching cell, the data path and the check's margin.
"""
import argparse
import json
import os
import re
import subprocess
import sys


def sign_off_slacks(folder, delay, count):
    kind = {"max": "setup", "min": "hold"}[delay]
    rows = []
    with open(os.path.join(folder, "sta.tsv")) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == delay and fields[2] == kind:
                rows.append((float(fields[4]), fields[5], fields[6]))
    if not rows:
        sys.exit(f"no {kind} slacks in {folder}/sta.tsv")
    rows.sort()
    return rows[:count]


def liberty_list(folder):
    with open(os.path.join(folder, "sta.tcl")) as script:
        for line in script:
            match = re.match(r"set ::so::libs \[list (.*)\]$", line.strip())
            if match:
                return " ".join(re.findall(r'"([^"]+)"', match.group(1)))
    sys.exit(f"no Liberty list in {folder}/sta.tcl")


def time_paths(run, folder, corner, delay, endpoints, log):
    environment = dict(os.environ)
    environment.update({
        "PATHS_LIBS": liberty_list(folder),
        "PATHS_ODB": os.path.join(run, "layout", "final.odb"),
        "PATHS_SPEF": os.path.join(run, "parasitics", f"{corner}.spef"),
        "PATHS_SDC": os.path.join(folder, "effective.sdc"),
        "PATHS_DELAY": delay,
        "PATHS_ENDPOINTS": ",".join(endpoints),
    })
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "worst_paths.tcl")
    with open(log, "w") as output:
        subprocess.run(["openroad", "-no_splash", "-exit", script], env=environment,
                       stdout=output, stderr=subprocess.STDOUT, check=True)
    paths = {}
    text = open(log).read()
    for endpoint, body in re.findall(r"@@PATH (\S+)\n(.*?)@@END", text, re.S):
        start = body.find('{"checks"')
        if start < 0:
            sys.exit(f"no path to {endpoint} in {log}")
        checks = json.loads(body[start:body.rindex("}") + 1])["checks"]
        paths[endpoint] = checks[0]
    missing = [endpoint for endpoint in endpoints if endpoint not in paths]
    if missing:
        sys.exit(f"no path report for {missing[0]} in {log}")
    return paths


# A path from an input port has no launching clock path: its first point carries the port's
# delay from the clock's mean arrival, which stands as the launch, and no launching cell.
def split_path(check):
    data = check["source_path"]
    first = data[0]["arrival"]
    clock_path = check.get("source_clock_path") or []
    launch = clock_path[-1]["arrival"] if clock_path else first
    launch_cell = first - launch
    cells = {point["instance"] for point in data[1:] if point["instance"]}
    capture = check["target_clock_path"][-1]["arrival"] if check["target_clock_path"] else 0.0
    return {
        "launch_ns": launch * 1e9,
        "launch_cell": data[0]["cell"] if clock_path else "port",
        "launch_cell_ns": launch_cell * 1e9,
        "data_ns": (check["data_arrival_time"] - first) * 1e9,
        "stages": len(cells),
        "capture_ns": capture * 1e9,
        "margin_ns": check["margin"] * 1e9,
        "slack_ns": check["slack"] * 1e9,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the sign-off run's output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--delay", choices=["max", "min"], required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()

    folder = os.path.join(arguments.run, "timing", arguments.mode, arguments.corner)
    worst = sign_off_slacks(folder, arguments.delay, arguments.count)
    paths = time_paths(arguments.run, folder, arguments.corner, arguments.delay,
                       [endpoint for _, endpoint, _ in worst], arguments.log)

    print("| slack | start | end | launch clock | launch cell | data | stages | capture clock | margin | retimed |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    for slack, endpoint, start in worst:
        part = split_path(paths[endpoint])
        print(f"| {slack:.3f} | {start} | {endpoint} | {part['launch_ns']:.3f} | "
              f"{part['launch_cell']} {part['launch_cell_ns']:.3f} | {part['data_ns']:.3f} | "
              f"{part['stages']} | {part['capture_ns']:.3f} | {part['margin_ns']:.3f} | "
              f"{part['slack_ns']:.3f} |")


if __name__ == "__main__":
    main()
