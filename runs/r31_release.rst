Release 1.5 (run r31)
=====================

Release 1.5 mends the status crossing so that a core reset no longer cuts
the status handshake (commit 5c5c287, specification, Clocks and resets).
Before it, an event whose snapshot the fabric had already taken was sent
again after a core reset that cleared the request before the acknowledge
came back, so FILL_LOST, WALK_ERROR or OVERFLOW could be set again after
software had cleared it. The directed bench ``tb/status_reset_tb.sv``
(commit 1a59dbd) fails on the earlier crossing with FILL_LOST reported
twice at k = 10 and passes on the mended one.

Run r31 is ``make signoff`` on 8 threads in a clean clone of commit 5c5c287
with an empty build folder beside the locked limits (sign-off command
1.6d). Its synthesis differs from run r30's in the status crossing alone
(525 cells and 78.6 um2 in place of 523 and 78.5; 9,239.1 um2 in all).
Its first pass took about 2 h 24 min to its sign-off result, with a CI dry
run beside it for 27 minutes.

Slew on a constant net
----------------------

The first sign-off of r31 passed 27 checks and failed ``electrical`` and
``record``::

   FAIL  electrical   11 of 13 items passed, 486 s
           fail slew/func/SS: 8 pins over; worst _075977_/A 0.3221 ns
           (at most 0.32), _076004_/A 0.3221 ns (at most 0.32)

The eight pins are XNOR2x2 inputs on the output of ``_075831_``, an
XNOR2x1 whose two inputs are tied low and which drives 20 loads. OpenSTA
reads 0.322 ns there on the extracted wires, but takes the pin as a
constant, and the ECO stage's ``repair_design`` left the net alone. Run
r30's database has the same gate and net within the limit. An XNOR2x2 in
its place reads 0.184 ns in OpenSTA on the same wires.

Commit 3e5f8fb makes the ECO stage give every gate whose inputs all come
from tie cells, and that has 8 or more loads, the strongest usable cell of
its function and threshold voltage. On r31's routed database there are
eight such gates, and ``_075831_`` is the only one not already an XNOR2x2.
The clone was moved to 3e5f8fb and ``make signoff`` run again. The stamps
reran the ECO stage and everything after it, and every earlier stage was
kept. The ECO stage resized or added 68 cells and routed 135 nets again,
with 0 markers.

Sign-off
--------

The second ``make signoff`` gave SIGNOFF FAIL with 28 checks passed and
only ``record`` failed::

   PASS  electrical   13 of 13 items passed, 352 s
   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 7600, recorded as 7704 (within 0.02)
   SIGNOFF FAIL waiuku_icp (not signed off): 28 passed; failed: record;
           not applicable: frozen, antenna, rebuilt, levels, faults

``rtl`` passed, 6 of 6, on the final netlist, and so did the three goals:
cell area 11,234 (at most 11,300), power 62.462 mW (at most 72) and
21.273 mW outside the SRAMs (at most 22.2). The mutant check found the
same four survivors as release 1.4's. ``make signoff`` stops once the
sign-off fails, so the own checks were run after it with ``make -k
own-checks`` on r31's build (6 threads).

``signoff run signoff/waiuku_icp.toml -D build=<r31>/flow --record -j 6``
from the working tree, beside the own checks, gave SIGNOFF PASS with 28
checks passed and wrote ``runs/signoff.csv`` again with every figure of
r31; of them only ``excepted_endpoints`` (7,704 to 7,600) had been outside
its tolerance.

The release run, ``signoff run signoff/waiuku_icp.toml --release -j 8`` on
r31's build from a clean clone of commit 21f5b47 (which adds this record
and the new ``runs/signoff.csv``) beside the locked limits, gave::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS waiuku_icp: 29 passed; not applicable: frozen, antenna,
           rebuilt, levels, faults

Release 1.5 is commit 21f5b47.

Figures
-------

