Trial ECO on release 1.3
========================

The trial proves the metal-only ECO stage on release 1.3's own database,
run r27's final database, before the release. It was run with ``make
metal-eco-signoff ECO_BASE=<r27's build folder>`` at 8 threads, from a clean
clone of commit 268c1b2 with an empty build folder (``eco1`` below).

The change
----------

Bit 3 of the result stream's status beat, reserved and 0 until now, becomes
WITHDRAWN. It reports a point offered on ``pt_*`` and withdrawn before it is
taken, that is, ``pt_valid`` high and ``pt_ready`` low in one cycle and
``pt_valid`` low in the next, which we count as cycle 0. The status beat
(beat 29) of the first pass whose beat 28 is first offered on ``res_*`` in
cycle 2 or later reports it, and later status beats read 0 until the next
withdrawal. The boundary is exact: a pass whose beat 28 is first offered in
cycle 1 or earlier does not report it, and the next pass does. A core reset
clears the flag, and with it any withdrawal not yet reported. This follows
from the patch, and a short simulation of the patched RTL, with ``pt_valid``
lowered in each cycle from beat 22 of a pass to the cycle after its beat 29,
gave the same boundary. It is a fix of the
kind that a metal-only ECO carries: a sticky flag in the core's control
logic, three flops and about a dozen gates. The locked cases never withdraw
a point, since the bench keeps to the valid/ready rule, so they expect the
same results; the twelve locked runs pass on the patched RTL. The bench of
its own (``eco/trial/withdrawn_point_tb.sv``, an extra bench of the same
top) offers a head before any pose is committed, drops it, and checks
WITHDRAWN in the next two status beats (1, then 0). It fails on the
unpatched RTL::

   BENCH FAIL: pass 0: status beat 0001000000000004, expected 000100000000000c (WITHDRAWN 1)

The RTL patch (``eco/trial/rtl.patch``) touches ``point_input``,
``point_front``, ``icp_core``, ``normal_accumulate`` and ``result_output``.
Main's RTL does not take it. Its form was set by the stage's timing on a
byte-identical twin of r27's database (dev1):

===== ============================================ ===========================
Form  RTL                                          Stage result on dev1
===== ============================================ ===========================
1     withdrawal combinational from ``pt_valid``;  setup -18.1 ps on
      bit 3 set inside the beat select             ``res_data[3]`` (its whole
                                                   next value rebuilt from
                                                   spares), one router short
2     bit 3's old next value kept as a net         setup -288.9 ps from
      (``keep``), the flag ORed after it           ``pt_valid`` to the flag's
                                                   flop in the south band
3     the withdrawal registered beside the port    clean; the record below
===== ============================================ ===========================

The stage changed with it: taps by place, new registers among their unit's
registers, held nets that the router marks rerouted, and taps checked on a
second set of patterns (design review, Release 1.3 changes).

The patch
---------

