Menton-FSC integration notes
============================

Menton-FSC is delivered as a flat hard block in ASAP7, a die of 265.41 x
166.86 um with 20 register-file macros, synthesized to 87,872 standard cells
in the release run RL4.
It has one clock, ``clk``, at 900 MHz in function and 100 MHz in scan shift,
one synchronous reset and two supply nets. Every signal port is registered
inside the block. The ports, commands and registers are specified in the
*Menton-FSC interface*, and this guide gives what you need to place, clock,
power and test the block in the chip. Each figure names the run that made it:
R07 is the base revision's layout, and E06 the saturating revision made from
it by a metal-only ECO. The release run RL4 rebuilt both from a clean clone
and signed them off, and the figures here are from RL4's layouts and their
hand-off views.

``make handoff`` writes the views of both revisions, with the same file names,
into ``handoff/`` beside each layout's final database: the base revision's
(R07) in ``build/layout/handoff/`` and the saturating revision's (E06) in
``build/eco/metal/handoff/``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Contents
   * - ``menton_fsc.lef``
     - Abstract: the outline, the pins, and obstructions on M1 to M9 over
       the whole block, cut back to 0.072 um around each signal pin and as
       described in `Power`_ around the supply pins
   * - ``menton_fsc_slow.lib``, ``menton_fsc_fast.lib``
     - Timing views at the slow corner (SS, 0.63 V, 100 C) and the fast
       corner (FF), functional mode with ``scan_en`` at 0, without derate,
       uncertainty, load or driver at the ports. The tree's insertion delay
       is given as the ``min_clock_tree_path`` and ``max_clock_tree_path``
       arcs of ``clk``
   * - ``menton_fsc_func_slow.sdc``, ``menton_fsc_func_fast.sdc``,
       ``menton_fsc_shift_slow.sdc``, ``menton_fsc_shift_fast.sdc``
     - Constraints of the modes ``func`` and ``shift`` for each corner, with
       the port delays as numbers (see `Clock and port timing`_)
   * - ``menton_fsc.v``
     - Netlist without taps and fill
   * - ``menton_fsc_slow.spef``, ``menton_fsc_fast.spef``
     - Parasitics extracted from the final database in each corner's
       session. The kit has one set of extraction rules, so both carry the
       same capacitance on every net; on R07 and on E06 the same 21 nets
       have more nodes in the fast file (20 of them one more, one two more)
   * - ``menton_fsc.gds``
     - Layout, with the register-file macros as empty cells


Pins
----

Command pins are on the west edge and response pins on the east edge, each
port in its own quarter of the edge with port 0 at the north end. The memory
link takes the north edge, and clock, reset and scan are on the south edge.
Signal pins are 0.024 um wide on the die edge, on M4 on the west and east
edges and on M5 on the north and south edges. Within a port the bits follow
no fixed order, so take each pin from the LEF.

The table gives the stretch of the edge that each group may take and where
its pins lie in run R07's routed layout, in um from the south-west corner of
the die. Every base layout places its pins afresh within these stretches.

.. list-table:: Signal pins (run R07)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Stretch
     - Pins
   * - ``cmd0_valid``, ``cmd0_data``, ``cmd0_ready``
     - west
     - M4
     - y 123.15 to 162.86
     - y 123.18 to 132.49
   * - ``cmd1_*``
     - west
     - M4
     - y 83.43 to 123.15
     - y 83.44 to 92.75
   * - ``cmd2_*``
     - west
     - M4
     - y 43.72 to 83.43
     - y 48.97 to 77.20
   * - ``cmd3_*``
     - west
     - M4
     - y 4.00 to 43.72
     - y 34.38 to 43.69
   * - ``rsp0_valid``, ``rsp0_data``, ``rsp0_tag``, ``rsp0_status``
     - east
     - M4
     - y 123.15 to 162.86
     - y 123.18 to 137.87
   * - ``rsp1_*``
     - east
     - M4
     - y 83.43 to 123.15
     - y 83.44 to 123.08
   * - ``rsp2_*``
     - east
     - M4
     - y 43.72 to 83.43
     - y 57.32 to 83.34
   * - ``rsp3_*``
     - east
     - M4
     - y 4.00 to 43.72
     - y 36.40 to 43.69
   * - ``mem_req_*`` (293 pins)
     - north
     - M5
     - x 4.00 to 261.41
     - x 91.12 to 156.68
   * - ``mem_fill_*`` (264 pins)
     - north
     - M5
     - x 4.00 to 261.41
     - x 81.32 to 156.01
   * - ``clk``, ``scan_en``, ``rst_n``
     - south
     - M5
     - x 126.71 to 138.71
     - x 131.72, 131.44 and 131.53
   * - ``scan_in[i]``, ``scan_out[i]``
     - south
     - M5
     - x 4.00 + 16.09 i to 20.09 + 16.09 i
     - see `Scan`_

