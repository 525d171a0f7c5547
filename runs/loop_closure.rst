Loop closure
============

Two loops in each bank must close in one cycle of 1,111 ps (plan, "One-cycle
loops"). The forwarding loop starts and ends at ``fwd_word_q`` in
``fsc_alu`` and runs through the forward multiplexer, the 64-bit add and the
result select. The pending-miss loop starts and ends at ``entry_line_q`` and
``entry_valid_q`` in ``fsc_pmt`` and runs through the match against the
eight entries, the tag compare and the allocation of a free entry.

The saturating revision lengthens two groups of paths in each ALU. Its flag
ORs into the result ahead of ``fwd_word_q``, on the forwarding loop, and the
stamp that T forwards for a byte add must saturate too, which lengthens the
stamp paths from the execute stage into ``t_refill_q``. Run E01 measured
that logic at 71 ps into ``fwd_word_q`` and 68 ps into ``t_refill_q``. The
base keeps that delay plus 30 ps after routing, 101 ps and 98 ps (plan,
"Saturating revision"), and the records up to R02 compare with a reserve of
100 ps. Compare the forwarding loop and the stamp paths with these reserves,
and the pending-miss loop with zero.

Slack by run and stage
----------------------

Every figure is setup slack at the slow corner by the flow's own timing,
the worst over the four banks. A loop's figure is that of the worst path
that ends at the loop's registers, from any start, so it is a lower bound
on the loop's own paths (run T01). P01 and P02 time the placement with ideal
clocks, and a bank's figure varies by about 20 ps between placements (run
P02). A figure that a later record gives for an earlier run names that
record. A cell is empty where no record gives a figure.

