#!/usr/bin/env python3
import sys

# Bits 5 and 6 of noc_flit_out trade places in a copy of the pin order
source, target = sys.argv[1:3]
lines = open(source).read().splitlines()
rows = {line.split()[0]: number for number, line in enumerate(lines) if line.startswith("noc_flit_out[")}
first, second = rows["noc_flit_out[5]"], rows["noc_flit_out[6]"]
name_first, rest_first = lines[first].split(None, 1)
name_second, rest_second = lines[second].split(None, 1)
lines[first] = lines[first].replace(rest_first, rest_second)
lines[second] = lines[second].replace(rest_second, rest_first)
open(target, "w").write("\n".join(lines) + "\n")
