r15 Release 1.0
===============

Run r15 was ``make signoff`` on 8 threads in a clean clone of commit
f2fa1ea, with an empty build folder. Commit f2fa1ea is release 1.0. It
differs from run r14's commit 00dba8b only in the detailed route's report
of changed trunks (``runs/r14_trunk_stage.rst``), and run r15 repeated r14:
every figure of the sign-off's report equalled r14's except the RTL
simulation time, the trunk stage took the same two rounds, and the five
worst setup and hold paths per clock and mode, from
``scripts/worst_paths.tcl`` on r15's hand-off, equalled r14's line for
line. The figures and paths of r14's record are therefore r15's too.

================= =========== ==============================================
Stage             Time (s)    Result
================= =========== ==============================================
synthesis         101         65,850 cells
placement         792         71,961 cells, setup -11.2 ps at SS
tree and repair   329         2,665 hold buffers
shift-mode hold   90          1,481 buffers
global route      133         no overflow, +4.9 ps setup at SS
trunk stage       1,439       trunk pass no marker; round 1: 20 trunks, no
                              marker; round 2: 2 trunks, no marker; none
                              below M6 outside its pin windows
detailed route    1,426       no marker; trunks changed: 0
ECO               730         9 cells new or resized, 18 nets routed again
                              incrementally, no marker
================= =========== ==============================================

Times are longer than r14's in the early stages because a second run
shared the machine with it.

Sign-off of the run
-------------------

.. code-block:: text

   SIGNOFF PASS waiuku_icp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock was not applicable in the run's clone, which had no locked limits
beside it. ``make signoff`` then ran every own check and ended with exit
status 0: rules (all 330 trunk nets on M6 and M7 outside their pin
windows, no shape on or near a kept track, padding clean), figures, the
floorplan and frozen outline, scan shift through all 34 chains on the final
database, the reset X check, and every planted fault.

Release
-------

``signoff run signoff/waiuku_icp.toml --release -D build=build/flow`` ran
on r15's build, which was not made again, from a clean clone of f2fa1ea
placed beside the locked limits, so that the lock was compared.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 456 s
   PASS  clocks       22 of 22 items passed, 1078 s
   PASS  ir           2 of 2 items passed, 1125 s
   PASS  drc          3 of 3 items passed, 1154 s
   PASS  routing      5 of 5 items passed, 1154 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS waiuku_icp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release. The project lists no planted
``[[fault]]`` for the sign-off command, so ``faults`` had nothing to judge;
the project's own planted faults ran in ``make signoff`` above.

At f2fa1ea the pending list still held two of the project's own rows,
``rules_check`` and ``signoff_release``, which the commit of this record
removes, since r15 met both; the sign-off command does not judge the
project's own rows.

The hand-off's rule-check report (``reports/check_rules.txt``) reads:

.. code-block:: text

   PASS no shape on or within spacing of a kept M6 M7 track (0 of 55808 shapes)
   PASS clock trunk wire on M6-M7 only (330 trunk nets, M2 144.819 um, M3 313.077 um, M4 166.884 um, M5 123.600 um, M6 3945.892 um, M7 3497.088 um; 0 segments and 0.000 um elsewhere)
   PASS 1 free site beside each of 18912 padded cells (0 violations)
   check_rules: all passed

The sign-off record, ``runs/signoff.csv``, holds run r11's figures, and
the ``record`` check found r15 within its bounds of them, so it was not
written again.
