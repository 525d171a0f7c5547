T01: where the pending-miss figure comes from, and why it fell after R05
======================================================================

The flow's stage summaries give the pending-miss loop as the worst setup
slack at the slow corner of any path that ends at ``entry_line_q`` or
``entry_valid_q`` in ``fsc_pmt``. It was +174.3 ps on R05 and has been
+135.2 ps since M01c (R06, R07). T01 finds which paths set that figure and
where the 39 ps went.

What was run
------------

- ``make final`` at commit 9e09588 in a clean clone, which rebuilt R05 on
  this machine. Its detailed-route summary gives the recorded figures:
  forwarding loop +192.3 ps, pending-miss loop +174.3 ps, stamp paths
  +152.2 ps.
- On R05's and R07's ``7_droute`` databases, each with its own routed
  extraction and the flow's constraints, ``make loop-paths``
  (``scripts/loop_paths.tcl``, committed with this record and copied into
  R05's clone for its run) reported for each bank and loop the worst path
  into the loop's registers from any start, and the worst path that both
  starts and ends at them. The cell-by-cell paths below come from
  ``report_checks`` on the same databases in an ad hoc session that was not
  kept. R07 is the build of ``make signoff`` at 51462ec, whose figures
  equal RL4's.
- The synthesis stage's own path reports (``loop_pending_line.txt`` and
  ``loop_pending_valid.txt`` in each build's synthesis folder) of both
  netlists.

Results
-------

.. list-table:: Setup slack at the slow corner by the flow's extraction (ps)
   :header-rows: 1

   * - Paths
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
   * - R05, into the loop's registers
     - +221.0
     - +174.3
     - +197.6
     - +232.4
   * - R07, into the loop's registers
     - +135.2
     - +143.5
     - +185.8
     - +160.4
   * - R05, from and to the loop's registers
     - +282.5
     - +263.3
     - +274.9
     - +291.5
   * - R07, from and to the loop's registers
     - +214.3
     - +185.7
     - +226.7
     - +205.8

- In every bank of both layouts the worst path into the loop's registers
  starts at the lookup register ``a_line_q`` and writes a missed line into
  a free entry of ``entry_line_q``. The figure that the records call the
  pending-miss loop is therefore set by the allocation path from the
  lookup stage, not by a path from the entries back to them; the entries'
  own loop keeps at least +185.7 ps in R07.
- R07's worst path (bank 0, +135.2 ps) has 895.2 ps of data path against
  805.9 ps on R05's path of the same bank (+221.0 ps), through 21 cells in
  each. The clock gives back 11.4 ps (launch 336.8 ps and capture 293.3 ps,
  against 359.0 and 304.1 ps) and the reconvergence credit is 7.4 ps
  smaller. The last three cells, two inverters of the free-entry select
  that drive 51 and 26 loads and the entry's AO32, take 229.1 ps in R07,
  all three RVT, against 182.6 ps on R05, whose inverters (26 and 24
  loads) are LVT and whose AO32 is RVT.
- The loss begins in synthesis. R05's synthesized netlist gives its worst
  path into ``entry_line_q`` +80.1 ps (from ``a_line_q``); R07's gives
  -64.1 ps (from ``u_tag.newer_valid_q``, through an RVT inverter that
  drives 29 loads), by the synthesis tool's ideal-clock estimate before any
  layout repair. The two netlists come from RTL that differs only in the
  ALU (the meter's remainder, commit bb5d80e): the allocation logic's RTL
  is the same in both, and only its mapping by the flat synthesis differs.
  R07's synthesized netlist has 40,949 RVT, 38,828 LVT and
  8,095 SLVT cells against R05's 39,272, 39,237 and 8,151.
- The layout adds its own variation: three layouts of R07's synthesized
  netlist, which differ only in the flow's placement of the carry's cone
  and the spares, gave +150.3 ps (M01a), +168.0 ps (M01b) and +135.2 ps (M01c)
  (*Loop closure*, table of R04 to C02).

Decision
--------

Nothing changes in the design or the flow. The pending-miss loop is judged
against zero and keeps +135.2 ps; the figure is a lower bound on the loop's
own paths. The records keep the flow's figure, and *Loop closure* states
what it counts.
