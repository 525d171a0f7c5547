P01: first placement on the designed floorplan
==============================================

The first release's RTL (commit e4af3f3, ``UQ_DEPTH`` 4) was synthesized and
placed with ``make place`` on 6 threads: floorplan from the scan-mapped area,
macros placed from the bank index, pins by edge, grid to M9, taps, scan swap,
timing-driven global placement, 16 chains stitched by location, detailed
placement with a setup repair. The whole flow took about 4 minutes. Timing is
at the slow corner with ideal clocks, placement parasitics, scan flip-flops,
clock gates, the 5% and 10% derates and 33 ps of uncertainty, so the figures
are estimates. The SRAM timing rests on a typical-only model.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 265.14 x 166.32 um, 262.98 x 164.16 um (1.60:1)
   * - Starting utilization
     - 52%, on the scan-mapped netlist
   * - Utilization after placement
     - 54.4% (94,227 cells, 18,361 um2; macros 4,903 um2)
   * - Setup WNS, TNS
     - +60.7 ps, 0
   * - Forwarding loop (``fwd_word_q``), worst bank
     - +60.7 ps (bank 1); banks 0 to 3: 76.9, 60.7, 70.1, 82.9
   * - Pending-miss loop (``entry_line_q``, ``entry_valid_q``)
     - +166.9 ps (bank 2); banks 0 to 3: 210.2, 216.2, 166.9, 241.9
   * - Density, 10 um bins
     - highest 72%, none over 85%
   * - Trial global route
     - no overflow, 21% of the M2 to M7 tracks in use, 2.7% of the die above
       what detailed routing can fill
   * - Static drop (placement estimate, default activity)
     - VDD 0.95%, VSS 0.98%
   * - Scan
     - 16 chains of 2,030 flip-flops, ``scan_en`` tree of 1,040 buffers

The worst path is the forwarding loop of bank 1, from the select register
``t_forward_q`` through 80 ps of buffering to the forward multiplexer and
the 64-bit adder (full-adder cells) into ``fwd_word_q[56]``. It is logic,
not wire. The placement meets the issue's bound of -55 ps with room, but the
forwarding loop holds 61 ps against the 100 ps that the saturating revision
needs (run E01). That reserve is open.

The placer keeps 74% and 77% of banks 0 and 2's registers in their own
columns, but only 34% of bank 1's and 4% of bank 3's. The response buffers
(9,336 flip-flops) do not fit the 14 um east strip and take the east half of
the die, which pushes bank 3's queues west. The plan's east strip was sized
for the plan's 4 response credits a port and bank, and the RTL has 7.

.. figure:: pictures/p01_placement.png

   Placed layout, P01.

.. figure:: pictures/p01_density.png

   Placement density in 10 um bins, P01 (SRAMs drawn as full bins).

Not checked in this run: hold, the shift mode, the clock tree and anything
after detailed placement.
