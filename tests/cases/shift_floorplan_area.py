#!/usr/bin/env python3
"""Planted fault for area-units-test: copies a floorplan report with its cell area raised by DELTA um2.

    python3 tests/cases/shift_floorplan_area.py FLOORPLAN_TXT OUT_TXT DELTA
"""
import re
import sys

source, target, delta = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
changed, count = re.subn(r"cells ([0-9.]+) um2", lambda m: f"cells {float(m.group(1)) + delta:.1f} um2", text, count=1)
if count != 1:
    sys.exit(f"no cell area in {source}")
open(target, "w").write(changed)
