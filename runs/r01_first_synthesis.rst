r01 First synthesis at N = 7
============================

The first synthesis of the complete RTL (commit c15a313 with the fetch
subsystem of 97e236f) through ``flow/synth.tcl`` at MAC_COLUMNS = 7 gave
135,336 cells, against a plan of about 49,000 before scan, tree and repair.
The ABC script then mapped for delay with five rounds of ``&syn2; &if -g``.

======================== ========= ========= ==========
Unit                     Cells     Plan      Area um2
======================== ========= ========= ==========
pose transform           24,831    9,000     2,851
voxel fetch (all)        10,157    10,900    1,622
interpolator             21,380    5,000     2,601
residual and Jacobian    28,506    4,000     3,289
MAC columns and totals   41,817    14,000    4,959
fabric side              5,371     3,000     775
NoC pass-through         1,168     1,300     196
total                    135,336   49,000    16,601
======================== ========= ========= ==========

Cause
-----

The arithmetic units split every multiplier over two stages with a final
adder for each half and another to join them, the Jacobian kept six
multipliers for a unit that needs one point every two cycles, and the
interpolator evaluated the full trilinear sums. The delay-oriented ABC script
added about a quarter on top.

Decision
--------

- The transform, Jacobian and MAC were rebuilt on one carry-save Booth
  multiplier with a single final adder per result, sharing multipliers over
  two cycles where the rate allows (commit 392014b).
- The interpolator was rebuilt as exact separable lerps on six shared
  multipliers (commit 336f58d).
- N is set to 4, the value within 4 to 7 that brings the placed design
  nearest the planned 50,000 instances. At N = 4 the rate is 143.5 points
  per microsecond against the goal of 142.8.

The arithmetic side then measured 58,147 cells (from 76,070) with a
generic area-oriented mapping before the interpolator change, and the
interpolator alone 6,624 cells (from 13,314).

Not checked here: timing of the rebuilt units, which is the next step.
