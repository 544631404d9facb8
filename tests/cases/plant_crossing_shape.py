#!/usr/bin/env python3
import re
import sys

# A 0.016 um square of M7 in a copy of the abstract, at the crossing of kept M6 track 1224 (y 78.352 um) and kept
# M7 track 2429 (x 155.472 um) near the block's centre. It lies inside the V6 via's M7 enclosure, which reaches
# 0.016 um across and 0.027 um along the track, but clear of the track's centre line.
PLANT = "    LAYER M7 ;\n     RECT  155.476 78.36 155.492 78.376 ;\n"

source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r"^  OBS\n.*?^(  END\n)", text, re.M | re.S)
if not match:
    sys.exit(f"plant_crossing_shape: no OBS section in {source}")
open(target, "w").write(text[:match.start(1)] + PLANT + text[match.start(1):])
print(f"planted an M7 obstruction at (155.476 78.36) (155.492 78.376) in {target}")
