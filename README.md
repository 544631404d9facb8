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

The routed block of run r32, the build of release 1.6. The ten macros stand
in one row north of centre, with the logic in the bands north and south of
it. The clock trunks are drawn in red over the cell outlines, the 65 spare
gate groups in blue and the 21 spare flops in orange. `make pictures`
draws this picture and `runs/clock_tree.png`, the trunks over the macros
alone.

**Status: release 1.6 (commit 118490e) is the signed-off release.**
Its build, run r32, is `make signoff` on 8 threads from a clean checkout
of commit 9b579de, whose design, constraint, flow and sign-off files are
release 1.5's, with an empty build folder beside the locked limits. It
gave SIGNOFF PASS with 29 checks passed, the three goals, `rtl` and
`record` among them: cell area 11,233.6 um2 (limit 11,300), power
62.46 mW (limit 72.0) and 21.27 mW outside the SRAMs (limit 22.2), setup
+13.6 ps and hold +4.0 ps. Every own check passed on r32's final
database. Its database, DEF and netlist are those of run r31, release
1.5's build, byte for byte, and its GDS differs only in time stamps.
`signoff run signoff/waiuku_icp.toml --release` on r32's build, from a
clean clone of 118490e beside the locked limits, gave SIGNOFF PASS with
29 checks passed, the lock, the goals and the record among them. Record:
`runs/r32_release.rst`.

Release 1.6 changes documents alone; see the changes below.

Release 1.5 (commit 21f5b47) was signed off by run r31, `make signoff` of
commit 5c5c287 and then of 3e5f8fb from the ECO stage on in the same
clone, and by its record and release runs (SIGNOFF PASS, 29 checks;
`runs/r31_release.rst`).

