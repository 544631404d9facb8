r14 Trunk stage in a clean-checkout run
=======================================

Runs r12 and r14 were ``make signoff`` on 8 threads in clean clones with an
empty build folder. They are the first such runs with the trunk stage, which
routes the clock trunks alone between global and detailed routing.

Run r12
-------

Run r12 was commit b4acc5b. It ended in its ECO stage, when the machine was
replaced, and its build is gone; what follows was read from its logs while it
ran. The trunk stage took 1,110 s: the trunk pass left no marker (513 s),
and one repair pass of a single router iteration over the 20 trunks that
had wire below M6 outside their own pin windows left 4 markers (584 s). The
full detailed route (1,517 s) ended with no marker. The rules script on its
routed database found 1.352 um of trunk wire below M6 in 5 pieces: two M5
jogs of ``clknet_core_split1_2`` from the repair pass, and an M4 piece of
0.936 um with M5 jogs of ``clknet_core_split1_174`` that the full detailed
route had made while it cleared a marker of the repair pass.

Cause and fix
~~~~~~~~~~~~~

- The repair pass ran once, so a trunk that it left outside its windows
  stayed so, and the one router iteration left markers on trunks.
- The full detailed route then ripped up those trunks to clear the markers,
  without the trunk stage's blockages.

Commit 00dba8b repairs in rounds, at most three with 20 router iterations
each, until no trunk has wire below M6 outside its own windows and no
marker names a trunk. The full detailed route and the ECO route then take
the trunks' guides away. The router leaves a net without guides as it is,
so the trunks reach the final database as the trunk stage routed them.
Commit f2fa1ea makes the detailed route's report compare the trunks' wires
and vias before and after routing; at 00dba8b it compared the encoding of
the wires, which the router rewrites, and so reported all 330 trunks as
changed although not one shape had changed (compared shape by shape on
r14's trunk and routed databases).

Run r14
-------

Run r14 was commit 00dba8b. Synthesis, placement, the tree and global
route gave the same figures as run r11, since their inputs did not change.

================= =========== ==============================================
Stage             Time (s)    Result
================= =========== ==============================================
synthesis         102         65,850 cells
placement         736         as r11
tree and repair   286         as r11, 2,665 hold buffers
shift-mode hold   79          1,481 buffers, shift hold -69.5 to +3.5 ps
global route      123         no overflow, +4.9 ps setup at SS
trunk stage       1,558       trunk pass 566 s, no marker; round 1: 20
                              trunks, 662 s, no marker, 2 trunks still
                              below M6; round 2: 2 trunks, 312 s, no marker,
                              none below M6
detailed route    1,440       no marker; trunks unchanged shape by shape
ECO               808         func: 9 cells new or resized, 18 nets routed
                              again incrementally, no marker, 330 trunks
                              held; setup +38.9 ps, hold +4.2 ps; shift:
                              nothing to repair
GDS and hand-off  about 430   every view loaded at SS, TT and FF
================= =========== ==============================================

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 653 s
   PASS  routing      5 of 5 items passed, 920 s
   PASS  drc          3 of 3 items passed, 1177 s
   PASS  clocks       22 of 22 items passed, 1210 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS waiuku_icp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock was not applicable because the clone had no locked limits beside
it; ``signoff/waiuku_icp.limits.toml`` in the project is the locked file.
The ``record`` check compared r14 with run r11's figures and passed.

=============================== ============== ============== ============
Figure                          r11            r14            Limit
=============================== ============== ============== ============
setup at SS, func               +41.2 ps       +38.9 ps       0
hold, worst mode and corner     +4.3 ps        +4.4 ps        0
clock slew at TT                44.1 ps        44.2 ps        60 ps
clk_core skew at SS             57.5 ps        52.3 ps        80 ps
clk_core insertion at SS        247.6-305.1 ps 246.9-299.2 ps 350 ps
clk_core skew, insertion at FF  36.9, 151.9-   33.6, 149.3-   (reported)
                                188.8 ps       183.0 ps
port registers from their mean  12.2 ps        11.8 ps        30 ps
static IR drop VDD              1.62%          1.62%          3%
power at the workload           90.0 mW        90.0 mW        (reported)
trunk wire below M6             64.4 um, 53    0              0
                                pieces
trunk wire on M6, M7            3,940, 3,414   3,946, 3,497   (reported)
                                um             um
hold buffers                    4,166          4,160          (reported)
cells at sign-off               76,527         76,521         100,000
=============================== ============== ============== ============

Hold buffers are the sum of the four repairs' RSZ-0032 lines: 2,665 after
the tree, 1,481 in shift mode, 5 after global route and 9 in the ECO.

Worst paths on the hand-off's views
-----------------------------------

``scripts/worst_paths.tcl`` on r14's hand-off netlist, SPEF and SDC, SS for
setup and FF for hold, one corner a session. Slack in ps, mode ``func``.

======= ========= ======= ============================================================================================
Check   Clock     Slack   Startpoint to endpoint
======= ========= ======= ============================================================================================
setup   clk_core  38.9    ``u_buffer.corner_point[131]`` to ``u_interpolator.s1_x_carry[28]``
setup   clk_core  40.4    ``u_interpolator.s2_fraction_z[3]`` to ``u_interpolator.out_distance[18]``
setup   clk_core  40.5    ``u_buffer.corner_point[131]`` to ``u_interpolator.held1_x_carry[28]``
setup   clk_core  41.1    ``u_buffer.corner_point[131]`` to ``u_interpolator.s1_x_sum[28]``
setup   clk_core  41.8    ``u_resolve.key[28]`` to the ``u_queue`` clock gate ``u_icg_leaf4/ENA``
setup   clk_fab   508.0   ``u_bus.access_word[0]`` to ``ahb_hrdata[11]``, then ``[10]``, ``[12]``, ``[6]``, ``[15]`` (508.3 to 515.8)
setup   clk_noc   224.6   ``noc_flit_in[59]`` to ``u_noc.flit_west[59]``, then bits 61, 11, 68, 38 (224.8 to 225.0)
hold    clk_core  4.4     ``u_bank6.address[0]`` to ``u_bank6`` SRAM ``addr_in[0]``
hold    clk_core  4.5     ``u_buffer.corner_point[183]`` to ``u_interpolator.tag1[31]``
hold    clk_core  5.1     ``u_buffer.corner_point[189]`` to ``u_interpolator.tag1[37]``
hold    clk_core  5.2     ``u_bank6.address[4]`` to ``u_bank6`` SRAM ``addr_in[4]``
hold    clk_core  5.5     ``u_buffer.corner_part[535]`` to ``u_buffer.corner_part[329]/SI``
hold    clk_fab   7.0     ``ahb_haddr[7]`` to ``u_bus.access_word[5]``
hold    clk_fab   7.1     ``ahb_haddr[8]`` to ``u_bus.access_word[6]``
hold    clk_fab   7.2     ``ahb_hwdata[15]`` to ``u_registers.walk_limit[7]``
hold    clk_fab   7.3     ``ahb_haddr[11]`` to ``u_bus.access_word[9]``
hold    clk_fab   7.7     ``ahb_hsize[1]`` to ``u_bus.phase_legal``
hold    clk_noc   14.4    ``u_noc.flit_west[18]`` to ``u_noc.flit_west[19]/SI``, and four more chain steps at 14.4 to 14.7
======= ========= ======= ============================================================================================

In mode ``shift`` the worst hold is 9.4 ps (``clk_core``, a chain step
into ``u_front.active_valid/SI``), 14.4 ps (``clk_fab``) and 14.4 ps
(``clk_noc``).

Own checks
----------

``make signoff`` ran them after the sign-off and ended with exit status 0.

- Rules, on the final database: pass. No shape on or within spacing of a
  kept M6 or M7 track (0 of 55,808 shapes), all clock-trunk wire on M6 and
  M7 outside the pin windows (330 trunk nets; 0 segments elsewhere), and a
  free site beside each of 18,912 padded cells.
- Figures: pass (table above). ``clk_fab`` at SS: 34.9 ps, 166.4 to
  201.3 ps; ``clk_noc``: 14.7 ps, 173.0 to 187.7 ps. SLVT is 3.8% of the
  cells.
- Floorplan and frozen outline, scan shift through all 34 chains on the
  final database, and the reset X check: pass.
- Every planted fault failed its check as it should.
