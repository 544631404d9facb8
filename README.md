# Waiuku-ICP

Waiuku-ICP is the point-to-surface registration engine of a depth-sensing
headset SoC. It maps depth points into a voxel grid with the frame's pose,
reads the eight voxels around each point from a brick pool of eight SRAM
banks, interpolates the signed distance and its gradient, and accumulates the
6x6 normal equations of point-to-plane ICP for the SoC to solve after each
pass. It also carries the NoC's 288-bit camera-to-cache link across the die
through two register stages each way. The block is one flat level,
`waiuku_icp`, in ASAP7, with a 1.0 GHz core clock at SS, a 400 MHz AHB-Lite
fabric clock and a 1.0 GHz NoC clock.

![routed block](runs/routed.png)

The routed block of run r26, the build of release 1.2. The ten macros stand
in one row north of centre, with the logic in the bands north and south of
it, and the clock trunks are drawn in red over the cell outlines. `make pictures`
draws this picture and `runs/clock_tree.png`, the trunks over the macros
alone.

**Status: release 1.2 (commit ce6f11b) is signed off.** Run r26, `make
signoff` on 8 threads from a clean checkout with an empty build folder
beside the locked limits, gave SIGNOFF FAIL with only the run record
failing, which release 1.2 moves by design (cell area 11,171 um2 against
1.1's 11,622, 63,741 synthesized cells against 67,387); its `goals` check
passed 7 of 7, the three goals among them. The checkout was made at commit
e9044f5 and moved to b832d94 before the ECO stage began; every stage of
r26 ran with b832d94's files (`runs/r26_release.rst`). `signoff run
--record` on r26's build wrote `runs/signoff.csv` again, and `signoff run
signoff/waiuku_icp.toml --release` on r26's build, from a clean clone of
ce6f11b beside the locked limits, gave SIGNOFF PASS with 29 checks
passed, the lock, the goals and the record among them. After r26's
sign-off, a `make pictures` with `BUILD` spelt as an absolute path ran the
stages from the floorplan again into r26's build folder and was stopped in
the trunk stage; the files that the sign-off reads (`synth.v`,
`final.odb`, `final.gds`) were not touched, and the release run read
them. Goals: cell area 11,171.4 um2 (limit 11,300), power 62.44 mW (limit 72.0) and 21.25
mW outside the SRAMs (limit 22.2). Every own check passed on r26's final
database, the starting utilization among them: 0.480 against 0.48 within
0.005. Records: `runs/r26_release.rst` (trials, runs r25 and r26),
`runs/area_1_2.rst` (1.1 against 1.2, by unit, class and power part),
`runs/r24_release.rst` and `runs/power_1_1.rst` (release 1.1).

Release 1.1 (commit 7239ee4) was signed off by run r24 and its release run;
release 1.0 (commit f2fa1ea) by run r15 and its release run
(`runs/r15_release.rst`), and run r20 built f2fa1ea again from a clean
clone with r15's figures. Neither commit changed; neither was built again
for release 1.2.

## Releases

| Release | Commit | Run | Main figures | What changed |
|---|---|---|---|---|
| 1.0 | f2fa1ea | r15 (release run on r15's build); rebuilt as r20 | SIGNOFF PASS; 143.51 points/us; setup +38.9 ps, hold +4.4 ps; power 90.0 mW (24.7 mW outside the SRAMs); 76,521 cells | first release |
| 1.1 | 7239ee4 | r24 (`make signoff` of a38c39e, whose design files 7239ee4 keeps), with the release run on r24's build | SIGNOFF PASS; 143.51 points/us; setup +30.0 ps, hold +3.4 ps; power 63.02 mW (21.83 mW outside the SRAMs); 77,810 cells; 2,576 hold buffers | see below |
| 1.2 | ce6f11b | r26 (`make signoff` from a clean checkout; see the status above), with the release run on r26's build | SIGNOFF PASS; 143.51 points/us; setup +21.5 ps, hold +4.1 ps; cell area 11,171.4 um2; power 62.44 mW (21.25 mW outside the SRAMs); starting utilization 0.480; 63,741 synthesized cells, 73,624 at sign-off; 2,163 hold buffers | see below |

Release 1.1 changes, each with its reason in the specification (Power,
Accumulator, Clocking) and its case in the design review (Release 1.1
changes):

- each SRAM is clocked by its own gate beside its clock pin, open only in
  cycles that may access it (SRAM clock-pin power 26.93 to 2.90 mW in the
  sign-off's estimate, an upper bound since the Liberty charges every edge);
- the accumulator's 28 totals are held in place, each block of four behind
  its own gate, with the select in copies and the saturation clamp moved to
  the read (flop power 7.18 to 4.61 mW);
- tap and branch buffers of the clk_core tree are BUFx12f;
- scan chains keep each clock leaf whole and go on to the nearest leaf, and
  the shift-mode hold stage estimates clock wire on M5 (hold buffers 4,160
  to 2,576);
- the ECO route gives guides to touched nets that the incremental global
  route leaves without, and stops on a touched net without wire (run r18);
- the trunk stage's repair rounds leave holes of 0.036 um, not 0.12 um,
  in their M3 blockages around the trunks that stay, so that a repaired
  trunk can no longer run on M3 beside a neighbour between its own pin
  windows (run r21);
- power goals of 72 mW and 22.2 mW outside the SRAMs in the sign-off
  configuration; own reports of power by part, clock gating and leakage at
  SS; an own check that a V6 via fits at every crossing of kept M6 and M7
  tracks over the abstract.

Release 1.2 changes, each with its reason in the specification (Gate
count, Clocking) and its case in the design review (Release 1.2 changes);
the RTL did not change except one comment:

- adders take the Sklansky carry map in place of Kogge-Stone: the same
  carry depth with about half the prefix cells (synthesized area 9,633.5
  to 9,237.6 um2, starting utilization 0.488 to 0.480; trials in
  `runs/r26_release.rst`);
- the tree stage's and the shift session's hold repair estimates clock
  wires on M7, as the trunks are routed, with a 4 ps margin in place of
  8 ps; on release 1.1's views the M5 estimate put the FF clock arrival
  13 to 67 ps above extraction and left most input ports one buffer or
  more above their need (hold buffers 2,576 to 2,163);
- the ECO sessions read the extracted wires before the SDC, as the
  sign-off does, so that the port budgets take the sign-off's reference
  register (run r25 failed hold by 0.4 ps at FF on `ahb_htrans[1]`,
  where its ECO read +5.0 ps);
- a cell-area goal of 11,300 um2 in the sign-off configuration;
  `scripts/area_units.py` (`make area-units`, with its fault test) gives
  cells and area by unit and class at synthesis and at sign-off;
- CI runs the checks after placement side by side (273 s one after
  another, 101 s side by side on r25's placement);
- `rtl/result_output.sv`: a stale comment ("ring of totals") corrected, as
  the job asked; no logic changed.

**RTL freeze.** The outline is frozen: the die is 311.04 um wide and
156.60 um high (core 308.88 x 154.44 um), and the floorplan takes it from
its settings. The RTL changed after the freeze for the WALK_LIMIT
behaviour (specification, Point path) before release 1.0, and for release
1.1 for the power at the workload (SRAM gates and totals held in place,
specification, Power and Accumulator) and for the sign-off's RTL comparison
(commit cec3541, specification, Accumulator), all under the same outline.
Release 1.2 changed one RTL comment, at the job's request, and no logic.

## Targets and results

All figures are from run r26 (release 1.2, `runs/r26_release.rst`) unless
the row says otherwise; 1.1's figure (run r24) follows in brackets where
1.2 changed it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput at N = MAC_COLUMNS = 4 | at least 142.8 points/us | 143.51 points/us | sign-off bench |
| Bench, coverage, mutants | pass | pass (17 bench runs; lines 98.7%, branches 96.8%; 29 of 30 mutants and 17 of 20 in control logic caught; four survivors listed in `signoff/pending`, three argued equivalent and one, survivor 90, not) | sign-off |
| Gate simulation, equivalence, RTL match, crossings | pass | pass | sign-off |
| Setup at SS, extracted (func) | 0 ps | +21.5 ps (1.1: +30.0) | sign-off |
| Hold, every mode and corner | 0 ps | +4.1 ps (1.1: +3.4) | sign-off |
| Slew and capacitance at every corner | 0.32 ns, 23.04 fF | 0.304 ns, 8.4 fF (`scan_en` 0.42 ns in r09) | sign-off |
| Clock slew at TT | 60 ps | 44.7 ps (1.1: 46.2) | sign-off |
| Core skew, insertion delay at SS, extracted | 80 ps, 350 ps | 62.2 ps, 250.7 to 312.8 ps (FF: 35.8 ps, 151.5 to 187.2 ps); 1.1: 64.5 ps, 242.3 to 306.9 ps; see the note below the table | figures script |
| Port registers from their interface mean | 30 ps | within 23.4 ps on every interface (1.1: 15.6) | figures script |
| Router markers | 0 | 0 | sign-off |
| Static IR drop per rail | 3% | VDD 1.07%, VSS 0.52% (estimates; 1.1: 0.95%, 0.55%) | sign-off |
| DRC, LVS | no class beyond a stock block's; clean | pass; pass | sign-off |
| Kept tracks, padding (routed) | zero violations | 0; 0 | rules script |
| Clock-trunk wire on M6-M7 | all | all: 3,974 um on M6 and 3,544 um on M7 over 356 trunk nets, none below M6 outside the pin windows (1.1: 4,214 and 3,570 um over 331) | rules script |
| Die area | 48,708.5 to 48,709.0 um2 | 48,708.9 um2 (311.04 x 156.60 um) | sign-off |
| Hold buffers | (reported) | 2,163 (1.1: 2,576; 1.0: 4,160) | flow logs |
| Placed instances | about 50,000 (estimate, ceiling 100,000); planned at N = 4: about 72,000 placed | 71,047 placed, 73,624 at sign-off (1.1: 74,838 and 77,810) | flow report, sign-off |
| SLVT share of cells | at most 35% | 3.2% (1.1: 6.0%) | figures script |
| Starting utilization | 48% | 48.0% (1.1: 48.8%, a miss) | figures script |
| Scan chains | one domain each, at most 360 flops | 34 chains, at most 341 flops; all 34 shift on the final database | floorplan check, scan shift |
| Power at the workload | at most 72.0 mW from 1.1 (reported in 1.0) | 62.44 mW (estimate, SRAMs 41.19 mW; 1.1: 63.02 mW) | sign-off |
| Power outside the SRAMs (`power_mw - macro_power_mw`) | at most 22.2 mW from 1.1 | 21.25 mW (1.1: 21.83 mW) | sign-off |
| Cell area at sign-off (`cell_area_um2`) | at most 11,300 um2 from 1.2 | 11,171.4 um2 (1.1: 11,621.7) | sign-off |

The insertion delay of this table and the one in the integration notes
(for run r26) are measured on different
bases. The figures script, which judges the 350 ps limit, takes each sink's
late arrival at SS, with the `BUFx2_ASAP7_75t_R` driving cell that the
committed SDC puts on the clock port and the constraints' 5% late
derate. The hand-off
takes each register and SRAM clock pin midway between its early and late
arrival, from an ideal edge at the clock port without a driving cell, as
the Liberty views assume. The chip level balances its tree to the hand-off
figure (integration notes, Figures of the current run).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `waiuku_pkg.sv` holds the sizes and shared types |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py`, and the inputs of the flow checks' own tests |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, shared `common.sdc`) |
| `flow/` | the Tcl flow, one script per stage, with its settings by stage in `flow/settings/` |
| `scripts/` | the floorplan, rules and figures checks, the scan shift and reset checks, the area, power and gating reports, the layout picture and the simulation script |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the runs table, a record of each deciding run, and the layout pictures |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator,
Icarus Verilog, Python 3 and GNU make, with the ASAP7 platform and the
`util` scripts of OpenROAD-flow-scripts under `$FLOW_HOME` (the GDS merge
uses its `def2stream.py` where it lies).

## Test

The test command, which CI runs, is

    make ci

It runs the reference model's own cases, then two parts side by side, each
at 8 threads: `signoff run signoff/waiuku_icp.toml --only lock,design,bench,coverage,mutants`,
and the flow from synthesis through placement, followed, side by side, by the
floorplan and scan check on the placed database with its bad-input tests,
`signoff run --early` on the placed database, the scan shift simulation and
the four-state reset check, each with its bad-input test. A dry run of
`.ci/run` from a clean clone of commit 82f0519, with an empty HOME, passed
in 1,175 s while a `make signoff` ran beside it, one of commit ef5048c,
alone on the machine, in 1,310 s, and one of commit 1ff9591, with the RTL
of release 1.1, in 1,754 s on 7 cores while run r21 used the other 8,
and one of commit 2eff422 (release 1.1 with its records), alone on the
machine, in 1,670 s (placement of the 1.1 netlist 1,059 s). Release 1.2
runs the seven checks after placement side by side (273 s one after
another, 101 s side by side on run r25's placement) and places a smaller
netlist: a dry run of commit b832d94 passed in 1,322 s (placement 920 s)
while run r26's ECO and sign-off shared the machine, and one of commit
523bad5 (release 1.2 with its records), alone on the machine, in 1,121 s
(18 min 41 s; placement 808 s).

`make signoff` builds the block to GDS and the hand-off at 8 threads,
runs the whole `signoff run`, and then the project's own checks on the final
database. Each own check is also run on a planted fault and must fail there.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make place`, `make cts`, `make route` | the flow up to that stage, in `build/flow` (`BUILD=` for another folder) |
| `make trunk`, `make droute`, `make eco`, `make finish`, `make gds` | the clock trunks routed alone on M6 and M7, detailed routing, the repair on extracted wires in both modes with incremental routing, fill, and the GDS |
| `make handoff` | the hand-off folder from a finished build: database, GDS, LEF abstract with the kept tracks open, Liberty for SS, TT and FF (one session each), netlist, SPEF, SDC per mode, the rules report and the NoC pin order, each read back once |
| `make handoff-test` | the hand-off checks on planted faults: a swapped NoC pin pair, a fully obstructed abstract and an SDC naming a missing pin |
| `make noc-pin-order` | `doc/noc_pin_order.txt` generated again from the final database |
| `make pictures` | `runs/routed.png` and `runs/clock_tree.png` from the final DEF |
| `make check-floorplan` | the floorplan, frozen outline and scan check on the placed database |
| `make check-rules` | kept tracks, clock-trunk layers and padding on the routed database |
| `make check-figures` | starting utilization, SLVT share, skew and insertion of every clock at SS and FF, and the port registers of each interface, on extracted wires |
| `make scan-shift`, `make reset-xcheck` | the scan shift simulation through every chain, and the four-state reset check |
| `make check-crossings` | a V6 via with its enclosures at every crossing of kept M6 and M7 tracks over the hand-off's abstract (`check-crossings-test`: a planted M7 square) |
| `make area-units` | cells and area by unit and cell class at synthesis and by class at sign-off, adding up to the floorplan's cell area and to `cell_area_um2` (`area-units-test`: a floorplan area and a sign-off area planted off) |
| `make power-parts`, `make gating-report`, `make leakage-ss` | power at the workload by part, clock-gating share and enable duty, both from the sign-off's power table, and leakage at SS, 100 C (each with a test on a cut table or a missing corner) |
| `make eco-wires-test` | the ECO route's guard on nets without wire, on five nets of the routed database made wireless in memory |
| `make accumulator-test`, `make accumulator-test-mutant` | a unit bench of the accumulator that drives totals past both limits (about three minutes, outside CI), and the same bench on copies whose `column_min` or `column_max` never loads, on which it must fail |
| `make early` | `signoff run --early` on the placed database |
| `make sim TEST=workload` | one bench run in Verilator |

The stages rerun when the content of their inputs changes. The content
stamps name the inputs by path, so give `BUILD` the same spelling each
time: another spelling of the same folder reruns every stage from the
floorplan. Runs repeat exactly only at a fixed thread count.
