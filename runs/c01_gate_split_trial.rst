C01: splitting wide clock gates before the tree (trial, rejected)
=================================================================

Question
--------

R04c's registers spread 31.3 ps in clock arrival after routing at the slow
corner, against the plan's 30 ps (``signoff/pending``). ``make
clock-branches`` on R04c found update-queue slot and response entry
branches whose registers span up to 146 um of the die's height and spread
16 to 20 ps below their one clock gate. C01 asks whether a copy of such a
gate beside each part of its registers takes that spread away.

What ran
--------

The clock tree, global route and detailed route of ``flow/`` at commit
ecb4085, from R04c's detailed placement (copied, so both runs
share every stage before the tree), on 6 threads as R04c, with
``CTS_GATE_SPAN=60``: before the tree, each clock gate whose registers lie
more than 60 um apart along either side is copied once for each further 60
um, the registers are cut into equal parts along that side, and each copy,
on the gate's clock, enable and test enable, is placed amid its part. The
setting and its code were taken out again in the next commit; release 1.0
has neither.

Results
-------

.. list-table:: Slow corner unless marked; R04c as built in RL1
   :header-rows: 1

   * - Figure
     - R04c
     - C01
   * - Clock gates (split, copies added)
     - 365
     - 886 (337 split, 521 copies)
   * - Tree buffers
     - 3,001
     - 5,327
   * - Tree builder's own skew estimate (ps)
     - 22.1
     - 16.9
   * - Registers' spread after the tree, slow and fast (ps)
     - 30.6, 23.3
     - 36.2, 24.3
   * - Registers' spread at global route (ps)
     - 52.3
     - 56.4
   * - Registers' spread routed, slow and fast (ps)
     - 31.3, 24.6
     - 43.9, 29.2
   * - Spread of the branches' means, routed (ps)
     - 23.3
     - 37.7
   * - Largest spread inside one gated branch, routed (ps)
     - 20.4
     - 12.9
   * - Spread inside the ungated tree, routed (ps)
     - 29.8
     - 34.9
   * - Mean insertion, routed (ps)
     - 315.4
     - 309.8
   * - Hold buffers, routed
     - 7,284
     - 6,452
   * - Setup WNS routed, flow's timer (ps)
     - +10.0
     - +17.7
   * - Hold WNS routed, fast, flow's timer (ps)
     - +7.4
     - +6.7
   * - Forwarding loop, pending-miss loop, stamp paths (ps)
     - +151.8, +157.1, +147.1
     - +168.7, +182.4, +151.2
   * - Router violations
     - 0
     - 0

Reading
-------

The copies did what they were for inside the branches: no gated branch
spreads more than 12.9 ps. But the tree builder balances the gated branches
against each other coarsely, and 886 of them lay 37.7 ps apart in their
means, against 23.3 ps for 365; bank 1's copies came out latest (up to 335.8
ps). The tree grew by 2,326 buffers. The routed spread rose from 31.3 to
43.9 ps, so the setting is rejected and the sign-off was not run.

The run also shows where the rest of R04c's spread lies. The ungated tree
alone spreads 29.8 ps in R04c (34.9 in C01): its earliest registers sit on a
leaf buffer near the clock pin at the south edge (bank 2's pending-miss
victim registers, 302.8 ps, 5 um from the edge) and its latest on a leaf 75
to 95 um up in bank 2's column (bank 2's ``time_q``, 332.6 ps). The tree
builder's estimate counts that tree as balanced within its 20 ps limit, so
the rest is the difference between its wire estimate and the routed wires.
A fix would act on the whole tree after routing, not on the gates; none has
been tried.

C01 has no sign-off run and no GDS.
