S01: first synthesis and the update-queue depth
===============================================

The first synthesis of the full RTL (all four banks, 20 SRAM macros) ran at
commit 5c7c4d1 with ``UQ_DEPTH`` at the plan's 8, then at 4, 12 and 16 by
parameter, at the slow corner with LVT, RVT and SLVT cells and the functional
constraints. Each run took about 40 s on 8 threads.

.. list-table:: Cell counts by update-queue depth
   :header-rows: 1

   * - ``UQ_DEPTH``
     - Cells
     - Flip-flops
     - Clock gates
     - Logic and inverters
     - Area (um2, macros included)
     - Estimated slack (ps)
   * - 4
     - 85,964
     - 32,478
     - 365
     - 52,874
     - 19,937
     - +42
   * - 8
     - 99,836
     - 41,502
     - 493
     - 57,507
     - 23,277
     - +17
   * - 12
     - 113,898
     - 50,526
     - 621
     - 62,213
     - 26,626
     - +43
   * - 16
     - 127,531
     - 59,486
     - 749
     - 66,744
     - 29,927
     - +8

Each step of depth adds about 3,450 cells, so no accepted depth comes near
the planned 50,000 cells. The value nearest it is 4, which the RTL now uses.
The planned size is corrected to about 86,000 cells and 32,500 flip-flops,
under the specification's ceiling of 100,000 cells. No function was cut and
nothing was added to reach a size.

The plan's count of 27,000 flip-flops left out three groups that the RTL
needs:

- the response buffers, seven entries for each port and bank (9,336
  flip-flops in ``u_rsp``), because a response credit comes back seven
  cycles after it is taken and four credits held one port to 514 M commands
  a second on the workload;
- each bank's one-line fill buffer and writeback line (about 1,000 flip-flops
  a bank);
- the X2 input buffers and the pipeline registers of the meter split.

At depth 8 the inverters (12,774, 13% of the cells) come from flip-flops with
an inverted output only, which every scan flip-flop of the kit has. A trial
without the same-polarity setting was only 2% smaller.

The slack is the synthesis tool's estimate of the layout, with 100 ps kept
on the forwarding loop and the refill path for the saturating revision, and
5% extra late derate. Its raw path report, with ideal clocks and unbuffered
high-fanout nets, reads -1,512 ps and is not a useful figure. The synthesized
netlist was proved equal to the RTL (43 s), and a netlist with one NAND2
changed to AND2 was shown unequal.

The floorplan is derived again from the netlist at depth 4, since the plan's
outline of 228 x 143 um rested on the 27,000 flip-flops.
