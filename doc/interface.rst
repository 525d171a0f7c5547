Menton-FSC interface
====================

Menton-FSC serves read-modify-write commands on flow state for four packet
engines. Each engine owns one command port and one response port. Flow state is
held in 64-byte lines of eight 64-bit words, cached in four banks and fetched
from and written back to the memory controller over a 256-bit link. This
document gives what you can see at the ports and in the configuration
registers, fully enough to verify the block from.

Every port is registered inside the block, and no output depends
combinationally on an input. All ports belong to the one clock ``clk``.


Ports
-----

Port 0 of each group is placed at the north end of its edge, and the others
follow in order.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Function
   * - ``cmdN_valid`` (N = 0 to 3)
     - 1
     - in
     - west
     - Command offered
   * - ``cmdN_data``
     - 96
     - in
     - west
     - Command word
   * - ``cmdN_ready``
     - 1
     - out
     - west
     - The block takes a command at this edge
   * - ``rspN_valid``
     - 1
     - out
     - east
     - Response present, for one cycle
   * - ``rspN_data``
     - 64
     - out
     - east
     - Result word
   * - ``rspN_tag``
     - 8
     - out
     - east
     - The command's tag
   * - ``rspN_status``
     - 4
     - out
     - east
     - Status bits
   * - ``mem_req_valid``
     - 1
     - out
     - north
     - Request beat present
   * - ``mem_req_write``
     - 1
     - out
     - north
     - 1 for a writeback beat, 0 for a fill request
   * - ``mem_req_last``
     - 1
     - out
     - north
     - Last beat of the request
   * - ``mem_req_id``
     - 5
     - out
     - north
     - Bank (bits 4 to 3) and pending-miss entry (bits 2 to 0)
   * - ``mem_req_addr``
     - 28
     - out
     - north
     - Line address
   * - ``mem_req_data``
     - 256
     - out
     - north
     - Writeback data
   * - ``mem_req_ready``
     - 1
     - in
     - north
     - The controller takes the beat at this edge
   * - ``mem_fill_valid``
     - 1
     - in
     - north
     - Fill beat present
   * - ``mem_fill_id``
     - 5
     - in
     - north
     - ID of the fill request being answered
   * - ``mem_fill_last``
     - 1
     - in
     - north
     - Second beat of the fill
   * - ``mem_fill_data``
     - 256
     - in
     - north
     - Fill data
   * - ``mem_fill_ready``
     - 1
     - out
     - north
     - The block takes the fill beat at this edge
   * - ``clk``
     - 1
     - in
     - south
     - Core clock, 900 MHz (1.111 ns) in function, 100 MHz in scan shift
   * - ``rst_n``
     - 1
     - in
     - south
     - Synchronous reset, active low
   * - ``scan_en``
     - 1
     - in
     - south
     - Scan shift enable, 0 in function
   * - ``scan_in``
     - 16
     - in
     - south
     - Scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - south
     - Scan chain outputs

A transfer on a valid and ready pair takes place at a rising edge at which both
are high. The block samples the data of a command or fill beat only at such an
edge, so the sender may change ``valid`` and its data in any cycle. The block
holds ``mem_req_valid`` and the request fields until the beat is taken.

When ``rspN_valid`` is low, ``rspN_data``, ``rspN_tag`` and ``rspN_status`` are
all zero. ``mem_req_data`` carries data only on writeback beats. On a fill
request, and while ``mem_req_valid`` is low, its value is undefined.


Commands
--------

.. list-table:: Command word
   :header-rows: 1

   * - Bits
     - Field
   * - 95 to 93
     - Opcode
   * - 92 to 85
     - Tag, returned in the response
   * - 84 to 57
     - Line address (28 bits)
   * - 56 to 54
     - Word within the line
   * - 53 to 0
     - Operand

.. list-table:: Opcodes
   :header-rows: 1

   * - Code
     - Name
     - New word (old word ``w``, operand ``p``)
     - Response data
   * - 0
     - read
     - ``w`` (unchanged)
     - ``w``
   * - 1
     - add
     - ``w + sign_extend(p)`` modulo 2^64
     - new word
   * - 2
     - byte add
     - ``w + zero_extend(p)`` modulo 2^64 in the base revision, all ones
       where the sum passes 2^64 - 1 in the saturating revision
     - new word
   * - 3
     - meter
     - see below
     - new word
   * - 4
     - masked write
     - see below
     - new word
   * - 5
     - configuration
     - no change to any line
     - register value before the command, in bits 31 to 0, bits 63 to 32
       zero
   * - 6, 7
     - unknown
     - no change to any line
     - zero

