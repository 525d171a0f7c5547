R04 and E03: a base that carries the saturating revision, and its ECO
======================================================================

Run E02 showed that the saturating revision cannot be added after the routed
adder: on R03 the flag waited for bit 63 of the routed result, and the stamp
OR put the whole forwarding path ahead of the refill's subtraction and shift,
653 ps short. R04 is the base that carries the revision's points, and E03 the
revision made on it by the ECO stage. Both were run on 6 threads from the
working tree that became the release commit, R04 in ``build/r04``,
``build/r04b`` and ``build/r04c`` and E03 in ``build/eco``, with the
synthesis of ``build/r04/synth``.

Causes and fixes
----------------

Flag and refill
  The RTL now builds the byte add as one 65-bit add and keeps its carry out
  (``add_carry``), keeps the lookup's take of the forwarded word
  (``forward_hit``), and keeps the refill from a stamp of all ones
  (``refill_after_saturation``, ``(now + 1)`` shifted by the lookup's rate).
  The patch ORs ``t_byte_q & add_carry`` into the result and chooses the
  refill after the shift, so the flag passes one gate before
  ``t_refill_q``. The layout holds the 136 kept nets do-not-touch from the
  scan swap on. The spares are now SLVT ORs, AO22s and buffers.

Placement of the kept cones (R04 to R04b)
  The base reads ``add_carry`` and ``refill_after_saturation`` nowhere, so
  the placer left their cones by their inputs, 10 to 20 um from
  ``t_refill_q`` and across the tag macro from it. The ECO's 32 AO22s an ALU
  then had nets over the macro, and the cells placed at the centroid of
  their connections landed on the macro and were legalized against its
  edges. Global placement now moves every cell that feeds only a kept net
  (about 120 a bank) beside the registers it reaches.

Routing of the ECO
  The first ECO on R04 stopped with 43 router violations at the tag macros'
  edges, and neither further calls of the router nor routing the named nets
  anew cleared them. The ECO now places a cell that feeds registers alone
  (each OR and AO22) beside its register, and every other new cell at least
  3 um from a macro. With that, both R04 and R04b routed clean at the first
  call.

Timing of the kept cones (R04b to R04c)
  Routed clean on R04b, the ECO missed by 49.4 ps into ``fwd_word_q`` and
  111.8 ps into ``t_refill_q``. Nothing timed the kept cones in the base, so
  synthesis built ``now + 1`` as a ripple of AND gates and the shift as a
  chain of AO32s, all RVT at the smallest size, about 1,000 ps, and the three
  cells that finish the carry out took 184 ps. The layout now gives the
  kept nets budgets of its own (``set_max_delay -ignore_clock_latency``, 800
  ps to ``add_carry`` and 950 ps to each refill bit, from the launching
  clock pin), which the sign-off constraints do not hold, and moves their
  fan-in cones to SLVT with the forwarding cone.

Results
-------

.. list-table:: Routed base, flow's extraction, slow corner unless marked
   :header-rows: 1

   * - Figure
     - R03
     - R04
     - R04b
     - R04c
   * - Setup WNS (ps)
     - +48.3
     - +27.7
     - +40.2
     - +10.0 on the kept nets' budgets; +46.4 on the sign-off's paths
       (E03's first route)
   * - Hold WNS, fast corner (ps)
     - +6.8
     - +7.2
     - +7.2
     - +7.4
   * - Forwarding loop (ps)
     - +148.1
     - +221.0
     - +158.3
     - +151.8
   * - Pending-miss loop (ps)
     - +144.3
     - +149.9
     - +143.7
     - +157.1
   * - Stamp paths (ps)
     - +143.9
     - +204.3
     - +187.6
     - +147.1
   * - Hold buffers
     - 6,260
     - 6,753
     - 6,751
     - 7,284
   * - Registers' clock spread, slow and fast (ps)
     - 38.8, 23.5
     - 42.2, 32.3
     - 42.5, 29.9
     - 31.3, 24.6
   * - Mean clock insertion, slow (ps)
     - 314.9
     - 348.2
     - 352.3
     - 315.4
   * - SLVT share of cells
     - 8.0%
     - 8.8%
     -
     - 9.0%

Synthesis gave 86,680 cells (R03: 85,754) at a starting utilization of
52.14%. The clock figures move between placements by more than the flow's
changes explain; R04c's are the nearest yet to the plan's 30 ps.

Where R04c's spread lies
  ``make clock-branches`` (``scripts/clock_branches.tcl``, written after the
  release run RL1) reads R04c's routed stage with its extracted wires at the
  slow corner and sorts the 32,514 registers into the 366 branches below
  their nearest clock gate (365 gates and the ungated tree). The registers
  spread 31.3 ps, of which the 1st to the 99th percentile take 23.4 ps; the
  branches' mean arrivals spread 23.3 ps (bank 3's T-stage gate earliest at
  306.7 ps, bank 3's execute gate latest at 329.9 ps). The extremes lie
  inside branches whose registers span most of the die's height: an
  update-queue slot's 70 registers cover up to 146 um in y, a response
  entry's 76 up to 127 um, and such a branch spreads 16 to 20 ps within
  itself. The earliest register (301.3 ps) and the latest gated one (332.5
  ps) are both in update-queue slot branches. Trial C01 split such gates
  before the tree and made the routed spread worse (43.9 ps); it also found
  that R04c's ungated tree alone spreads 29.8 ps.

.. list-table:: The revision by ECO (E03), slow corner unless marked
   :header-rows: 1

   * - Figure
     - On R04
     - On R04b
     - On R04c
     - Limit
   * - Cells added
     - 16
     - 16
     - 16
     - 300
   * - Spare cells used
     - 416
     - 416
     - 416
     -
   * - Cells resized or swapped
     - 0
     - 0
     - 0
     -
   * - Cells moved
     - 416 (0.36%)
     - 414 (0.35%)
     - 416 (0.36%)
     - 1,161 (1%)
   * - Nets routed again
     - 1,012
     - 1,012
     - 1,012
     -
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Setup WNS (ps)
     - -171.6
     - -111.8
     - +46.4
     - 0
   * - Hold WNS, fast corner (ps)
     - +7.2
     - +7.3
     - +7.5
     - 0
   * - Into ``fwd_word_q`` (ps)
     - +8.1
     - -49.4
     - +108.3
     - 0
   * - Into ``t_refill_q`` (ps)
     - -171.6
     - -111.8
     - +102.6
     - 0
   * - Pending-miss loop (ps)
     - +149.8
     - +143.7
     - +157.1
     - 0

The figures on R04 and R04b are from the stage with the register-side
placement; the earlier placements at the centroid stopped on the router.
On R04c the four tie cells that held the overflow registers low are left in
place without a net, so that no cell of the base goes; the sign-off's frozen
check had failed on their removal. The equivalence checker proved R04c's
ECO netlist equal to the patched RTL in 51 s (``make eco-equivalence``).
The revision's scan chains flush and its synthesized netlist resets to
known control outputs.

What was left out
-----------------

- The ECO's repair steps found nothing to do on R04c: the first route
  already met timing, so no buffer was added beyond the 16 cells of the
  edits.
- The bench cannot see the refill choice: after a saturated byte add the
  meter's tokens are all ones, and the specification's ``min(tokens +
  refill, burst)`` then gives the burst whatever the refill is. A mutant
  without the choice passes all 12 runs; the equivalence proof covers it.
- The whole sign-off of R04c and of E03 is the release run, recorded
  separately.
