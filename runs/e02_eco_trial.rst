E02: trials of the saturating ECO on R02's and R03's routed databases
=====================================================================

The saturating revision (``eco/saturate.patch`` of commit 05545f8) was first
applied as an ECO to R02's routed database, rebuilt from commit c794a83 in
``build_r02``, to count what the change really adds. The patch was applied
to a copy of R02's RTL and synthesized with R02's own choices
(``SYNTH_LIKE``) and no saturation margin. ``scripts/eco_diff.py`` (``make
eco-match``) then matched the revision's netlist against R02's ``final.v``
and wrote an edit list, and ``flow/eco.tcl`` edited, placed, routed, filled
and timed R02's ``final.odb``, all on 4 threads. The second trial applied
the revision to R03, the base that carries the revision's points, with the
edit list that ``make eco`` now writes (``scripts/eco_saturate.py``)::

    make eco ECO_BASE_DIR=build/r03c/layout ECO_BASE_SYNTH=build/r03c/synth \
        ECO_DIR=build/eco_r03x LAYOUT_THREADS=6

Matching the netlists
---------------------

Gate and net names differ between the two syntheses. A structural hash
(function name and input hashes, symmetric inputs sorted, buffers
transparent) marked 13,372 register, clock-gate, macro and port inputs as
changed, because R02's repairs rebuilt 2,795 cells (``remap*``) and the
revision, built without the 100 ps margin on the ALU paths, is built
otherwise there. Every net is therefore also keyed by its simulated values,
with the same random words at the registers, ports and macros of both
netlists. Each register, port or macro bus takes one mode (held low or
high, mostly low or high, or even) for each segment of 16 patterns, so that
carries out of all ones are met often. Rounds of 4,096 patterns went on
until eight rounds found no new difference (118,784 patterns). The changed
registers were those expected, and nothing outside the ALUs:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits changed in each ALU
   * - ``fwd_word_q``
     - 64
   * - ``t_refill_q``
     - 32
   * - ``result_overflow_q``
     - 1

Edits
-----

Copying each changed register's cone from the revision down to nets that
R02 already has took 3,041 new cells, because the revision's result select,
stamp subtraction and refill shift are built otherwise and few of their
inner nets exist in R02. That edit list routed with 76 violations left
after 25 minutes, and extraction then refused the layout (RCX-0577).

The stage therefore rights the changed inputs in R02's own logic first. For
each changed register input it flips the net in front of it on the patterns
where the register is wrong, looks for a term of up to three nets that
covers those patterns and no pattern where the flip hurts, and ORs the term
in. Where the driver has a larger sibling with one more input (``AO21`` to
``AO211``, ``OR2`` to ``OR3``, ``OR3`` to ``OR4``), the term goes into the
driver in its own place and under its own name. A term of several inputs is
made once and shared. Only what is left is copied from the revision. Terms
are chosen on a sample of 65,536 patterns and made only if 65,536 held-out
patterns agree. Every edit list is then checked against the revision on
118,784 fresh patterns and on 16,384 patterns drawn around the 4,472 fresh
ones that show a change; the edit lists below passed both.

A search for rightings at nets behind several registers, which would have
righted all 32 ``t_refill_q`` bits of a bank through the stamp select, found
terms that held on the sample and failed on fresh patterns (up to 145
inputs wrong), so it is off (``--shared-nets 0``). The ``t_refill_q``
inputs are then copied whole.

Results on R02
--------------

The first column is the whole revision. The second leaves ``t_refill_q`` as
it is (``--leave '*t_refill_q*'``), to measure the forwarding result and
the overflow flag alone; it is not the revision.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole revision
     - Without ``t_refill_q``
   * - Inputs righted in place, copied
     - 245, 143
     - 245, 15
   * - Cells given a larger function (``AO211``, ``OR3``, ``OR4``)
     - 168
     - 168
   * - New cells in the edit list
     - 2,226
     - 223
   * - Cells added in the layout (with repair buffers)
     - 2,232
     - 227
   * - Cells removed
     - 1,737
     - 75
   * - Cells moved (of the base's cells)
     - 119 (0.11%)
     - 125 (0.11%)
   * - Nets routed again
     - 4,094
     - 1,123
   * - Router violations
     - 55, run stopped
     - 0
   * - Setup WNS, slow corner (R02: +17.0 ps)
     - not timed
     - +1.2 ps
   * - Hold WNS, slow and fast corner (R02: +22.5 and +7.1 ps)
     - not timed
     - +22.3 and +7.0 ps
   * - Forwarding loop (R02: +217.7 ps)
     - not timed
     - +1.2 ps
   * - Paths into ``t_refill_q``, stamp paths
     - not timed
     - +16.9 ps, +40.9 ps

Of the 223 new cells without ``t_refill_q``, 112 right 245 forwarding bits
and build the four flags and their terms (80 ``OR2`` where a driver has no
larger sibling, and 32 cells of AND2 to AND5, INV, NOR2, NAND2, OAI21, MAJ
and similar), and 111 copy the last 11 forwarding bits and the four
``result_overflow_q`` inputs. The worst forwarding path after the ECO runs
from ``t_forward_q`` through the adder into a copied bit's cells (LVT, from
the revision) and through two hold buffers that were kept in front of the
register.

