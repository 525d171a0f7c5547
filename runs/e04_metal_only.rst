E04 and R05: the saturating revision as a metal-only change
============================================================

Release 1.0's saturating revision (E03) moved 416 spares and added 16 cells,
so it needed base-layer masks of its own. E04 makes the same revision, from
the same ``eco/saturate.patch``, by changing wires and vias alone: every
cell, fill included, stays where the base placed it. The stage is
``make eco-metal``:

- ``scripts/eco_saturate.py --metal-only`` writes the edit list from the
  base's routed netlist and DEF. Every cell is a spare in its place: an
  inverter gives ``t_byte_q`` from its register's inverted output, an AND3
  with two inputs on ``add_carry`` gives the flag, a second AND3 the refill
  choice and a second inverter its complement, and each OR, AO22 and buffer
  is the free spare nearest to the registers that it serves.
- ``flow/eco_metal.tcl`` reads the base's DEF, connects the spares, takes
  away the wires of the 1,024 nets whose pins change, and routes them. The
  clock nets are held as special wiring for the session, since the router
  otherwise moves any wire in its way, clock trunks included. Each further
  call of the router routes the nets that the last call's violations name
  anew.
- ``scripts/splice_def.py`` writes the revision's DEF: the base's DEF with
  the entries of the nets that the route changed, and the new nets. It
  fails unless everything ahead of the nets, the components and pins among
  them, is the base's line for line.
- ``flow/eco_metal_report.tcl`` makes the database, times it at both
  corners on extracted wires, and writes the netlist and the summary with
  the spares used by kind and ALU, the nets routed again and the changed
  layers. ``make mask-diff`` compares the two revisions' GDS layer by
  layer.

Trials on release 1.0's base (R04c)
-----------------------------------

R04c keeps each ALU's 132 spares on one grid of 16 by 9 at the centroid of
its forwarding registers, about 16 by 5 um. All four trials connect the same
432 spares; they differ in what the route may move.

.. list-table::
   :header-rows: 1

   * - Trial
     - What the route may move
     - Router violations left
     - Nets of the base routed again
     - Setup, slow corner (ps)
   * - E04a
     - the changed nets, and in further calls the held nets that the
       violations name
     - 105 after six calls (4,146 after the first)
     - 3,103 (2,079 freed from the held wiring)
     - not timed
   * - E04b
     - every net but the 3,407 clock nets
     - 0 after two calls (20 minutes)
     - 4,226
     - -273.2 (into ``t_refill_q``), -92.2 into ``fwd_word_q``
   * - E04c
     - as E04b, with timing, the changed nets routed first by the router's
       own option for that (not kept)
     - 1 after six calls (42 minutes), a short between two moved nets
     - 3,819
     - not timed (the short stops the extraction)
   * - E04d
     - as E04c, each call of the router stopped after 8 minutes
     - 0 after four calls (29 minutes)
     - 3,915
     - -281.7 (into ``t_refill_q``), -176.2 into ``fwd_word_q``

E04b's worst path shows the cause::

    _141116_/Y (XNOR2x2)          add_carry          1141.43
    eco_spare_1_117/Y (AND3x1)    22.80 fF  113.52   1254.95   the refill choice
    eco_spare_1_108/Y (BUFx4)     34.82 fF   97.60   1352.54
    eco_spare_1_72/Y (AO22x1)     31.02 fF  244.51   1597.05
    u_bank_1.u_alu.t_refill_q[0]/D                    1660.37   slack -273.18

The choice's net runs 106 um and the AO22's output 149 um between cells a
few microns apart. The global route, which counts the base's wires, gave
the grid's gcells no free track (``capacity:0`` in its congestion report),
so every one of the 432 new nets, and the base's nets that now reach the
grid, was led out of it and back. Routing them first (E04c, E04d) left the
detours as they were: the choice's net grew to 130 um. E04d's time limit
also makes a route depend on the machine's speed, so neither option was
kept. In E03 the same nets were
0.9 um (result ORs) and 2.2 um (refill AO22s) on average, because E03 moved
each spare beside its register.

The spares in place cannot make the revision's timing, so the base's spare
positions change, for that reason alone: run R05 places each spare beside
the cells that the revision joins it to. The spare mix is unchanged.

The new base, R05
-----------------

