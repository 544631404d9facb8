#!/usr/bin/env python3
"""Buffers of a final netlist by what drives them: for each buffer whose instance name starts with PREFIX
(default "place", the buffers of placement and its repair), the chain of buffers ahead of it is followed back
to the first cell that is no buffer, and the buffers are counted by that cell's register name, cut after its
first four levels of hierarchy. Combinational drivers have no unit in their names and are counted as one row.
A report only: it judges nothing, and it stops where it finds no buffer with the prefix.

    python3 scripts/buffer_sources.py FINAL.v [PREFIX] [ROWS]
"""
import collections
import re
import sys

OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "CON", "SN")


def main():
    path = sys.argv[1]
    prefix = sys.argv[2] if len(sys.argv) > 2 else "place"
    rows = int(sys.argv[3]) if len(sys.argv) > 3 else 15
    text = open(path).read()
    insts = {}
    for match in re.finditer(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*?)\);", text,
                             re.S | re.M):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        insts[name.lstrip("\\")] = (cell, pins)
    driver = {}
    for name, (cell, pins) in insts.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                driver[net] = name

    def is_buffer(name):
        return name in insts and insts[name][0].startswith(("BUF", "HB"))

    counts = collections.Counter()
    total = 0
    for name in insts:
        if not name.startswith(prefix) or not is_buffer(name):
            continue
        total += 1
        current = name
        for _ in range(100):
            if not is_buffer(current):
                break
            net = insts[current][1].get("A")
            if net not in driver:
                current = f"(input port {net})"
                break
            current = driver[net]
        if current.startswith("_") or (current in insts and "." not in current):
            key = "(combinational cells, no unit in the name)"
        else:
            key = ".".join(re.sub(r"[\[$].*", "", current).split(".")[:4])
        counts[key] += 1
    if not total:
        print(f"FAIL no buffer named {prefix}* in {path}")
        sys.exit(1)
    print(f"{total} buffers named {prefix}* in {path}, by the first cell ahead of their buffer chain")
    for key, count in counts.most_common(rows):
        print(f"{count:7d}  {key}")


if __name__ == "__main__":
    main()
