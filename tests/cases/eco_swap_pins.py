#!/usr/bin/env python3
import json
import sys

# Pins A1 and B of the first AOI21 or OAI21 trade places in a copy of the patch
source, target = sys.argv[1:3]
patch = json.load(open(source))
for cell in patch["cells"]:
    if cell["type"] in ("AOI21xp5", "OAI21xp5") and cell["pins"]["A1"] != cell["pins"]["B"]:
        cell["pins"]["A1"], cell["pins"]["B"] = cell["pins"]["B"], cell["pins"]["A1"]
        print(f"{cell['name']}: A1 and B swapped")
        break
else:
    sys.exit("no AOI21 or OAI21 with distinct A1 and B in the patch")
json.dump(patch, open(target, "w"), indent=1)
