E02: trials of the saturating ECO on R02's and R03's routed databases
=====================================================================

The saturating revision (``eco/saturate.patch``) was first applied as an ECO
to R02's routed database, rebuilt from commit c794a83 in ``build_r02``, to
count what the change really adds. The patch was applied to a copy of R02's
RTL and synthesized with R02's own choices (``SYNTH_LIKE``) and no
saturation margin. ``scripts/eco_diff.py`` (``make eco-match``) then matched
the revision's netlist against R02's ``final.v`` and wrote an edit list, and
``flow/eco.tcl`` edited, placed, routed, filled and timed R02's
``final.odb``, all on 4 threads. The second trial applied the revision to
R03, the base that carries the revision's points, with the edit list that
``make eco`` now writes (``scripts/eco_saturate.py``)::

    make eco ECO_BASE_DIR=build/r03c/layout ECO_BASE_SYNTH=build/r03c/synth \
        ECO_DIR=build/eco_r03x LAYOUT_THREADS=6

Matching the netlists
---------------------

Gate and net names differ between the two syntheses, and a structural hash
(function name and input hashes, symmetric inputs sorted, buffers
transparent) alone marked 13,372 register, macro and port inputs as
changed. Two things move the structure where the function stays: the
router's repairs rebuilt 2,795 cells of R02 (``remap*``), and the revision,
built without the 100 ps margin on the ALU paths, is built differently
there. Every net is therefore also keyed by its simulated values, with the
same random words at the registers, ports and macros of both netlists. Each
register, port or macro bus holds one mode (held low or high, mostly low or
high, or even) for each segment of 16 patterns, so that carries out of all
ones are met often. Rounds of 4,096 patterns went on until eight rounds
found no new difference (118,784 patterns). Exactly the expected registers
changed:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits changed in each of the four ALUs
   * - ``fwd_word_q``
     - 64
   * - ``t_refill_q``
     - 32
   * - ``result_overflow_q``
     - 1

Copying each changed register's cone from the revision down to nets that
R02 already has took 3,041 new cells and removed 2,592, because the
revision's adders, stamp subtraction and refill shift are built otherwise
and none of their inner nets exist in R02. That edit list routed with 76
violations left after 25 minutes, and extraction then refused the layout
(RCX-0577). The stage therefore rights the changed inputs in R02's own
logic first. For a net whose flip on exactly the patterns where its
registers are wrong sets them right, and puts no right register wrong, it
looks for a term of up to three inputs that covers those patterns, and
makes the net OR, AND NOT or XOR that term. Where the net's driver has a
larger sibling with one more AND group (an ``AO21`` becomes an ``AO221``,
for example), the term goes into the driver in its own place and under its
own name. Only what is left is copied from the revision. Because values on
a sample can stand in for the true term by chance, every edit list is
checked on fresh patterns and on patterns drawn around the changes, and the
patterns that show a difference join the sample for another attempt.

Results on R02
--------------

.. list-table:: The revision edited into R02's routed database
   :header-rows: 1

   * - Figure
     - Cones copied whole
     - Cones righted in place (best attempt)
   * - Cells added (new, not spares)
     - 3,041
     - 1,748, and 148 cells given a larger function
   * - Cells removed
     - 2,592
     - 1,281
   * - Cells moved
     -
     - 81 of 112,192 (0.07%)
   * - Nets routed again
     -
     - 3,249
   * - Router violations
     - 76 after 25 minutes; extraction refused the layout
     - 0
   * - Setup WNS at the slow corner after routing
     -
     - -540.3 ps (into ``t_refill_q``; ``fwd_word_q`` -312.3 ps)

Both are far over the 300 cells that the revision may add, and the second
misses the clock by half a cycle. R02's netlist has none of the revision's
points: the forwarded stamp exists only inside rebuilt gates, so each of its
32 bits, and the flag that it needs, must be rebuilt from the adders, and
every changed register takes a cone of its own. This count is why the base
now carries the revision's points (plan, "Saturating revision"): the
forwarded stamp is a kept net, and 124 spare cells stand beside each ALU.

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
- The patch was rewritten between the two trials: R02's used the earlier
  form, with the carry out of the 64-bit sum, and R03's the current one,
  which takes the flag from bit 63 of the result. Both are equal wherever
  only one opcode is decoded, which is every state that the registers
  reach.
