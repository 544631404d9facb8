#!/usr/bin/env python3
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
mended = "assign hreadyout = error_second | (~(phase_valid & reset) & ~error_first);"
if text.count(mended) != 1:
    sys.exit(f"{source}: the HREADYOUT assignment was not found once")
open(target, "w").write(text.replace(mended, "assign hreadyout = ~(phase_valid & reset) & ~error_first;"))
