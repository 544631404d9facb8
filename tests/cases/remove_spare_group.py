import os
import re

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["SPARE_DB"])
block = db.getChip().getBlock()
core = block.getCoreArea()
centre_x, centre_y = (core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2

# GROUP NEAREST THE CORE CENTRE
groups = {}
for inst in block.getInsts():
    match = re.match(r"(spare_g[0-9]+)_", inst.getName())
    if match:
        groups.setdefault(match.group(1), []).append(inst)
if not groups:
    raise SystemExit("no spare gate group in the database")


def distance(insts):
    box = insts[0].getBBox()
    return abs(box.xMin() - centre_x) + abs(box.yMin() - centre_y)


name = min(groups, key=lambda group: (distance(groups[group]), group))
for inst in groups[name]:
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)
            iterm.disconnect()
    odb.dbInst_destroy(inst)
odb.write_db(db, os.environ["SPARE_BROKEN_DB"])
print(f"removed {name}: {len(groups[name])} cells")