The two revisions have the same pins. E06's abstract has every pin, supply
strap and obstruction of R07's, and differs from it only in listing the two
supply pins first. The two hand-off netlists declare the same 45 ports (1,292
bits) in the same order, each matching a pin of the abstract in name and
direction. The supply pins are described in `Power`_.


Clock and port timing
---------------------

``clk`` enters at the south edge and feeds one clock tree inside the block.
The registers see it well after the pin, and the port budgets count from
their mean clock arrival, not from the pin. The table gives the tree of run
R07 after routing, timed on its own extraction with the sign-off's 5%
derates, each arrival the mean of its early and late values.

.. list-table:: Clock arrival after the pin (run R07, routed)
   :header-rows: 1

   * - Sinks
     - Slow corner
     - Fast corner
   * - Registers (32,386), earliest to latest
     - 310.3 to 333.7 ps
     - 186.0 to 207.3 ps
   * - Registers, mean
     - 321.2 ps
     - 195.8 ps
   * - Registers, spread
     - 23.4 ps
     - 21.3 ps
   * - Port registers (1,654), largest offset from the mean
     - 10.9 ps
     - 8.7 ps
   * - Register-file clock pins (40), earliest to latest
     - 239.9 to 269.6 ps
     - 147.7 to 162.3 ps

The tree's leaf buffers were trimmed after routing: 137 of them take the
RVT or SLVT twin of their LVT cell, so that the leaves lie within about 23
ps at the slow corner (*Menton-FSC plan*, "Clocks and clock gating"). E06 keeps this
tree, cell for cell and wire for wire (the two final DEFs give each of the
5,350 nets from the ``clk`` pin through the tree's buffers, the register
files' clock buffers and the clock gates the same connections and wires).
Some of the nets that it routes again run beside the tree's wires and add to
their capacitance (on the net that the root buffer drives, from 19.8 to 20.7
fF in the hand-off extraction), so its registers see the clock a little
later. Its own report after the ECO gives a mean of 322.0 and 196.3 ps, a
spread of 24.2 and 22.0 ps, and port registers within 11.0 and 8.5 ps of the
mean, at the slow and fast corners.

The external delays of the specification are the time that your side of each
port may take, counted from the block's mean register clock arrival. The
block keeps the specification's clock uncertainty (33 ps for setup, 8 ps for
hold) and its 5% derates within its own part. You therefore clock the
registers that talk to the block at that mean arrival, so the block's
``clk`` pin must get its edge earlier than they do by the tree's insertion
delay, about 321 ps at the slow corner and 196 ps at the fast one in R07,
and 322 ps and 196 ps in E06. Every picosecond by which your registers' clock
departs from the block's mean arrival comes off the setup budget of the ports
in one direction and off the hold budget of the ports in the other. If you
clock your registers together with the block's pin instead, an input changes
about 181 ps (fast corner, R07; 182 ps in E06) before the block's registers take it,
and only your own path delay holds it.

The hand-off constraints give every port delay as a number against the clock
edge at the ``clk`` pin, one file for each mode and corner. Each is the
budget moved by the clock arrival at the register nearest the mean, as the
block's sign-off times it with its derates. Each file names that register in
its header. In run R07 its clock arrives at 296.73 ps early and 345.53 ps
late at the slow corner, and at 181.31 ps and 210.33 ps at the fast one.
E06's files name registers of their own, whose clocks arrive at 297.07 ps
and 346.90 ps, and at 182.15 ps and 210.49 ps. A ``-max`` delay moves by the
late arrival and a ``-min`` delay by the early one, added for an input and
taken off for an output. The numbers hold only
with the block's clock propagated through its tree, which the files set.

