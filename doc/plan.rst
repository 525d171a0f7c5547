Menton-FSC plan
===============

Menton-FSC is the flow-state cache of the router's network processor. The
processor carries eight of them, one for each 800 Gb/s of ports. Four packet
engines send read-modify-write commands on flow state (counters, token-bucket
meters and table words), and the block serves them from four banks of SRAM. It
fetches missing 64-byte lines from the memory controller and writes dirty ones
back over a 256-bit link. The block is built flat in ASAP7 at 900 MHz, with
about 50,000 standard cells (estimate) and 20 SRAM macros.

This plan is the specification of the block's inside, with its floorplan and
clocking. What you can see at the ports and in the configuration registers is
given in the *Menton-FSC interface*, which is binding. This plan refers to
its sections and does not repeat its tables.

The packet pipeline sets the rate. At minimum-size packets, 800 Gb/s is
1.19 G packets a second, and three state updates a packet spread over four
banks need 893 M commands a second from each bank. At 900 MHz a bank must
therefore serve one command a cycle and may lose at most 1 - 893/900 = 0.78%
of its cycles. A command that misses passes the bank pipeline twice, so
the sustained workload's miss rate must stay well below that figure.

A bank holds 64 lines of 64 bytes in two ways of 32 sets, 4 KB in all. Its
data sits in four 128 x 64 two-port SRAMs and its tags in one 32 x 46 two-port
SRAM. The names ``menton_fsc`` (level and top module), ``clk``, ``rst_n``,
``func`` and ``shift`` are fixed because the sign-off limits use them.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Copies
     - Place
     - Function
   * - ``fsc_cmd_port``
     - 4
     - west strip
     - Two-entry skid buffer, registered ready, bank hash
   * - ``fsc_xbar``
     - 1
     - west strip
     - Round-robin grant and 96-bit multiplexer for each bank, X2 credits
   * - ``fsc_bank``
     - 4
     - bank column
     - Bank pipeline from X2 to W, holding the five units below
   * - ``fsc_tag``
     - 4
     - band
     - Tag SRAM, valid, dirty and LRU flip-flops, tag compare
   * - ``fsc_pmt``
     - 4
     - band
     - Pending-miss table of 8 entries
   * - ``fsc_update_queue``
     - 4
     - flanks and below
     - One queue of ``UQ_DEPTH`` commands for each table entry
   * - ``fsc_alu``
     - 4
     - band
     - Update ALU, forwarding, the meter's work in T and E
   * - ``fsc_data``
     - 4
     - channel
     - Four data SRAMs, fill writes, victim reads
   * - ``fsc_rsp``
     - 1
     - east strip
     - Landing registers, response buffers, merge and output registers
   * - ``fsc_mem_link``
     - 1
     - north strip
     - Request arbiter, fill broadcast
   * - ``fsc_config``
     - 1
     - east strip
     - Configuration registers and statistics counters
   * - ``fsc_sram_128x64``, ``fsc_sram_32x46``, ``fsc_clock_gate``
     -
     -
     - Wrappers for the two SRAM macros and the clock-gate cell


Commands inside the block
-------------------------

The *Menton-FSC interface* gives the result of each opcode
("Commands"), the status bits ("Responses") and the registers
("Configuration registers"). The table below gives where each opcode's work
is done. Byte add wraps in this revision. Its saturating form is described
in `Saturating revision`_.

.. list-table::
   :header-rows: 1

   * - Code
     - Opcode
     - Work in T
     - Work in E
     - Line
   * - 0
     - read
     - word select, bypass
     - word passed through
     - not written, stays clean
   * - 1
     - add
     - word select, bypass, sign extension
     - 64-bit add
     - written, dirty
   * - 2
     - byte add
     - word select, bypass, zero extension
     - 64-bit add, wrapping
     - written, dirty
   * - 3
     - meter
     - elapsed time, refill, burst terms
     - three-input add, burst comparison, conditional subtract, stamp add
     - written, dirty
   * - 4
     - masked write
     - byte mask expanded from operand bits 39 to 32
     - byte merge
     - written, dirty
   * - 5
     - configuration
     - none
     - none
     - no lookup, no change
   * - 6, 7
     - unknown
     - none
     - none
     - no lookup, no change

Configuration commands from any port and unknown opcodes pass through their
bank without a lookup and allocate nothing. They take a slot in the pipeline
and answer at the hit latency. An error (an unknown opcode, or configuration on
ports 1 to 3) leaves the bank with status 4'b0100 and data zero. A
configuration command from port 0 leaves the bank with ``bank_rsp_config`` set,
its operand bits 40 to 0 in the response data and status zero. When that
response is loaded into port 0's output register, ``fsc_config`` reads the
addressed register (the value before the write), ``fsc_rsp`` returns it in the
low 32 bits of the data, and the write takes effect at the same edge. An
unknown register address gives an error response instead.

The banks report statistics as registered one-cycle pulses (``stat_hit``,
``stat_miss``, ``stat_fill`` and ``stat_writeback``), and ``fsc_rsp`` reports
an error as each error response leaves an output register. These pulses
reach the counters a few cycles after the event, which is why the interface
allows a counter read in traffic to miss the events of the last eight cycles.


Hit pipeline
------------

A command taken at edge 0 that hits, and meets no replay or held cycle in its
bank and no other response at its port, is sampled by its engine at edge 9 in both
revisions. Edges are counted as in the interface ("Timing at the ports").

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Register
     - Place
     - Work in the cycle that ends at this edge
   * - 0
     - accept
     - skid buffer of ``fsc_cmd_port``
     - west strip
     - Command taken, bank computed from the line address
   * - 1
     - X1
     - ``fsc_xbar`` output, one for each bank
     - west strip
     - Round-robin grant among the port heads that target the bank, 96-bit
       multiplexer
   * - 2
     - X2
     - bank input buffer, 4 entries (``X2_DEPTH``)
     - band
     - Transport from the west strip along the corridor
   * - 3
     - A
     - SRAM inputs, A register
     - channel and band
     - Admission, set and entry addresses, tag SRAM and the two data SRAMs
       of the word's parity sample
   * - 4
     - T
     - T register
     - band
     - Tag compare, valid, dirty and LRU flip-flops, pending-miss match and
       allocation, way select, forward select, bypass of results two and
       three ahead, the meter's T work
   * - 5
     - E
     - ``fwd_word_q``
     - band
     - Forward multiplexer, update ALU, result select
   * - 6
     - W
     - SRAM write, response register
     - channel and band
     - Result written to the data SRAM, response formed
   * - 7
     - R
     - landing register of ``fsc_rsp``
     - east strip
     - Transport to the east strip along the corridor
   * - 8
     - O
     - output register
     - east strip
     - Merge for each port, output register loaded
   * - 9
     -
     -
     - engine
     - ``rspN_valid`` sampled high