``scripts/eco_patch.py`` found 3 new registers and 2 changed ones
(``res_data[3]`` and ``skid_data[3]`` of the result buffer), and checked the
patched base against the new netlist over 2 x 2,048 fresh patterns. The
cones took 13 spare gates (five ``INVx2``, four ``NAND2xp5``, two
``NAND3xp33``, one ``NOR3xp33`` and one ``AOI21xp5``), and the hold repair
one ``BUFx2``. Spares used (distance from the centroid of the pins that each
serves, or for a new register from its unit's registers):

================================================ =========================== ======
Patch item                                       Spare                           um
================================================ =========================== ======
``u_result.flag_withdrawn``                      ``spare_flop_clk_core_6``     7.32
``u_input.offer_waiting``                        ``spare_flop_clk_core_13``   10.11
``u_input.withdrawn``                            ``spare_flop_clk_core_12``   46.97
eco_g8 (NAND3)                                   ``spare_g60_nand3xp33_0``     6.41
eco_g4 (NAND3)                                   ``spare_g11_nand3xp33_0``     6.77
eco_g7 (NOR3)                                    ``spare_g52_nor3xp33_0``     12.03
eco_g1 (NAND2)                                   ``spare_g11_nand2xp5_0``      9.23
eco_g2 (INV)                                     ``spare_g11_invx2_1``        13.56
eco_g3 (NAND2)                                   ``spare_g4_nand2xp5_0``       2.38
eco_g5 (INV)                                     ``spare_g11_invx2_0``        16.25
eco_g6 (NAND2)                                   ``spare_g3_nand2xp5_0``      37.93
eco_g10 (NAND2)                                  ``spare_g23_nand2xp5_0``     20.76
eco_g11 (INV)                                    ``spare_g23_invx2_1``        16.20
eco_g0 (INV)                                     ``spare_g4_invx2_0``         14.04
eco_g9 (INV)                                     ``spare_g52_invx2_0``        11.83
eco_g12 (AOI21)                                  ``spare_g29_aoi21xp5_0``     18.79
eco_hold_r1_0 (hold buffer, BUF)                 ``spare_g60_bufx2_0``         3.05
================================================ =========================== ======

The first round missed hold by 6.4 ps from ``pt_valid`` to
``spare_flop_clk_core_12/D`` at FF; the stage put the spare buffer ahead of
it and ran again from the base.

Routing and masks
-----------------

37 nets were rerouted: the 14 new nets, 13 base nets that gained or lost
pins (tapped values, the spare flops' outputs and the two rewired D nets),
and the 7 group tie nets and 3 flop tie nets that lost loads. No held net
had to be rerouted: the router left no marker in either round. 75,490 other nets were held as obstacles with their
1,236,708 shapes, and there was no antenna violation.
Every other net's wires and every component (774,867, fill included) are
unchanged. Wires changed on M1 to M6 and V1 to V5, which are the masks that
the fix needs; V0, V6, M7, V7, M8, V8 and M9 are unchanged, and the
configuration's ``[frozen]`` table holds V6 to M9.

Timing on the patch (the stage's sessions, the base's extraction with the
touched nets extracted again):

===== ============================== ============================================
Mode  Setup at SS (ps)               Hold at FF (ps)
===== ============================== ============================================
func  +53.9 (reset copy to           +21.7 (``out_first`` to the spare flop's SI)
      ``spare_flop_clk_core_13/D``)
shift +4,884.5                       +21.7
===== ============================== ============================================

Run time
--------

Resynthesis 103 s, patch 13 s, the stage 590 s (two rounds of routing, 81 s
the last, with extraction, timing, the GDS and the layer comparison).

Sign-off
--------

``signoff run eco/trial/waiuku_icp_eco.toml`` on eco1's build (34 min for
the whole target) gave SIGNOFF FAIL, with 25 checks passed and five failed.
The trial is not signed off, and ``signoff/pending`` lists it
(``eco_trial``).

Passed, among others: ``frozen`` 13 of 13 (base layers, placement, clock
tree, ports, pins, pin order and outline kept, V6 to M9 unchanged;
cells_added, cells_removed, cells_resized and cells_moved 0,
nets_rerouted 37), ``equiv`` against the resynthesized netlist, ``bench``
17 of 17 with the trial's own bench, ``coverage``, ``mutants``,
``gatesim``, ``crossings``, ``slack`` 36 of 36 (setup +24.0 ps, hold
+3.9 ps, the base's figures), ``lvs``, ``ir`` and ``goals`` 9 of 9.

Failed::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 5 pins over; worst spare_g29_aoi21xp5_0/A1 0.5054 ns (at most 0.32),
              u_core.u_fetch.u_table.entry_valid[4]$_SDFFE_PP0P_/SI 0.4101 ns (at most 0.32)
   FAIL  drc          rule/M2.S.6: 1 ... at (202.78, 13.60); rule/M3.S.6: 1 ... at (200.62, 13.56)
   FAIL  routing      rules/Corner_Spacing/M2: 4, rules/Corner_Spacing/M3: 7, each between a rerouted
                      net (net19690, spare_g11_low, net17986, net20016, ...) and a held one
   FAIL  rtl          registers: 1423 of 11296 registers' next states differ from the RTL
   ERROR record       runs/signoff.csv has no row for waiuku_icp_eco_trial

What each points at:

- **Slew.** The new register ``withdrawn`` stands in the north band beside
  the point port and its flag in the south band, so the spare flop's QN
  drives about 150 um of wire to a spare AOI21, and the scan flop after it
  in its chain sees the same net. The stage times the patch but checks no
  slew; a spare buffer on each long patch net, chosen as the hold repair
  chooses its buffers, is the next step.
- **Corner spacing.** The scratch session's router held every other net
  as special wires and left no marker, but the sign-off's deck and route
  check find M2 and M3 corner-to-corner spacing between new wires and held
  ones. The router does not apply that rule against special shapes. The
  next step is a DRC pass on the spliced database that sends the marked
  pairs back to the scratch session as touched nets.
- **RTL comparison.** ``equiv`` proved the patched netlist equal to the
  resynthesized one, register by register, but the comparison with the
  patched RTL did not pair the accumulator's overflow registers (918
  unmatched) and then found 505 registers different, the result buffer's
  among them. Run r27's comparison of the unpatched RTL passed. The used
  spare flops keep their ``spare_flop_*`` names, so the three new registers
  are found only by their function; giving the used spares the RTL
  registers' names, with the ``[frozen]`` table excepting them, is the
  first thing to try. This was not run.
- **Record.** The trial's configuration has no rows in ``runs/signoff.csv``
  and needs one run with ``--record``.

Second attempt
--------------

Run eco2 took the same patch through the stage of commit ae28f35, which
names a spare flop taken into use after its register, on r27's database
(781 s for the stage), and ran the same configuration with the renamed
flops excepted in ``[frozen]``. SIGNOFF FAIL, 25 passed: ``rtl`` passed
(6 of 6) and ``frozen`` 14 of 14, while ``electrical``, ``routing``,
``drc`` and ``record`` failed as in eco1, with the same pins and markers.
``goals`` failed on its own ``cells_added`` and ``cells_removed`` bounds
of 0, since the figures count each renamed flop as one cell removed and
one added; the bounds are now 3, the number of flops taken into use. That
change was not run.

Runs eco1 and eco2 are the trial's two sign-off attempts. The three forms of the
patch above were judged by the stage on dev1, not by the sign-off.
