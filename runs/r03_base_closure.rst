R03: closure of the base revision
=================================

R03 is the layout from which the saturating revision is made. It takes the
RTL with replay turns (commit c112a5e) and the kept stamp net, and the flow
of commit 05545f8, on 6 threads in ``build/r03c``, through the whole sign-off
run. It answers what R02's record and the flow guide left open: bank 3's
registers outside their column, a clock spread of 56 ps, 7,339 hold buffers,
an unbounded wait behind a replaying line, and no slack kept on the stamp
paths that the saturating revision lengthens.

Causes and fixes
----------------

Replay fairness
  A line whose queue took commands as fast as it replayed kept its bank's
  replay for as long as its stream lasted. The pending-miss table now
  replays in turns of eight while another entry is filled (plan, "Replay
  turns"). The bench's replay_turns part answers the waiting lines 17 to 35
  cycles after their fills, against 556 to 690 on the table without turns,
  and the workload trace still matches the first release.

Bank placement
  In R02 the response buffers (9,336 flip-flops) did not fit the 14 um east
  strip, spread into column 3 and pushed bank 3 into column 2. The east
  strip is now 60 um, sized from the response side's synthesized area, and
  global placement holds each bank's registers in its column and the
  response side's in the east strip, with every gate in the region of its
  nearest register. The regions are dropped after global placement.

Clock tree
  The trials on R03's placement (below) showed two causes. The builder's
  limit of 30 ps left 30.5 ps of its own skew, and slow edges at the leaves
  (up to 53 ps) added spread; with ``-max_skew 20`` and a 40 ps sink slew it
  left 16.1 ps. The rest comes from the routed wires, which move whole
  branches behind a clock gate apart by up to 20 ps (the ports' and the
  crossbar's gates near the root early, a few queue slots late). Every hold
  repair had aimed for 2 ps, so each stage mended the endpoints that the
  last one had left just above it; the margins are now 6, 4 and 2 ps.

Saturating revision
  The stamp paths from the execute stage into ``t_refill_q`` had 45.8 ps at
  R02's global route and 63.4 ps routed, against the 98 ps (E01's 68 ps plus
  30 ps) that the revision needs. Their cells below 120 ps of slack now move
  to SLVT with the forwarding cone, and both are timed at every stage. The
  base carries the revision's ECO points: the forwarded stamp is a kept net,
  and 124 spare cells stand beside each ALU.

Trials
------

.. list-table:: Trials on the way (slow corner unless marked)
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - R03a
     - Regions and the 60 um east strip
     - every bank register in its column; placement +157.2 ps; tree skew
       38.9 / 31.1 ps (slow / fast) at the tree, 3,558 hold buffers there
   * - Tree only, R03a's placement
     - ``-may_skew 0``, ``-useful_skew 0``, ``-clone_clock_gates``
     - no change (31.8 ps by estimate)
   * -
     - ``-sink_clustering_size 10`` or ``-sink_clustering_max_diameter 15``
     - 37.4 and 31.8 ps
   * -
     - ``-max_sink_slew 40``; with ``-max_skew 20`` as well
     - 27.3 ps; 17.6 ps for 37 ps more insertion delay
   * - R03b
     - The tree at 20 ps and 40 ps sink slew, hold margins 6 / 4 / 2 ps,
       stamp cone to SLVT
     - routed setup +68.2 ps, hold +7.6 ps (fast), 6,049 hold buffers,
       skew 37.0 / 30.8 ps; sign-off slack, electrical and drop checks alone:
       setup +74.3 ps, hold +7.5 ps, drop 1.85% / 1.76%
   * - R03b, clock on M5 to M7
     - Clock routed above M4
     - skew 40.7 / 27.9 ps, 5,925 hold buffers; not taken
   * - Delay buffers ahead of early clock gates, chosen at the tree
     - 
     - none chosen: by the builder's estimate every branch is within 6 ps
       of the mean; dropped

R03 is R03b with the kept stamp net and the spare cells.

Stages
------

.. list-table:: Flow figures (the flow's own timing: slow corner SS, fast corner FF)
   :header-rows: 1

   * - Stage
     - R02
     - R03
   * - Synthesis, cells
     - 86,322
     - 85,754
   * - Starting utilization
     - 51.96%
     - 51.85%
   * - Bank registers in their own column, banks 0 to 3
     - 67%, 54%, 32%, 14%
     - 100%, 100%, 100%, 100%
   * - Detailed placement, setup WNS
     - +195.7 ps
     - +67.8 ps
   * - Clock tree after repair, setup / hold WNS
     - +21.9 / +5.3 ps
     - +33.2 / +5.9 ps
   * - Hold buffers after the clock tree
     - 4,805
     - 3,824
   * - Global route, setup / hold WNS
     - +15.8 / +5.2 ps
     - +30.1 / +6.0 ps
   * - Global route, die above what detailed routing can fill
     - 3.9%
     - 5.1%
   * - Detailed route, setup / hold WNS
     - +17.0 / +7.1 ps
     - +48.3 / +6.8 ps
   * - Router violations
     - 0
     - 0
   * - Hold buffers in all
     - 7,339
     - 6,260
   * - Registers' clock arrival, routed, slow corner: earliest to latest
       (spread), mean
     - 256.1 to 312.4 ps (56.4), 282.5 ps
     - 301.7 to 340.5 ps (38.8), 314.9 ps
   * - The same at the fast corner
     - 153.2 to 200.3 ps (47.1), 173.3 ps
     - 183.5 to 207.0 ps (23.5), 191.9 ps
   * - Port registers' largest offset from the mean, slow / fast
     - 19.3 / 16.0 ps
     - 9.8 / 6.3 ps
   * - Scan links between clock nets
     - 3,782
     - 3,177
   * - Scan wire, sum of the scan input nets' bounding boxes
     - 161,600 um
     - 191,300 um
   * - Wire length
     - 1,063,500 um
     - 1,220,300 um
   * - Forwarding loop, routed (reserve 101 ps)
     - +217.7 ps
     - +148.1 ps
   * - Pending-miss loop, routed
     - +146.8 ps
     - +144.3 ps
   * - Stamp paths, routed (reserve 98 ps)
     - +63.4 ps (slow corner, measured afterwards)
     - +143.9 ps
   * - SLVT share of the final cells
     - 6.1%
     - 8.0% (8,684 of 108,154)

Detailed placement keeps less setup slack than R02 (+67.8 against +195.7
ps), because the columns hold each bank near its SRAMs but the crossbar and
the response paths now span the die, and the repair aims for 130 ps. After
routing the block has more slack than R02 everywhere but the forwarding
loop, which moved from +217.7 to +148.1 ps and keeps the reserve. The wire
grew by 15%, most of it in the paths from the west strip and the banks to
the east strip. The scan wire grew by 18% with the denser placement of the
east strip, while the chains cross between clock nets less often.

The registers' clock spread after routing fell from 56.4 to 38.8 ps at the
slow corner and from 47.1 to 23.5 ps at the fast one, where hold binds. The
plan's 30 ps is met at the fast corner and missed by 8.8 ps at the slow one.
The tree's insertion delay rose by 32 ps at the slow corner, the price of
the tighter limit.

The project's own checks on this layout pass: the scan flush through all 16
chains of the placed netlist (2,032 to 2,033 flip-flops each), the
four-state reset of the synthesized netlist, and the targets (9 of 9:
starting utilization 51.85%, SLVT share 8.0%, hit latency 9, forwarding
loop +148.1 ps, pending-miss loop +144.3 ps and stamp paths +143.9 ps
routed, trace match of all 27,667 responses).

Whole sign-off run
------------------

``signoff run signoff/menton_fsc.toml -D layout=build/r03c/layout -D
synthesis=build/r03c/synth -j 8 --record`` ran alone and finished in 1 h 9
min with 23.5 GB of peak memory. Its lines, with the notes left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 74 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 106 s
   PASS  structure    6 of 6 items passed, 107 s
   PASS  bench        15 of 15 items passed, 175 s
   PASS  placement    4 of 4 items passed, 182 s
   PASS  coverage     3 of 3 items passed, 336 s
   PASS  crossings    2 of 2 items passed, 402 s
   PASS  equiv        6 of 6 items passed, 551 s
   PASS  grid         7 of 7 items passed, 766 s
   PASS  lvs          7 of 7 items passed, 1110 s
   PASS  rtl          6 of 6 items passed, 1270 s
   PASS  gatesim      24 of 24 items passed, 1314 s
   PASS  macros       11 of 11 items passed, 1600 s
   PASS  electrical   13 of 13 items passed, 1680 s
   PASS  parasitics   3 of 3 items passed, 1691 s
   PASS  corners      11 of 11 items passed, 1700 s
   PASS  slack        36 of 36 items passed, 1702 s
   PASS  power        3 of 3 items passed, 1986 s
   PASS  mutants      2 of 2 items passed, 2006 s
   PASS  drc          3 of 3 items passed, 2479 s
   PASS  ir           2 of 2 items passed, 2631 s
   PASS  routing      6 of 6 items passed, 3053 s
   PASS  exceptions   3 of 3 items passed, 4080 s
   PASS  constrained  19 of 19 items passed, 4083 s
   PASS  clocks       10 of 10 items passed, 4083 s
   PASS  sdc          20 of 20 items passed, 4085 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS menton_fsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals now include the frozen outline: the die is 44,286.3 um2 against
at most 44,300. Its figures (``runs/signoff.csv``): setup slack +52.7 ps and
hold slack +6.5 ps over both modes and every corner (R02: +26.1 and +6.9),
135,380 timed endpoints, 1.2203 m of wire, 165.5 mW on the workload's
activity (R02: 162.9 mW). The static drop is 1.86% on VDD and 1.76% on VSS,
both at a tag SRAM (R02: 1.79% and 1.68%), so the margin to the 2% limit
stays small.

The notes that qualify the pass are those of R02: the SRAMs' timing views are
typical only, so paths that touch them are estimates, and their power is
what Liberty and the specification's macro power give. LVS traces the GDS's
metal and vias to the cells' pins, with the SRAMs as black boxes. DRC ran on
92 of the die's 459 windows, and 87,372 markers lie in 15 rules that stock
blocks break too, which the command does not judge. The mutation check
passed with the six survivors that the bench guide explains; the one in the
new turn logic that an earlier draw left (98) is now killed by the
replay_turns part. The spare cells and their tie cells passed the structure,
equivalence, LVS and electrical checks without an entry.

Open after this run, in ``signoff/pending``: the registers' clock spread at
the slow corner (38.8 ps against the plan's 30 ps), and the planned size.

.. figure:: pictures/r03_congestion.png

   Routing congestion after global routing, R03.

.. figure:: pictures/r03_routed.png

   Routed layout with fill, R03.
