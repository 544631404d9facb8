#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import time

from scan_shift import ROOT, fail, require_files, require_tools, run, top_ports, write_cell_models

CONTROL_OUTPUTS = ["pt_ready", "fill_ready", "res_valid", "ahb_hreadyout", "ahb_hresp"]
UNCHECKED_OUTPUTS = ["noc_flit_out", "noc_credit_out"]
RESET_FAB_CYCLES = 16
CHECKED_FAB_CYCLES = 400


def write_bench(path, ports, periods_ps):
    reset_end = RESET_FAB_CYCLES * periods_ps["clk_fab"]
    stop = reset_end + CHECKED_FAB_CYCLES * periods_ps["clk_fab"]
    widths = dict(ports["output"])
    connections = []
    for name, width in ports["input"]:
        if name in periods_ps:
            connections.append(f"    .{name}({name})")
        elif name in ("rst_core_n", "rst_fab_n"):
            connections.append(f"    .{name}(reset_n)")
        else:
            connections.append(f"    .{name}({width}'d0)")
    for name, width in ports["output"]:
        connections.append(f"    .{name}({name})")
    connection_text = ",\n".join(connections)

    lines = ["`timescale 1ps/1ps", "module reset_xcheck_tb;", "  reg reset_n = 1'b0;"]
    for clock, period in periods_ps.items():
        lines.append(f"  reg {clock} = 1'b0;")
    for name, width in ports["output"]:
        lines.append(f"  wire [{width - 1}:0] {name};")
    lines.append("  integer samples = 0;")
    for name in CONTROL_OUTPUTS:
        lines.append(f"  integer unknown_{name} = 0;")
        lines.append(f"  integer first_{name} = -1;")
    lines.append("")

    # CLOCKS AND RESET
    for clock, period in periods_ps.items():
        lines.append(f"  always #{period // 2} {clock} = ~{clock};")
    lines.append(f"  initial #{reset_end} reset_n = 1'b1;")
    lines.append("")
    lines.append(f"  waiuku_icp dut (\n{connection_text}\n  );")
    lines.append("")

    # CHECK
    # Outputs are read at every falling edge of clk_core and clk_fab, half a cycle after they can change
    lines.append("  always @(negedge clk_core or negedge clk_fab)")
    lines.append(f"    if ($time > {reset_end}) begin")
    lines.append("      samples = samples + 1;")
    for name in CONTROL_OUTPUTS:
        lines.append(f"      if (^{name} === 1'bx) begin")
        lines.append(f"        if (first_{name} < 0) first_{name} = $time;")
        lines.append(f"        unknown_{name} = unknown_{name} + 1;")
        lines.append("      end")
    lines.append("    end")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    #{stop};")
    lines.append("    $display(\"SAMPLES %0d\", samples);")
    for name in CONTROL_OUTPUTS:
        lines.append(f"    $display(\"OUTPUT {name} %0d %0d %b\", unknown_{name}, first_{name}, {name});")
    for name in UNCHECKED_OUTPUTS:
        if name in widths:
            lines.append(f"    $display(\"NOC {name} %b\", {name});")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    return reset_end, stop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, default BUILD/synth.v")
    arguments = parser.parse_args()
    started = time.time()

    netlist = arguments.netlist or os.path.join(arguments.build, "synth.v")
    require_files(netlist, "design.json")
    require_tools("yosys", "iverilog", "vvp")
    out_dir = os.path.join(ROOT, arguments.out)
    os.makedirs(out_dir, exist_ok=True)
    for stale in ("sim.vvp", "sim.log"):
        if os.path.exists(os.path.join(out_dir, stale)):
            os.remove(os.path.join(out_dir, stale))

    with open(os.path.join(ROOT, "design.json")) as handle:
        clocks = json.load(handle)["clocks"]
    periods_ps = {clock["port"]: int(round(clock["period_ns"] * 1000)) for clock in clocks}
    if "clk_fab" not in periods_ps or "clk_core" not in periods_ps:
        fail("design.json lacks clk_core or clk_fab")
    for clock, period in periods_ps.items():
        if period % 2:
            fail(f"period of {clock} ({period} ps) is not a whole number of ps per half cycle")

    # SIMULATION
    ports = top_ports(os.path.join(ROOT, netlist))
    outputs = dict(ports["output"])
    for name in CONTROL_OUTPUTS:
        if name not in outputs:
            fail(f"{netlist} has no output {name}")
    models = write_cell_models(out_dir)
    bench = os.path.join(out_dir, "reset_xcheck_tb.v")
    reset_end, stop = write_bench(bench, ports, periods_ps)
    simulation = os.path.join(out_dir, "sim.vvp")
    run(["iverilog", "-g2012", "-s", "reset_xcheck_tb", "-o", simulation, bench, *models,
         os.path.join(ROOT, netlist)], os.path.join(out_dir, "compile.log"))
    log_path = os.path.join(out_dir, "sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["vvp", "-n", simulation], cwd=out_dir, stdout=log, stderr=subprocess.STDOUT,
                                timeout=900)
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {log_path}")

    # RESULTS
    samples = None
    found = {}
    noc = {}
    with open(log_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["SAMPLES"]:
                samples = int(fields[1])
            elif fields[:1] == ["OUTPUT"]:
                found[fields[1]] = (int(fields[2]), int(fields[3]), fields[4])
            elif fields[:1] == ["NOC"]:
                noc[fields[1]] = fields[2]
    if not samples or sorted(found) != sorted(CONTROL_OUTPUTS):
        fail(f"simulation ended without its summary, see {log_path}")

    clock_text = ", ".join(f"{clock} {period / 1000:g} ns" for clock, period in periods_ps.items())
    print(f"reset X check of {netlist}: every flop and SRAM word starts unknown, clocks {clock_text}")
    print(f"rst_core_n and rst_fab_n low for {RESET_FAB_CYCLES} clk_fab cycles ({reset_end / 1000:g} ns), "
          f"test_mode 0, scan_en 0, inputs 0")
    print(f"outputs read at {samples} falling edges of clk_core and clk_fab from {reset_end / 1000:g} "
          f"to {stop / 1000:g} ns")
    print(f"{'output':<14} {'unknown':>8}  {'first unknown':>14}  {'last':>5}  result")
    failures = []
    for name in CONTROL_OUTPUTS:
        unknown, first, last = found[name]
        first_text = f"{first / 1000:g} ns" if first >= 0 else "-"
        verdict = "PASS" if unknown == 0 else "FAIL"
        if unknown:
            failures.append(name)
        print(f"{name:<14} {unknown:>8}  {first_text:>14}  {last:>5}  {verdict}")
    for name, value in noc.items():
        print(f"{name} not judged, the NoC stages have no reset: {value.count('x')} of {len(value)} bits "
              f"unknown at the end")

    elapsed = time.time() - started
    if failures:
        for name in failures:
            print(f"FAIL {name} is unknown after reset")
        print(f"reset-xcheck: {len(failures)} of {len(CONTROL_OUTPUTS)} control outputs unknown ({elapsed:.0f} s)")
        sys.exit(1)
    print(f"reset-xcheck: all {len(CONTROL_OUTPUTS)} control outputs known after reset ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
