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

The run was started on the layout of ``build/main`` with ``-j 4``, beside a
partial run of another layout, and took over an hour. These are its lines
for the checks that had reported when this record was committed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 87 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  structure    6 of 6 items passed, 122 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 372 s
   PASS  bench        14 of 14 items passed, 463 s
   PASS  grid         7 of 7 items passed, 469 s
   PASS  crossings    2 of 2 items passed, 583 s
   PASS  equiv        6 of 6 items passed, 1173 s
   PASS  coverage     3 of 3 items passed, 1295 s
   PASS  rtl          6 of 6 items passed, 1303 s
   PASS  lvs          7 of 7 items passed, 1944 s
   PASS  macros       11 of 11 items passed, 2530 s
   PASS  power        3 of 3 items passed, 3383 s
   PASS  electrical   13 of 13 items passed, 3418 s
   PASS  parasitics   3 of 3 items passed, 3428 s
   PASS  corners      11 of 11 items passed, 3439 s
   PASS  slack        36 of 36 items passed, 3440 s
           note: paths that touch fakeregfile_128x64, fakeregfile_32x46 are
           estimates: the timing views are typical only

Setup, hold, recovery, removal, gating and pulse width pass in both modes
at every corner. Power and IR drop rest on the SRAMs' Liberty and the
specification's macro power, so they are estimates.

Not reported when this record was committed: gatesim, mutants, routing,
ir, drc, clocks, sdc, constrained, exceptions, goals and record. The run's
figures were therefore not written to ``runs/signoff.csv``, and these checks
stand in ``signoff/pending`` until a whole run reports them.