In the saturating revision, a byte add whose sum exceeds 2^64 - 1 leaves the
word at all ones and sets status bit 3. Its stamp is then all ones too, so a
meter on that word refills from an elapsed time of ``now + 1`` and leaves the
stamp at ``(refill << shift) - 1`` (both modulo 2^32). Nothing else differs
between the revisions, and the ``ID`` register reads the same in both.

Every command except configuration and the unknown opcodes reads the word, and
allocates the line on a miss. Read leaves the line clean. Every other data
command marks the line dirty, even where the new word equals the old.

Masked write
  Bits 39 to 32 of the operand are a byte mask, and bits 31 to 0 are the data.
  Byte ``i`` of the word (bits ``8i+7`` to ``8i``) takes byte ``i mod 4`` of
  the data where mask bit ``i`` is set, and keeps its value elsewhere. Operand
  bits 53 to 40 are ignored.

Meter
  The word holds a token count in bits 63 to 32 and a time stamp in bits 31 to
  0. The operand holds the packet length in bits 15 to 0, the burst in bits 47
  to 16 and the rate shift in bits 51 to 48. Operand bits 53 and 52 are
  ignored. With ``now`` the block's time (see below):

  .. code-block:: text

     elapsed   = (now - stamp) modulo 2^32
     refill    = elapsed >> shift
     available = min(tokens + refill, burst)      (computed in 33 bits)
     conform   = available >= length
     tokens'   = conform ? available - length : available
     stamp'    = (stamp + (refill << shift)) modulo 2^32

  The new word is ``{tokens', stamp'}``, and status bit 1 is ``conform``.
  The stamp advances by the whole tokens' worth of cycles that the meter
  refilled, so the cycles that have not yet made a token count towards the
  next meter. These cycles (at most 2^shift - 1) are kept even when the count
  is capped at the burst, and nothing more of the time spent with a full
  bucket is kept. Under overload a meter therefore passes its rate of
  2^-shift tokens a cycle. For example, meters of length 1 sent every cycle
  at shift 4 and burst 8 pass the 8 of the burst and then one every 16
  cycles.
  The stamp is bits 31 to 0 of the word as the commands ahead of the meter
  left it, so an add, byte add or masked write to the word changes the stamp
  that a later meter reads, at any distance.

Configuration
  Only command port 0 accepts configuration. Operand bit 40 is 1 for a write,
  bits 39 to 32 are the register address and bits 31 to 0 the write data.
  Operand bits 53 to 41 are ignored. The line address and word fields are
  used only to steer the command to a bank, like any other command. See
  `Configuration registers`_.


Responses
---------

Every command taken on a command port is answered exactly once, on the
response port of the same number, unless a reset intervenes. Response ports
have no ready signal, so the engines must take a response in the cycle it is
presented.

.. list-table:: Response status
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - The command hit in the cache at its tag stage and was applied there,
       not queued for a fill. A command that the bank held back before its
       tag stage, for example behind its line's full queue, hits if, when it
       reaches the tag stage, its line is resident and the line's pending-miss
       entry has been freed. The entry is freed no earlier than two cycles
       after the last queued command to the line passed the tag stage.
       Otherwise the command joins the queue.
   * - 1
     - Meter verdict, 1 when the packet conforms (meter only, else 0)
   * - 2
     - Error: an unknown opcode, configuration on ports 1 to 3, or an unknown
       configuration register
   * - 3
     - Overflow. Always 0 in the base revision. In the saturating revision it
       is set by a byte add whose sum exceeds 2^64 - 1

The response data of an error is zero. Error commands and configuration
commands pass through their bank without a lookup, change no line, allocate
nothing and are answered at the hit latency. Their status bit 0 is 0. They
keep no order with data commands and may be answered ahead of commands
queued on their line.


Banks, sets and tags
--------------------

A line address ``L`` (28 bits) maps to a bank, a set and a tag:

