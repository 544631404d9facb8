#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
flop = sys.argv[3] if len(sys.argv) > 3 else r"\u_core.u_front.u_input.pt_ready$_SDFF_PP0_"

with open(source) as handle:
    text = handle.read()

# FIND THE FLOP
match = re.search(r"\n\s*(DFFHQN\w+) " + re.escape(flop) + r"\s*\((.*?)\);", text, flags=re.S)
if match is None:
    sys.exit(f"no flop {flop} in {source}")
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))

# The flop's D is fed from its own output through an inverter, so it holds its power-up value as a
# register with no reset and no load while idle would
body = match.group(0).replace(f".D({pins['D']})", ".D(reset_case_hold)")
text = text[:match.start()] + body + text[match.end():]
header = re.search(r"\nmodule waiuku_icp\(.*?\);\n", text, flags=re.S)
text = text[:header.end()] + "  wire reset_case_hold;\n" + text[header.end():]
end = text.index("\nendmodule", header.end())
hold = f"\n  INVx1_ASAP7_75t_L reset_case_inverter (.A({pins['QN']}), .Y(reset_case_hold));"
text = text[:end] + hold + text[end:]

with open(target, "w") as handle:
    handle.write(text)
print(f"{flop}: D {pins['D'].strip()} replaced by a hold of its own output")
