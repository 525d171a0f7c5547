E01: trial synthesis of the saturating revision
===============================================

The saturating revision's patch (byte add saturates at all ones and sets
status bit 3) was applied to a copy of the RTL at commit 5c7c4d1 and the ALU
was synthesized alone, before and after, built with the same choices as the
base.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Saturating
     - Change
   * - Cells of one ALU
     - 2,125
     - 2,198
     - +73
   * - Cells of four ALUs
     -
     -
     - +292 (the revision may add 300)
   * - Delay into ``fwd_word_q`` (fastest builds)
     -
     -
     - +71 ps
   * - Delay into ``t_refill_q`` (fastest builds)
     -
     -
     - +68 ps

The patch also saturates the time stamp that T forwards to a meter one cycle
behind a byte add, because without it such a meter reads the wrong stamp.
This puts the refill path into ``t_refill_q`` on the revision's critical
list beside ``fwd_word_q``.

The whole patched design, built like the base with no margin, met the clock
by the synthesis estimate with +36 ps and was proved equal to the patched
RTL. The base therefore keeps 100 ps of setup slack on the paths into
``fwd_word_q`` and ``t_refill_q`` (the measured 71 ps plus 30 ps, rounded).

Open: only 8 cells of headroom remain against the 300-cell limit if the ECO
is a resynthesis of the changed cones. The plan's fallbacks are select cells
with an extra OR input and spare cells beside each ALU.
