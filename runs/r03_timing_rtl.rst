r03 Register-to-register timing of the core RTL
===============================================

Before the flow could judge placed timing, the core RTL was timed after
synthesis with OpenSTA, the functional SDC (110 ps setup uncertainty, 5%
derates) and the SS libraries, and fixed stage by stage.

======================= =================== ==================
Unit                    worst slack before  worst slack after
                        (ps)                (ps)
======================= =================== ==================
interpolator            -303                +21
residual and Jacobian   -47                 +217
read buffer             +260                +155
pose transform          +141                +141
MAC columns and totals  +301                +289
directory walk to DIR1  +286                +286
clk_core TNS            -23,079             0
total cells             62,683              65,409
======================= =================== ==================

Figures are for synthesis with one area pass of ABC over LVT, RVT and SLVT.

Causes and fixes (commit c8b858f):

- One ``phase`` flop in the interpolator and one in the Jacobian drove about
  250 operand selects through a chain of nine buffers, about 280 ps. Each
  select group now has its own copy of the flop.
- The interpolator multiplied straight out of the read buffer's six-way
  select. The buffer now presents its head entry from a register.
- The interpolator's x lerps did a subtract, the multiplier tree and the
  final add in one cycle. The lerp is now computed as f B + (255 - f) A + A,
  which equals 256 A + f (B - A), and leaves the stage in carry-save form.

Not fixed here: the interpolator's stages 2 and 3 keep +21 ps only, which
placement turned into the remaining misses of run r04.
