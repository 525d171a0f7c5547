Menton-FSC design review
========================

The *Menton-FSC plan* was reviewed before any design work by reviewers who
had only the requirements and the plan. They worked concrete cases through
it (area and pin counts against the floorplan, budgets across boundaries and
corners, the clock and power plans and the design's own hazards) and reported
only faults they could show. The plan was then corrected, and you find each
fix in its current text. The table gives each finding, its fix and the test
or run that covers it.

Severity is one of three grades: breaks function, misses a requirement, or
risks closure (the layout may not meet a target without the fix).

The last column gives the state at the run record named in it. A finding
stays open until a run shows it covered. The testbench runs are described in
the testbench guide, and the link and bank models in their own guide.

.. list-table::
   :header-rows: 1
   :widths: 5 35 12 30 13 5

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Banks chosen by hash, each port offering only its oldest command. Four
       heads land on four different banks with probability 4!/4^4, about 9%,
       so a saturated crossbar serves about 0.65 commands per bank per cycle
       (590 M/s against 893 M/s). Eight-deep lanes for each port and bank
       would still fall short.
     - misses a requirement unless the engines spread
     - The throughput target assumes commands spread across banks. The
       interface makes it the engines' obligation to offer at most one
       command a bank per cycle. The crossbar stays head-only.
     - workload run (``bank_mcmd_per_s``), hashed run (throughput reported
       without a target)
     - passed: workload run at the first RTL release (``bank_mcmd_per_s``
       898.7)
   * - R2
     - Way 0 holds clean line Z. A miss evicts way 0 in T with no writeback,
       while an add to Z that read the tag SRAM at the same edge sees Z valid,
       hits and writes way 0, and the new line's fill then overwrites it. In
       the same way, a dirty bit set by a replay after the next allocation
       has read it loses the replayed updates.
     - breaks function
     - Valid, dirty and LRU bits become flip-flops read and written in T. Tag
       writes of the last two cycles are bypassed into T. A victim still
       being written by E or W (or, in the plan, by a replay in A or T)
       counts as dirty.
     - bank pipeline model; review run (clean victim with an add in flight,
       miss within three cycles of a replay)
     - passed: bank model; review run
   * - R3
     - Lines P and Q pend in both ways of one set and a miss to R in that set
       stalls T. P's fill returns, but its replay needs A and T, which R and
       the command behind it hold, so nothing moves. A queue with one free
       slot that meets three back-to-back commands stalls a cycle late and
       loses one.
     - breaks function
     - T never holds a command. Admission from X2 to A is by credit,
       counting the commands in A and T. A miss to a set whose ways are both
       pending takes an entry that waits for a way.
     - bank pipeline model at 2 entries and a queue depth of 1; pending run
       (one hot line filling its queue while its fill is held back, three
       misses to one set)
     - passed: bank model; pending run
   * - R4
     - Port 0 has eight queued commands in each bank and the four fills
       return two cycles apart. The replays give up to four port-0
       responses a cycle for about eight cycles against a drain of one, a
       backlog of about 18, and response ports have no ready.
     - breaks function
     - Commands entering A and replays each take a credit of their port's
       response buffer in their bank. A miss returns its credit in T and
       takes another on replay.
     - pending run (replays from four banks to one port)
     - passed: pending run
   * - R5
     - A fill requested before a reset returns after it with an ID that a
       new miss has reused, and is written as the wrong line. A reset between
       the beats of a writeback leaves the controller taking the next request
       as its second beat. A command taken in the first reset cycle is wiped
       and never answered.
     - breaks function
     - ``rst_n`` also resets the controller's side of the link, which
       discards outstanding fills and half-received writebacks. Every ready
       and ``mem_req_valid`` go low from the first retiming register.
     - link message model; reset run (reset between writeback beats, just
       after a fill request, in mid-traffic, a command in the first cycle
       after reset)
     - passed: link model; reset run
   * - R6
     - A read of meter word M, then a meter on M one cycle later. The meter
       refilled only one cycle of tokens (101, below the length of 500, so
       the packet exceeds) and restamped the word, losing 1,000 cycles of
       credit. The right result conforms with 601 tokens left.
     - breaks function
     - For a forwarded word, T uses the stamp that the command in E will
       leave.
     - forward run (read, add, masked write and meter followed by a
       meter at distances of one to three, against the reference model)
     - passed: forward run
   * - R7
     - The saturating revision adds a carry out, a buffer to 64 bits and an
       OR on each bit after the adder: about 61 to 80 ps with derate against
       the 60 ps held back, and about 68 cells an ALU, 272 of the 300
       allowed.
     - misses a requirement (the revision's cell limit or timing)
     - The patch is synthesized alone at the first synthesis to measure its
       delay and cells. The base keeps that delay plus 30 ps of slack on
       every path into ``fwd_word_q``. The revision folds the OR into each
       bit's result-select cell, or uses spare cells beside each ALU.
     - first synthesis (patch delay and cells); loop slack in every run
       record; trial of the saturating revision
     - open: E01 measured +71 ps and 73 cells an ALU; the routed layout of
       R01 keeps +40.1 ps into ``fwd_word_q``, short of 100 ps
   * - R8
     - With full scan, 27,000 flip-flops at 0.3645 um2 take 9,842 um2, 93%
       of the 10,600 um2 then planned for all cells. The core grows to about
       32,100 um2, and the queues at a depth of 8 (about 1,950 um2 a column)
       would fill the 44 um below each column's SRAMs to over 90%.
     - risks closure
     - The outline is derived from the scan-mapped area (about 228 x 143
       um). The queues take the flanks beside each SRAM group as well as the
       space below it.
     - first synthesis (scan-mapped area); first placement (density map)
     - done: S01 (scan-mapped area), P01 (52% starting utilization)
   * - R9
     - At the fast corner a scan flop's clock to output (about 34 ps) is
       shorter than the SRAMs' 50 ps hold plus 8 ps of uncertainty. Balanced
       clocks would need 2 to 5 hold buffers on each of the 2,720 SRAM
       inputs, 5,400 to 13,600 cells.
     - risks closure
     - The SRAM clock pins hang on the register tree about 40 ps ahead of
       the leaves that drive their inputs.
     - first clock tree (SRAM clock arrival, hold buffer count)
     - open: R01 hangs the SRAM clocks 42 to 103 ps ahead (17 to 63 ps at
       the fast corner), but hold repair still added 14,681 buffers, most
       of them on scan links
   * - R10
     - A 6 um north strip gives about 250 horizontal tracks for 512 link
       nets that cross every column boundary near the top. The corridor
       needs about 390 wires where each tag SRAM blocks M1 to M4.
     - risks closure
     - The north strip is 14 um high and the link buses also use M6 over the
       upper SRAM pairs. The corridor uses the band and M6 over the lower
       pairs.
     - first global route (congestion map)
     - passed: R01 global route, no overflow, congestion map in the
       record

Lesser points
-------------

These were taken into the plan without a test of their own. Each is covered
as part of a wider run.

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Point
     - Covered by
     - Status
   * - Unknown opcodes and configuration on ports 1 to 3 pass through the
       bank as no-ops that allocate nothing.
     - config run; random runs
     - passed
   * - Every clock gate's enable includes the synchronous reset.
     - reset run (reset in mid-traffic, then a command in the first cycle)
     - passed
   * - The registers of the reserved status bit are kept through synthesis.
     - first synthesis (register count of the bit); trial of the saturating
       revision
     - done: S01, E01
   * - The sustained workload states its miss rate, since each queued command
       passes the pipeline twice.
     - workload run
     - passed: 0.16% in the measured window
   * - The sizing parameter ``UQ_DEPTH`` is set before the first RTL release,
       whose trace becomes the reference.
     - first synthesis; workload run at the first release
     - done: ``UQ_DEPTH`` = 4 (S01), trace of release e4af3f3, renewed at the
       meter's correction (release 1.2) with the same cycles, ports and tags
   * - Logic budgets of about 930 ps between flip-flops and 760 ps in T.
     - first synthesis and every later run record (loop slack, T paths)
     - open: see R7

The findings run holds one case for each bench case named above and one for
each counterexample of the protocol models.


Second review
-------------

A second reading of the plan against the requirements gave three cases,
worked on paper. Each now has a directed testbench run. Two of them held for
the plan as it then stood, and they are entered here. The third, a meter
right behind an add to its word, did not: the plan already takes the low half
of the add's sum as the forwarded stamp, and the stamp part of the
second_review run checks it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 12 30 13 5

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - Both ways of a set are pending and a third miss waits for a way. The
       first entry's line is filled clean and one add stays in its queue.
       If the entry were freed as soon as its queue is empty, while the add
       is still in T, the waiting entry would take the way before the add
       sets the dirty bit. No writeback would be queued, and the waiting
       entry's fill would overwrite the add.
     - breaks function
     - The entry is freed only when its last replay has left T, and a
       waiting entry takes the way at that edge ahead of any new miss. The
       RTL already did this; the plan's text now says so.
     - second_review run, handover part (275 points: C's arrival 0 to 12 cycles before and 2
       to 15 cycles after A's fill, C a read or an add, both fill orders,
       every bank)
     - passed; the ports cannot show that C chose its way while A's replay
       was still in flight, only that A's update survived
   * - S2
     - One port sends a hit to word 0 of a line every cycle. Every such hit
       reads the even SRAM of both ways, so a dirty victim's even words never
       find a free read port, and neither its writeback nor the fill request
       behind it can leave. A miss from another port is never answered while
       the stream lasts. Hits that write one way and parity block a fill's
       writes in the same way.
     - breaks function
     - A fill write or victim read that has found no free port for 16
       cycles holds the bank's admission for one cycle, which frees every
       read port at once and every write port three edges later. The
       interface names this a held cycle. The workload never reaches the
       limit, so its trace is unchanged.
     - second_review run, starvation part (streams to an even and an odd
       word, victim dirty and clean, fill into the streamed way and the
       other) and held_replay part (a replaying queue through a starved
       victim read)
     - fixed: failed before the held cycle (answered 1,666 cycles late),
       now answered within 216 cycles. The bank model has no held cycle
       and checks no starvation


Replay turns review
-------------------

A bench probe showed that a line whose queue takes commands as fast as it
replays kept its bank's replay for as long as its stream lasted, so the bank's
other filled misses waited without bound (449 cycles in a probe with 200 adds
to one line). The pending-miss table now replays in turns (plan, "Replay
turns"). Before the change was built, a reviewer who had no part in it worked
ordinary traffic, resets at and around a turn's end, full tables and queues,
held cycles, waiting-for-way entries and the loops' budgets through the
changed RTL, in about 230 directed and random cases, and found no functional
fault. The findings below are those it reported, and one from the bank model.

.. list-table::
   :header-rows: 1
   :widths: 5 35 12 30 13 5

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - T1
     - The interface first bounded the wait at 240 cycles, counting 12
       cycles for each other turn and 17 for each of eight fill writes. New
       commands to the replaying line issue whenever its queue runs empty,
       so a turn took 17 to 20 cycles in the reviewer's streams and can take
       about 35. A starved fill write waits up to 20 cycles, and only the
       four of one parity starve. "Every response port ready" named no
       signal.
     - misleads the user
     - The interface now gives 400 cycles, from up to 85 cycles of fill
       writes, seven turns of up to 40 cycles and 30 cycles of pipeline and
       response port, and drops the condition on the ports.
     - second_review run, replay_turns part (asserts 400 cycles)
     - fixed in the interface; the longest wait seen is 35 cycles, and no
       run comes near seven full turns behind a slow fill
   * - T2
     - No run could tell the table with turns from the table without them:
       all twelve runs passed on both, and turns passed only eight times in
       the whole bench.
     - leaves the fix untested
     - A directed part, replay_turns, streams 280 to 340 adds into one
       line from one or four ports while two to six other misses of the bank
       fill, in every bank and with the line in entries 0 to 6.
     - second_review run, replay_turns part
     - fixed: the part fails on the table without turns (first queued
       commands answered 556 to 690 cycles after their fills) and passes
       now (17 to 35 cycles)
   * - T3
     - The plan said a turn ends "after eight replays while another entry
       is filled", which can be read as counting only the replays made while
       another entry waits. The RTL counts every replay since the turn began.
     - misleads the user
     - The plan now says that the count runs from the turn's start. Either
       reading keeps the bound of seven turns of eight replays.
     - bank model (turn bound invariant), replay_turns part
     - fixed in the plan
   * - T4
     - The bank model freed an entry in the cycle its last queued command
       issued as a replay. At a queue depth of 2 a command behind the miss
       then hit in T ahead of the replay and was answered out of order. The
       RTL and the plan free the entry only once its last replay has left T
       (finding S1), so the RTL never had the fault.
     - breaks function (model only)
     - The bank model now frees entries as the plan does.
     - ``make model`` (bank_turn, depth 2)
     - fixed in the model

The reviewer also found the plan giving 4 response credits for each port and
bank where the RTL has 7, and the plan still saying that fill writes have no
bound after the held cycle gave them one. Both texts are corrected.

