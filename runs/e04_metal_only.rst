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