.. list-table:: Port budgets and hand-off delays in function (ps)
   :header-rows: 1

   * - Ports
     - External delay
     - Slow corner, max and min (R07)
     - Fast corner, max and min (R07)
     - Setup slack, slow corner (R07)
     - Hold slack, fast corner (R07)
   * - ``cmdN_valid``, ``cmdN_data``
     - 440
     - 785.53, 296.73
     - 650.33, 181.31
     - 74.62
     - 16.87
   * - ``cmdN_ready``
     - 440
     - 94.47, -296.73
     - 229.67, -181.31
     - 431.66
     - 52.42
   * - ``rspN_*``
     - 500
     - 154.47, -296.73
     - 289.67, -181.31
     - 274.67
     - 41.19
   * - ``mem_fill_*`` in, ``mem_req_ready``
     - 600
     - 945.53, 296.73
     - 810.33, 181.31
     - 33.34
     - 24.78
   * - ``mem_req_*`` out, ``mem_fill_ready``
     - 600
     - 254.47, -296.73
     - 389.67, -181.31
     - 225.20
     - 59.19
   * - ``rst_n``, ``scan_in``
     - 555.5 (half the period)
     - 901.03, 296.73
     - 765.83, 181.31
     - 47.52
     - 20.18
   * - ``scan_out``
     - 555.5 (half the period)
     - 209.97, -296.73
     - 345.17, -181.31
     - 327.21
     - 48.23

Apart from their headers, E06's files differ from R07's only in these
delays, by at most 1.37 ps (the ``-max`` delays at the slow corner), so take
the numbers from the files of the revision that you place.

