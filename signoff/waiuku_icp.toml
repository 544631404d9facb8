include = ["signoff/waiuku_icp.limits.toml", "signoff/waiuku_icp.common.toml"]
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# POWER AT THE WORKLOAD
# Release 1.1 takes 20% off release 1.0's 90.0 mW, and 10% off its 24.7 mW outside the SRAM macros
[[goal]]
figure = "power_mw"
max = 72.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 22.2

# CELL AREA AT SIGN-OFF
# Release 1.2 takes area out of release 1.1's 11,621.7 um2, so that the starting utilization comes back to 48%
# under the frozen outline; the power goals above stay
[[goal]]
figure = "cell_area_um2"
max = 11300.0
