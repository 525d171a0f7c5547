M01: the meter keeps its remainder
==================================

Cause
-----

A meter refilled ``elapsed >> shift`` tokens but took the tag stage's
``now`` as its new stamp, so the low ``shift`` bits of the elapsed time were
lost at every meter. A flow whose meters came closer than ``2^shift`` cycles
apart refilled nothing after its burst. Meters of length 1 sent every cycle at
shift 4 and burst 8 passed 8 of 1,520, where a token bucket passes 102.

The new stamp is ``stamp + (refill << shift)``, that is ``now - (elapsed mod
2^shift)`` (commit bb5d80e). The execute stage forms it from ``t_refill_q``
shifted left by the operand's shift, in the 32-bit adder that already forms
an add's forwarded stamp, and that sum is also the stamp forwarded to a
command right behind the meter. ``t_now_q`` is gone. Because the stamp
comes from ``t_refill_q``, the saturating revision's correction of
``t_refill_q`` for a saturated word (elapsed ``now + 1``) corrects the stamp
as well, and ``eco/saturate.patch`` keeps its edits. The other way, a tag
stage ``t_now_q`` of ``now - (elapsed mod 2^shift)``, would have needed a
second 32-bit choice in the revision, 128 more AO22 spares and their select
buffers. No cycle changes: the hit latency stays 9 in both revisions.

Test
----

The forward run gained a part, also run alone as ``+test=meter_rate``, that
plays eight flows from a full bucket, one meter of fixed spacing at a time
from one port, and checks every response word against a bucket stepped
cycle by cycle and the model, and the pass count against an ideal bucket
within one packet. On the previous RTL it fails at the ninth meter of the
back-to-back flow::

    BENCH FAIL response at cycle 120: expected data 0000000700000060 conform 1
    overflow 0 at block time 109 ... seen data 000000070000006d status 0011

.. list-table:: Meters that conform, of each flow (bench, base and saturating revision alike)
   :header-rows: 1

   * - Flow (spacing, shift, burst, length, meters)
     - Previous RTL
     - Ideal bucket
     - New RTL (forward run)
   * - every cycle, 4, 8, 1, 1,520
     - 8
     - 102
     - 103
   * - every 8 cycles, 4, 8, 1, 207
     - 8
     - 111
     - 111
   * - every 15 cycles, 4, 4, 1, 120
     - 4
     - 115
     - 115
   * - every 5 cycles, 3, 4, 1, 320
     - 4
     - 203
     - 203
   * - every 40 cycles, 6, 2, 1, 60
     - 2
     - 38
     - 39
   * - every 3 cycles, 2, 16, 1, 520
     - 16
     - 405
     - 405
   * - every 10 cycles, 4, 8, 1, 170
     - 8
     - 113
     - 114
   * - every 24 cycles, 4, 4, 2, 82
     - 42
     - 62
     - 63

The block passes up to one packet more than the ideal bucket because it
keeps the remainder while its count is capped at the burst. The counts of
three flows change by one when the part runs alone, since the flows then
start at another phase against the token boundaries.

The workload's reference trace was renewed from the new RTL. Of its 27,667
responses, 6,811 differ: 5,580 meters (4,175 in the tokens, 1,405 in the
stamp alone) and 1,047 reads and 184 adds of words that meters wrote, each
by the change of the response before it on the word. Seven verdicts change
(four to conform, three not). No cycle, port, tag or other status bit
changes, and the match stays exact on every field. ``make bench``,
``bench-four-state``, ``bench-optimizer-check`` and ``trace-revisions`` pass
in both revisions (the optimizer check ran before the bench's last edit,
which removed an unused counter and argument).

Layout
------

Synthesis gave 87,892 cells (86,680 before, in the same session). The
spares stood where R05 put them, on a grid at ``t_byte_q`` beside the
``add_carry`` cone, and the metal-only revision missed setup (M01a). Its
worst path was the refill choice::

    _131255_/Y (XNOR2x2)          add_carry                  1149.02
    eco_spare_2_117/Y (AND3x1)    16.48 fF   92.93   1241.95  the choice
    eco_spare_2_125/Y (INVx1)     13.61 fF   90.08   1332.03  its complement
    eco_spare_2_110/Y (BUFx4)     13.74 fF   76.83   1408.86
    eco_spare_2_88/Y (AO22x1)                39.53   1448.39  slack -50.35

The execute stage now reads ``t_refill_q``, so the placer draws the refill
registers towards it, 28 um and more from ``t_byte_q`` (60 um in bank 3).
The choice's x1 gates drove those wires. M01b moved only the choice's AND3
and inverter beside the refill registers: the refill paths passed, but the
flag, still at ``t_byte_q``, lost its slack on the forwarding loop. M01c
(commit 8fb70e2) puts the ``add_carry`` cone and the spare grid at the mean
place of each ALU's 64 result and 32 refill registers, and the edit list
takes the choice's gates nearest the refill registers and the flag's AND3
nearest the result registers.

.. list-table:: Routed, flow's extraction, slow corner unless marked (ps)
   :header-rows: 1

   * - Figure
     - R05 (RL2)
     - M01a
     - M01b
     - M01c
   * - Base setup WNS
     - +12.3
     - +3.4
     - +0.9
     - +16.5
   * - Base hold WNS, fast corner
     - +7.5
     - +6.1
     - +5.7
     - +5.9
   * - Base forwarding loop (reserve 101)
     - +192.3
     - +160.8
     - +173.7
     - +160.7
   * - Base pending-miss loop
     - +174.3
     - +150.3
     - +168.0
     - +135.2
   * - Base stamp paths (reserve 98)
     - +152.2
     - +97.3
     - +166.1
     - +107.6
   * - Revision setup WNS
     - +39.7
     - -50.3
     - -32.2
     - +16.5
   * - Revision into ``fwd_word_q``
     - +40.7
     - +25.6
     - -32.1
     - +79.6
   * - Revision into ``t_refill_q``
     - +77.7
     - -50.3
     - +43.2
     - +41.0

M01a's and M01b's stamp paths start at the execute stage's registers other
than ``t_refill_q``. From M01c on the figure starts at ``t_refill_q`` too,
since a meter's new stamp adds it; on M01a that path alone had +136.9 ps,
and on M01c the figure is the same with or without it. Every figure is the
flow's; the release run RL3 signs the M01c flow off.

The worst path into ``t_refill_q`` in M01c's revision comes from the lookup
side (``e_set_q`` through the execute-stage bypass select and the elapsed
time), not from the stamp: +41.0 ps with the AO22, +66.4 ps in the base.
The stamp reserve of 98 ps covers the paths from the execute stage, which
the revision lengthens through its flag; the lookup side gets only the
AO22's delay in the revision.

What was not done: the base's pending-miss loop lost 39 ps against R05 with
a netlist that differs only in the ALU; it still closes with 135.2 ps, and
the cause (synthesis or placement) was not traced here. Run T01 traced it
later: it begins in synthesis, and the placements of M01a to M01c vary it
by 33 ps.
