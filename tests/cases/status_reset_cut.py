#!/usr/bin/env python3
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
changes = [
    ("request flop",
     """    if (fab_reset_seen) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (delivered) begin
      request <= 1'b0;
    end""",
     """    if (reset_core) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (delivered || fab_reset_seen) begin
      request <= 1'b0;
    end"""),
    ("snapshot gate enable",
     "    .enable      (load),\n",
     "    .enable      (load & ~reset_core),\n"),
]
for name, mended, earlier in changes:
    if text.count(mended) != 1:
        sys.exit(f"{source}: the {name} was not found once")
    text = text.replace(mended, earlier)
open(target, "w").write(text)
