Trial ECO on release 1.4's base (run eco4)
==========================================

The trial ECO (``eco/trial``: a sticky WITHDRAWN status flag, its RTL
patch, its own bench and its sign-off configuration) was run again on the
final database of run r30, release 1.4's build, with its ``[frozen]``
exception narrowed to the spare flops that it takes into use and its cell
goals back to 0. Its earlier runs, eco1 and eco2, were on release 1.3's
base (``eco_trial_1_3.rst``).

Run eco4 is ``make metal-eco`` and then ``make metal-eco-signoff`` with
``ECO_BASE`` at r30's build and ``ECO_THREADS=6``, from a clean clone of
commit 199fe2f (base digests of r30) and then e32c45b (the exception),
beside r30's record run and own checks.

The stage
---------

Resynthesis of the patched RTL, the patch (``ECO PATCH PASS``: 3 new and
2 changed registers; 13 spare gates, 3 spare flops, all on clk_core) and
the stage took 783 s for the stage itself. It used 17 spares in all, with
one hold repair round, rerouted 37 nets among 75,562 held ones, and left
0 routing markers and 0 nets over antenna ratios. Its DEF comparison:
773,915 components in the base and in the patched DEF, "0 added, removed,
moved or resized", V6 to M9 unchanged. Patch timing: func setup at SS
111.1 ps, func hold at FF 11.6 ps.

The stage took these spare flops and named them after their registers::

  u_core.u_accumulate.u_result.flag_withdrawn$_SDFF_PP0_  spare_flop_clk_core_6
  u_core.u_front.u_input.offer_waiting$_SDFF_PP0_         spare_flop_clk_core_10
  u_core.u_front.u_input.withdrawn$_SDFF_PP0_             spare_flop_clk_core_12

On release 1.3's base it had taken _6, _12 and _13, so the configuration's
``except`` now names _6, _10 and _12 and the three registers (commit
e32c45b), and no other spare flop.

The sign-off
------------

``signoff run eco/trial/waiuku_icp_eco.toml`` gave **SIGNOFF FAIL**, with
25 checks passed and five failed::

   FAIL  electrical   slew/func/SS and slew/shift/SS: 1 pin over;
                      spare_g17_aoi21xp5_0/A1 0.3447 ns (at most 0.32)
   FAIL  routing      rules/Corner_Spacing/M2: 3, rules/Corner_Spacing/M3: 6,
                      between rerouted and held nets
   FAIL  drc          rule/M2.S.6: 2 markers, rule/M3.S.6: 1 marker
   FAIL  goals        cells_added: 3 (at most 0); cells_removed: 3 (at most 0)
   ERROR record       no row for waiuku_icp_eco_trial

Passed, among others: ``frozen`` 14 of 14 (base layers, placement, clock
tree, ports, pins, pin order, outline, V6 to M9, and "0 frozen.except
names that match no change"; notes: "placement: frozen.except allows 3
changes", "clock_tree: frozen.except allows 6 changes"), ``rtl`` 6 of 6,
``equiv``, ``bench`` 17 of 17 with the trial's own bench, ``slack`` 36 of
36, ``lvs``, ``gatesim``, ``mutants`` and the goals ``cells_moved`` 0,
power 62.537 mW and 21.348 mW outside the SRAMs.

The cell goals
--------------

The goals count cells by name. Each of the three flops taken into use is
renamed after its register, so each counts as one cell removed and one
added, and ``frozen`` passes because its exception names exactly those
three. Their masters and sites did not change. In r30's final DEF::

  - spare_flop_clk_core_6  SDFHx1_ASAP7_75t_L + PLACED ( 197424 1620 ) N
  - spare_flop_clk_core_10 SDFHx1_ASAP7_75t_L + PLACED ( 48816 142830 ) FS
  - spare_flop_clk_core_12 SDFHx1_ASAP7_75t_L + PLACED ( 97956 154710 ) FS

and in the patched DEF::

  - u_core.u_accumulate.u_result.flag_withdrawn$_SDFF_PP0_
        SDFHx1_ASAP7_75t_L + PLACED ( 197424 1620 ) N
  - u_core.u_front.u_input.offer_waiting$_SDFF_PP0_
        SDFHx1_ASAP7_75t_L + PLACED ( 48816 142830 ) FS
  - u_core.u_front.u_input.withdrawn$_SDFF_PP0_
        SDFHx1_ASAP7_75t_L + PLACED ( 97956 154710 ) FS

The stage's own DEF comparison, which pairs each renamed spare with its
register, found no component added, removed, moved or resized. The goals
stay at 0, and their miss is listed with this cause (``signoff/pending``,
``eco_trial``). The sign-off's settings have no key for a renamed cell
(``signoff help settings``: ``frozen`` takes ``start``, ``keep``,
``layers``, ``except`` and ``reason``), and without the renaming the RTL
comparison fails (run eco1).

Still open
----------

- Slew: the patch's long nets still load a spare AOI21 past the limit at
  SS (0.345 ns; run eco1 had 0.505 ns and a scan input at 0.410 ns). A
  spare buffer on each long patch net is the next step; it was not tried.
- Corner spacing on M2 and M3 between rerouted and held nets, which the
  scratch router does not apply against special wires: a DRC pass on the
  spliced database that sends the marked pairs back as touched nets is the
  next step; it was not tried.
- The record: the trial's configuration has no row in
  ``runs/signoff.csv``, which needs one run with ``--record`` once the
  rest passes.