The whole revision copies 128 ``t_refill_q`` cones, about 2,000 of its
cells. Timing on an earlier edit list of 1,721 new cells, which failed the
check at 4 inputs, routed clean and showed what the stamp change costs when
it is made early in R02's logic: setup WNS −540.3 ps at the slow corner,
on a path from ``fwd_word_q`` through the 64-bit add, the flag, the stamp
select, the 32-bit subtraction and the refill shift into ``t_refill_q[16]``.

This count is why the base now carries the revision's points (plan,
"Saturating revision"): the forwarded stamp is a kept net, and 124 spare
cells stand beside each ALU, mainly ORs for the 64 result bits and the 32
stamp bits.

Results on R03
--------------

On R03, with those points in place, the edit list is written from the
patch itself (``scripts/eco_saturate.py``): the flag from an inverter, an
AO22 and a NOR3 beside each ALU, four spare buffers to spread it, and a
spare OR ahead of each of the 64 result bits and the 32 stamp bits. One
stamp bit (bank 0, bit 16) survives in R03's routed netlist only as its
complement, because a repair folded it and its inverter into one gate, so
it takes a spare AND3 of the complement with the flag's complement instead.
The result registers' tie cells go.

.. list-table:: The revision edited into R03's routed database (``build/eco_r03x``)
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - Cells added (new, not spares)
     - 12 (an inverter, an AO22 and a NOR3 for each ALU's flag)
     - 300
   * - Spare cells used
     - 401 of 496 (96 ORs, 4 buffers, and in bank 0 an inverter and an AND3)
     -
   * - Cells removed
     - 4 (the overflow registers' tie cells)
     -
   * - Cells moved
     - 0 of 116,131
     - 1% (about 1,160)
   * - Nets routed again
     - 867
     -
   * - Router violations after the first detailed route
     - 64 (39 shorts), 42 of them at bank 2's spare cells and 11 at bank 1's
     - 0

The edit count fits the limits with room, but the stage stopped, as it must,
on the router's violations. They sat where the spares stand: 124 cells on a
grid of 16 columns 1 um apart in every other row, whose pins all took new
nets at once, 97 of them reaching across the ALU. The stage now places the
spares that the edits use at their connections, as it places new cells
(``ECO_MOVE_SPARES``), and each counts as a moved cell. The second trial on
R03 (``build/eco_r03y``, same edits):

.. list-table:: R03, with the used spares placed at their connections
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - Cells added
     - 18 (the 12 of the edits and 6 repair buffers)
     - 300
   * - Cells removed
     - 4
     -
   * - Cells moved
     - 400 of 116,131 (0.34%), the used spares
     - 1% (about 1,160)
   * - Nets routed again
     - 873
     -
   * - Router violations
     - 0 after both routes; no antenna violation
     - 0
   * - Setup WNS, slow corner, extracted
     - -652.9 ps (into ``t_refill_q``); ``fwd_word_q`` -100.0 ps
     - 0
   * - Hold WNS, fast corner
     - +6.8 ps
     - 0

It routes clean within the cell and move limits, and misses the clock. The
flag needs bit 63 of the result, the last bit of the forwarding path, and
then a NOR3, a buffer to 24 loads and an OR before ``fwd_word_q``: about 250
ps on a path that had 148 ps. Through the stamp OR the whole forwarding path
then stands in front of the stamp's subtraction and the refill shift, which
is why the refill registers miss by 653 ps. Run E01's synthesis built the
carry in parallel with the sum and measured 71 and 68 ps, which fixed logic
after the routed adder cannot do.

Two changes follow for the next base and revision. The flag must come from
the adder's carry out, built beside the sum as E01's synthesis did it, which
the base must then keep as a net of its own as it keeps the stamp, with the
spares in SLVT. And the stamp must not wait for the flag ahead of its
subtraction: a saturated stamp makes the forwarded elapsed time ``now + 1``,
which can be prepared from the cycle count and chosen after the subtraction.
A meter reads the stamp only through the refill, and on a word whose tokens
are all ones the refill decides its result only when the burst is also all
ones, so the bench, which never meets that case, cannot show either form.

What failed or is unchecked
---------------------------

- The general match (``scripts/eco_diff.py``, ``make eco-match``) did not
  find a small patch on either base: on R03 its first attempt rebuilt each
  changed bit's cone with 6 to 85 new cells, and it was stopped. The
  revision's stage therefore writes its edits from the patch, and the
  general match stays as the trial's tool.
- The revision's sign-off run (equivalence with the patched RTL among its
  checks) has not been made on these layouts. The second R03 trial routes
  clean but misses the clock, so it is no revision.
- The patch was rewritten between the two trials: R02's used the form of
  commit 05545f8, with the flag from bit 63 of the sum, and R03's the
  current one, which takes it from bit 63 of the result. Both are equal
  wherever only one opcode is decoded, which is every state that the
  registers reach. The current patch no longer applies to R02's RTL, so the
  R02 trial is repeated with that commit's patch (``ECO_PATCH``).
- The R02 edit lists rest on simulation (118,784 fresh patterns and 16,384
  around the changes), not on a proof; the equivalence checker ran on no
  ECO netlist.
