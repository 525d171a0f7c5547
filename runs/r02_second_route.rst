R02: second route, with the held cycle and the fixes from R01
=============================================================

R01 left three things to mend: 14,681 hold buffers, a forwarding loop 60 ps
short of the saturating revision's reserve, and a static drop of 2.14% at the
tag SRAMs. R02 takes the RTL with the held cycle (commit 5c7a2ae, the second
plan review's case S2; the workload trace still matches the first release)
through the flow of commit 775b15c on 6 threads in ``build/r02``, and then
through the whole sign-off run.

Causes and fixes
----------------

Hold buffers
  The R01 netlist showed where its hold buffers led: about 11,700 ended at
  a scan input and 2,800 at a data input. The chains were stitched by place
  alone, so neighbours in a chain sat on different clock-gate branches about
  32,000 times, and each such link needed buffers for the skew between the
  branches. Stitching whole clock-net groups one after another cut the
  crossings to 1,476, but the chains then took 170,000 um of wire against
  39,000, and the router left 446 violations near bank 3's tag SRAM. The
  flow now stitches nearest first and counts a change of clock net as 12 um
  more distance: 3,782 crossings and 87,000 um.

Forwarding loop
  R01's worst path into ``fwd_word_q`` ran from ``t_forward_q`` through the
  forward select, the adder and the result select, all in LVT and RVT, and
  lost about 45 ps to the skew between the lookup and execute clock gates'
  branches. Moving the loop's fan-in cone to SLVT after each stage's setup
  repair buys back far more than the skew. The first trial moved it once at
  placement, and the repairs of later stages resized 4,500 of the 5,934
  cells back, so the move is now repeated after each setup repair.

IR drop
  The sign-off drop of R01 sat on the tag SRAMs, which are 6 um wide and got
  one M5 strap of each net from the SRAM grid's 2.16 um pitch. The tag SRAMs
  now have a grid of their own with M5 straps at a 0.72 um pitch.

Stages
------

.. list-table:: Flow figures (the flow's own timing: slow corner SS, fast corner FF)
   :header-rows: 1

   * - Stage
     - R01
     - R02
   * - Synthesis, cells
     - 85,964
     - 86,322
   * - Detailed placement, setup WNS
     - +144.6 ps
     - +195.7 ps
   * - Clock tree after repair, setup / hold WNS
     - +14.2 / +4.2 ps
     - +21.9 / +5.3 ps
   * - Hold buffers after the clock tree
     - 10,442
     - 4,805
   * - Global route, setup / hold WNS
     - +17.0 / +2.6 ps
     - +15.8 / +5.2 ps
   * - Global route, die above what detailed routing can fill
     - 3.8%
     - 3.9%
   * - Detailed route, setup / hold WNS
     - +24.9 / +5.9 ps
     - +17.0 / +7.1 ps
   * - Router violations
     - 0
     - 0
   * - Hold buffers in all
     - 14,681
     - 7,339
   * - Wire length
     - 1,037,000 um
     - 1,064,000 um
   * - Forwarding loop, routed
     - +40.1 ps
     - +217.7 ps
   * - Pending-miss loop, routed
     - +136.1 ps
     - +146.8 ps
   * - SLVT share of the final cells
     - 0.2%
     - 6.1% (6,399 of 105,188)

The worst path after routing now runs from ``a_line_q`` into ``t_refill_q``
in bank 3, the meter's refill in T, at +17.0 ps by the flow's extraction. The
registers' clock arrives at 256 to 312 ps at the slow corner (56 ps of skew,
19 ps at the port registers), and the SRAM clock pins lead their drivers by
58 to 81 ps there and by 31 to 48 ps at the fast corner. The largest clock
slew is 52 ps.

The project's own checks on this layout all pass: the scan flush through
every chain of the placed netlist, the four-state reset of the synthesized
netlist, and the targets (starting utilization 51.96%, SLVT share 6.1%, hit
latency 9, forwarding loop +217.7 ps and pending-miss loop +146.8 ps routed,
trace match of all 27,667 responses).

Still open after this run: bank 3's registers stay mostly outside their
column (14% inside, against 67% for bank 0), because the response buffers
fill the east strip and spill into it.

A rebuild from empty folders at commit 4ee2303 (``make final`` with
``SYNTH_DIR`` and ``LAYOUT_DIR`` elsewhere, six threads by default) gave the
same netlist and, apart from dates, the same DEF at every stage from
placement to the final one, so the committed flow rebuilds this layout.

Whole sign-off run
------------------

``signoff run signoff/menton_fsc.toml -D layout=build/r02/layout -D
synthesis=build/r02/synth -j 8 --record`` ran alone and finished in 1 h 22
min with 22.6 GB of peak memory. A first attempt stopped at the design check,
because the bench then had 14 runs and the command takes at most 12; the
three directed runs of the second plan review became one run before this
one. Its lines, with the notes left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  structure    6 of 6 items passed, 113 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 206 s
   PASS  placement    4 of 4 items passed, 269 s
   PASS  coverage     3 of 3 items passed, 378 s
   PASS  crossings    2 of 2 items passed, 454 s
   PASS  equiv        6 of 6 items passed, 678 s
   PASS  grid         7 of 7 items passed, 920 s
   PASS  lvs          7 of 7 items passed, 1292 s
   PASS  gatesim      24 of 24 items passed, 1596 s
   PASS  rtl          6 of 6 items passed, 1606 s
   PASS  macros       11 of 11 items passed, 1913 s
   PASS  electrical   13 of 13 items passed, 2207 s
   PASS  parasitics   3 of 3 items passed, 2207 s
   PASS  corners      11 of 11 items passed, 2218 s
   PASS  slack        36 of 36 items passed, 2220 s
   PASS  power        3 of 3 items passed, 2494 s
   PASS  mutants      2 of 2 items passed, 2561 s
   PASS  drc          3 of 3 items passed, 3007 s
   PASS  ir           2 of 2 items passed, 3176 s
   PASS  routing      6 of 6 items passed, 3435 s
   PASS  exceptions   3 of 3 items passed, 4850 s
   PASS  constrained  19 of 19 items passed, 4852 s
   PASS  clocks       10 of 10 items passed, 4853 s
   PASS  sdc          20 of 20 items passed, 4855 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS menton_fsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures (``runs/signoff.csv``): setup slack +26.1 ps and hold slack
+6.9 ps over both modes and every corner, 135,316 timed endpoints, 1.0635 m
of wire, 162.9 mW on the workload's activity. The static drop is 1.79% on
VDD and 1.68% on VSS, both at a tag SRAM, against R01's 2.14% and 2.15%.

The notes that qualify the pass: the SRAMs' timing views are typical only,
so paths that touch them are estimates, and their power is what Liberty and
the specification's macro power give. LVS traces the GDS's metal and vias to
the cells' pins, with the SRAMs as black boxes, since the kit has no LVS
deck. DRC ran on 92 of the die's 459 windows, and 86,600 markers lie in 15
rules that stock blocks break too, which the command does not judge. The
mutation check passed with seven survivors it lists. One of them lies in the
held cycle (a replay that ignores it), since no run had a replay waiting in
a held cycle. The bench's second_review run then got its held_replay part,
and the function checks were run again on this layout (``--only
lock,design,bench,mutants,coverage,gatesim``): all six passed, and that
survivor is killed. The layout and the checks of the back end did not
change, so the whole run above stands for them.

.. figure:: pictures/r02_congestion.png

   Routing congestion after global routing, R02.

.. figure:: pictures/r02_routed.png

   Routed layout with fill, R02.