Stages X2 and R do nothing but move data. They give the west-to-east wires a
whole cycle each, so that bank position has no effect on the stage timing.
The X1 register sends a command only while it holds a credit for the bank's
X2 buffer, and the bank returns ``x2_credit`` as a registered pulse when a
command leaves X2 for A. No combinational path joins the west strip and a
bank.


Bank organization
-----------------

You find the bank, set and tag of a line address in the interface ("Banks,
sets and tags"). ``fsc_cmd_port`` computes the bank once, on acceptance, and
stores it with the command. Inside the bank the set is ``L[6:2]`` and the tag
is ``L[27:7]``. The bank's index and the tag give back ``L[1:0]`` through the
same fold, so a victim's address is rebuilt from its tag without storing it.

Data SRAM ``m`` (instance ``u_sram_m`` in ``fsc_data``, m = 0 to 3) holds way
``m / 2`` and the words whose index has the parity of ``m``. Word ``i`` of a
line in set ``s`` is at entry ``s * 4 + i / 2``. A command therefore reads
one SRAM of each way in A (the two of its word's parity) and writes one SRAM
in W. A fill writes the two SRAMs of its way and a victim is read from the
same two.

.. list-table:: Tag SRAM entry (address = set)
   :header-rows: 1

   * - Bits
     - Content
   * - 20 to 0
     - Tag of way 0
   * - 22 to 21
     - Zero
   * - 43 to 23
     - Tag of way 1
   * - 45 to 44
     - Zero

A tag is written only when a fill completes, with the write mask selecting
its way. The valid and dirty bits (64 each) and the LRU bits (one a set) are
flip-flops in ``fsc_tag``, read and written in T. An eviction, a fill or a
first write is thus seen by the very next command. The tag SRAM is read at
the A edge and returns the old entry when a write falls on that edge. T
therefore takes the tag of its set from a bypass when a fill wrote it at
either of the last two edges.

Fill writes and victim reads use SRAM ports that the hit pipeline leaves
free in that cycle, so they normally cost no bubbles. A command in A leaves
the read ports of the other parity free, and W leaves three of the four write
ports free. Error and configuration commands and idle cycles leave all ports
free. A stream of hits to one word parity would still keep that parity's read
ports busy for as long as it lasts, and writes to one way and parity its write
port. So when a victim read or fill write is waiting and for 16 cycles in a
row none of them has found a free port, the bank holds admission from X2 and
replay for one cycle. The count is one for the bank, so a fill write that
progresses also restarts a waiting victim read's count. The held cycle
frees every read port at once and every write port three edges later, when
its bubble reaches W. The counter then starts again, so a starved victim read
costs at most four such cycles, and so does a fill. In the
workload the counter never reaches its limit (each parity is busy about half
the cycles), so the held cycles are outside the miss-rate budget.


One-cycle loops
---------------

Wire delay grows relative to gate delay as processes shrink, so the distance
that one cycle can reach is limited, and a dependent loop that must close in
one cycle has to stay physically small (*Clock Rate versus IPC: The End of the
Road for Conventional Microarchitectures*, sections 2 and 5). Two loops in
this block are fixed at one cycle by the interface. Both are kept in the band
of their bank column, within about 40 um, and each run record gives the worst
slack of both.

.. list-table::
   :header-rows: 1

   * - Loop
     - Starts and ends at
     - Path
     - Why one cycle
   * - Forwarding
     - ``fwd_word_q`` in ``fsc_alu``
     - Forward multiplexer, 64-bit add (or meter, merge), result select
     - A command to the word of the command one ahead uses that result on
       the next cycle at the fixed hit latency
   * - Pending-miss table
     - ``entry_line_q`` and ``entry_valid_q`` in ``fsc_pmt``
     - Match of the line against 8 entries, tag compare, allocation of a free
       entry
     - Back-to-back misses to one line merge into one entry

Forwarding
  T compares the command's line and word with those of the command one ahead in
  its bank and registers the select. In E the forward multiplexer then takes
  ``fwd_word_q`` instead of the operand word. Results two and three ahead are
  already registered (``fwd_word_q`` and the W copy of the result) and are
  bypassed into T's operand register, off the loop. A result four ahead has
  been written to the SRAM before the read. The SRAM returns the old word when
  a read meets a write at one edge, which is why the result three ahead needs
  the bypass.

Pending-miss table
  T matches the line against the eight entries, including the one allocated
  at the edge that just passed. A match wins over a tag hit, so that a command
  never overtakes queued updates to its line. When both ways miss and no
  entry matches, T allocates a free entry and writes ``entry_line_q`` and
  ``entry_valid_q`` at the next edge, where the command behind it already
  sees them.

The meter's work is split so that its part of the forwarding loop is no
deeper than the 64-bit add. T works only from registers. For a forwarded word
it takes the time stamp that the command in E will leave, as that command will
write it.

.. list-table:: Meter split
   :header-rows: 1

   * - Stage
     - Work
   * - T
     - Stamp of the word: from the SRAM or a bypass, or when forwarded, the
       stamp that the command in E will leave (the unchanged stamp for a
       read, the merged low half for a masked write, the low half of the sum
       for an add or byte add, and the new stamp for a meter). T forms both
       sums with one 32-bit adder on E's input registers
   * - T
     - ``elapsed = now - stamp``, ``refill = elapsed >> shift`` into
       ``t_refill_q``, and the two results for a capped count (``burst >=
       length`` and ``burst - length``)
   * - E
     - In parallel from the token count: ``tokens + refill``, the three-input
       ``tokens + refill - length``, and the comparison of ``tokens +
       refill`` with the burst. Beside them, the new stamp (the old stamp
       plus ``t_refill_q << shift``) in the stamp adder
   * - E
     - Select of the new count and verdict

The new stamp keeps the cycles that have not yet made a whole token, as the
meter's formula in the interface ("Commands") requires. It is formed from
``t_refill_q`` and not from ``now`` so that the saturating revision's
correction of ``t_refill_q`` also corrects the stamp, and in the adder of an
add's stamp, so that a meter adds no adder to the paths from E into
``t_refill_q``. A
command right behind a meter on the same word takes the new stamp through the
forwarding path.

``now`` is a 32-bit cycle counter in each bank, all four equal, reset so that
the interface's definition holds (``now = k - 5 - k0`` for a response at edge
``k``).


Misses, fills and writebacks
----------------------------

Each bank has a pending-miss table of 8 entries. An entry holds its line,
its way, its state and a queue of up to ``UQ_DEPTH`` commands. The command
that allocates the entry is the first in its queue, and later commands to the
line join behind it. A queued command holds about 70 bits (opcode, tag, word,
operand and port). The entry's ID on the link is ``{bank, entry}``.

.. list-table:: Entry states
   :header-rows: 1

   * - State
     - Meaning
     - Leaves when
   * - free
     -
     - T allocates it on a miss
   * - waiting
     - Both ways of the set are held by other entries
     - A way of the set is freed (waiting entries take a free way ahead of a
       new miss)
   * - requested
     - The way is taken, the writeback (if any) and the fill request are
       queued
     - The fill request leaves on the link
   * - outstanding
     - The fill request has left
     - The fill's data and tag are written
   * - filled
     - The queue replays
     - The queue is empty, and the entry is freed

``UQ_DEPTH`` is the sizing parameter of the block: planned 8, accepted 4 to
16. It is 4, the accepted value whose cell count came nearest 50,000 at the
first synthesis (S01), set before the first RTL release. At 4, the queues
hold 4 x 8 x 4 x 70 = 8,960 flip-flops.

Allocation
  On a miss, T takes the LRU way if no entry holds it, otherwise the other way
  if no entry holds it, otherwise the entry waits. Taking a way clears its
  valid bit in T. If the victim is dirty, or a command in E or W, or a replay
  in A or T, is still writing it, the bank queues a writeback of the victim,
  and in both cases it then queues the fill request.

Writebacks
  The victim's words are read into the bank's one-line writeback buffer once
  the writes in flight to that way have landed, using free read ports. Its two
  beats are offered only when the whole line is in the buffer, so that they
  can leave back to back. A bank's requests leave in the order they were
  queued, so a later miss to the evicted line is requested after its
  writeback.

Fills
  The fill's two beats enter the bank's one-line fill buffer. The bank writes
  the line into its way's two SRAMs in cycles when their write ports are
  free, then writes the tag, sets the valid bit, clears the dirty bit and
  marks the entry filled. The fill buffer is free again after its last data
  write. A command that reaches T before the tag is written still matches the
  entry and joins its queue.

Replay
  A filled entry replays its queue into A one command a cycle, ahead of the
  commands waiting in X2. A replayed command skips the table match and
  updates the filled way. Its response has status bit 0 low. Commands that
  match the entry while it replays join the end of its queue, so the line's
  order holds. The entry is freed when its queue is empty and its last
  replay has left T, where that replay sets the dirty bit. A waiting entry of
  the set takes the freed way at that edge, ahead of any new miss, and queues
  a writeback if the line is dirty. Freeing the entry one cycle earlier,
  with the last replay still in T, would hand over a way whose dirty bit is
  not yet set, and the replayed update would be lost under the next fill.

Replay turns
  One entry replays at a time, in turns. A turn ends when the entry is
  freed, or when another entry of the bank is filled and the entry has made
  eight replays since its turn began. An entry whose turn ends keeps its
  line, way and queue, which goes on taking commands, and replays again at
  its next turn. The turn passes once the entry's last replay has left T, to
  the next filled entry in entry order after the one that replayed last,
  wrapping from entry 7 to entry 0, and a replay that starts with no entry
  replaying is chosen the same way. A filled entry therefore waits for at
  most seven turns of at most eight replays each. New commands may issue
  between a turn's replays whenever the line's queue runs empty, and join it
  again, so a turn takes from 8 to about 35 cycles. Without the limit, a
  line whose queue takes commands as fast as it replays holds the turn for
  as long as its stream lasts, and the bank's other filled misses are never
  answered.

Admission replaces any stall in T. T never holds a command, because the
replay that would free it also needs A and T. A command leaves X2 for A only
in a cycle where no replay issues and admission is not held for a fill write
or victim read, and only if all of the following hold (a
lookup command is one with opcode 0 to 4):

.. list-table:: Admission from X2 to A
   :header-rows: 1

   * - Resource
     - Condition
     - Returned
   * - Table entry
     - For a lookup command, a free entry remains after counting one for each
       lookup command in A and T
     - When an entry is freed
   * - Queue slot
     - For a lookup command, its line's queue keeps a free slot after
       counting the commands in A and T to the same line (a line not yet
       pending counts as an empty queue)
     - When a queued command replays
   * - Response credit
     - Its port holds a credit of this bank (``RSP_CREDITS``, 7 for each port
       and bank, matching the buffer of ``fsc_rsp``)
     - When the response leaves its port's output register (``rsp_credit``)

A command that misses returns its response credit in T, and a replay takes
another one before it issues. The response buffers of ``fsc_rsp`` hold 7
entries for each port and bank, so a burst of replays from four banks to one
port is absorbed and drains at one a cycle. The response ports have no ready
signal, so a response cannot wait for space, and the credit guarantees it an
entry.

Fill writes and victim reads wait for free SRAM ports. While hits write one
way and parity in each cycle, a fill to that way waits, and because
``mem_fill_ready`` needs all four fill buffers free, the other banks' fills
wait with it. The held cycle bounds the wait: after 16 cycles without
progress the bank admits nothing for a cycle, and the waiting write reaches
its port within 20 cycles of its last progress. Only the four writes of one
parity can starve so, which bounds a fill's writes at about 85 cycles after
its last beat.

The decisions that the protocol models needed, and their counterexamples,
are kept with the models. Each counterexample becomes a case of the findings
run (see `Verification`_).


Memory link inside the block
----------------------------

The link's messages and the controller's obligations are given in the
interface ("Memory link"). Inside the block, each bank offers one request at
a time from a registered request port (valid, write, last, ID, address and
256 bits of data) and holds it until the link takes it. ``fsc_mem_link``
chooses among the banks round-robin and stays on a bank from the first beat of
a writeback to its last. The chosen beat goes into the ``mem_req_`` output
registers under the north pins.

A fill beat is registered at the ``mem_fill_`` pins, then registered again
into a broadcast that runs along the north strip to all four columns. Bank
``b`` takes the beats whose ID bits 4 to 3 equal ``b`` into its fill
buffer, which sits above its SRAM group. Each bank reports a free fill buffer
with a registered ``bank_fill_ready``. ``mem_fill_ready`` is high only while
all four report free. It stays high from a fill's first beat to its last, and
after each last beat it stays low until all four banks have reported free in
a cycle after that beat reached them.


Reset
-----

The block has one clock domain, so a reset always resets all of it. Its
visible effects are given in the interface ("Reset"). ``rst_n`` is retimed by
two registers, ``reset_sync_q[0]`` and ``reset_sync_q[1]``. The second
drives the synchronous reset of the logic through a buffer tree. The
registers of all ``cmdN_ready``, ``mem_fill_ready`` and ``mem_req_valid``
sample ``rst_n`` itself, so they fall at the same edge as the first retiming
register, one edge before the reset reaches the logic, which then holds them
low. The first retiming register also stops the response merge. No port
therefore takes a transfer while the logic behind it is in reset. After
``rst_n`` is first sampled high, the ready outputs rise within the four cycles
that the interface allows, and the first transfer falls on an edge where the
logic is out of reset.

In run RL4's layout (R07), ``reset_sync_q[0]`` is placed in the south
strip at x = 210.0 um, y = 1.1 um, and ``reset_sync_q[1]`` at x = 144.6 um,
y = 91.3 um, inside the column of bank 2 (core coordinates; the final DEF
gives 145.7, 92.3 um from the die origin). The second register's only load
is the root buffer of the reset tree, whose branches reach every bank
column and the strips. No placement region holds the retiming registers, so
global placement, which shortens wires, puts that register and its buffer
among the branches, and the later steps leave them there. The second
register is therefore not in the south strip that this section first gave
for both. Timed on R07's routed database with its own extraction and the
``func`` constraints (``make reset-paths`` on C02's build, which RL4 rebuilt), the paths from
the ``rst_n`` pin keep 48.9 ps of setup slack at the slow corner (to
``head_valid_q`` of the memory link) and 24.5 ps of hold slack at the fast
corner (to ``reset_sync_q[0]``); from ``reset_sync_q[0]`` 135.1 and 20.3 ps,
and from ``reset_sync_q[1]`` 134.4 and 34.1 ps.

A reset clears the valid, dirty and LRU bits, the table entries and queue
pointers, the request and fill state, the response buffers and the cycle
counters, and returns the X2 and response credits to their full counts and the
configuration registers to their reset values. The SRAM contents stay but
cannot be read, because all lines are invalid. Only control registers take
the reset, and data registers need none. Every clock gate's enable includes
the reset (``enable = load | ~rst_n_core``), so that reset reaches the
registers behind a closed gate.


Clocks and clock gating
-----------------------

``clk`` runs at 1.111 ns in ``func`` and at 10 ns in ``shift``. It enters at
the south edge and feeds one clock tree. No multicycle or false path is
planned inside ``clk``. In ``func`` the constraints hold ``scan_en`` at 0.

Clock gates are instantiated through ``fsc_clock_gate``, one for each queue
slot (4 x 8 x ``UQ_DEPTH``, 128 at the depth of 4) and one for each wide
register group with a natural load enable (X2 entries, fill and writeback
buffers, response buffer entries, configuration registers): 365 gates in
the synthesized netlist (S01). Their test enable is ``scan_en``, so that all gates pass
the clock in scan shift.

The SRAMs' ``rclk`` and ``wclk`` pins (40 in all) are hung on the register
tree at points about 40 ps earlier than the leaves of the registers that
drive their inputs. The reason is hold at the fast corner, which the
following figures show. They rest on the SRAM's abstract model, whose
timing is the same at every corner, so they are estimates.

.. list-table:: Hold at the SRAM inputs, fast corner
   :header-rows: 1

   * - Term
     - Balanced clocks
     - SRAM clock 40 ps early
   * - Launching scan flop, clock to output (library, light load)
     - 34 ps
     - 34 ps
   * - SRAM hold time
     - 50 ps
     - 50 ps
   * - Hold uncertainty
     - 8 ps
     - 8 ps
   * - Capture clock earlier than launch
     - 0 ps
     - 40 ps
   * - Slack before wire and derate
     - -24 ps
     - +16 ps

With balanced clocks, each of the 2,720 SRAM data, address and enable
inputs would need 2 to 5 hold buffers (5,400 to 13,600 cells). With the
early clock, the paths into the SRAMs (stages A and W) lose 40 ps of setup,
which they can afford (more than 400 ps of slack, estimate). The paths out of
the SRAMs (stage T) gain 40 ps, which the T budget below does not count. The
SRAM's 218 ps clock-to-output leaves ample hold margin on its outputs.

The insertion delay after routing is 321 ps at the slow corner and 196 ps
at the fast one (R07). The port registers are on balanced branches, because the port
budgets are measured against the mean clock arrival at those registers.

The registers' clock spread, the latest less the earliest clock arrival over
the flip-flops' clock pins after routing (the SRAM clock pins aside), is
planned at no more than 30 ps at the slow corner. The specification sets no
limit on it. The plan sets one because a path between two registers can lose
the whole spread from its setup or its hold budget, and the hold buffers grow
with it.

The tree builder balances the leaves on estimated wires, and the routed
wires move them apart. After the detailed route the flow therefore trims the
leaves on the extracted wires, ahead of the hold repair: each leaf buffer
whose registers' mean arrival at the slow corner lies outside the 22 ps
window that holds the most leaves takes its RVT twin (later) or its SLVT twin
(earlier), which has the same footprint and pins, so no wire changes. A leaf
is left where the swap would take setup slack from a path with less than 60
ps, or less than 115 ps at the forwarding loop's and stamp paths' registers,
whose reserves for the saturating revision it must keep (run C02).


Scan
----

The flip-flops are swapped for mux-D scan flops after the floorplan. They form
16 chains of 2,024 to 2,025 each (R07), from ``scan_in[i]`` to
``scan_out[i]`` on the south edge. The chains are stitched by location, preferring
a flip-flop on the same clock net as the last, after the first global
placement, about three chains to a bank
column and the rest in the strips. A shift load takes 2,025 cycles, or 20.3
us at 100 MHz. ``scan_en`` drives the flops' scan enables and the clock gates'
test enables through a buffer tree of its own. Both modes' constraints hold
``scan_en`` constant, so the tree is not timed. The SRAMs are not on the
chains. After a scan shift the flops, valid bits included, hold shifted data,
so you must reset the block before it works in ``func``.


Timing budgets
--------------

The budgets are derived at the slow corner (SS, 0.63 V, 100 C) with the
specification's uncertainty and 5% OCV derate. Clock to output (75 ps) and
setup (25 ps) are those of a small LVT scan flop at 20 ps of slew from the
library's tables. The SRAM's 218 ps clock-to-output comes from its abstract
model and carries a further 10% derate.

.. list-table:: Logic between registers
   :header-rows: 1

   * - Term
     - Flop to flop
     - SRAM to flop (T)
   * - Period
     - 1,111 ps
     - 1,111 ps
   * - Less setup uncertainty and setup
     - 1,111 - 33 - 25 = 1,053 ps
     - 1,053 ps
   * - Divided by the 1.05 derate
     - 1,003 ps
     - 1,003 ps
   * - Less the launch
     - 75 ps
     - 218 x 1.10 = 240 ps
   * - Logic and wire
     - about 930 ps
     - about 760 ps

SLVT cells are allowed on at most 25% of cells. LVT is the default, and SLVT
is planned for the two loops and T only.

The port budgets are set by the specification and are measured against the
mean clock arrival at the port registers. All ports are registered inside the
block.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - External delay
     - Left inside, after derate
     - Path inside
   * - ``cmdN_valid``, ``cmdN_data``
     - 440 ps
     - (1,111 - 440 - 33 - 25) / 1.05 = 584 ps
     - Pin to the skid buffer, in the 10 um west strip
   * - ``cmdN_ready``
     - 440 ps
     - (1,111 - 440 - 33) / 1.05 - 75 = 533 ps
     - Register to pin
   * - ``rspN_*``
     - 500 ps
     - (1,111 - 500 - 33) / 1.05 - 75 = 475 ps
     - Output register to pin, in the 60 um east strip
   * - ``mem_req_*`` out
     - 600 ps
     - (1,111 - 600 - 33) / 1.05 - 75 = 380 ps
     - Output register under the north pins
   * - ``mem_fill_*`` in, ``mem_req_ready``
     - 600 ps
     - (1,111 - 600 - 33 - 25) / 1.05 = 431 ps
     - Pin to the register under it
   * - ``clk``, ``rst_n``, ``scan_*``
     - 50% of the period in ``func``, 40% in ``shift``
     - 
     - Pin to the south strip

The longest corridor runs, from the X1 registers to bank 3's X2 buffer and
from bank 0's W register to the east strip, are each about 180 um. They get
a whole cycle of about 930 ps.

The forwarding loop keeps a reserve for the saturating revision (see below).


Saturating revision
-------------------

The base revision wraps byte adds. The saturating revision (requirement 7 of
the Menton-FSC requirements) makes a byte add whose 64-bit sum carries out
return all ones, and sets response status bit 3 for that command. The other
opcodes and status bits are unchanged, and so is the hit latency.
Both revisions ship.

In the base revision, status bit 3 is a real register bit. ``fsc_alu`` drives
it low and it is carried through the W, R and O registers to the output. The
synthesis script keeps these registers, so that the revision finds them in
place.

The revision is a patch in ``eco/`` that changes ``fsc_alu`` only. A byte
add saturates where its 64-bit sum carries out: its addend is below 2^54, so
the carry out of bit 63 is the overflow. The flag ORs into each of the 64
result bits ahead of ``fwd_word_q`` and drives status bit 3. A lookup that
takes the saturated word from the execute stage reads its stamp as all ones,
whose elapsed time is ``now + 1``, so its refill is ``(now + 1)`` shifted by
the command's rate; the patch chooses that refill after the shift, so that
the flag, which comes late, passes one gate before ``t_refill_q``. A meter on
the saturated word then leaves the stamp ``(refill << shift) - 1``, because E
adds the corrected ``t_refill_q`` to the stamp of all ones, so the patch
leaves the stamp adder as it is. The patch
is applied by script to the routed base database, with the clock tree,
macros and pins frozen. The requirements allow it to add at most 300 cells
and move at most 1% of instances (about 1,160 of R03's 116,131). Since
release 1.1 it adds, removes, moves and resizes none: it takes every cell
from the spares and ties where the base placed them and changes only wires
and vias, so that wafers held after the base layers can be finished as
either revision. The two revisions share every front-end mask, V0 and M1,
and V7 to M9, and differ on M2 to M7 and V1 to V6 alone (runs E04 to
E06, ``make mask-diff``). It is proved equivalent to the patched RTL and signed off to
the same targets.

A trial synthesis (run E01) added 73 cells an ALU, 292 of the 300, before any
buffer, tie or hold cell of the layout, and the trials on R02 and R03 (run
E02) showed that logic added after the routed adder cannot make the flag in
time: on R03 the flag waited for bit 63 of the routed result, and the stamp
OR put the whole forwarding path ahead of the refill's subtraction and shift
(653 ps short). The base therefore carries what the revision needs:

- Three kept nets (``(* keep *)``) in each ALU, which the base reads only
  where it must: ``add_carry``, the carry out of bit 63, built beside the sum
  as one 65-bit add; ``forward_hit``, the lookup's take of the forwarded
  word, which loads ``t_forward_q``; and ``refill_after_saturation``, the 32
  bits of ``(now + 1)`` shifted by the lookup's rate. The base reads
  ``add_carry`` and ``refill_after_saturation`` nowhere, so the cells that
  feed only them are carried for the revision alone. The layout holds all
  136 of these nets (``dont_touch``) from the scan swap on, so that every
  netlist of the base has them by name. Since nothing in the base times the
  two unread ones, the layout moves their cones beside the registers that
  the revision feeds, gives them budgets of its own (800 ps to
  ``add_carry`` and 950 ps to each refill bit), and moves them to SLVT (run
  R04).
- 132 spare cells for each ALU, all SLVT: 68 two-input ORs, 36 AO22s, 12
  x4 buffers and four each of AND3, NOR2, inverter and AO21, 528 in all,
  with a tie-low cell for every eight spares of one kind. Global placement
  puts each spare beside the cells that the revision joins it to: an OR
  beside each ``fwd_word_q`` bit, an AO22 beside each ``t_refill_q`` bit, a
  buffer amid each group of 16 result bits and two amid each group of 16
  refill bits, and the rest on a grid beside the ``add_carry`` cone, which
  stands midway between the result and refill registers. Repairs leave them
  alone. The ECO takes from them, an ALU, 64 ORs, 32 AO22s, eight buffers,
  two AND3s (the flag, with two inputs on ``add_carry``, and the refill
  choice) and two inverters (``t_byte_q`` from its register's inverted
  output, and the choice's complement). Runs R04 to RL1 kept the spares on
  one grid at the forwarding registers' centroid; a metal-only change from
  that grid missed setup by 273 ps (run E04), because its nets had to leave
  a fully routed cluster. R05 and RL2 put the grid and the carry's cone at
  ``t_byte_q``; since the execute stage reads ``t_refill_q`` for a meter's
  stamp, the refill registers stand far from it, and a metal-only change
  from that grid missed setup by 50 ps (run M01).

The cost of these provisions was measured on the routed base R07 of the
release run RL4. A cone counts every cell whose outputs reach only the unread
kept nets. ``forward_hit`` adds nothing, because ``t_forward_q`` reads it in
the base. Areas are the kit's LEF sizes, which equal its Liberty areas, and
power is the sign-off's power of each instance on the workload at the typical
corner. ``scripts/provision_cost.py`` (``make provision-cost``) computes them
from the final netlist and DEF.

.. list-table:: Cost of the provisions in the base (run RL4)
   :header-rows: 1

   * - Provision
     - Cells
     - Area (um2)
     - Power on the workload (uW)
   * - Cones of ``add_carry`` and ``refill_after_saturation``
     - 491
     - 56.91
     - 52.5
   * - Spare cells
     - 528
     - 52.49
     - 7.4
   * - Tie cells of the spares
     - 80
     - 3.50
     - 0.0
   * - Total
     - 1,099
     - 112.89
     - 59.9

The total is 0.56% of the base's 20,079 um2 of standard cells and 0.26% of
its 43,357 um2 core, and draws 0.04% of its 165.1 mW on the workload. The
spares draw leakage only, since their inputs are tied. Each instance's power
includes the switching of the net that it drives, so the load that the
cones' inputs add to nets shared with the base is charged to those nets'
drivers and is not in the table.

The OR lies on the forwarding loop, and the AO22 on the paths from the
execute stage into ``t_refill_q``. Run E01 measured the saturating logic at
71 ps into ``fwd_word_q`` and 68 ps into ``t_refill_q``. The base keeps that
delay plus 30 ps of setup slack on both after routing, 101 ps and 98 ps, and
every run record gives both beside the loops. When you read a run record,
compare these slacks with the reserves, not with zero.


Floorplan
---------

Outline
~~~~~~~

The outline was derived from the scan-mapped netlist at 52% starting
utilization, in a 1.6 : 1 rectangle with its long side west to east, and was
frozen at RTL freeze with run R02's figures: a core of 263.25 x 164.70 um
(610 rows of 4,875 sites) inside a die of 265.41 x 166.86 um (44,286.3 um2,
at most 44,300 um2). The floorplan now takes these as fixed dimensions
(``CORE_WIDTH``, ``CORE_HEIGHT``). The floorplan check still reports the
starting utilization against them, which must stay within 0.5 points of 52%.
The sizes below are the plan's first estimates, kept for their derivation.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Count
     - Area
   * - Scan flip-flops at 0.3645 um2
     - about 27,000
     - 9,840 um2
   * - Other standard cells
     - about 23,000
     - about 2,200 um2
   * - Data SRAMs, 8.36 x 33.6 um
     - 16
     - 4,494 um2
   * - Tag SRAMs, 6.08 x 16.8 um
     - 4
     - 409 um2
   * - Total
     -
     - about 16,900 um2
   * - Core at 52%
     -
     - 16,900 / 0.52 = about 32,500 um2
   * - Core at 1.6 : 1
     -
     - sqrt(1.6 x 32,500) = 228 um wide, 228 / 1.6 = 143 um high

A count of the registers that the internal interfaces call for gives more
than 27,000 flip-flops: about 17,900 in the queues at a depth of 8, about
12,300 in the rest of the banks (fill, writeback and request buffers of a
line each, X2 buffers, pipeline registers, table) and about 8,500 in the
strips, of which the response buffers (4 entries of 77 bits for each port and
bank) take 4,900. That is about 38,700 (estimate). At that count a depth of 8
gives about 62,000 cells and a core of about 255 x 160 um, and a depth of 4
comes nearest 50,000 cells. The first synthesis set ``UQ_DEPTH`` to 4 (S01),
and the outline above was derived from the scan-mapped netlist (R02).

Regions
~~~~~~~

.. list-table:: Regions (core coordinates in um, origin south-west)
   :header-rows: 1

   * - Region
     - x
     - y
     - Contents
   * - South strip
     - 0 to 263.25
     - 0 to 4
     - Reset retiming, scan ports, clock entry
   * - West strip
     - 0 to 10
     - 4 to 150.7
     - Skid buffers and X1 registers in port order, port 0 at the north
   * - Bank column ``b`` (b = 0 to 3)
     - 10 + 48.3b to 58.3 + 48.3b
     - 4 to 150.7
     - Bank ``b``
   * - East strip
     - 203.2 to 263.25
     - 4 to 150.7
     - Landing registers, response buffers, output registers in port order,
       configuration
   * - North strip
     - 0 to 263.25
     - 150.7 to 164.7
     - Link pin registers, arbiter, fill broadcast, writeback multiplexer

The east strip holds the response side, whose buffers copy each bank's
result into one buffer for each port. Placing them at the east edge lets
each bank send its result once, on one 77-bit path, and keeps the copies
beside the output registers that read them. The strip is sized from the
synthesized areas so that it is filled as densely as a bank column: the
response side and configuration take about 4,650 um2 (9,954 flip-flops), a
bank about 2,940 um2 beside its SRAMs' 1,660 um2 with keep-outs. A strip of
60 um then holds the response side at 53%, and the four columns of
(263.25 - 10 - 60) / 4 = 48.3 um hold their banks at 54% of the area that
the SRAMs leave. The first estimate of 14 um held only a third of the
response buffers, which then spread into column 3 and pushed bank 3 into
column 2 (run R02: 67%, 54%, 32% and 14% of the registers of banks 0 to 3
in their own column).

Global placement holds each bank's registers in its column and the response
side's registers in the east strip as placement regions. A gate joins the
region of its nearest register, counted in nets of at most 40 pins, and
gates nearest the ports' and the link's registers stay in the strips. The
regions are taken away after global placement, so that the buffers of the
clock tree and of the repairs settle where their nets need them.

Bank columns and macros
~~~~~~~~~~~~~~~~~~~~~~~

Within a column of 48.3 um, the four data SRAMs form a 2 x 2 group of
8.36 + 14 + 8.36 = 30.7 um, centered, which leaves flanks of about 8.8 um on
each side. The positions below are those of the frozen outline.

.. list-table:: Bank column (x from its west edge, y in core coordinates, um)
   :header-rows: 1

   * - Zone
     - x
     - y
     - Contents
   * - Above the group
     - 0 to 48.3
     - 140.5 to 150.7
     - Fill buffer, writeback buffer, request register
   * - Upper pair (way 0)
     - SRAM 0 at 8.8 to 17.2, SRAM 1 at 31.2 to 39.5
     - 106.9 to 140.5
     - Data SRAMs
   * - Band
     - 0 to 48.3
     - 84.4 to 106.9
     - Tag SRAM at 21.1 to 27.2 and 87.5 to 104.3, X2 buffer, A, T, E and W
       registers, table, ALU, valid, dirty and LRU bits
   * - Lower pair (way 1)
     - SRAM 2 at 8.8 to 17.2, SRAM 3 at 31.2 to 39.5
     - 50.8 to 84.4
     - Data SRAMs
   * - Center channel
     - 17.2 to 31.2
     - 50.8 to 140.5
     - SRAM pin wiring, address and write registers next to the pins
   * - Flanks
     - 0 to 8.8 and 39.5 to 48.3
     - 50.8 to 140.5
     - Update queues
   * - Below the group
     - 0 to 48.3
     - 4 to 50.8
     - Update queues

Both SRAM macros have all their signal pins on their west edge, on M4. The
even SRAMs (west of the channel) are mirrored about the vertical axis so
that the data SRAMs' pins all face the 14 um center channel. The tag SRAM is
placed unmirrored at the center of the band. No macro is rotated, which
keeps their M4 pins and supply stripes horizontal. A script places the macros
from their instance names (``u_bank_b`` / ``u_data`` / ``u_sram_m`` and
``u_bank_b`` / ``u_tag`` / ``u_sram_tag``), computes each position from the
bank index and the table above, and snaps it to the row and track grid.

Pins and wiring
~~~~~~~~~~~~~~~

Command pins are on the west edge and response pins on the east edge, each in
port order with port 0 at the north end. The memory link pins take the middle
of the north edge, over the link registers. Clock, reset and scan pins are on
the south edge.

The band of all four columns, with M6 over the lower SRAM pairs, forms the
west-to-east corridor for the crossbar and response buses. The busiest
crossing, between columns 0 and 1, carries the X1 outputs and credits of
banks 1 to 3 (3 x 100 wires) and the response, credits and statistics of bank
0 (88 wires), about 390 in all. The band offers about 460 M4 and 340 M6
tracks, less the M4 blocked over the tag SRAM (the SRAMs block M1 to M4), and
the lower pair adds about 520 M6 tracks.

The 512 link data wires and their control run along the north strip, with M6
over the upper pairs, and drop into the top of each column. With the link in
the middle of the strip, the crossing between columns 0 and 1 carries bank
0's request (292 wires) and the fill broadcast (263 wires), about 560 in all.
The 14 um strip offers about 290 M4 and 220 M6 tracks, and the upper pairs
add about 520 M6 tracks.

Signals use M1 to M7. M8 and M9 carry power only.

Power grid
~~~~~~~~~~

The standard cells have M1 and M2 rails along their rows. M5 and M6 straps
cover the core. Over each SRAM a macro grid of M5 straps joins the macro's
M4 supply stripes. M7, M8 and M9 straps carry the supply down from the
block's supply pins, which are the M9 straps, about 21 for each net.

The strap pitch is derived from the power at full activity, for a static drop
below 2% of 0.63 V, 12.6 mV on each rail.

.. list-table:: Power estimate
   :header-rows: 1

   * - Load
     - Power
     - Source
   * - 16 data SRAMs at 2 mW
     - 32 mW
     - specification
   * - 4 tag SRAMs at 1 mW
     - 4 mW
     - specification
   * - Flip-flop clock pins, 27,000 x 0.84 fJ a cycle x 900 MHz, all gates
       open
     - 20 mW
     - estimate, library's slow-corner tables
   * - Clock tree and logic
     - 15 mW
     - estimate
   * - Total
     - about 71 mW, 113 mA at 0.63 V
     -

The cells draw 35 mW / 0.63 V over about 27,600 um2, 2.0 uA/um2 on average,
taken as 4 uA/um2 in the densest regions (estimate). A data SRAM draws
2 mW / 0.63 V over 280.9 um2, 11.3 uA/um2. Each strap is treated as a line
loaded uniformly and fed at both ends by the layer above, so its largest drop
is ``r * J * p * L^2 / 8``, with ``r`` its resistance a micron, ``J`` the
current density, ``p`` its pitch and ``L`` the pitch of the layer above.
Pitches are for each net, with VDD and VSS straps interleaved. Resistances are
the platform's layer values for M1 to M7. M8 and M9 are taken as 0.4 ohm a
square (estimate).

.. list-table:: Grid and static drop
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - r
     - L
     - Drop under cells
     - Drop over SRAMs
   * - M1 and M2 rails
     - horizontal
     - 0.018 um each
     - 0.54 um
     - 27.9 ohm/um (both)
     - 5.4 um
     - 0.22 mV
     - 
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um, 2.16 um over macros
     - 3.86 ohm/um
     - 10.8 um
     - 1.22 mV
     - 1.37 mV
   * - M6
     - horizontal
     - 0.288 um
     - 10.8 um
     - 1.32 ohm/um
     - 10.8 um
     - 0.83 mV
     - 2.35 mV
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - 0.74 ohm/um
     - 10.8 um
     - 0.46 mV
     - 1.31 mV
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - 0.25 ohm/um
     - 10.8 um
     - 0.16 mV
     - 0.44 mV
   * - M9 (pins)
     - vertical
     - 1.6 um
     - 10.8 um
     -
     -
     -
     -
   * - Vias (estimate)
     -
     -
     -
     -
     -
     - about 3 mV
     - about 3 mV
   * - Total
     -
     -
     -
     -
     -
     - about 6 mV (0.9%)
     - about 8.5 mV (1.35%)

Adding the layers' largest drops overstates the total, because they do not
all fall at one point. The tag SRAM is denser (15.5 uA/um2) but is only
6 um wide, less than one M7 pitch, so the straps above M5 over it carry
mostly the current of the cells around it. The straps take about 7% of the M5
and M6 tracks and about 12% of the M7 tracks. The sign-off analysis gives
the measured drop, from the workload's activity.


Verification
------------

The specification and a transaction-level reference model come before the
RTL. The self-checking testbench is written from this plan and the interface
by someone other than the RTL's author. The bank pipeline and the link
messages are model-checked before their RTL is written.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - What it does
   * - workload
     - Four commands a cycle spread over the four banks, three updates a
       packet to one flow's line, with its miss rate stated. Prints
       ``FIGURE bank_mcmd_per_s`` (at least 893) and ``FIGURE
       hit_latency_cycles`` (at most 9), and gives the activity for power.
       Its trace at the meter's correction (release 1.2), whose cycles,
       ports and tags equal those of the first RTL release's trace, is the
       reference that later RTL must match cycle for cycle.
   * - hashed
     - The same traffic with hashed banks and no spreading, throughput
       reported without a target
   * - random
     - Random commands, opcodes, ports and lines against the reference model
   * - forwarding
     - Every pair of opcodes on one word at distances of one to four
       commands, meters included
   * - misses
     - Evictions, writebacks, waiting entries, full table and full queue,
       held-back fills, replays from four banks to one port
   * - configuration
     - Every register, unknown addresses, configuration on ports 1 to 3,
       unknown opcodes, counters
   * - reset
     - Each case of reset in traffic, and a command in the first cycle after
       reset
   * - findings
     - One case for each review finding that names a bench case, and one
       for each model counterexample

The review's findings and the run that covers each are listed in the
*Menton-FSC design review*. The run records of the layout (first synthesis,
first placement, first clock tree, first global route and the trial of the
saturating revision) each give both loops' worst slack.

RTL freeze
----------

The RTL was frozen at the first release, which passed the whole testbench,
the mutant and coverage checks and the equivalence of the routed netlist (run
R01). A later change to the RTL needs a reason from a report, a review or a
failing test, and is recorded in the run records with that reason. A change
that keeps every response must match the workload's reference trace cycle
for cycle. A change that corrects responses renews the reference trace, and
its run record lists the responses that differ. The saturating revision is
not an RTL change of the base: it is a patch applied to a copy.

Four changes have been made since. The held cycle of a starved fill write
or victim read (commit 5c7a2ae) answers the starvation case of the second
plan review, whose bench part failed on the released RTL, and run R02
carries it. Replay turns answer a bench probe in which one line's stream
held back its bank's other filled misses without bound (the replay turns
review in the *Menton-FSC design review*). The nets that the saturating
revision joins in ``fsc_alu`` (``add_carry``, ``forward_hit`` and
``refill_after_saturation``) are kept in both revisions. The workload run
matched the reference trace cycle for cycle after each of these three, and
run R03 carries the last two. The meter keeps the cycles that have not yet
made a whole token (run M01): its stamp advances by the refilled tokens'
worth of cycles and no longer takes ``now``. No response changes its cycle,
port, tag or status bits 0, 2 and 3, but the words of meters, and of the
reads and adds of words that meters wrote, change, and so does the verdict
of seven meters in the workload run. The reference trace was renewed with
this change (run M01 lists the differences).
