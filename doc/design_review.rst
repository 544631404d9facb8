Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. Each finding below is a case
that was worked through the plan and failed. A second reading of the plan and
the requirements later gave the cases S1 to S5. The last column names the
bench run (``+test=NAME``) or flow run that covers each one; the runs table
in ``runs/`` gives their results.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A directory write that removes a key lands while a walk for that key is
       in flight. The walk re-inserts the old mapping into the recent-brick
       table after the clear, the write completes at once, and a refilled
       slot is then read under the old key. A fill beat still waiting behind
       point reads can also land after the new mapping is visible.
     - A directory command takes the SRAM port only between points, after the
       walk in flight has inserted and every accepted fill beat is written.
       The write and the table clear happen in one cycle, and the command
       completes only when every older point has read the pool.
     - bench ``directory``, which accepts a result only if it equals the
       model's result for a boundary point inside the allowed window
   * - R2
     - high
     - At power-up a closed clock gate keeps the totals, the table's valid bits
       and the fill counter at their random start through reset, so the first
       pass is wrong.
     - Every clock gate is held open while its unit is in reset, and the
       reset synchronizers run on ungated clocks.
     - bench ``core_reset``; sign-off ``gatesim`` on the routed netlist from
       random and all-ones starts (runs r06 and r07, pass)
   * - R3
     - high
     - The fabric's internal reset outlasts ``rst_fab_n`` by a few cycles, so a
       write in the first cycle after reset is acknowledged and lost. A NoC
       stage in reset drops flits and credits.
     - Transfers addressed during the internal reset get wait states. The
       NoC stages have no reset and flush in two cycles.
     - bench ``fab_reset``, ``core_reset`` and ``noc``
   * - R4
     - high
     - Long lever arms and steep gradients overflow a 64-bit total in a long
       pass.
     - J and r are shifted by J_SHIFT and clamped to 22 bits, long lever arms
       are rejected, a pass holds 2^20 points at full scale, and a clamp,
       a saturated total or a longer pass sets OVERFLOW.
     - bench ``arithmetic`` (clamps and OVERFLOW); total saturation and a
       pass past 2^20 points only in the model's own cases, since they need
       over a million points
   * - R5
     - high
     - Passes sent back to back run on the old pose, and software cannot
       tell which pose a pass used.
     - At a pass head the transform waits for a fresh commit unless
       KEEP_POSE is set, and the result carries the pose sequence number.
     - bench ``commits``
   * - R6
     - medium
     - Pipeline fill and the pass-end stall lower the whole-run rate below the
       peak, and a four-key point that misses needs more cycles than its slot.
     - Upstream units sustain a point every two cycles, a queue absorbs
       multi-key points, and the rate is counted from the 500th to the
       2,500th point.
     - bench ``workload`` and the throughput goals of the limits
   * - R7
     - high
     - No M6 or M7 strap fits between kept tracks with its spacing, and an
       overlap check alone passes a strap that breaks the SoC route's spacing.
     - M6 and M7 carry power only as minimum-width via landings, and the rule
       check counts spacing to each kept track.
     - the rules script on the routed database, which fails on a planted
       strap 0.028 um from a kept track (run r07: no shape near a kept track
       among 54,229 on M6 and M7); sign-off ``ir`` (run r07: VDD 1.43%,
       VSS 1.08%)
   * - R8
     - medium
     - The stage budget left out skew and clock OCV, so a path at -50 ps with
       ideal clocks misses by about 155 ps after the tree.
     - The RTL is pipelined for about 800 ps at SS, and placed timing is
       judged with 110 ps of setup uncertainty.
     - placed timing at SS, run r04 (WNS -10.5 ps)
   * - R9
     - medium
     - North and south port registers of ``clk_core`` can sit 70 ps apart within
       the skew limit, which puts an interface 52 ps off its mean.
     - Port registers are balanced to within 30 ps of their interface's mean
       after the tree.
     - sign-off ``clocks`` (run r06: 57.0 ps from the mean, failed; run r07
       after the port-branch balance: pass); the clock stage's report per
       interface (run r07: ``pt_`` 12.6 ps, ``res_`` 19.7 ps, NoC within 7 ps, and
       ``fill_`` 37.3 ps, over the plan's 30 ps)
   * - R10
     - medium
     - With the macro row centred, the south band holds more than half of the
       cells in less than a third of the area.
     - The row sits north of centre with an 18 um north band and a 38 um
       south band.
     - the placed picture of run r04 and the global route of run r05 (no
       overflow, M2 33% and M3 31% used)
   * - R11
     - medium
     - A pass ends with ``res_ready`` low, a resolved point of the next pass
       waits before the pool read, and a directory write then waits for it,
       blocking every AHB write behind the crossing, CTRL included.
     - Points between resolve and the pool read always finish into a buffer,
       and CTRL has a path of its own.
     - bench ``directory`` (write with ``res_ready`` low across a pass end)
   * - S1
     - high
     - A fabric reset clears a directory write's index and data while the core
       is still copying them, so a wrong entry can be written.
     - Transfer payloads are held in registers that no reset changes, so an
       abandoned transfer takes effect whole or not at all.
     - bench ``reset_sweep`` (reset in each cycle of a transfer) and
       ``fab_reset``
   * - S2
     - high
     - With passes back to back, a new ORIGIN, MAX_RESIDUAL or J_SHIFT reaches
       points of the previous pass still in the pipeline.
     - Each point uses the settings of its pass's head. Downstream units take
       a pass's settings when its head reaches them, and the transform takes
       no further head until they have.
     - bench ``commits`` (passes of one and 48 points back to back, each
       commit changing ORIGIN, MAX_RESIDUAL and J_SHIFT); it fails on a copy of
       the RTL whose Jacobian takes the newest head's settings for every point
   * - S3
     - high
     - After a core reset with KEEP_POSE set, points are transformed with a
       cleared pose.
     - After a core reset the transform waits for a commit whatever
       KEEP_POSE says.
     - bench ``core_reset``
   * - S4
     - medium
     - A core reset inside a fill packet can leave the framing one packet out
       of step for good.
     - A beat that should be a header and is not is dropped on its own, until
       a header arrives, and FILL_DROPPED counts it.
     - bench ``fill_misframe`` and ``core_reset``
   * - S5
     - medium
     - With ``res_ready`` low, a point held in resolve has no read-buffer place,
       so a directory command waits on ``res_ready``.
     - A point reserves its read-buffer place before it enters resolve.
     - bench ``directory``

Clock structure
---------------

The derivation of the ``clk_core`` tree (specification, Clocking) was given
to a reviewer who had not seen the work, with the requirements, the plan,
the scripts and the measurements of run t1. The findings C1 to C12 below
are the faults found. Where a fix is marked open, it is not done, and the
pending list or the run record says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - The budget's shares were not backed by measurement: t1 needed 79 to
       157 ps from tap input to sink against 120 ps, and the margin for
       extracted wires rested on no figure.
     - The table is rebuilt from run r08's tree stage, with the margin taken
       from the change between run r07's tree stage and its extracted wires.
       The extracted figures are reported beside it.
     - run r08 (cts_clocks, check_figures on the final database)
   * - C2
     - high
     - The scripts called a net that feeds clock gates a leaf, so 217 of 221
       branch nets had no trunk rule and no trunk-layer check.
     - A trunk is every net from the root to the inputs of the leaf drivers,
       in the tree stage and in the rules check alike.
     - run r08 (394 trunk nets at the tree stage); rules check on r08
   * - C3
     - high
     - FF, hold and OCV were missing from the budget, and the leaf drivers
       mixed RVT gates with LVT buffers.
     - Gates are made LVT when they are cloned. FF arrivals are in the level
       table. OCV on the unshared tree is left to the timing tools (open as a
       budget line).
     - run r08 level table at SS and FF
   * - C4
     - high
     - Uneven leaf loads (1 to 16 registers) and the sizes that slew repair
       chooses set the spread, and nothing equalizes them.
     - Open. The leaf-driver share of the budget is taken from r08's
       measured spread.
     - run r08 level table (leaf and sink rows)
   * - C5
     - high
     - Slew repair stopped with 7 drivers over the limit and went on, and the
       upsizing ended at ICGx4.
     - The gates can grow to ICGx5 (LVT), and six rounds run. In r08 the
       fourth round found no driver over the limit. The stage still does not
       stop on a leftover (open).
     - run r08 (cts log), sign-off ``clocks``
   * - C6
     - high
     - Tap loads were uneven, one to four tap buffers a tap point.
     - Open. The tap inputs spread 6.4 ps in r08, within the 7 ps share.
     - run r08 level table (tap row)
   * - C7
     - high
     - Branch groups had no diameter limit (75 um wires), and the macro-row
       channels are split between the two band trees.
     - Branch groups stay within 30 um. The channel split is stated in the
       specification (open as a design change).
     - run r08
   * - C8
     - high
     - The enable timing of cloned gates is not budgeted, and a clone's
       enable was the worst setup endpoint after the tree in t1 and t2.
     - Open. Setup is repaired with the clones in place.
     - run r08 setup at the tree stage and at sign-off
   * - C9
     - medium
     - Five buffers stand above a tap input, not six, at about 40 ps each.
     - Corrected in the specification.
     - run r08 level table
   * - C10
     - medium
     - The SRAM clock pins were counted twice, and 104 gates were given as
       ``clk_core``'s.
     - Counts corrected in the reports, the figures check and the
       specification.
     - run r08 (9,457 sinks at the tree stage)
   * - C11
     - medium
     - SRAM leaf buffers were placed inside the macro halo, and the centre
       buffer's channel was called the widest.
     - SRAM leaf buffers stand 2.5 um from the macro. The comment and the
       specification say how the channel is chosen.
     - run r08 (legalization of the tree stage)
   * - C12
     - low
     - The port-register balance, the runs behind the decisions (t1, t2),
       the scan order within leaves and the equivalence of clones were not
       stated or not measured.
     - The balance is described in the specification and the runs are in
       the run record. The scan order is not measured (open). Equivalence
       is the sign-off ``equiv`` check on r08.
     - run record r08, sign-off ``equiv``

Closure items
-------------

The closure of the routed block was worked as seven classes of fault. Each
row names the run or test whose result shows the class closed, or says
what stays open. Run r15 is the release run (runs table).

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Class
     - Fix
     - Covered by
   * - Clock structure of ``clk_core``
     - A tree derived from the floorplan (specification, Clocking): root,
       trunk to the centre, a binary tree along each band, taps, branch
       and leaf drivers; clock gates cloned over clusters of their
       registers; SRAM clock pins on their nearest leaf (findings C1 to
       C12 above).
     - run r15: figures script on extracted wires (skew and insertion of
       every clock at SS and FF, port registers of each interface); sign-off
       ``clocks`` and ``equiv``
   * - Hold
     - Skew first, chain order by placement, scan inputs in shift mode, and
       the reset ports treated alike in both modes' constraints; hold
       endpoints reported by class before and after each repair.
     - run r15: sign-off ``slack`` (every mode and corner); the hold class
       reports of the tree, shift and ECO stages; hold buffers in the runs
       table
   * - ``scan_en`` distribution
     - A root buffer beside the port and a planned distribution, upper
       levels by halving, built in the place stage.
     - runs r10 and r11: sign-off ``electrical``; the planted name clash of
       the floorplan check
   * - Router marker beside the directory SRAMs
     - ``u_dir0`` stands 2.16 um above ``u_dir1``; the floorplan check holds
       the gap.
     - every routed run since r09 (no marker); the floorplan check's
       planted case of the old placement
   * - Clock-trunk wire below M6
     - The trunk stage routes the trunks alone with M2 to M5 blocked outside
       their pin windows, repairs in rounds, and later routing holds the
       trunks by taking their guides.
     - runs r14 and r15: the rules script on the final database (0 pieces)
   * - ECO stage
     - Legalization of new cells only, under the padding rule; repair in
       both modes at both corners on extracted wires; incremental routing
       with marker rounds; held trunks.
     - run r15: the ECO stage of ``make signoff`` (9 cells, 18 nets routed
       again incrementally, no marker) and the rules script after it
   * - Design items
     - ``walk_limit_change``: a change of WALK_LIMIT waits for the walk in
       flight (specification, Point path). ``placed_instances``: the size
       plan at N = 4 (specification, Size). ``mutant_survivors``: three
       survivors argued equivalent in the pending list.
     - bench ``+test=directory`` (its directed section failed on the old
       RTL); sign-off ``size`` and ``mutants``; the pending list's
       ``mutant_survivors`` row

Release 1.1 changes
-------------------

Release 1.1 lowers the power at the workload. Its changes to the
architecture (SRAM clock gates, totals held in place, BUFx12f tap and
branch buffers, the scan order and the shift-mode clock estimate) were
worked through the same way before they were built. Each row is a case that
failed on the first form of the change. P7 was not found that way: the
sign-off of run r19 found it after the build.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - DIR1's chip enable is the chain step, decided from the DIR0 or DIR1
       outputs late in the cycle. As a gate enable it must set up at the
       gate's clock pin, one gate delay before the macro's, on the block's
       one-cycle dependent walk.
     - DIR1's gate takes the registered walk state and the command access,
       a superset of its chip enable.
     - bench ``+test=directory``; sign-off ``slack``
   * - P2
     - medium
     - With its clock stopped a macro holds its outputs, where the ungated
       macro made them unknown. A reader that took data later than the
       cycle after the access would now see an old word without error.
     - None needed: every reader takes the data in the cycle after the
       access (specification, Power).
     - bench, sign-off ``gatesim`` on both netlists
   * - P3
     - medium
     - The SRAM gate drives one clock pin, where other gates drive up to
       16, so its arrival sits at the early end of the leaf spread
       (finding C4).
     - The gate stands beside the macro, and skew is measured over every
       register and SRAM pin.
     - figures script on the final database; sign-off ``clocks``
   * - P4
     - high
     - The totals' select adds a 7-to-1 choice ahead of the 64-bit add,
       and one select register reached 256 select inputs. After placement
       setup was -45.8 ps with 884 failing endpoints.
     - A copy of the select for each half of each column, and the
       saturation clamp moved from the end of the add to the read, loaded a
       group ahead. Placement then gave -9.6 ps with 3 failing endpoints.
     - placement of the accumulator change; sign-off ``slack``
   * - P5
     - medium
     - The shift-mode hold session estimated clock wire at the platform's
       resistance while the tree stage used M5, so clk_noc read 130 to 180
       ps late at FF and 1,481 hold buffers went in (run r15).
     - The session sets the M5 clock estimate as the tree stage does.
     - hold class reports of the tree and shift stages; sign-off ``slack``
   * - P6
     - low
     - The scan order within leaves was never measured (finding C12), and
       325 leaves were split across chains.
     - Each leaf stays in one chain unless a chain cut falls inside it,
       and chains go on to the nearest leaf. Measured on release 1.0's
       inputs: leaf-to-leaf hops 1,459 to 1,105.
     - scan shift through every chain; floorplan check
   * - P7
     - high
     - The select copies of P4 were one array of two unpacked dimensions.
       Synthesis and the sign-off's reading of the RTL flattened it to
       colliding register names with different meanings, so the
       comparison of the final netlist with the RTL paired wrong registers
       and failed on 2,165 of them (run r19).
     - The copies are two one-dimensional arrays and a block's flags one
       vector (commit cec3541).
     - sign-off ``rtl`` on the synthesis of the change (passed), and in
       the release run of 1.1 on run r24's build (passed)

The open clock findings stand as follows after these changes.

- C4 stays open. The SRAM gates add ten leaf drivers with one load each,
  and nothing equalizes leaf loads. The leaf-driver spread is measured in
  the tree stage's level table of each run.
- C6 is touched by the BUFx12f tap buffers and stays open, within its
  share: the tap inputs spread 5.2 ps at the tree stage of run r17 (6.2 ps
  in run r15), against 7 ps.
- C7 stays open. Branch groups keep their 30 um limit and the channel split
  is unchanged.
- C8 is closed for the SRAM gates, whose enable timing the specification
  budgets (Power), and stays open for the cloned register gates.

Release 1.2 changes
-------------------

Release 1.2 takes area out of the block, at its causes, so that the
starting utilization comes back to 48% under the frozen outline. Each row
is a case found while the changes were worked through, with what covers it
(the area record of release 1.2 and the record of runs r25 and r26 give
the figures).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1
     - high
     - Every adder took the Kogge-Stone carry map, whatever its path's
       slack: 9,633.5 um2 synthesized and a starting utilization of 0.488
       in release 1.1, against 48% within 0.005.
     - The Sklansky map for every adder: Kogge-Stone's carry depth with
       about half the prefix cells. Trials: Brent-Kung everywhere 9,217.3
       um2 with carry chains about twice as deep; Kogge-Stone kept in the
       three units whose paths set setup 9,496.6 um2 (0.485 by computation,
       at the tolerance's edge); Sklansky 9,237.6 um2 (0.480).
     - own check of the starting utilization (0.480 on run r26); sign-off
       ``slack`` (setup +21.5 ps) and ``equiv``
   * - A2
     - medium
     - The Sklansky map raises the fanout of the last prefix levels; after
       global placement the interpolator's gradient path was -282 ps
       (release 1.1: -234 ps), and placed setup -30.8 ps (1.1: -7.0 ps).
     - None in the structure: the repair after the tree closed it (+13.3
       ps). Setup at sign-off fell from +30.0 to +21.5 ps.
     - sign-off ``slack``; listed as a weakness in the record
   * - A3
     - medium
     - Hold repair in the tree stage estimated clock wires on M5, 13 to 67
       ps later at FF than the routed trunks on M6 and M7 under a
       double-width rule, and at 8 ps of margin; on release 1.1's hand-off
       461 of 468 input-port endpoints behind hold buffers held 11 ps of
       hold slack or more.
     - That repair, in the tree stage and the shift session, estimates
       clock wires on M7 and keeps 4 ps; the repairs on global routes and
       on extracted wires follow unchanged. Hold buffers 2,576 to 2,163.
     - hold class reports of every stage; sign-off ``slack`` (hold +4.1 ps)
   * - A4
     - high
     - The ECO sessions read the SDC before the extracted wires, so the
       port budgets' reference register was chosen on other wires than the
       sign-off's: run r25's sign-off failed hold by 0.41 ps at FF on
       ``ahb_htrans[1]``, where its ECO read +5.0 ps.
     - The ECO sessions read the wires first, as the sign-off does; a FF
       session then read -0.41 ps on r25, the sign-off's figure (commit
       b832d94).
     - sign-off ``slack`` on run r26 (passed)
   * - A5
     - low
     - The flow's content stamps hash their inputs by path name; a
       ``make`` with ``BUILD`` spelt as an absolute path ran every stage
       again into r26's build folder after its sign-off.
     - The stamps hash the inputs' digests without their paths (release
       1.3, commit c0aa524).
     - ``make stamp-spelling-test`` (CI): no stage reruns with ``BUILD``
       spelt four ways, and a spoilt stamp reruns the floorplan