The slacks are R07's, the worst of each group with R07's hand-off
constraints, netlist and parasitics, timed in OpenSTA (run RL4's layouts).
Setup binds at the slow corner and hold at the fast one, and the other corner
has more of each. E06's views with its own files give every group within
1.14 ps of these, the least being 32.20 ps of setup (``mem_fill_*`` in) and
17.33 ps of hold (``cmdN_valid``, ``cmdN_data``).

The two other readings of the port timing were made on R03, an earlier base
layout, and were not repeated on R07 or E06. There the block's own sign-off
constraints gave every port within 0.32 ps of the hand-off ones in the same
timer, which is the difference between the reference registers that it and
the router pick. The router's timer gave the hand-off constraints' input
setup slacks up to 4.1 ps lower. It also reads the reference of an output
delay as the clock of a capturing register (early for setup and late for
hold, less the clock path that it shares with the output register), so on the
block's own constraints it gave R03's output slacks 23.9 to 40.2 ps lower
than on the hand-off ones at the slow corner, and 13.8 to 23.0 ps lower at
the fast one. R03 met both readings.

In scan shift every port has 40% of the 10 ns period, 4,000 ps, and the
hand-off delays move by the same arrivals.


Power
-----

The block's supply pins are its M9 straps, vertical, 1.6 um wide and running
from y 1.07 to 165.79 um (the easternmost VSS strap to 165.88 um). In run
R07 there are 25 VSS straps with their centers at x = 3.08 + 10.8 k um (k =
0 to 24) and 24 VDD straps at x = 5.68 + 10.8 k um (k = 0 to 23), so each
VDD strap stands 2.6 um east of a VSS strap, with 1.0 um between them. E06's
abstract has the same straps.

Your grid joins the straps from the Pad layer through V9. Run Pad straps of
both nets across the block, and place V9 cuts wherever a Pad strap crosses an
M9 strap of its net. The abstract leaves M9 open over every strap and within
1.0 um of it, which is the kit's spacing for a wire as wide and long as the
strap, so the gap within each pair is open too. The rest of M9 over the block
is obstructed, and your grid runs no M9 there. V9 and Pad carry no
obstruction.

Below the pins, the block's grid carries the supply down to the rails. In
R07 and E06, whose supply wiring is the same, each M9 strap meets every M8
strap of its net with 14 x 14 V8 cuts (13 x 14 under the northernmost VSS
strap of M8).

.. list-table:: Block grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch for each net
   * - M9 (pins)
     - vertical
     - 1.6 um
     - 10.8 um
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
   * - M5
     - vertical
     - 0.12 um
     - 4.32 um, 2.16 um over the data macros, 0.72 um over the tag macros
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um

The block's share of the static drop is its drop from the M9 straps to the
cells, with every strap held at the supply along its whole length. Whatever
your grid loses on the way to the straps adds to it, so join every strap of
both nets, as often along its length as your grid allows. RL4's sign-off of
the base revision (R07) gave 1.86% of the supply on VDD, at the tag macro of
bank 1, and 1.76% on VSS, at the tag macro of bank 3, against the
specification's 2% for each rail. It was computed at the typical corner on
the workload's activity, at which the block drew 165.1 mW. The saturating
revision's sign-off in the same run (E06) gave 1.86% and 1.76% at
165.2 mW.


Reset
-----

``rst_n`` is synchronous and active low, and must be held low for at least
three cycles of ``clk``. It is timed as a synchronous input, with half the
period as its external delay, so drive it from a register on ``clk``. Inside,
it is retimed by two registers, in R07 and E06 the first in the south strip
and the second 92.3 um above the south edge, among the branches of the reset
tree that it drives. Every ``cmdN_ready``, ``mem_fill_ready`` and
``mem_req_valid`` goes low from the first of them, one edge before the reset
reaches the logic, so no port takes a transfer while the logic behind it is in
reset. ``cmdN_ready`` and ``mem_fill_ready`` rise within four cycles after
``rst_n`` is first sampled high, and a command offered from that first cycle
on is taken when ``cmdN_ready`` rises.

A reset drops every command in flight without a response and invalidates
every line without writing it back. The memory controller must be reset
together with the block by the same ``rst_n`` and discard every fill it still
owes and any writeback of which it has taken only the first beat, because the
block reuses request IDs after a reset.


Scan
----

Every flip-flop of the block is a scan flip-flop on one of 16 chains, from
``scan_in[i]`` to ``scan_out[i]``. The register-file macros are not on the
chains. The flip-flops are split from west to east into 16 slices of equal
count, one chain each, and each chain has its two pins in its own sixteenth
of the south edge, chain 0 at the west end.

.. list-table:: Scan chains (run R07)
   :header-rows: 1

   * - Chain
     - Flip-flops
     - ``scan_in`` at x (um)
     - ``scan_out`` at x (um)
   * - 0
     - 2,024
     - 4.04
     - 20.08
   * - 1
     - 2,024
     - 20.17
     - 36.11
   * - 2
     - 2,024
     - 36.20
     - 52.24
   * - 3
     - 2,024
     - 52.33
     - 65.87
   * - 4
     - 2,024
     - 68.36
     - 80.36
   * - 5
     - 2,024
     - 84.49
     - 95.34
   * - 6
     - 2,024
     - 100.62
     - 116.46
   * - 7
     - 2,025
     - 116.65
     - 131.63
   * - 8
     - 2,024
     - 132.78
     - 148.52
   * - 9
     - 2,024
     - 148.81
     - 162.16
   * - 10
     - 2,024
     - 164.94
     - 166.38
   * - 11
     - 2,024
     - 180.97
     - 181.64
   * - 12
     - 2,024
     - 197.10
     - 197.48
   * - 13
     - 2,024
     - 213.23
     - 213.32
   * - 14
     - 2,024
     - 229.26
     - 229.45
   * - 15
     - 2,025
     - 261.23
     - 245.39

The scan flip-flops have an inverted output only, so the data inverts at every
flip-flop of a chain, and a chain's polarity from ``scan_in`` to
``scan_out`` follows from the netlist. You shift with ``scan_en`` high and
``clk`` at 100 MHz, where a load of 2,025 cycles takes 20.25 us. While
``scan_en`` is high every clock gate passes the clock. In function
``scan_en`` must be low, and ``scan_out`` is then undefined. A shift leaves
every flip-flop, the valid bits included, in an arbitrary state, so you must
reset the block before it serves commands again.

``scan_en`` drives the scan enables and the clock gates' test enables through
a buffer tree of its own, 32,751 pins in runs R07 and E06. Both modes hold
``scan_en`` constant, so neither times a change of it. With ``scan_en`` set
free in the shift constraints and changing at the clock edge at the ``clk``
pin, its change reaches the last of those pins 945.0 ps after that edge in
R07 and 944.5 ps in E06. These are the slow corner's figures, on each
layout's own extraction of its routed stage (R07 after detailed routing, E06
final). A change one shift cycle ahead of the edge that must see it
therefore keeps more than 9 ns in hand.


