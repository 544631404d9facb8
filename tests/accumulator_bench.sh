#!/bin/bash
# Usage: tests/accumulator_bench.sh [ACCUMULATOR_SOURCE [BUILD_DIR]]
# Builds the accumulator saturation testbench around the given accumulator source (rtl/mac_accumulator.sv by
# default) and runs it once. Exits 0 only on BENCH PASS.
set -euo pipefail
cd "$(dirname "$0")/.."
accumulator=${1:-rtl/mac_accumulator.sv}
out=${2:-build/accumulator/rtl}
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module accumulator_saturation_tb \
  -Mdir "$out/obj" -o sim -j 2 --x-initial unique --x-assign unique \
  rtl/waiuku_pkg.sv rtl/clock_gate.sv rtl/carry_save_multiplier.sv "$accumulator" tb/cells/ICGx1_ASAP7_75t_R.v \
  tests/accumulator_saturation_tb.sv > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; echo "BENCH FAIL: the testbench did not build"; exit 1; }

"$out/obj/sim" +verilator+rand+reset+2 | tee "$out/run.log"
grep -q "^BENCH PASS$" "$out/run.log"