The placer's buffering (item 3 of the job) was read and kept: the paths
that its worst slack comes from are the function's own (valid and ready
chains into wide register enables, and the arithmetic), and placement
without its kept buffering ended at -309.5 ps with 3,087 failing
endpoints (trial p1).

Release 1.3 changes
-------------------

Release 1.3 adds spare cells and a metal-only ECO stage (the ECO record of
release 1.3 and the record of the trial ECO give the figures). Each row is
a case found while the changes were worked through.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The block had no spare cells, so a logic fix after tape-out needed
       new base masks, and the flow's ECO stage repairs by adding cells.
     - 65 gate groups and 21 spare flops inserted after global placement,
       tied, dont_touch (gates), clocked and stitched (flops); a metal-only
       ECO stage on them.
     - spare check in CI and among the own checks (worst 26.33 and 49.73
       um on run r27); the trial ECO
   * - E2
     - high
     - Cells set dont_touch are skipped by ``global_connect`` (ODB-0383),
       so the first trial placement would have left the spares' supply pins
       open.
     - Supply pins are joined before dont_touch is set.
     - placement's supply-pin check; sign-off ``lvs`` and ``grid``
   * - E3
     - high
     - The ECO target was first named ``eco``, which is the flow's own ECO
       stage: ``make -n`` showed the flow from synthesis into ``build/flow``.
     - ``metal-eco`` and ``metal-eco-signoff``; the base is read through
       its digests only and is never a prerequisite.
     - ``make -n metal-eco`` lists no base stage
   * - E4
     - high
     - The trial's first RTL took the withdrawal combinationally from
       ``pt_valid`` to a flag in the south band: -288.9 ps against the
       point port's budget once the flag's spare stood there.
     - The event is registered beside the port (a third spare flop).
     - ECO stage timing; sign-off ``slack`` on the trial
   * - E5
     - medium
     - The first patch rebuilt bit 3's whole next value from tiny spares up
       to 38 um apart (setup -18.1 ps on a path with +277 ps in the base),
       and tapped the core reset at its synchronizer for north-band flops
       (slew 526 ps).
     - The trial's RTL keeps bit 3's old next value as a net, so the patch
       adds one term to it; each cone taps the copy of a base value nearest
       to its register, equal with ``scan_en`` and ``test_mode`` free and
       on a second pattern set; a new register stands among its unit's
       registers.
     - ECO stage timing (patch setup +54.4 ps, hold +21.7 ps on the twin
       of r27); sign-off ``slack`` and ``electrical`` on the trial
   * - E6
     - medium
     - Choosing taps by place met a net that only looked equal, 1 pattern
       in 2,048 apart.
     - Taps must also agree on an independent pattern set.
     - the patch's own check of the patched base (it caught the case);
       ``make metal-eco-patch-test``; sign-off ``equiv``
   * - E7
     - medium
     - On the first trial route one short between a touched net and a held
       net stayed through 64 rounds of the router.
     - A held net that the router marks is routed again with the touched
       nets, for at most three rounds.
     - route markers 0 on the trial; sign-off ``drc``
   * - E8
     - low
     - The planted SLVT copy for ``check-figures-test`` gave a dont_touch
       spare a new master, which OpenROAD refuses (ODB-0368); run r27's own
       checks stopped there.
     - The planting script leaves dont_touch cells alone (commit 7470d09).
     - ``check-figures-test`` on run r27
   * - E9
     - low
     - The spare choice does not settle within 20 rounds on the trial; the
       last choice stands.
     - None; the choice is judged by the stage's timing and the sign-off.
     - listed open
   * - E10
     - high
     - The trial's first sign-off (run eco1) failed: slew up to 0.505 ns
       on pins that the patch loads with 150 um of wire; corner spacing on
       M2 and M3 between rerouted and held nets, which the scratch router
       does not see against special wires; the RTL comparison of the
       accumulator and result registers; and the record, which has no row
       for the trial.
     - The used spare flops take their registers' names (commit ae28f35):
       run eco2 passed ``rtl``. Still to do: spare buffers on long patch
       nets, a DRC pass that sends marked pairs back to the router, and one
       run with ``--record``.
     - listed open (``eco_trial`` in the pending list); runs eco1 and eco2

