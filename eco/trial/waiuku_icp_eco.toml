include = ["signoff/waiuku_icp.limits.toml", "signoff/waiuku_icp.common.toml"]
name = "waiuku_icp_eco_trial"
design = "$eco/design.json"

[vars]
eco = "build/eco/trial"
build = "build/eco/trial/flow"
base = "build/base/flow"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# METAL-ONLY CHANGE
[frozen]
start = "$base/final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_flop_clk_core_6", "spare_flop_clk_core_10", "spare_flop_clk_core_12", "u_core.u_accumulate.u_result.flag_withdrawn*",
          "u_core.u_front.u_input.offer_waiting*", "u_core.u_front.u_input.withdrawn*"]
reason = "the trial change is built from spare cells of the released base and routed in metal only; the spare flops that it takes into use carry their registers' names"

# WITHDRAWN OFFERS
[[extra_bench]]
top = "withdrawn_point_tb"
files = ["eco/trial/withdrawn_point_tb.sv"]

# NO CELL ADDED, MOVED OR REMOVED
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "power_mw"
max = 72.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 22.2
