#!/usr/bin/env python3
"""Short excerpts of the sign-off's worst paths, for the run records.

usage: worst_paths.py TIMING_DIR OUTPUT

TIMING_DIR is the sign-off's timing folder (MODE/CORNER/setup.rpt and hold.rpt).
Each excerpt keeps the start and end points, the data path from the launching
register's clock pin, the capture clock's arrival and the check, and drops the
clock tree stages.
"""
import re
import sys

# mode, corner, report, number of paths
WANTED = [
    ("func", "SS", "setup", 3),
    ("shift", "SS", "setup", 1),
    ("func", "FF", "hold", 1),
    ("shift", "FF", "hold", 1),
]


def paths(text):
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    found = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            raise SystemExit(f"worst_paths: a path without a slack line:\n{block[:400]}")
        found.append((float(slack.group(1)), block))
    if not found:
        raise SystemExit("worst_paths: no path in the report")
    return sorted(found, key=lambda item: item[0])


def excerpt(block):
    lines = block.rstrip().splitlines()
    head = []
    for line in lines:
        if line.startswith("Fanout"):
            break
        if line.strip():
            head.append(line.rstrip())
    body = [line for line in lines if re.search(r"\d\.\d{4}\s+[\^v] ", line)]
    if not body:
        raise SystemExit("worst_paths: a path without stages")
    pins = [index for index, line in enumerate(body) if re.search(r"/(CLK|clk) ", line) or line.rstrip().endswith("(in)")]
    launch_end = next(index for index, line in enumerate(lines) if "data arrival time" in line)
    launch = []
    started = False
    for line in lines[:launch_end + 1]:
        if re.search(r"[\^v] \S+/(CLK|clk) ", line) or "input external delay" in line:
            started = True
        if started:
            launch.append(line.rstrip())
    check = []
    for line in lines[launch_end + 1:]:
        if re.search(r"[\^v] \S+/(CLK|clk) |clock uncertainty|reconvergence|library (setup|hold)|output external|max_delay|min_delay|data required time|slack", line):
            if not check or check[-1] != line.rstrip():
                check.append(line.rstrip())
    if not launch or not pins:
        raise SystemExit("worst_paths: a path without a launching clock pin or port")
    return head + [""] + launch + check


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    folder, output = sys.argv[1:]
    out = ["Worst paths of the sign-off's timing reports, excerpts written by scripts/worst_paths.py.",
           "Times in ns. Clock tree stages are left out; the capture clock's arrival at the register is kept.", ""]
    for mode, corner, kind, count in WANTED:
        path = f"{folder}/{mode}/{corner}/{kind}.rpt"
        try:
            text = open(path).read()
        except OSError as error:
            raise SystemExit(f"worst_paths: {error}")
        ranked = paths(text)
        for rank, (slack, block) in enumerate(ranked[:count], 1):
            out.append(f"== {mode} {corner} {kind} {rank}: slack {slack * 1000:+.1f} ps")
            out += excerpt(block)
            out.append("")
    with open(output, "w") as handle:
        handle.write("\n".join(out))


main()
