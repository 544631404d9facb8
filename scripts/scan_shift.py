#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEED = 7411
MARGIN = 72            # pattern bits beyond the longest chain
MIN_COMPARED = 64      # bits a measured length must explain
Q_DELAY_PS = 10

ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log_path, env=None, timeout=900):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log_path}")


def require_tools(*tools):
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")


def require_files(*paths):
    for path in paths:
        if not os.path.isfile(os.path.join(ROOT, path)):
            fail(f"missing input {path}")


# CELL MODELS
def write_cell_models(out_dir):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*"))
            if not found:
                fail(f"no {group} {vt} SS Liberty under {platform}/lib/NLDM")
            libraries.append(found[0])

    # ICGs have no function in Liberty, so yosys skips them and the model below stands in
    raw = os.path.join(out_dir, "liberty_cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in libraries)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {raw}"], os.path.join(out_dir, "cells.log"))

    # Flops get a clock-to-Q delay, so a flop whose clock arrives through more zero-delay stages than its
    # neighbour's still samples the old value
    cells = os.path.join(out_dir, "cells.v")
    with open(raw) as source, open(cells, "w") as target:
        for line in source:
            if " <= " in line and "assign" not in line:
                line = line.replace(" <= ", f" <= #{Q_DELAY_PS} ", 1)
            target.write(line)
    with open(cells, "a") as target:
        for vt in ("L", "R", "SL"):
            for size in ("1", "2", "3", "4", "5"):
                target.write(ICG_MODEL.format(name=f"ICGx{size}_ASAP7_75t_{vt}"))

    # Kit SRAMs, with the write made a plain store
    models = [cells]
    for ram in ("fakeram_256x128", "fakeram_256x64"):
        source_path = os.path.join(platform, "verilog", f"{ram}.v")
        if not os.path.isfile(source_path):
            fail(f"missing SRAM model {source_path}")
        with open(source_path) as source:
            text = source.read()
        text, count = re.subn(r"(<=\s*\(?wd_in\)?)\s*\|\s*\(?mem\[addr_in\]\)?\s*;", r"\1;", text)
        if count != 1:
            fail(f"write of {ram} is not in the expected form")

        # Icarus cannot parse the edge-sensitive path in the specify block, which carries no delay anyway
        text = re.sub(r"\n\s*specify.*?endspecify", "", text, flags=re.S)
        models.append(os.path.join(out_dir, f"{ram}.v"))
        with open(models[-1], "w") as target:
            target.write(text)
    return models


# TOP PORTS
def top_ports(netlist, top="waiuku_icp"):
    ports = {"input": [], "output": []}
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {top}"):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\\?\S+?)\s*;", line)
                if match:
                    width = 1
                    if match.group(2):
                        high, low = map(int, re.findall(r"\d+", match.group(2)))
                        width = abs(high - low) + 1
                    ports[match.group(1)].append((match.group(3), width))
    if not ports["input"]:
        fail(f"no module {top} with ports in {netlist}")
    return ports


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit():
                chains.append((int(fields[0]), fields[1], int(fields[2])))
    if not chains:
        fail(f"no chains listed in {path}")
    if [chain for chain, _, _ in chains] != list(range(len(chains))):
        fail(f"chains in {path} are not numbered 0 to {len(chains) - 1}")
    return chains


# BENCH
def write_bench(path, ports, chain_count, cycles):
    held = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_core_n": "1'b1", "rst_fab_n": "1'b1",
            "clk_core": "clock", "clk_fab": "clock", "clk_noc": "clock", "scan_in": "scan_in"}
    connections = ["    .%s(%s)" % (name, held.get(name, "%d'd0" % width)) for name, width in ports["input"]]
    connections.append("    .scan_out(scan_out)")
    connection_text = ",\n".join(connections)
    with open(path, "w") as bench:
        bench.write(f"""`timescale 1ps/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{chain_count - 1}:0] scan_in = 0;
  wire [{chain_count - 1}:0] scan_out;
  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle, log;

  always #5000 clock = ~clock;

  waiuku_icp dut (
{connection_text}
  );

  // Load SI before each rising edge and read scan_out after it
  initial begin
    $readmemb("pattern.txt", pattern);
    log = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      @(posedge clock);
      @(negedge clock);
      $fwrite(log, "%b\\n", scan_out);
    end
    $fclose(log);
    $finish;
  end
endmodule
""")