R05 is R04c's flow with the spares placed by kind (commit 9e09588), built
in ``build/r05`` on 6 threads from the same synthesis settings. Each ALU's
64 ORs and 32 AO22s now stand beside their registers, its eight buffers
amid their groups, and the other 28 spares on a grid at ``t_byte_q``; a tie
cell serves up to eight spares of one kind, 80 in all (R04c: 68).

.. list-table:: Routed base, flow's extraction, slow corner unless marked
   :header-rows: 1

   * - Figure
     - R04c
     - R05
   * - Setup WNS (ps)
     - +10.0 on the kept nets' budgets
     - +12.3 on the kept nets' budgets
   * - Hold WNS, fast corner (ps)
     - +7.4
     - +7.5
   * - Forwarding loop (ps)
     - +151.8
     - +192.3
   * - Pending-miss loop (ps)
     - +157.1
     - +174.3
   * - Stamp paths (ps)
     - +147.1
     - +152.2
   * - Hold buffers
     - 7,284
     - 6,664
   * - Cells in the final netlist
     - 108,608
     - 109,643
   * - Registers' clock spread, slow and fast (ps)
     - 31.3, 24.6
     - 28.9, 27.0
   * - Router violations
     - 0
     - 0

The revision on R05
-------------------

.. list-table:: E04 on R05, slow corner unless marked
   :header-rows: 1

   * - Figure
     - E03 on R04c (full layers)
     - E04 on R05 (metal only)
   * - Cells added, removed, moved, resized
     - 16, 0, 416, 0
     - 0, 0, 0, 0
   * - Spares used (of 528)
     - 416
     - 432: 256 ORs, 128 AO22s, 32 buffers, 8 AND3s, 8 inverters
   * - Nets whose pins changed, new nets
     - 1,012 routed again
     - 1,032, 432
   * - Nets of the base whose wiring changed
     - 1,941 (clock nets among them: 32)
     - 1,462 (clock nets: none); the sign-off's ``nets_rerouted`` is 1,894
       with the new nets
   * - Router calls and violations
     - 1 call, 0
     - 1 call, 0 (66 s)
   * - Setup WNS (ps)
     - +46.4
     - +39.7
   * - Hold WNS, fast corner (ps)
     - +7.5
     - +7.3
   * - Into ``fwd_word_q`` (ps)
     - +108.3
     - +40.7
   * - Into ``t_refill_q`` (ps)
     - +102.6
     - +77.7
   * - Pending-miss loop (ps)
     - +157.1
     - +174.3
   * - Masks that differ from the base
     - 25 of 42 GDS layers, front end included
     - 12 of 42: M2 to M7 and V1 to V6

The four tie cells that held the overflow registers low stay in place and
keep their own nets, now without a load: the sign-off's frozen check counts a
cell with no net at all as removed (``cells_removed`` was 4 in the first
try). E04's worst path into ``fwd_word_q`` is the flag::

    _131893_/Y (XNOR2x2)          add_carry           1157.86
    eco_spare_3_116/Y (AND3x1)    14.36 fF   89.18    1247.05   the flag
    eco_spare_3_104/Y (BUFx4)     24.57 fF   73.16    1320.21
    eco_spare_3_18/Y (OR2x2)       1.06 fF   33.70    1353.90
    u_bank_3.u_alu.fwd_word_q[14]/D                   1354.04   slack +40.84

The flag's AND3 stands on the grid at ``t_byte_q`` and its net reaches the
four buffers amid the result bits over 67 to 73 um; E03's AND2 stood at the
centroid of its loads. The loop keeps 40.7 ps, less than E03's 108.3 ps but
above the sign-off's zero. The other nets are short: 0.7 um (ORs to their
registers) and 1.4 um (AO22s) on average.

Checks run on E04 in ``build/e05``: the sign-off command's ``--only
frozen,goals,structure`` passed frozen (6 of 6: ``base_layers``,
``clock_tree``, ``pins``, ``pin_order``, ``ports``, ``outline``, with no
exception) and structure, and the four cell goals at 0; the goals that need
the bench and the die area were left to the whole run. The equivalence
checker proved the revision's netlist equal to the patched RTL in 47 s
(``make eco-equivalence``). ``make mask-diff`` found every cell placement
and definition equal, and 30 of 42 GDS layers the same. The whole sign-off
of both revisions is the release run RL2.
