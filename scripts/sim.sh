#!/bin/bash
# Usage: scripts/sim.sh BENCH_TOP "BENCH FILES" [plusargs...]
# Builds the RTL of design.json with the bench in build/sim/BENCH_TOP (or SIM_OUT) and runs it once.
set -euo pipefail
cd "$(dirname "$0")/.."
top=$1
bench_files=$2
shift 2

out=${SIM_OUT:-build/sim/$top}
mkdir -p "$out/models"

# kit SRAM models, with the write made a plain store
for ram in fakeram_256x128 fakeram_256x64; do
  sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' \
    "$FLOW_HOME/platforms/asap7/verilog/$ram.v" > "$out/models/$ram.v"
done

# SIM_RTL_DIR takes each RTL file of that name from another folder, for planted faults
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -n "${SIM_RTL_DIR:-}" ]; then
  rtl=$(for file in $rtl; do if [ -f "$SIM_RTL_DIR/$(basename "$file")" ]; then echo "$SIM_RTL_DIR/$(basename "$file")"; else echo "$file"; fi; done)
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
  -Mdir "$out/obj" -o sim -j 4 --x-initial unique --x-assign unique \
  $rtl tb/cells/ICGx1_ASAP7_75t_R.v "$out"/models/*.v $bench_files > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; exit 1; }

"$out/obj/sim" +verilator+rand+reset+2 "$@"