.. code-block:: text

   fold = L[8:7] ^ L[10:9] ^ L[12:11] ^ L[14:13] ^ L[16:15] ^ L[18:17]
        ^ L[20:19] ^ L[22:21] ^ L[24:23] ^ L[26:25] ^ {1'b0, L[27]}
   bank = L[1:0] ^ fold
   set  = L[6:2]
   tag  = L[27:7]

Each bank holds 32 sets of two ways, 64 lines. A miss evicts the least
recently used way that no pending miss holds. A way becomes the most recently
used one when a miss takes it, and again whenever a command hits in it or is
replayed into it.


Timing at the ports
-------------------

Edges are counted from the edge at which a command is taken (edge 0). A
command that hits, and meets no other command at its bank, no other response
at its response port and no replay or held cycle in its bank (see `Where
requests meet`_), is answered with ``rspN_valid`` sampled high at edge 9.
This hit latency is the same in every revision.

Each bank serves one command a cycle. When the commands taken in each cycle go
to distinct banks and hit, the block serves four commands a cycle and keeps
every ``cmdN_ready`` high. Commands that meet at one bank in one cycle are
served one a cycle, in an order the block chooses, and ``cmdN_ready`` of the
waiting ports falls once their two-entry input buffers fill. For a bank that
admits nothing, a port takes at most six commands before its ``cmdN_ready``
falls: four that the crossbar and the bank's input buffer hold for each bank,
and two in its own input buffer. It takes fewer when commands of other ports
wait for the same bank.

A command that misses is answered after its line's fill has returned, with
status bit 0 low. Each queued command passes the bank pipeline twice, on
arrival and on replay, so each miss costs its bank one cycle for every command
queued behind it.

``now`` for a meter command is the block's cycle count at the command's tag
stage. The new word's low half holds the new stamp, which equals
``now - (elapsed mod 2^shift)``. It is never later than ``now`` and lies less
than 2^shift cycles before it, and it equals ``now`` when ``elapsed`` is a
multiple of 2^shift. For a command answered at edge ``k`` without waiting at
its response port, ``now = k - 5 - k0`` modulo 2^32, where ``k0`` is the
first edge at which ``rst_n`` is sampled high after the last reset. A
response that waits at its port behind others keeps the ``now`` of its tag
stage, so ``now`` is never later than ``k - 5 - k0``.


Engines' obligations
--------------------

- To reach four commands a cycle, the engines present in each cycle at most
  one command for each bank over the four ports, counted by the bank
  function above. The block stays correct without this, at lower throughput.
- Configuration is sent only on port 0. On other ports it is answered as an
  error.
- Each engine must take every response in the cycle it is presented.

Nothing else is asked of the engines. Tags need not be unique.


Memory link
-----------

A bank that misses sends a fill request for the missing line: one beat with
``mem_req_write`` low and ``mem_req_last`` high. If the victim way holds a
dirty line, the bank first sends its writeback: two beats with
``mem_req_write`` high, the victim's line address and, on both beats, the ID
of the miss that evicted it, and ``mem_req_last`` on the second. Beat 0
carries words 0 to 3 and beat 1 words 4 to 7, word ``i`` of a beat in bits
``64(i mod 4)+63`` to ``64(i mod 4)``. The two beats of a writeback are
consecutive transfers, with no other request between them, although
``mem_req_ready`` may hold the second beat back. Each bank's requests leave
in the order the bank made them, so a later miss to an evicted line is
requested after that line's writeback.

The controller answers each fill request with two beats carrying the
request's ID, beat 0 (words 0 to 3) first and the second with
``mem_fill_last`` high. Fills may return in any order relative to other fills.
The block never lowers ``mem_fill_ready`` between the two beats of a fill.
After the last beat of a fill, ``mem_fill_ready`` stays low until that fill has
been written into its bank. Once it has risen after a reset, it is high at
every other time until the next reset.

The controller's obligations are:

- It serves requests to one line in the order it receives them, so a fill
  requested after a writeback of its line returns the written-back data.
- It sends the second beat of a fill in the cycle after the first beat is
  taken.
- It is reset together with the block by ``rst_n``, and then discards every
  outstanding fill and any writeback of which it has taken only the first
  beat. After a reset the block reuses IDs and cannot tell a stale fill from a
  new one.


Configuration registers
-----------------------

Registers are 32 bits. A configuration command reads the register's value and
then applies the write, at the cycle its response enters the response stage of
port 0, so it is ordered with port 0's other responses and with nothing else.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - read
     - 0x4D460001
     - Block identifier, the same in both revisions
   * - 0x01
     - ``SCRATCH``
     - read, write
     - 0
     - Free for software
   * - 0x02
     - ``CONTROL``
     - read, write
     - 0x1
     - Bit 0 enables the statistics counters; bits 31 to 1 read 0
   * - 0x10 + b
     - ``HITS[b]``
     - read, write
     - 0
     - Commands of bank ``b`` answered with status bit 0 set
   * - 0x14 + b
     - ``MISSES[b]``
     - read, write
     - 0
     - Commands of bank ``b`` that missed, counted once each
   * - 0x18 + b
     - ``FILLS[b]``
     - read, write
     - 0
     - Fills written into bank ``b``
   * - 0x1C + b
     - ``WRITEBACKS[b]``
     - read, write
     - 0
     - Writebacks sent by bank ``b``
   * - 0x20
     - ``ERRORS``
     - read, write
     - 0
     - Commands answered with status bit 2 set, on any port

Counters wrap at 2^32 and count only while ``CONTROL`` bit 0 is set. A write
loads the written value, so writing zero clears a counter. A write to ``ID``
changes nothing and is answered like a read. A read of any other address
returns zero with status bit 2 set, and a write there changes nothing. The
counters are exact once traffic has drained. While commands are in flight, a
read may or may not include the events of the last eight cycles, and the
events of the eight cycles before a counter write or a change of ``CONTROL``
bit 0 may be counted on either side of it.


Reset
-----

The block has one clock domain and one reset. ``rst_n`` is synchronous and must
be held low for at least three cycles. It is retimed by two registers before
it reaches the logic, and every ``cmdN_ready``, ``mem_fill_ready`` and
``mem_req_valid`` goes low from the first of these registers, so no port takes
a transfer while the logic behind it is in reset.

A reset invalidates every line without writing any back, empties the
pending-miss tables, queues and response buffers, drops every command in
flight without a response, returns the configuration registers to their reset
values and restarts the time count. The SRAM contents are kept but are not
readable, because every line is invalid. ``cmdN_ready`` and ``mem_fill_ready``
rise within four cycles after ``rst_n`` is first sampled high, and a command
offered from that first cycle on is taken when ``cmdN_ready`` rises.


Scan
----

With ``scan_en`` high every flip-flop of the block shifts along one of 16
chains, from ``scan_in[i]`` to ``scan_out[i]``. Clock gates pass the clock
while ``scan_en`` is high. In function ``scan_en`` must be low, and
``scan_out`` is then undefined. The chains are inserted during layout. The RTL
carries the scan ports, with ``scan_out`` tied low. A scan shift leaves the
block in an arbitrary state, so you must reset it before it serves commands
again.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two commands to the same word in one bank, back to back
     - The second sees the first's result. Any distance works, including one
       cycle, and the hit latency is unchanged.
   * - Data commands (opcodes 0 to 4) from one port to one line
     - Applied and answered in the order taken.
   * - Commands from different ports to one line
     - Applied in the order the crossbar grants them, which is free. Each
       response carries the word after its own command, so the order can be
       read back from the results.
   * - Back-to-back misses to one line
     - The first allocates a pending-miss entry and requests the line. The
       second joins the entry's queue. One fill request is sent.
   * - Commands to a pending line
     - Join the entry's queue and are answered after the fill, in order,
       with status bit 0 low. No command overtakes queued commands to its
       line.
   * - Misses to a set whose two ways are both pending
     - The miss takes an entry that waits until a way is freed, then requests
       its line.
   * - A full pending-miss table or a full queue
     - With the table full, the bank admits no new data command until an
       entry is free, hits included, because whether a command hits is
       known only after admission. Configuration and error commands still
       pass, unless a data command waits ahead of them. With a line's queue
       full, a command to that line waits at the head of the bank's input
       until a slot is free, and the commands behind it wait with it.
       Commands to other lines are admitted as usual until one to the full
       line reaches the head. The crossbar holds the ports' commands for a
       bank that admits nothing. Commands to other banks proceed.
   * - A fill or a writeback against hits
     - Both proceed. The fill's writes and the victim's reads use SRAM ports
       that the bank's commands leave free. When a fill write or a victim
       read is waiting and for 16 cycles in a row none of them has found a
       free port, the bank holds its admission for one cycle (a held cycle),
       which delays the next new command or replay by a cycle.
       A stream of hits therefore slows a fill or writeback but never stops
       it. A hit to the line being filled is a miss until the fill completes
       and joins the queue.
   * - Replay against new commands
     - A replay issues ahead of new commands of the same bank, one a cycle,
       and delays them.
   * - Several filled misses in one bank
     - Their queued commands replay in turns, one line at a time. A turn
       ends when the line's queue is empty or, while another filled miss of
       the bank waits, after eight replays. The line's queue goes on taking
       commands and replays again at its next turn. Turns pass round-robin
       over the bank's eight pending-miss entries, so a filled miss waits for
       at most seven turns of at most eight replays each. New commands to the
       replaying line may issue between its replays, so a turn can take up
       to 40 cycles with the held cycles among them. The first queued
       command of a miss is therefore answered at most 400 cycles after the
       last beat of its fill: up to 85 cycles to write the line past
       starved writes, seven turns of 40 cycles, and up to 30 cycles through
       the pipeline and its response port, where the other banks' responses
       may go first.
   * - Responses meeting at one port
     - Served one a cycle, in an order that is free except that the
       responses of one line's data commands leave in command order. The
       banks are served round-robin, so a waiting response is held back by
       at most seven responses of each other bank. Responses are never
       dropped.
   * - Configuration against traffic
     - Takes effect at port 0's response stage. Statistics reads are exact
       only once traffic has drained.
   * - A writeback and a later fill of the same line
     - The writeback leaves first, and the controller's per-line order makes
       the fill return the written-back data.
   * - Reset against traffic
     - Every command in flight is dropped. Fills outstanding at the reset are
       discarded by the controller. A half-sent writeback is discarded too.
