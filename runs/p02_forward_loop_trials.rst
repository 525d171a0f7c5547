P02: forwarding loop reserve, RTL and repair trials
===================================================

Run P01 left +60.7 ps on the paths into ``fwd_word_q`` and +74.5 ps on the
refill path into ``t_refill_q``, against the 100 ps that the saturating
revision needs (run E01). Three RTL variants and three repair settings were
placed from the first release (commit e4af3f3) with ``make place`` in scratch
folders, at the slow corner with ideal clocks. Bank-to-bank figures vary by
about 20 ps between placements, so single figures are approximate.

.. list-table:: RTL trials, placed with the flow of P01
   :header-rows: 1

   * - Variant
     - Cells (synthesis)
     - Forwarding loop (ps)
     - Refill path (ps)
     - WNS (ps)
     - Saturating patch, one ALU
   * - First release (P01)
     - 85,964
     - +60.7
     - +74.5
     - +60.7
     - +73 cells, +71 ps
   * - Forward select split into four registers, one a 16-bit slice
     - 85,942
     - +56.5
     - +80.0
     - +56.5
     - +122 cells, +50 ps
   * - Both candidate sums computed, select after the adder
     - 88,609
     - +49.6
     - +50.2
     - +44.4
     - not measured

Neither variant gained at placement, and the split select makes the patch
too large for the revision's 300 cells (four ALUs would add 488). Both were
rejected and the RTL is unchanged.

Before the last setup repair of detailed placement, both paths sat at about
96 to 122 ps. That repair, with no margin, resized 7,000 to 19,000 cells,
mostly threshold swaps on paths that already met, and the loops lost about
40 ps. Repeating the step with a setup margin gave:

.. list-table:: Repair of detailed placement on the first release's netlist
   :header-rows: 1

   * - Repair setting
     - Forwarding loop (ps)
     - Refill path (ps)
     - WNS (ps)
   * - No margin (P01)
     - +60.7
     - +74.5
     - +60.7
   * - No threshold swap and no downsizing
     - +79
     - +78
     -
   * - Setup margin of 130 ps
     - +150 to +160
     - +149 to +180
     - +144.6 (repair area +0.5%)

The reserve is therefore set in the flow: detailed placement repairs setup
with a margin of 130 ps, the measured 71 ps of the revision plus 30 ps, and
the wires and clock tree still to come. Repairs with SLVT cells allowed did
not help (+50.4 ps).

Not checked here: hold, the clock tree and routing, which take slack from
both paths; their figures are in the later records.