Register-file timing views
--------------------------

The kit's register-file macros (``fakeregfile_128x64`` and
``fakeregfile_32x46``) have a typical timing view only, the same at every
corner. The block times them with a derate of 10%, twice that of the other
cells, but every figure that involves them stays an estimate. The following
rest on these views:

- the setup and hold of every path into and out of a macro, in the sign-off
  and in both timing views, among them the tag stage's paths from the
  macros' 218 ps clock-to-output;
- the lead of the macros' clock pins over the registers that drive their
  inputs, on which hold at their inputs relies (R07: 32.4 to 48.2 ps at the
  fast corner, 46.7 to 82.3 ps at the slow one, and E06: 32.5 to 48.1 ps and
  46.8 to 82.4 ps);
- the macros' power (2 mW for each data macro and 1 mW for each tag macro, by
  the specification) in the power and the static drop.

The port budgets do not depend on them, because every port path runs between
a pin and a register. The kit has no layout of the macros either, so the
hand-off GDS holds them as empty cells, and the chip's GDS must bring their
layouts.

The tag compare and the forwarding rely on a collision rule that both macros
must keep. When a read and a write meet at one address at one edge, the read
returns the old word, in the bits under the write mask and in the others.
The clock tree drives each macro's ``rclk`` and ``wclk`` from separate
leads, so the rule must hold with the two pins clocked apart. In run R07 the
two pins of one macro arrive at most 11.4 ps apart at the slow corner and
7.0 ps at the fast one, and all 40 register-file clock pins lie within 29.8
and 14.6 ps (`Clock and port timing`_). E06 gives 11.3 and 7.0 ps, and 29.8
and 14.5 ps.


Revisions
---------

The block ships in two revisions from one layout, with the same ports, pins
and hit latency (9 cycles for an uncontended hit). They differ only in byte
add.

.. list-table::
   :header-rows: 1

   * - Behavior
     - Base revision
     - Saturating revision
   * - Byte add whose sum exceeds 2^64 - 1
     - Wraps modulo 2^64
     - Leaves the word at all ones
   * - Response status bit 3
     - Always 0
     - Set by a byte add that saturated
   * - ``ID`` register
     - 0x4D460001
     - 0x4D460001

Choose the base revision where the engines take byte counts modulo 2^64, for
example as differences of two readings. Choose the saturating revision where
a count must never appear to fall back, and where an engine should learn from
status bit 3 that its counter has stopped. The ``ID`` register reads the same
in both, so software cannot tell them apart, and you must record which one
each instance is.

The saturating revision (run E06) is made by a metal-only ECO on the base's
routed database (run R07), which changes ``fsc_alu`` only, with the clock
tree, the macros and the pins left as they are. It may add at most 300 cells
and move at most 1% of the instances. E06 adds, removes, moves and resizes no
cell. It connects 432 of the spare cells that R07 placed for it beside the
ALUs' registers (256 ORs, 128 AO22s, 32 buffers, 8 AND3s and 8 inverters),
routes 432 new nets and changes the wiring of 846 of R07's nets, none of
them a clock net. On the layout's own extraction it has 16.5 ps of setup
slack at the slow corner, as the base has, and 6.6 ps of hold slack at the
fast one (6.5 ps in the base).
Both were signed off to the same targets in the release run RL4, whose
sign-off gave the base (R07) +27.8 ps of setup at the slow corner and
+6.2 ps of hold at the fast one, and the saturating revision (E06) +28.4 ps
and +6.2 ps, each at the path from ``mem_req_ready`` into the memory link's
grant register. The sign-off counts 1,278 nets routed again in E06, the 846
of the base and the 432 new ones, and finds the clock tree, pins, ports,
outline and base layers unchanged.

Both revisions are cut from the same base wafers. Compared layer by layer, the
GDS of R07 and E06 share the base-layer masks (all front-end layers, V0 and
M1) and the top ones (V7 to M9), and differ on M2 to M7 and V1 to V6. The
saturating revision's views are in ``build/eco/metal/handoff/``. Both
revisions share the abstract, but take every other view of an instance from
its own revision's folder.