.. list-table:: Setup slack of the loops and the stamp paths (ps, slow corner)
   :header-rows: 1

   * - Run
     - Stage
     - Forwarding loop
     - Pending-miss loop
     - Stamp or refill paths
     - Change
   * - P01
     - Detailed placement
     - +60.7
     - +166.9
     - +74.5 (P02's record)
     - First placement, last setup repair without margin
   * - P02
     - Detailed placement, before the last setup repair
     - about +96 to +122
     -
     - about +96 to +122
     - First release's netlist ahead of the repair
   * - P02
     - Detailed placement
     - +56.5
     -
     - +80.0
     - Forward select split into four registers (rejected)
   * - P02
     - Detailed placement
     - +49.6
     -
     - +50.2
     - Both candidate sums, select after the adder (rejected)
   * - P02
     - Detailed placement
     - +79
     -
     - +78
     - Setup repair without threshold swaps or downsizing
   * - P02
     - Detailed placement
     - +150 to +160
     -
     - +149 to +180
     - Setup repair with a margin of 130 ps, taken into the flow
   * - P02
     - Detailed placement
     -
     - +180.8 (runs table)
     -
     - Trial not named in the record
   * - R01
     - Global route
     - +31.6
     - +116.3
     -
     - Clock tree and hold repair spend the 130 ps margin
   * - R01
     - Detailed route
     - +40.1
     - +136.1
     -
     - Routed and extracted, 14,681 hold buffers in all
   * - R02
     - Global route
     -
     -
     - +45.8 (R03's record)
     - Forwarding cone moved to SLVT after each setup repair
   * - R02
     - Detailed route
     - +217.7
     - +146.8
     - +63.4 (R03's record)
     - Forwarding cone moved to SLVT after each setup repair
   * - R03
     - Detailed route
     - +148.1
     - +144.3
     - +143.9
     - Bank regions, 60 um east strip, stamp cone below 120 ps to SLVT,
       kept stamp net and 124 spares an ALU
   * - E02 on R02
     - ECO route
     -
     -
     - -540.3
     - Early edit list of 1,721 new cells, failed the functional check
   * - E02 on R02
     - ECO route
     - +1.2
     -
     - +40.9
     - Revision without the ``t_refill_q`` edits, 11 bits copied in LVT
   * - E02 on R03
     - ECO route, extracted
     - -100.0
     -
     - -652.9
     - Flag from bit 63 of the result through a NOR3, a buffer and the OR,
       used spares placed at their connections

Forwarding loop
---------------

Synthesis has kept 100 ps on the forwarding loop and the refill path since
runs S01 and E01, the measured 71 ps plus 30 ps. At placement the loop was
logic, not wire. P01's worst path ran from the select register
``t_forward_q`` through 80 ps of buffering, the forward multiplexer and the
64-bit adder into ``fwd_word_q[56]`` of bank 1. Neither RTL variant of P02
gained slack, and the split select would have made the patch 488 cells for
four ALUs. The loss came from the last setup repair of detailed placement.
Without a margin it resized 7,000 to 19,000 cells, mostly threshold swaps
on paths that already met, and took about 40 ps from both paths. Since P02
the flow repairs at placement with a setup margin of 130 ps.

R01 spent that margin, because the clock tree and hold repairs keep none of
their own. Its worst path into ``fwd_word_q`` also lost about 45 ps to the
skew between the branches of the lookup and execute clock gates (R02's
record), and the loop was routed at +40.1 ps. R02 moves the loop's fan-in
cone to SLVT after each stage's setup repair. A single move at placement had
not held, since the later repairs resized 4,500 of its 5,934 cells back. The
loop rose to +217.7 ps with 6.1% of the cells in SLVT. R03, with the bank
regions and the 60 um east strip, routed it at +148.1 ps, which keeps the
101 ps reserve. Its record gives no cause for the loss of 69.6 ps.

Pending-miss loop
-----------------

No change has been aimed at the pending-miss loop, and it has kept at least
116 ps wherever a record gives it. Its lowest figure is R01's +116.3 ps at
global route. Routed, it has stayed between +135.2 ps (M01c, C02) and
+174.3 ps (R05). The runs table gives +180.8 ps for P02, which the P02 record
does not contain and does not tie to a trial. No record gives it for E02.

Run T01 traced the figure on R05 and R07. In every bank of both, the worst
path into ``entry_line_q`` starts at the lookup register ``a_line_q`` and
allocates a missed line to a free entry; paths that start and end at the
entries keep at least +185.7 ps in R07 (+263.3 ps in R05). The fall from
R05's +174.3 ps to +135.2 ps begins in synthesis: the meter's change to the
ALU left the allocation logic's RTL as it was, but the flat synthesis mapped
it anew, and its own estimate of the worst path into ``entry_line_q`` went
from +80.1 to -64.1 ps. Three placements of that netlist then routed at
+150.3 (M01a), +168.0 (M01b) and +135.2 ps (M01c).

Stamp paths
-----------

Run E01 found that the patch must also saturate the stamp that T forwards
to a meter one cycle behind a byte add, and this put the paths into
``t_refill_q`` on the revision's critical list beside ``fwd_word_q``. P01
and P02 give the refill path into ``t_refill_q``, and the records from R03
on give the stamp paths from the execute stage. The two are not the same
set. R02's worst path, at +17.0 ps routed, runs from ``a_line_q`` into
``t_refill_q`` (the meter's refill in T) and is not a stamp path.

R02's SLVT move took the forwarding cone only. Its stamp paths had 45.8 ps
at global route and 63.4 ps routed against 98 ps, which R03's record
measured afterwards. R03 moves the cells of the stamp paths below 120 ps of
slack to SLVT with the forwarding cone and times both at every stage, and
the stamp paths were routed at +143.9 ps.

ECO trials
----------

Run E02 edited the revision into R02's and R03's routed databases. On R02
the whole revision added 2,232 cells, left 55 router violations and was not
timed. Without the ``t_refill_q`` edits, which is not the revision, it
routed clean with the forwarding loop at +1.2 ps. That path ran from
``t_forward_q`` through the adder into the cells of a bit copied from the
revision in LVT, and through two hold buffers kept ahead of the register.
In the same trial the paths into ``t_refill_q`` had +16.9 ps and the stamp
paths +40.9 ps, against 63.4 ps in R02, and the record gives no cause. An
earlier edit list of 1,721 new cells, which failed the functional check at
4 inputs, routed clean and showed what an early stamp change costs. It
missed by 540.3 ps on a path from ``fwd_word_q`` through the 64-bit add,
the flag, the stamp select, the 32-bit subtraction and the refill shift into
``t_refill_q[16]``.

On R03 the edits were written from the patch into the spares beside each
ALU. The first trial left 64 router violations at the spares and was not
timed. The second placed the used spares at their connections and routed
clean within the cell and move limits, but missed the clock. The flag
waited for bit 63 of the routed result and then passed a NOR3, a buffer to
24 loads and an OR before ``fwd_word_q``. That is about 250 ps on a path
that had 148 ps, and the loop came to -100.0 ps. Through the stamp OR the
whole forwarding path stood ahead of the stamp's subtraction and the refill
shift, and the refill registers missed by 652.9 ps. E01's synthesis had
built the carry in parallel with the sum, which logic added after a routed
adder cannot do.

E02 draws two changes for the next base. The flag must come from the
adder's carry out, built beside the sum and kept as a net in the base, with
the spares in SLVT. The stamp must not wait for the flag ahead of its
subtraction. A saturated stamp makes the forwarded elapsed time ``now + 1``,
which can be prepared from the cycle count and chosen after the
subtraction.

What the records do not give
----------------------------

- Neither loop is given at the clock tree or at sign-off. Those stages
  report only the block's worst slack, which the sign-off run gives as
  +37.5 ps for R01, +26.1 ps for R02 and +52.7 ps for R03.
- S01 and E01 give no slack of either loop. S01 gives the block's estimate
  (+17 ps at ``UQ_DEPTH`` 8, +42 ps at 4) with the 100 ps kept, and E01 the
  added delays and +36 ps for the patched design built without the margin.
- R03 times the stamp paths at every stage but records only the routed
  figure. R02, R03 and E02 give no placement or global-route figure of the
  loops.
- P02 gives +50.4 ps for a repair with SLVT cells allowed without naming
  the path, so it is not in the table.
- The whole revision on R02 and the first trial on R03 were not timed.

Runs R04, a new base that keeps the adder's carry out, the lookup's take of
the forwarded word and the refill from a stamp of all ones as nets beside
SLVT spares that include AO22s, and E03, the saturating revision edited
into R04, follow below.

R04 and E03
-----------

Figures are from the flow's own timing as before (``5_loop_slack.log`` at
detailed placement, ``6_loop_slack.log`` at global route, the stage
summaries after routing), all runs of commit ab5b284 (run R04). In E03 the
forwarding loop is the worst path into ``fwd_word_q``, and the stamp column
holds the paths from the execute stage into ``t_refill_q``, which now end at
the refill choice. On R04 and R04b E03 gives the worst path into
``t_refill_q`` from any start, which there ran from the cycle count.

.. list-table:: Setup slack of the loops and the revision's paths, R04 and E03 (ps, slow corner)
   :header-rows: 1

   * - Run
     - Stage
     - Forwarding loop
     - Pending-miss loop
     - Stamp or refill paths
     - Change
   * - R04
     - Detailed placement
     - +269.1
     - +254.6
     - +185.9
     - Kept carry, forward take and refill; SLVT spares with AO22s
   * - R04
     - Global route
     - +239.6
     - +154.6
     - +212.8
     -
   * - R04
     - Detailed route
     - +221.0
     - +149.9
     - +204.3
     -
   * - E03 on R04
     - ECO route, extracted
     - +8.1
     - +149.8
     - -171.6
     - Kept cones untimed, left by their inputs across the tag macro
   * - R04b
     - Detailed route
     - +158.3
     - +143.7
     - +187.6
     - Kept cones moved beside their registers
   * - E03 on R04b
     - ECO route, extracted
     - -49.4
     - +143.7
     - -111.8
     - Carry out finished by three RVT cells of the smallest size (184 ps)
   * - R04c
     - Detailed placement
     - +235.9
     - +200.6
     - +158.8
     - The layout's own budgets on the kept nets, their cones to SLVT
   * - R04c
     - Global route
     - +122.6
     - +179.8
     - +174.5
     -
   * - R04c
     - Detailed route
     - +151.8
     - +157.1
     - +147.1
     -
   * - E03 on R04c
     - ECO route, extracted
     - +108.3
     - +157.1
     - +108.6 (every path into ``t_refill_q``: +102.6)
     - The revision, 16 cells added and 416 spares moved
   * - E04b on R04c
     - Metal-only ECO route, extracted
     - -92.2
     - +150.0
     - -273.2
     - The revision from the spare grid in place: its nets led out of the
       full grid and back, up to 149 um
   * - E04d on R04c
     - Metal-only ECO route, extracted
     - -176.2
     - +151.4
     - -281.7
     - As E04b, the changed nets routed first
   * - R05
     - Detailed placement
     - +244.9
     - +211.2
     - +164.2
     - Each spare placed beside the cells that the revision joins it to
   * - R05
     - Global route
     - +189.6
     - +161.4
     -
     -
   * - R05
     - Detailed route
     - +192.3
     - +174.3
     - +152.2
     -
   * - E04 on R05
     - Metal-only ECO route, extracted
     - +40.7
     - +174.3
     - +80.8 (every path into ``t_refill_q``: +77.7)
     - The revision from 432 spares in place, no cell added, moved or
       resized
   * - M01a
     - Detailed route
     - +160.8
     - +150.3
     - +97.3 (without the start ``t_refill_q``; from it +136.9)
     - The meter's stamp from ``t_refill_q`` in E, spares at R05's places
   * - Revision on M01a
     - Metal-only ECO route, extracted
     - +25.6
     - +150.6
     - -50.3
     - The refill choice's gates at ``t_byte_q``, 28 um and more from the
       refill registers
   * - M01b
     - Detailed route
     - +173.7
     - +168.0
     - +166.1 (without the start ``t_refill_q``)
     - The choice's AND3 and inverter amid the refill registers
   * - Revision on M01b
     - Metal-only ECO route, extracted
     - -32.1
     - +168.1
     - +48.7 (every path into ``t_refill_q``: +43.2)
     - The flag's AND3 still at ``t_byte_q``, 60 um from bank 3's result
       registers
   * - M01c
     - Detailed placement
     - +221.4
     - +157.8
     - +156.5
     - The carry's cone and the spare grid midway between the result and
       refill registers
   * - M01c
     - Global route
     - +159.2
     - +156.1
     - +155.9
     -
   * - M01c
     - Detailed route
     - +160.7
     - +135.2
     - +107.6
     - The layout R06 of the release run RL3
   * - Revision on M01c
     - Metal-only ECO route, extracted
     - +79.6
     - +135.2
     - +66.5 (every path into ``t_refill_q``: +41.0)
     - The layout E05 of the release run RL3
   * - C02
     - Detailed route with the leaf trim
     - +160.7
     - +135.2
     - +107.6
     - The layout R07 of the release run RL4; the trim leaves the
       ``fwd_word_q`` and ``t_*`` leaves whose paths have under 115 ps
   * - Revision on C02
     - Metal-only ECO route, extracted
     - +81.1
     - +135.2
     - +74.9 (every path into ``t_refill_q``: +41.0)
     - The layout E06 of the release run RL4

On R04c the revision spends 43.5 ps of the forwarding loop's 151.8 ps and
38.5 ps of the stamp paths' 147.1 ps, below E01's 71 ps and 68 ps, because
the flag now comes from the carry and passes one gate before each register.
Both revisions therefore close both loops with about 100 ps in hand.

On R05 the metal-only revision spends 151.6 ps of the forwarding loop's
192.3 ps and 71.4 ps of the stamp paths' 152.2 ps, above E01's 71 ps and
68 ps, because the flag's AND3 stands on the spare grid at ``t_byte_q``, 67
to 73 um of wire from the four buffers amid the result bits (run E04). Both
loops still close in the revision, the forwarding loop with 40.7 ps in
hand.

On M01c the metal-only revision spends 81.1 ps of the forwarding loop's
160.7 ps and 41.1 ps of the stamp paths' 107.6 ps. The base keeps both
reserves (101 and 98 ps). The revision's worst path into ``t_refill_q``
(+41.0 ps) comes from the lookup side, through the execute-stage bypass
select and the elapsed time, which gets only the AO22's delay in the
revision (run M01).

On C02 (R07) the leaf trim leaves every loop figure of M01c as it was,
because it spares the leaves of ``fwd_word_q`` and ``t_*`` whose paths have
under 115 ps. Without that floor it cost the stamp paths 6.5 ps (run C02).
The metal-only revision spends 79.6 ps of the forwarding loop's 160.7 ps and
32.7 ps of the stamp paths' 107.6 ps.
