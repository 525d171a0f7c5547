C02: clock leaf trim on the routed wires (accepted)
===================================================

Question
--------

The base's registers spread 31.2 ps in clock arrival after routing at the
slow corner (R06, flow's extraction; 32.4 ps by the sign-off's
``clock_skew``), against the plan's 30 ps. C01 found that the rest of the
spread comes from the routed wires and that a fix would have to act on the
whole tree after routing. C02 asks where in the tree the spread lies, and
whether a change that keeps every wire can take it away.

What ran
--------

All on R06 as rebuilt by ``make signoff`` at commit 4729570 on this
machine, whose base sign-off gave SIGNOFF PASS with RL3's figures to the
last digit (setup +29.0 ps, hold +6.2 ps, ``clock_skew`` 32.4 ps):

- Each register's clock arrival at the slow corner, with its leaf net,
  after the tree (placement estimate), at global route (the router's
  estimate from the global routes) and after the detailed route (extracted
  wires). This ran as an ad hoc copy of ``scripts/clock_branches.tcl`` that
  also writes one line for each register; the copy is not committed.
- The router's own tree repair on the routed database, with a 20 ps skew
  limit. It counted the SRAM clock pins, which lead the registers on
  purpose, into a skew of 110.5 ps, and changed no cell.
- Ad hoc trims of R06's routed database (``7_droute`` with its SPEF) with
  windows of 24, 22 and 20 ps and no slack floor.
- ``flow/clock_trim.tcl`` in the flow's detailed-route stage, from R06's
  global route (copied, so every earlier stage is R06's), on 6 threads:
  without a slack floor (commit 48bae81's script before its floors), with a
  floor of 115 ps for every register, with 60 ps and 115 ps at the loops'
  registers, pending-miss registers included, and as committed in 48bae81
  (115 ps at ``fwd_word_q`` and ``t_*`` only). The last was taken on to
  GDS and its metal-only revision.

Results
-------

.. list-table:: Where R06's spread lies, slow corner
   :header-rows: 1

   * - Figure
     - Value
   * - Leaf nets of the registers
     - 3,616
   * - Largest spread inside one leaf net, routed
     - 3.9 ps
   * - Variance of the registers' routed arrival, and its part between leaf nets
     - 30.8 ps2, 30.8 ps2
   * - Leaf means after the tree against routed: correlation, and the
       spread of their difference
     - 0.84, 2.9 ps
   * - Same at global route against routed
     - 0.77, 4.3 ps
   * - Routed spread if the leaf means after the tree were held within 4 ps
       of their mean (1,548 leaves moved)
     - 27.0 ps (from 30.8)
   * - Leaf nets outside the best routed window of 28, 26, 24, 22, 20 ps
     - 20, 41, 74, 140, 234

.. list-table:: Ad hoc trims of R06's routed database, no floor
   :header-rows: 1

   * - Window
     - Leaf buffers swapped
     - Leaf means' spread, slow / fast
     - Setup, hold (fast)
   * - none (R06)
     - 0
     - 30.8 / 24.7 ps
     - +16.5, +6.5 ps
   * - 24 ps
     - 74
     - 24.0 / 20.5 ps
     - +16.5, +6.5 ps
   * - 22 ps
     - 140
     - 22.4 / 20.5 ps
     - +16.5, +6.5 ps
   * - 20 ps
     - 234
     - 21.9 / 20.4 ps
     - +16.5, +5.5 ps

An RVT twin made a leaf 7 to 11 ps later at the slow corner, an SLVT twin
4.6 to 7.1 ps earlier.

.. list-table:: The trim in the flow, window 22 ps; flow's extraction
   :header-rows: 1

   * - Figure
     - R06
     - no floor
     - 115 ps for all
     - 60 / 115 ps, with the pending-miss registers
     - 60 / 115 ps (48bae81)
   * - Leaf buffers swapped, left by a floor
     - 0
     - 139, 0
     - 131, 8
     - 136, 3
     - 137, 2
   * - Registers' spread, slow (ps)
     - 31.2
     - 22.8
     - 26.0
     - 26.0
     - 23.4
   * - Registers' spread, fast (ps)
     - 25.4
     - 21.3
     - not read
     - not read
     - 21.3
   * - Setup, hold at the fast corner (ps)
     - +16.5, +6.5
     - +16.5, +6.5
     - +16.5, +6.5
     - +16.5, +6.5
     - +16.5, +6.5
   * - Forwarding loop, pending-miss loop, stamp paths (ps)
     - +160.7, +135.2, +107.6
     - +160.7, +135.2, +101.1
     - +160.7, +135.2, +107.6
     - +160.7, +135.2, +107.6
     - +160.7, +135.2, +107.6
   * - Hold buffers
     - 6,656
     - 6,638
     - 6,640
     - 6,640
     - 6,640

.. list-table:: The metal-only revision on each base; flow's extraction
   :header-rows: 1

   * - Figure
     - on R06
     - on 48bae81's base
   * - Registers' spread, slow / fast (ps)
     - 32.5 / 26.5
     - 24.2 / 22.0
   * - Setup, hold at the fast corner (ps)
     - +16.5, +6.6
     - +16.5, +6.6
   * - Into ``fwd_word_q``, into ``t_refill_q``, stamp paths (ps)
     - +79.6, +41.0, +66.5
     - +81.1, +41.0, +74.9

Reading
-------

Every leaf net holds its registers within 3.9 ps, so the spread is the
spread of the leaves, and it is the routed wires that set it: the leaves'
order after the tree predicts the routed order only loosely, and holding
the estimated leaves within 4 ps would still leave 27 ps. On the routed
wires, few leaves lie outside: 41 beyond a 26 ps window. Swapping a leaf
buffer for its RVT or SLVT twin moves its registers by 5 to 10 ps without
changing a wire, so the trim runs in the detailed-route stage on the
extracted wires, ahead of the hold repair, which then mends what the new
arrivals take from hold.

Without a floor, the trim took bank 1's late ``t_refill_q`` leaves earlier
and cost the stamp paths 6.5 ps of the 9.6 ps they kept above their 98 ps
reserve. A floor of 115 ps for every register kept that, but also left
early leaves whose paths had 60 to 112 ps, and the spread stayed at 26 ps.
The committed floors (60 ps, and 115 ps at the forwarding loop's and stamp
paths' registers) leave only bank 1's two ``t_refill_q`` leaves, at 332.8
and 333.2 ps, which now set the latest arrival. The pending-miss loop has no
reserve and kept its +135.2 ps.

The saturating revision cannot change a cell, and the nets that it routes
again beside the tree's wires make the registers' clock 0.8 ps later on
average and the latest 1.5 ps later: it spreads 24.2 ps, against 32.5 ps on
R06.

C02 has no sign-off run of its own. The trim is in the flow from commit
48bae81, and the release run that follows it gives the sign-off's figures.