# MEASURED LENGTH
# Every length and polarity that explains the output stream is returned, so a chain that shifts
# another chain's data, or a constant, shows no match at all
def measure(sent, seen):
    inverted = sent.translate(str.maketrans("01", "10"))
    matches = []
    for length in range(1, len(sent) - MIN_COMPARED + 2):
        tail = seen[length - 1:]
        if tail == sent[:len(tail)]:
            matches.append((length, False))
        if tail == inverted[:len(tail)]:
            matches.append((length, True))
    return matches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--db", help="placed database, default BUILD/place.odb")
    arguments = parser.parse_args()
    started = time.time()

    database = arguments.db or os.path.join(arguments.build, "place.odb")
    chain_report = os.path.join(arguments.build, "reports", "scan_chains.txt")
    require_files(database, chain_report)
    require_tools("openroad", "yosys", "iverilog", "vvp")
    out_dir = os.path.join(ROOT, arguments.out)
    os.makedirs(out_dir, exist_ok=True)
    for stale in ("scan_out.txt", "netlist.v", "sim.vvp"):
        if os.path.exists(os.path.join(out_dir, stale)):
            os.remove(os.path.join(out_dir, stale))
    chains = read_chains(os.path.join(ROOT, chain_report))

    # NETLIST
    netlist = os.path.join(out_dir, "netlist.v")
    env = dict(os.environ, SCAN_DB=os.path.join(ROOT, database), SCAN_NETLIST=netlist)
    run(["openroad", "-no_init", "-no_splash", "-threads", os.environ.get("THREADS", "4"), "-exit",
         "scripts/scan_shift.tcl"], os.path.join(out_dir, "netlist.log"), env=env)
    ports = top_ports(netlist)
    scan_width = dict(ports["output"]).get("scan_out")
    if scan_width != len(chains):
        fail(f"netlist has {scan_width} scan outputs, {chain_report} lists {len(chains)} chains")

    # PATTERN
    cycles = max(flops for _, _, flops in chains) + MARGIN
    generator = random.Random(SEED)
    sent = ["".join(generator.choice("01") for _ in range(cycles)) for _ in chains]
    with open(os.path.join(out_dir, "pattern.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(sent[chain][cycle] for chain in reversed(range(len(chains)))) + "\n")

    # SIMULATION
    models = write_cell_models(out_dir)
    bench = os.path.join(out_dir, "scan_shift_tb.v")
    write_bench(bench, ports, len(chains), cycles)
    simulation = os.path.join(out_dir, "sim.vvp")
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", simulation, bench, *models, netlist],
        os.path.join(out_dir, "compile.log"))
    with open(os.path.join(out_dir, "sim.log"), "w") as log:
        result = subprocess.run(["vvp", "-n", simulation], cwd=out_dir, stdout=log, stderr=subprocess.STDOUT,
                                timeout=900)
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {out_dir}/sim.log")
    with open(os.path.join(out_dir, "scan_out.txt")) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles:
        fail(f"simulation wrote {len(lines)} of {cycles} cycles")
    seen = ["".join(line[len(chains) - 1 - chain] for line in lines) for chain in range(len(chains))]

    # RESULTS
    print(f"scan shift of {database}: {cycles} cycles at 100 MHz, seed {SEED}")
    print(f"{'chain':<6} {'domain':<9} {'flops':>6} {'shifted':>8}  result")
    failures = []
    for chain, domain, flops in chains:
        matches = measure(sent[chain], seen[chain])
        expected = (flops, flops % 2 == 1)
        if matches == [expected]:
            shifted, verdict = str(flops), "PASS"
        elif len(matches) == 1:
            length, inverted = matches[0]
            shifted = str(length)
            verdict = f"FAIL shifts in {length} cycles" + (", inverted" if inverted else ", not inverted")
            failures.append(chain)
        else:
            shifted = "none" if not matches else "?"
            unknown = seen[chain][flops:].count("x") + seen[chain][flops:].count("z")
            verdict = "FAIL pattern never reaches scan_out" + (f" ({unknown} unknown bits after {flops} cycles)"
                                                              if unknown else "")
            failures.append(chain)
        print(f"{chain:<6} {domain:<9} {flops:>6} {shifted:>8}  {verdict}")

    elapsed = time.time() - started
    if failures:
        for chain in failures:
            print(f"FAIL chain {chain} does not shift its length of {chains[chain][2]} flops")
        print(f"scan-shift: {len(failures)} of {len(chains)} chains failed ({elapsed:.0f} s)")
        sys.exit(1)
    print(f"scan-shift: all {len(chains)} chains pass ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
