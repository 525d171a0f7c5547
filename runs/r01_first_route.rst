R01: first clock tree, first route and first whole sign-off
===========================================================

The first release's RTL (commit e4af3f3) was taken through every stage with
the flow of commit fad42ed: synthesis, placement with the 130 ps setup margin
of run P02, clock tree, global and detailed routing, fill and the GDS merge,
on 7 threads in ``build/main``. The layout then went through the whole
sign-off run (``signoff run signoff/menton_fsc.toml -j 4 --record``), in both
modes at every corner.

Stages
------

.. list-table:: Flow figures (the flow's own timing: slow corner SS, fast corner FF)
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Forwarding loop (ps)
     - Pending-miss loop (ps)
     - Other
   * - Detailed placement
     - +144.6
     - not timed
     -
     -
     - 52% starting utilization, core 262.98 x 164.16 um
   * - Clock tree, before repair
     - +44.2
     - -40.9
     -
     -
     - insertion 270 to 304 ps, skew 34 ps
   * - Clock tree, after repair
     - +14.2
     - +4.2
     -
     -
     - 10,442 hold buffers
   * - Global route
     - +17.0
     - +2.6
     - +31.6
     - +116.3
     - overflow 0, 23% of the M2 to M7 tracks in use, 3.8% of the die
       above what detailed routing can fill
   * - Detailed route, extracted
     - +24.9
     - +5.9
     - +40.1
     - +136.1
     - 0 router violations, 0 antenna violations, 14,681 hold buffers

The clock tree hangs the 40 SRAM clock pins on the register tree ahead of
the registers that drive their inputs (review finding R9). After routing,
the registers' clock arrives at 256 to 310 ps at the slow corner (53 ps of
skew, 20 ps at the port registers) and the SRAM pins at 186 to 236 ps, 42 to
103 ps ahead of their drivers. At the fast corner the lead is 17 to 63 ps.
The largest clock slew is 52 ps at the registers and 46 ps at the SRAMs.

Hold repair added 14,681 buffers, about 16% of the cells, most of them at
the clock tree step (3,216 endpoints missed hold by up to 41 ps at the fast
corner before repair). Which paths they serve has not been analysed yet, so
the count is an open item: review finding R9 expected the early SRAM clocks
to avoid most of them.

The congestion map of global routing shows the SRAM blockages and the
centre channel of each 2 x 2 group as the fullest places, with no overflow
(review finding R10).

.. figure:: pictures/r01_congestion.png

   Routing congestion after global routing, R01.

.. figure:: pictures/r01_routed.png

   Routed layout with fill, R01.

The forwarding loop keeps +40.1 ps after routing, against the 100 ps that
the saturating revision needs. The 130 ps margin of placement (run P02) was
spent by the clock tree and hold repairs, which keep no margin of their own.

Whole sign-off run
------------------

The whole run was made twice on this layout. The first, with ``-j 4`` beside
another layout's partial run, was stopped after an hour with half of the
checks reported. The second (``signoff run signoff/menton_fsc.toml -D
layout=build/main/layout -D synthesis=build/main/synth -j 6 --record``) ran
alone and finished in 1 h 23 min, with 21.7 GB of peak memory. Its lines,
with the notes left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 81 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 104 s
   PASS  structure    6 of 6 items passed, 124 s
   PASS  placement    4 of 4 items passed, 151 s
   PASS  bench        14 of 14 items passed, 225 s
   PASS  coverage     3 of 3 items passed, 326 s
   PASS  crossings    2 of 2 items passed, 481 s
   PASS  equiv        6 of 6 items passed, 552 s
   PASS  lvs          7 of 7 items passed, 1141 s
   PASS  rtl          6 of 6 items passed, 1715 s
   PASS  power        3 of 3 items passed, 1916 s
   PASS  grid         7 of 7 items passed, 1920 s
   FAIL  gatesim      22 of 23 items passed, 1924 s
           fail pending/*: nothing fails under the pending row menton_fsc:gatesim: remove the row
   PASS  electrical   13 of 13 items passed, 2042 s
   PASS  parasitics   3 of 3 items passed, 2046 s
   PASS  corners      11 of 11 items passed, 2055 s
   PASS  slack        36 of 36 items passed, 2056 s
   PASS  macros       11 of 11 items passed, 2206 s
   OPEN  ir           0 of 2 items passed, 2874 s
           fail drop/VDD: 2.144 % (at most 2), 15 mV at u_bank_2.u_tag.u_sram_tag.u_macro (160.45, 97.104)
           fail drop/VSS: 2.1541 % (at most 2), 15.1 mV at u_bank_0.u_tag.u_sram_tag.u_macro (40.948, 96.336)
   FAIL  routing      6 of 7 items passed, 4050 s
           fail pending/*: nothing fails under the pending row menton_fsc:routing: remove the row
   FAIL  drc          3 of 4 items passed, 4116 s
           fail pending/*: nothing fails under the pending row menton_fsc:drc: remove the row
   PASS  mutants      2 of 2 items passed, 4344 s
   PASS  exceptions   3 of 3 items passed, 4956 s
   PASS  constrained  19 of 19 items passed, 4959 s
   FAIL  clocks       10 of 11 items passed, 4959 s
           fail pending/*: nothing fails under the pending row menton_fsc:clocks: remove the row
   PASS  sdc          20 of 20 items passed, 4961 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row menton_fsc:record: remove the row
   SIGNOFF FAIL menton_fsc (not signed off): 23 passed; failed: gatesim, routing, drc, clocks, record; open: ir

One class of the design fails: static IR drop, 2.14% on VDD and 2.15% on
VSS against 2%, at the tag SRAMs. Everything else that the command judges
passes, in both modes at every corner: setup +37.5 ps and hold +4.4 ps by
its own extraction, DRC with no marker outside the 14 rules that stock
blocks break too (on 92 of 459 windows, as the deck samples), routing,
clocks, LVS by connectivity, mutants and coverage. The five checks marked
FAIL fail only on the pending list: their rows said "not judged yet", and
the command fails a row under which nothing fails. The figures went to
``runs/signoff.csv`` with ``--record``.

The drop sits on the tag SRAMs' supply straps. A tag SRAM is 6 um wide, so
the M5 straps of the SRAM grid (2.16 um pitch) gave it one strap of each net,
and the macro's 1.4 mA came up through that strap's three vias to the M6
straps (about 1.2 mA in the busiest). The data SRAMs, three times as wide,
dropped about 1% with twice the power. The fix, finer straps over the tag
SRAMs, went into run R02. The flow's own drop estimate (0.95%) had missed it,
so it is not a stand-in for the sign-off figure.

Power and IR drop rest on the SRAMs' Liberty and the specification's macro
power, and timing on the SRAMs' typical views, as the command notes.
