r02 First placements at N = 4
=============================

The flow was first taken through detailed placement on the RTL of commits
392014b to 336f58d at MAC_COLUMNS = 4, with synthesis mapping to LVT, RVT
and SLVT through a delay-oriented ABC script (five rounds of ``&syn2; &if
-g; &synch2``) and no setup repair in the place stage. Three runs of the
flow scripts before their first commit are recorded here together, because
they decided the same question.

============================ ========== ============ ========== ==========
Synthesis                    Cells      Placed cells clk_core   SLVT
                                                     WNS (ps)
============================ ========== ============ ========== ==========
delay script, old RTL        90,608     88,024       -754       28.4%
delay script, timing RTL     about 91k  89,173       -412       28.7%
``map -B 0.9`` script        100,781    109,967      -283       38.2%
============================ ========== ============ ========== ==========

The worst endpoints sat in the interpolator (-283 ps, 286 endpoints), the
read buffer (-257 ps, 243) and the pose transform (-217 ps, 214). Every
``clk_fab`` and ``clk_noc`` path met timing with more than 200 ps to spare.
Worst hold was +11.7 ps before the tree.

Diagnosis
---------

- A pre-placement timing run of the same RTL (OpenSTA with the functional
  SDC, 110 ps uncertainty) gave +21 ps with a single area pass of ABC and
  -150 ps with the delay script, which also gave 23% more cells. The delay
  script's SOP balancing duplicates logic that placement then buffers.
- With SLVT open to synthesis, ABC took SLVT for about 39% of the cells,
  over the 35% limit, whatever the script.
- The place stage ran no setup repair, so the placed figure had no sizing or
  Vt swap in it.

Fix
---

Synthesis maps to LVT and RVT only, with one area pass of ABC, and the place
stage repairs setup at the slow corner after the first legalization, where
it may swap to SLVT. The result is run r04.
