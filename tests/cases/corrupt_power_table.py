#!/usr/bin/env python3
import os
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]

# COPY THE SIGN-OFF OUTPUTS READ
os.makedirs(os.path.join(target, "power"), exist_ok=True)
os.makedirs(os.path.join(target, "activity"), exist_ok=True)
shutil.copyfile(os.path.join(source, "report.json"), os.path.join(target, "report.json"))
shutil.copyfile(os.path.join(source, "activity", "activity.tcl"), os.path.join(target, "activity", "activity.tcl"))

# The first scan flop's row loses its total column, as a write cut short would leave it
corrupted = None
with open(os.path.join(source, "power", "instances.tsv")) as table, \
        open(os.path.join(target, "power", "instances.tsv"), "w") as copy:
    for number, line in enumerate(table, start=1):
        fields = line.rstrip("\n").split("\t")
        if corrupted is None and len(fields) > 1 and fields[1].startswith("SDFH"):
            line = "\t".join(fields[:-1]) + "\n"
            corrupted = (number, fields[0])
        copy.write(line)
if corrupted is None:
    sys.exit(f"no scan flop in {source}/power/instances.tsv")
print(f"instances.tsv line {corrupted[0]} ({corrupted[1]}) cut to five fields")