Release 1.4 (commit 26b25c5) was signed off by run r30, `make signoff` of
commit 5cbae51 from a clean checkout, and by its record and release runs
(SIGNOFF PASS, 29 checks; cell area 11,280.7 um2, power 62.53 mW, 21.34 mW
outside the SRAMs; `runs/r30_release.rst`). The trial ECO, a sticky
WITHDRAWN status flag built from spare cells in metal only, has **not**
signed off. Its stage patches this checkout's RTL, which from release 1.5
on differs from its base's in the status crossing, so it runs at commit
26b25c5 on release 1.4's build. Its sign-off there, run eco4, passed 25
checks, `frozen` among them with only the three spare flops that it takes
into use excepted, and failed five: slew on one spare gate's input
(0.345 ns at SS), corner spacing on M2 and M3 between rerouted and held
nets, the cell goals, held at 0 (the three flops renamed after their
registers count as removed and added, though each keeps its master and
site), and the record. The trial stays open in `signoff/pending`
(`eco_trial`). Records: `runs/eco_1_3.rst` (spares, 1.2 against 1.3, the
stamps), `runs/eco_trial_1_3.rst` (runs eco1 and eco2 on release 1.3's
base) and `runs/eco_trial_1_4.rst` (run eco4 on release 1.4's base).

Release 1.3 (commit e4f5958) was signed off by run r27, `make signoff` of
commit c0aa524 from a clean checkout (SIGNOFF PASS, 29 checks; cell area
11,253.4 um2, power 62.48 mW, 21.29 mW outside the SRAMs), with every own
check passed on its final database after commit 7470d09, and by its
release run (`runs/eco_1_3.rst`). The trial ECO's two sign-offs on r27's
base, runs eco1 and eco2, failed (`runs/eco_trial_1_3.rst`).

Release 1.2 (commit ce6f11b) was signed off by run r26 and its release run
(`runs/r26_release.rst`), release 1.1 (commit 7239ee4) by run r24 and its
release run, and release 1.0 (commit f2fa1ea) by run r15 and its release
run; run r20 built f2fa1ea again from a clean clone with r15's figures.
None of these commits changed, and none was built again for release 1.6.

## Releases

| Release | Commit | Run | Main figures | What changed |
|---|---|---|---|---|
| 1.0 | f2fa1ea | r15 (release run on r15's build); rebuilt as r20 | SIGNOFF PASS; 143.51 points/us; setup +38.9 ps, hold +4.4 ps; power 90.0 mW (24.7 mW outside the SRAMs); 76,521 cells | first release |
| 1.1 | 7239ee4 | r24 (`make signoff` of a38c39e, whose design files 7239ee4 keeps), with the release run on r24's build | SIGNOFF PASS; 143.51 points/us; setup +30.0 ps, hold +3.4 ps; power 63.02 mW (21.83 mW outside the SRAMs); 77,810 cells; 2,576 hold buffers | see below |
| 1.2 | ce6f11b | r26 (`make signoff` from a clean checkout), with the release run on r26's build | SIGNOFF PASS; 143.51 points/us; setup +21.5 ps, hold +4.1 ps; cell area 11,171.4 um2; power 62.44 mW (21.25 mW outside the SRAMs); starting utilization 0.480; 63,741 synthesized cells, 73,624 at sign-off; 2,163 hold buffers | see below |
| 1.3 | e4f5958 | r27 (`make signoff` of c0aa524 from a clean checkout; see above), with the release run on r27's build | SIGNOFF PASS; 143.51 points/us; setup +24.0 ps, hold +3.9 ps; cell area 11,253.4 um2; power 62.48 mW (21.29 mW outside the SRAMs); 952 spare cells (75.9 um2, 0.026 mW); 74,653 cells at sign-off; 2,204 hold buffers; trial ECO not signed off (run eco1: 25 checks passed, 5 failed) | see below |
| 1.4 | 26b25c5 | r30 (`make signoff` of 5cbae51 from a clean checkout), with the record and release runs on r30's build | SIGNOFF PASS; 143.51 points/us; setup +27.4 ps, hold +4.0 ps; cell area 11,280.7 um2; power 62.53 mW (21.34 mW outside the SRAMs); clk_core late-arrival skew 62.6 ps, insertion 274.7 to 337.3 ps; 74,725 cells at sign-off; 2,183 hold buffers; trial ECO not signed off | see below |
| 1.5 | 21f5b47 | r31 (`make signoff` of 5c5c287 from a clean checkout, then of 3e5f8fb in the same clone from the ECO stage), with the record and release runs on r31's build | SIGNOFF PASS; 143.51 points/us; setup +13.6 ps, hold +4.0 ps; cell area 11,233.6 um2; power 62.46 mW (21.27 mW outside the SRAMs); clk_core late-arrival skew 60.1 ps, insertion 273.8 to 333.9 ps; 74,388 cells at sign-off; 2,159 hold buffers | see below |
| 1.6 | 118490e | r32 (`make signoff` of 9b579de, whose design files 1.6 keeps, from a clean checkout in one pass), with the release run on r32's build | SIGNOFF PASS; the same figures as 1.5: run r32's database, DEF and netlist are r31's byte for byte | documents alone; see below |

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
  route leaves without, and stops on a touched net without wire;
- the trunk stage's repair rounds leave holes of 0.036 um, not 0.12 um,
  in their M3 blockages around the trunks that stay, so that a repaired
  trunk cannot run on M3 beside a neighbour between its own pin windows;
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
  8 ps, since an M5 estimate puts the FF clock arrival above extraction
  and gives most input ports more hold buffers than they need (hold
  buffers 2,576 to 2,163);
- the ECO sessions read the extracted wires before the SDC, as the
  sign-off does, so that the port budgets take the sign-off's reference
  register and the ECO's hold repair at the ports sees the sign-off's
  slack;
- a cell-area goal of 11,300 um2 in the sign-off configuration;
  `scripts/area_units.py` (`make area-units`, with its fault test) gives
  cells and area by unit and class at synthesis and at sign-off;
- CI runs the checks after placement side by side (273 s one after
  another, 101 s side by side on r25's placement);
- `rtl/result_output.sv`: a stale comment ("ring of totals") corrected, as
  the job asked; no logic changed.

Release 1.3 changes, each with its reason in the specification (ECO
provision) and its case in the design review (Release 1.3 changes); the
RTL did not change:

- spare cells in the base layers: 65 groups of 13 gates (two `INVx2`, a
  `BUFx2`, NAND2 to NAND4, NOR2 and NOR3, AOI21, OAI21, AOI22, OAI22 and
  XOR2) and 21 spare scan flops, inserted after global placement, tied,
  dont_touch (gates), clocked by their domains' trees and stitched into
  their chains (longest chain 342 flops), so that a logic fix can be
  carried by metal masks alone;
- `scripts/check_spares.py` (`make check-spares`, in CI on the placement
  and among the own checks): each gate type within 30 um of every cell and
  a spare flop of its own clock within 60 um of every register, with the
  spare list (`doc/spare_list.txt`, `make spare-list`);
- the metal-only ECO stage (`make metal-eco`, `make metal-eco-signoff`):
  resynthesis of the changed RTL, a patch mapped onto spares, the touched
  nets routed alone on M2 to M6 among the others' wires, timing at SS and
  FF with hold mended by spare buffers; it finds its base by the digests in
  `eco/base.sha256` and rebuilds it from `eco/base_commit` when missing;
- the trial ECO in `eco/trial` (RTL patch, its own bench and its sign-off
  configuration), run on r27's database before the release;
- the stage stamps hash content without paths (design review A5), shown by
  `make stamp-spelling-test` in CI;
- the sign-off configuration's shared part moves to
  `signoff/waiuku_icp.common.toml`, which the ECO configuration includes.

Release 1.4 changes, each with its reason in the specification (Clocks
and resets, Accumulator, Clocking):

- `rtl/ahb_slave.sv`: the second cycle of an ERROR response drives
  HREADYOUT high whatever the fabric's internal reset does (commit
  bc0c4ff), so that every ERROR response ends as AHB-Lite requires, also
  when `rst_fab_n` falls during it. The directed bench
  `tb/ahb_error_reset_tb.sv` (48 cases, `make ahb-error-test`, in CI)
  fails on the earlier slave (`make ahb-error-test-fault`);
- synthesis names the flops of an array that memory inference widens
  after their registers, after mapping, so that the sign-off's RTL
  comparison pairs the accumulator's select copies rightly; the mapped
  netlist is unchanged by the names, and the accumulator's RTL is release
  1.3's;
- the figures script judges clk_core's skew and insertion at SS on each
  sink's late arrival, not on the midpoint of early and late arrival;
- the tree stage also lifts the early tail of clk_core: a leaf or clock
  gate whose earliest sink lies more than 62 ps below the latest gets a
  delay buffer, so that the late-arrival skew stays within the 80 ps
  limit (62.6 ps on run r30);
- the trial ECO's `[frozen]` exception names only the spare flops that
  it takes into use, its cell goals are 0, and its base is run r30's
  database (`eco/base.sha256`, `eco/base_commit` 5cbae51).

No ECO scripts or metal patches were written for the AHB-Lite mend: it
was laid out in a new run.

Release 1.5 changes, each with its reason in the specification (Clocks
and resets) or in the flow script:

- `rtl/status_crossing.sv`: the status request and the pending events are
  cleared only by a fabric reset, and the snapshot gate opens on every
  load, in a core reset too (commit 5c5c287), so that a core reset never
  cuts the status handshake and every event reaches STATUS once, within
  16 fabric cycles, with or without a core reset after it. The directed
  bench `tb/status_reset_tb.sv` (249 cases, `make status-reset-test`, in
  CI) fails on the earlier crossing (`make status-reset-test-fault`) and
  passes on the mended one, with
  every event reported once and at most 13 fabric cycles from a dropped
  beat to the read that shows it, with or without a core reset. The bench
  drives FILL_LOST alone, not WALK_ERROR or OVERFLOW, which share the
  path, at three fixed clock phases, and Verilator models no
  metastability. On the mended crossing every event is read in the core
  reset, so the branch for an event read only after it runs on the
  earlier copy alone;
- the ECO stage gives a gate whose inputs are all tied, and that has 8 or
  more loads, the strongest usable cell of its function (commit 3e5f8fb),
  since OpenSTA takes such a net as a constant, so that `repair_design`
  leaves its slew as it is.

No ECO scripts or metal patches were written for the status crossing's
mend: it was laid out in a new run. The trial ECO in `eco/trial` runs at
commit 26b25c5, on release 1.4's build.

Release 1.6 changes documents alone (commit 3380f22); the RTL, the
constraints, the flow and the sign-off configuration are release 1.5's:

- the interface note (Pose per pass, and CTRL under Software access)
  covers a pass head that already waits at the transform when KEEP_POSE 1
  is written: it is taken with the active pose once the CTRL value
  applies, 8 or more core cycles after the write's data phase;
- the integration notes' figures are the current run's alone, and the
  sign-off's clock means at SS are given for that run;
- the release lists above say what each release changes and why; the
  accounts of the failures stay in the commit messages and run records.

**RTL freeze.** The outline is frozen: the die is 311.04 um wide and
156.60 um high (core 308.88 x 154.44 um), and the floorplan takes it from
its settings. The RTL changed after the freeze for the WALK_LIMIT
behaviour (specification, Point path) before release 1.0, and for release
1.1 for the power at the workload (SRAM gates and totals held in place,
specification, Power and Accumulator) and for the sign-off's RTL comparison
(commit cec3541, specification, Accumulator), all under the same outline.
Release 1.2 changed one RTL comment, at the job's request, and no logic;
release 1.3 changed no RTL (the trial ECO's change is a patch in
`eco/trial` that main's RTL does not take). Release 1.4 changed one term of
the AHB-Lite slave, for the ERROR response across a fabric reset
(specification, Clocks and resets). Release 1.5 changed the status
crossing, for STATUS events across a core reset (same section). Release 1.6 changed no RTL.

## Targets and results

All figures are from run r32 (release 1.6, `runs/r32_release.rst`), whose
database is run r31's (release 1.5), unless the row says otherwise; 1.4's
figure (run r30) follows in brackets where 1.5 changed it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput at N = MAC_COLUMNS = 4 | at least 142.8 points/us | 143.51 points/us, accepted and rejected points counted | sign-off bench |
| Bench, coverage, mutants | pass | pass (17 bench runs; lines 98.7% and branches 96.8% by the design's bench alone, 98.9% and 97.0% with the two directed benches; 29 of 30 mutants and 17 of 20 in control logic caught; four survivors listed in `signoff/pending`, three argued equivalent and one, survivor 90, not) | sign-off |
| Gate simulation, equivalence, RTL match, crossings | pass | pass | sign-off |
| Setup at SS, extracted (func) | 0 ps | +13.6 ps (1.4: +27.4) | sign-off |
| Hold, every mode and corner | 0 ps | +4.0 ps | sign-off |
| Slew and capacitance at every corner | 0.32 ns, 23.04 fF | 0.258 ns, 11.2 fF (1.4: 0.293 ns, 8.7 fF) | sign-off |
| Clock slew at TT | 60 ps | 45.3 ps (1.4: 44.6) | sign-off |
| Core skew, insertion delay at SS, extracted | 80 ps, 350 ps | late arrival: 60.1 ps, 273.8 to 333.9 ps (FF: 39.7 ps, 164.1 to 203.8 ps) (1.4: 62.6 ps, 274.7 to 337.3 ps); see the note below the table | figures script |
| Port registers from their interface mean | 30 ps | within 18.0 ps on every interface (1.4: 15.7) | figures script |
| Router markers | 0 | 0 | sign-off |
| Static IR drop per rail | 3% | VDD 1.01%, VSS 0.53% (estimates; 1.4: 0.99%, 0.52%) | sign-off |
| DRC, LVS | no class beyond a stock block's; clean | pass; pass | sign-off |
| Kept tracks, padding (routed) | zero violations | 0; 0 | rules script |
| Clock-trunk wire on M6-M7 | all | all: 4,021 um on M6 and 3,475 um on M7 over 337 trunk nets, none below M6 outside the pin windows (1.4: 4,007 and 3,515 um over 339) | rules script |
| Die area | 48,708.5 to 48,709.0 um2 | 48,708.9 um2 (311.04 x 156.60 um) | sign-off |
| Hold buffers | (reported) | 2,159 (1.4: 2,183; 1.0: 4,160) | final netlist |
| Placed instances | about 50,000 (estimate, ceiling 100,000); planned at N = 4: about 72,000 placed | 71,831 placed, 74,388 at sign-off, 952 of them spare cells (845 gates, 21 flops, 86 ties) (1.4: 72,132 and 74,725) | flow report, sign-off |
| SLVT share of cells | at most 35% | 2.5% (1.4: 3.3%) | figures script |
| Starting utilization | 48% | 48.0% | figures script |
| Scan chains | one domain each, at most 360 flops | 34 chains, at most 342 flops; all 34 shift on the final database | floorplan check, scan shift |
| Spare gates within reach | each type within 30 um of every standard cell | worst 26.16 um (XOR2), 775,144 cells (1.4: 26.33 um) | spare check |
| Spare flops within reach | one of the register's clock within 60 um | worst 49.19 um (clk_core), 49.03 (clk_fab), 49.68 (clk_noc) (1.4: 50.38, 49.95, 49.68) | spare check |
| Power at the workload | at most 72.0 mW | 62.46 mW (estimate, SRAMs 41.19 mW; 1.4: 62.53 mW) | sign-off |
| Power outside the SRAMs (`power_mw - macro_power_mw`) | at most 22.2 mW | 21.27 mW (1.4: 21.34 mW) | sign-off |
| Cell area at sign-off (`cell_area_um2`) | at most 11,300 um2 | 11,233.6 um2 (1.4: 11,280.7) | sign-off |
| Trial ECO, metal only | SIGNOFF PASS with the base layers kept | not met, and not run on the base of releases 1.5 and 1.6: run eco4 on release 1.4's base kept the base layers (`frozen` 14 of 14, excepting only the three spare flops taken into use, V6 to M9 unchanged) and passed `rtl`, `equiv` and `slack`, and failed `electrical` (slew 0.345 ns on one spare gate's input), `routing` and `drc` (corner spacing on M2 and M3), `goals` (`cells_added` and `cells_removed` 3 each, the three flops renamed after their registers, with masters and sites kept) and `record` (`runs/eco_trial_1_4.rst`) | trial's sign-off |

The insertion delay of this table and the one in the integration notes
are measured on different bases. The figures script, which judges the
80 ps skew and 350 ps insertion limits, takes each sink's late arrival at
SS, with the `BUFx2_ASAP7_75t_R` driving cell that the committed SDC puts
on the clock port and the constraints' 5% late derate. Port registers are
judged midway between early and late arrival, the basis of the sign-off's
port budgets. The hand-off takes each register and SRAM clock pin midway
between its early and late arrival, from an ideal edge at the clock port
without a driving cell, as the Liberty views assume. The chip level
balances its tree to the hand-off figure (integration notes, Figures of
the current run).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `waiuku_pkg.sv` holds the sizes and shared types |
| `tb/` | the self-checking top-level testbench, and directed benches of AHB-Lite ERROR responses across a fabric reset and of STATUS events across a core reset |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py`, and the inputs of the flow checks' own tests |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, shared `common.sdc`) |
| `flow/` | the Tcl flow, one script per stage, with its settings by stage in `flow/settings/` |
| `scripts/` | the floorplan, rules and figures checks, the scan shift and reset checks, the area, power and gating reports, the layout picture and the simulation script |
| `signoff/` | the sign-off configuration with its shared part, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, the NoC pin order and the spare list |
| `eco/` | the released base's digests and commit, and one folder a metal-only change (`eco/trial`: RTL patch, bench, sign-off configuration) |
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
the four-state reset check, the spare check and the stamp test, each with
its bad-input test. The function part also runs the directed bench of ERROR
responses across a fabric reset, which the sign-off runs only in its
coverage and mutant checks, and shows it failing on a copy of the slave
whose internal reset cuts the second ERROR cycle. It also runs the directed
bench of STATUS events across a core reset (`tb/status_reset_tb.sv`, 249
cases), and shows it reporting FILL_LOST twice on a copy of the status
crossing whose core reset cuts the handshake. A dry run of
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
(18 min 41 s; placement 808 s). Release 1.3 adds the spare check and the
stamp test to the checks after placement; a dry run of commit e4f5958
(release 1.3) passed in 1,101 s (18 min 21 s) while the release run and an
ECO run shared the machine. A dry run of commit 51a2e9a, which adds the
directed bench of ERROR responses to the function part, passed in 1,228 s
(20 min 28 s), alone on a replaced machine. A dry run of commit da4b778, with the
synthesis renaming of release 1.4, passed in 1,380 s (23 min) while run
r30 used 8 threads beside it. A dry run of commit 994021c (release 1.4
with its records) passed in 1,755 s (29 min 15 s), with the release run
beside it for its first six minutes. A dry run of commit 1a59dbd, which
adds the directed bench of STATUS events, passed in 1,644 s (27 min 24 s)
while run r31 used 8 threads beside it, and one of commit 21f5b47
(release 1.5 with its records) in 1,356 s (22 min 36 s), with the release
run beside it. A dry run of commit 3380f22 (the documents of release 1.6)
passed in 1,476 s (24 min 36 s) while run r32 used 8 threads beside it,
and one of commit 118490e (release 1.6 with its records) in 1,413 s
(23 min 33 s), with the release run beside it.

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
| `make check-spares`, `make spare-list` | the spare check on a database (`SPARE_DB=`, the final one by default), with its test on a copy without the central group; the spare list `doc/spare_list.txt` from the final database |
| `make metal-eco`, `make metal-eco-signoff` | the metal-only ECO of the change in `ECO=` (default `eco/trial`) on the base in `ECO_BASE=` (checked against `eco/base.sha256`, rebuilt from `eco/base_commit` when missing), into `build/eco/NAME`, and the sign-off of the change's configuration; `make metal-eco-patch-test` shows the patch check failing on swapped pins |
| `make stamp-spelling-test` | `make place` with `BUILD` spelt several ways, which must rerun no stage, and a spoilt floorplan stamp on a copy, which must |
| `make early` | `signoff run --early` on the placed database |
| `make sim TEST=workload` | one bench run in Verilator |
| `make ahb-error-test`, `make ahb-error-test-fault` | the directed bench of ERROR responses started just before the fabric's internal reset takes hold, and the same bench on a copy of the slave whose reset holds HREADYOUT low in the second ERROR cycle, on which it must fail |
| `make status-reset-test`, `make status-reset-test-fault` | the directed bench of FILL_LOST around a core reset (249 cases: one report per dropped beat whether or not STATUS is cleared in the reset, and the 16-fabric-cycle bound), and the same bench on a copy of the status crossing whose core reset cuts the handshake, on which it must fail |

The stages rerun when the content of their inputs changes; the stamps hold
the inputs' digests without their paths, so another spelling of `BUILD`
reruns nothing. Runs repeat exactly only at a fixed thread count: two
builds of the same inputs at 8 threads (run r27 and a trial build) gave
equal final databases, DEFs and netlists.