====================================== ================= =================
Figure                                 r30 (release 1.4) r31 (release 1.5)
====================================== ================= =================
setup at SS, func (ps)                 +27.4             +13.6
hold, worst mode and corner (ps)       +4.0              +4.0
cell area (``cell_area_um2``)          11,280.7          11,233.6
power at the workload (mW)             62.531            62.462
outside the SRAMs (mW)                 21.342            21.273
static IR drop, VDD / VSS              0.99% / 0.52%     1.01% / 0.53%
clock slew at TT (ps)                  44.6              45.3
worst slew, capacitance                0.293 ns, 8.7 fF  0.258 ns, 11.2 fF
hold buffers                           2,183             2,159
SLVT share                             3.3%              2.5%   
cells at sign-off                      74,725            74,388
synthesized cells (sign-off ``size``)  63,764            63,766
====================================== ================= =================

The figures are the sign-off report's, but the hold buffers (instances
named ``hold*`` in the final netlist) and the SLVT share (figures script).
Setup is 13.8 ps lower than r30's. The worst path at global routing was
``u_core.u_accumulate.u_interpolator.out_gradient[32]`` at -14.1 ps, and
the ECO stage read +13.7 ps on the extracted wires.

Clock skew and insertion
------------------------

``make check-figures`` on r31's final database, in the own checks::

  PASS clk_core at SS: late arrival skew 60.1 ps over 9564 sinks, insertion
       273.8 to 333.9 ps, from u_core.u_accumulate.u_jacobian.cross_sum[46]
       to u_core.u_fetch.u_dir1.u_macro/clk (at most 80.0 and 350.0)
  INFO clk_core at FF: late arrival skew 39.7 ps, insertion 164.1 to 203.8 ps
  PASS pt port registers within 8.7 ps of their mean 279.2 ps at SS
  PASS fill port registers within 18.0 ps of their mean 293.5 ps at SS
  PASS res port registers within 6.2 ps of their mean 290.0 ps at SS
  PASS noc_in port registers within 10.9 ps of their mean 180.6 ps at SS
  PASS noc_out port registers within 8.6 ps of their mean 189.7 ps at SS

The hand-off's midpoints without the port driver are 240.3/273.4/296.1 ps
(min/mean/max) at SS.

Own checks
----------

``make -k own-checks`` on r31's build, after the second sign-off: every
check passed, and each failed on its planted fault.

- rules: no shape on or within spacing of a kept M6 or M7 track (0 of
  54,355 shapes); 337 trunk nets, with 4,021.2 um on M6 and 3,474.7 um
  on M7 and nothing below M6 outside the pin windows; padding clean;
- floorplan and scan: 34 chains in one domain each, at most 342 flops, and
  all 34 shift on the final database;
- spares: each gate type within 26.16 um of every cell (XOR2 the worst;
  limit 30), a spare flop of the register's clock within 49.19 um
  (clk_core), 49.03 (clk_fab) and 49.68 (clk_noc) (limit 60);
- the four-state reset check on the synthesized netlist: all 5 control
  outputs known after reset;
- power by part, the gating report (11,241 registers, 1,020 clock gates
  traced), leakage at SS, area by unit (adding up to 11,233.6 um2),
  crossings, hand-off tests and the ECO-wire guard all pass.

What was not run
----------------

- No ECO scripts or metal patches were written for the status crossing's
  mend, since it was laid out in this new run. The trial ECO was not run
  on r31's database: its stage patches this checkout's RTL, which from
  release 1.5 on differs from the base's in the status crossing. It runs
  at commit 26b25c5 on release 1.4's build (``eco_trial_1_4.rst``).
- The directed bench drives FILL_LOST alone, not WALK_ERROR or OVERFLOW,
  which share the path, at three fixed clock phases, and Verilator models
  no metastability. On the mended crossing every event is read in the
  core reset, so the branch for an event read only after it runs on the
  earlier copy alone.
- r31 was not built a second time from a clean clone of 3e5f8fb. Its
  stages up to detailed routing are those of 5c5c287, whose inputs 3e5f8fb
  does not change.
