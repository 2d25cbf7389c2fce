Allium-RXD specification
========================

Allium-RXD is the receive demultiplexer of one x4 accelerator link port, and
one copy sits in each of the 128 port tiles of the switch. It takes four
lanes from the RS-FEC decoder, aligns them into 640-byte flits, checks each
flit, and sorts the flit's ten 64-byte segments into three receive queues.
The switch core drains the queues over two 512-bit segment ports. The block
is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) with 16
single-port 64x256 SRAM macros. Revision B is a functional ECO on the routed
base database that changes how duplicate flits are handled.

The block is one flat level. The one-cycle accept path and both crossbars
span the whole die, and a partition boundary would cut all three. Flat
timing across a hierarchy therefore does not apply, and the whole IR-drop
limit belongs to this block.

The ports, the register map and every outcome that the switch core or the
transmit block can observe are given in the interface document. This
document gives the design behind them.

Data flow
---------

A beat of 128 bytes leaves the deskew stage in each cycle in which all four
lanes have a word. The CRC unit, the flit checker and the parser work on that
beat in parallel. The allocator places the beat's two segments in the bank
groups in the same cycle, speculatively. In the cycle after the flit's last
beat, the flit checker's decision either commits or rolls back everything
that the flit wrote. The reader then moves committed segments from the bank
groups to the output FIFOs of the two segment ports.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module
     - Function
   * - Lanes and deskew
     - ``rxd_deskew``
     - Lane registers, per-lane FIFOs, alignment, destripe
   * - CRC
     - ``rxd_crc``
     - Per-lane CRC terms, CRC state, residue compare
   * - Flit checker
     - ``rxd_flit_check``
     - Sequence and header checks, decision, link rules
   * - Parser
     - ``rxd_parser``
     - Segment classes, configuration staging
   * - Bank allocator
     - ``rxd_bank_alloc``
     - Open rows, used masks, row records, commit and rollback
   * - Write crossbar
     - ``rxd_write_xbar``
     - Segment registers, group addresses and enables
   * - Bank group
     - ``rxd_bank_group``
     - Two macros through ``rxd_sram_64x256``, tag store
   * - Reader
     - ``rxd_reader``
     - Read scheduling, committed heads, credit return
   * - Read crossbar
     - ``rxd_read_xbar``
     - Column read buses, output FIFOs, port registers
   * - Registers
     - ``rxd_regs``
     - Register file, configuration execution, replies
   * - Sideband
     - ``rxd_sideband``
     - North-edge output registers, replay retry timer
   * - Timer
     - ``rxd_timer``
     - Prescaler and tick toggle on ``tmr_clk``
   * - Wrappers
     - ``rxd_sync``, ``rxd_reset_sync``, ``rxd_clock_gate``
     - Synchronizers, reset synchronizers, clock gates

The top module is ``allium_rxd``. The bank groups are the instances
``g_group[0..7].u_bank_group``. Each holds ``u_sram_lo`` and ``u_sram_hi``,
and each of these wraps one ``fakeram7_64x256`` macro as ``u_macro``.

Flit and segment format
-----------------------

A flit is 640 bytes in five beats of 128 bytes, and beat ``b`` carries
segments ``2b`` and ``2b+1``. Each lane supplies one 256-bit word per beat,
striped in 32-bit words, so destriping is a fixed permutation that costs
only wires. Byte 0 of every segment is its header. Bytes 1 to 3 of segment 0
hold the flit header, and bytes 636 to 639 of the flit hold its CRC. The
field tables are in the interface document.

The CRC is CRC-32 with the polynomial 0x04C11DB7, processed most significant
bit first over the flit's bit stream. Flit byte 0 comes first, and each byte
is taken from bit 7 down to bit 0. The register starts at 0xFFFFFFFF, and
there is no reflection and no final XOR. Bytes 636 to 639 hold the register
value after byte 635, with its most significant byte in byte 636. A good
flit therefore leaves the register at exactly 0 after byte 639.

The CRC unit updates its register once per beat. The update is linear,
``R' = A*R xor T0 xor T1 xor T2 xor T3``, where ``TL`` is lane ``L``'s
contribution, a fixed 32x256 matrix applied to that lane's word. The four
terms are computed per lane in the pop cycle, after the deskew multiplexer.
The register starts from 0xFFFFFFFF at beat 0.

Pipeline
--------

Cycle 0 is the cycle in which the last beat of flit N is on the lane ports
of the latest lane. Edge ``k`` is the rising clock edge that ends cycle
``k-1`` and starts cycle ``k``. A segment leaves in cycle ``c`` when it is
transferred at the edge that ends cycle ``c``. The table follows flit N and
a flit N+1 that arrives back to back.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Cycle
     - Flit N, last beat
     - Flit N+1, beat 0
   * - 0
     - On the lane ports
     -
   * - 1
     - In the lane registers (stage L). Popped, destriped, CRC terms,
       segment classes and header fields decoded (stage P)
     - On the lane ports
   * - 2
     - In the aligned register (stage A). Segments 8 and 9 allocated, CRC
       accumulated and compared with 0
     - In the lane registers, popped
   * - 3
     - Check registers loaded (stage C). Decision cycle (stage D). The
       reader issues the flit's first reads
     - In the aligned register. Sequence number compared and segments 0 and
       1 allocated, both for each outcome
   * - 4
     - Decision registered. Tails committed or rolled back, ``E`` updated,
       ack or replay request registered. Segments 8 and 9 written at edge
       4. A rejected flit's reads are killed
     - Write addresses of segments 0 and 1 loaded in all eight groups
   * - 5
     - Ack or replay request in the sideband output registers
     - Segments 0 and 1 written at edge 5
   * - 6
     - First segments on both ports
     -
   * - 11
     - Last segment leaves when six are on one port
     -

Every beat follows the same write path. A beat at the A stage in cycle
``c`` has its segment registers and the group address and enable registers
loaded at edge ``c+1``, and the SRAM write happens at edge ``c+2``.

The read path has four stages. The reader issues a read in cycle ``c``. The
group's read address register is loaded at edge ``c+1``, the SRAM reads at
edge ``c+2``, and the data passes the column's OR chain into an output FIFO
entry at edge ``c+3``. The segment is on its port in cycle ``c+3`` at the
earliest. A read issued in cycle ``c`` may read a slot that an allocation in
cycle ``c-1`` or earlier wrote.

Deskew
------

Each lane has a lane register that is loaded every cycle from the pins, and
behind it a FIFO of ``DESKEW_DEPTH`` words. The lane register's valid bit is
forced to 0 during core reset. A lane's head is the oldest word of its FIFO,
or the lane register's word when the FIFO is empty. A lane register word
that is not popped in its cycle is pushed into the FIFO. Lane skew of up to
``DESKEW_DEPTH`` cycles is absorbed, provided the lanes' valid patterns are
identical apart from the skew. ``DESKEW_DEPTH`` may be 1 to 4.

The deskew stage is in HUNT after reset and after an alignment loss, and
ALIGNED otherwise.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - State
     - Condition
     - Action
   * - HUNT
     - A lane's head has no marker
     - That head is dropped
   * - HUNT
     - All four heads have markers
     - All four pop as beat 0 of a flit, and the state becomes ALIGNED
   * - ALIGNED
     - All four lanes have a head, and their markers are equal
     - All four pop as one beat
   * - ALIGNED
     - All four lanes have a head, and their markers differ
     - Alignment loss, and the popped words are discarded
   * - Either
     - A push into a full FIFO
     - Alignment loss

An alignment loss increments ALIGNMENT_LOSSES, flushes every FIFO and lane
register, returns to HUNT, and aborts the flit in progress if there is one.
A flit is in progress from the pop of its beat 0 to the pop of its beat 4.

A beat index counts the popped beats of a flit, and after beat 4 the next
beat expected is beat 0. Each popped beat is checked against it.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Beat expected
     - Markers
     - Action
   * - 0
     - Present
     - Beat 0 of a new flit
   * - 0
     - Absent
     - The beat is dropped and FRAMING_ERRORS incremented
   * - 1 to 4
     - Absent
     - Next beat of the flit
   * - 1 to 4
     - Present
     - Framing error. FRAMING_ERRORS is incremented, the flit in progress
       is aborted, and this beat is beat 0 of a new flit

An abort detected in pop cycle ``P`` is registered at edge ``P+1`` directly
into the check registers, without passing the A stage. The aborted flit's
decision cycle is therefore ``P+1``, the same cycle in which a new beat 0
from the same pop stands at the A stage. This keeps two rules that the
decision logic relies on. At most one flit is decided per cycle, and a beat 0
at the A stage is always in or after the decision cycle of the flit before
it.

Flit checker and the decision cycle
-----------------------------------

The flit checker compares the sequence number at beat 0, in its A-stage
cycle. ``E`` is the expected sequence number, 0 after reset and counted
modulo 512. The compare uses ``E_eff``, which is ``E`` outside a decision
cycle. In a decision cycle the unit compares against ``E+1`` and ``E`` in
parallel, and the decision selects one. Two results are kept. ``seq_match``
is ``seq == E_eff``, and ``dup_window`` holds when ``(E_eff - seq) mod 512``
lies in 1 to 64.

Only a flit whose beat 0 has ``seq_match`` is written. Its write enable goes
to the allocator, the write crossbar and the configuration staging. For beat
0 it is ``seq_match``, and for beats 1 to 4 it is a registered flag that an
overflow clears for the rest of the flit.

The check registers are loaded at edge 3 with ``crc_ok``, the header error,
``seq_match``, ``dup_window``, the overflow and abort flags, and the flit's
sequence number, acknowledgment number and ``ack_valid``. In the decision
cycle the flit is accepted when ::

    accept = ~abort & crc_ok & ~header_error & seq_match & ~overflow

The decision path runs from the check registers through ``accept`` to the
three queue tails, ``E``, the beat-0 compare select, and the address and
enable registers of all eight bank groups. Both outcomes are prepared from
registers before ``accept`` is known. The continue candidate starts from the
speculative allocator state and checks the next flit against ``E+1``. The
restart candidate starts from the committed state and checks it against
``E``. The decision only selects. The check registers may be duplicated
beside the bank groups so that each copy of ``accept`` is computed locally,
and every copy must be cycle-identical. This path, the CRC trees and the
write distribution over the macro field are the block's known timing risks.

A rejected flit has one reason, the first that applies in this order: abort,
CRC error, header error, sequence error, overflow. An abort has already been
counted as an alignment loss or a framing error, and each other reason has a
counter of its own. The counters of accepts and of these reasons count a
decision at the edge that registers it, edge 4 for flit N. A line error is an abort, a CRC error, a header error or an
overflow.

Receive buffer and credits
--------------------------

The buffer is eight bank groups of two macros each. A group's low macro
holds segment bits 255 to 0 and its high macro bits 511 to 256, at a shared
6-bit row address, so a group holds 64 segments. Groups 0 to 3 form column 0,
which feeds port ``seg0``, and groups 4 to 7 form column 1, which feeds
``seg1``. Group ``g`` is in column ``g/4`` at position ``g%4`` in its column.

Each queue owns a fixed range of rows in every group. A queue row is eight
slots, row ``r`` of each group, and rows are used circularly within the
range.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 14 32

   * - Queue
     - Rows
     - Slots
     - Credits
     - Storage
   * - Request
     - 0 to 15
     - 128
     - 90
     - Bank groups
   * - Response
     - 16 to 39
     - 192
     - 138
     - Bank groups
   * - Write data
     - 40 to 63
     - 192
     - 138
     - Bank groups
   * - Configuration
     -
     -
     - 4
     - Four staging entries in ``rxd_parser``

A row holds six to eight segments, and each queue advertises six credits per
row for all its rows but one, ``6 x (rows - 1)``. Six is the fewest
segments with which a row can close. A queue's segments alternate between the
columns, so a row that starts in column 1 and meets the allocator's
short-close case after three segments in each column closes with six. The
writer needs the reader's head row only when every other row of the queue
holds at least six unread segments and the head row at least one, that is
``6 x (rows - 1) + 1`` segments. A flit within its credits therefore never
overflows.

Each bank group also holds a tag store of 64 x 13 flip-flops, one entry per
slot, 6,656 in the block. An entry keeps the sequence number of the flit that
carried the segment and the segment's index in that flit. It is written with
its slot and read with it. The queue and the per-queue count in the segment
tag come from the reader's state. The macros hold exactly the 512 segment
bits, so the tag fields need storage of their own.

Allocator
---------

Each queue counts its segments from 0 after reset, modulo 256. Segment ``k``
of a queue is written in column ``k mod 2`` and leaves on port ``k mod 2``.
Each queue has an open row, an 8-bit used mask for it, and its count. Each
of these has a speculative copy, which every written beat updates, and a
committed copy, which an accept updates. A row record keeps a 4-bit length
and, for each of the row's eight positions, the 2-bit group within its column
that the position went to. The length reads 8 while the row is open. It is
written with the true count, 6 to 8, when the row closes, and rewritten to 8
when a row opens or a rollback reopens it.

A beat's segments are A (even) and B (odd). Invalid segments are skipped and
configuration segments go to the staging, so neither takes a slot or a
count. A segment's due column is its queue's ``k mod 2``, and its free set is
the unused groups of its queue's open row in that column. A and B are
allocated together, A first.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Case
     - A takes
     - B takes
   * - Due in different columns, or only one valid segment
     - Its lowest free group
     - Its lowest free group
   * - Different queues due in the same column, and B has two or more free
       groups
     - Its lowest free group
     - Its lowest free group other than A's
   * - Different queues due in the same column, B has only group ``g`` free,
       and A has another free group
     - Its lowest free group other than ``g``
     - ``g``
   * - Different queues due in the same column, and both rows have only the
       same group ``g`` free
     - ``g``
     - B's row closes short with 6 or 7 segments. B opens its next row and
       takes its lowest free group other than ``g``

A and B of the same queue are always due in different columns. A segment
whose free set is empty closes its queue's row as full, and the queue opens
its next row with every group free before the table is applied.

A row may open only once the reader has left it, that is, when it is not the
reader's head row of that queue, as corrected for a rollback in the same
cycle. Otherwise the allocator reports an overflow to the flit checker. The
write is suppressed, the flit is rejected as an overflow, and none of its
later segments is written. A write therefore never touches a committed slot
or a row that is not fully read. Configuration segments beyond the free
staging entries are an overflow of the same kind.

In the decision cycle the allocator computes two candidates for the beat 0
at the A stage, continue and restart, with the same logic, and ``accept``
selects one. On accept the committed state takes the speculative state. On
reject the speculative state takes the committed state, and when a beat 0 is
written in that cycle the selected candidate's updates apply on top.

The write crossbar loads the segment registers of A and B, 512 bits each
with their tag fields, at edge ``c+1``, together with each group's write
enable, row address and A/B select. Each group writes at most one segment per
cycle, and a write always wins its group.

Reader and output FIFOs
-----------------------

The reader keeps a head per queue, with its row, position and count. It
issues at most one read per column per cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Rule
     - Behaviour
   * - Readable
     - Segment ``k`` is readable when ``k`` is below the committed count. In
       a decision cycle only, it is also readable when ``k`` is below the
       deciding flit's speculative count
   * - Order
     - Segment ``k+1`` of a queue is issued in the same cycle as ``k``, in
       the other column, or later. It is never issued earlier
   * - Write in the same cycle
     - Outside a decision cycle, a read waits when its group is in the
       cycle's write set
   * - Decision cycle, older flits
     - A read waits when its group is in the continue or the restart set
   * - Decision cycle, deciding flit
     - A read waits when its group is in the continue set. A read whose group
       is in the restart set goes ahead. If the flit is rejected, the restart
       write takes the group and the read is dropped with the flit
   * - Output FIFO room
     - A read for port ``p`` is issued only while the reads in flight plus
       the entries held are fewer than the output FIFO's entries
   * - Arbitration
     - Round robin over the queues. The first eligible queue takes its
       head's column and, if it can, ``k+1`` in the other column. A column
       left free goes to the next eligible queue whose head is due there
   * - Rollback
     - A rejected flit's reads are killed in the cycle after the decision,
       and the heads roll back

Because each queue's reads are issued in order across both columns, the
segments enter the two ports in an order that is consistent with one single
order in which each queue's segments are in count order. A switch core that
merges a queue's two ports by alternation can therefore never wait for a
segment that is queued behind one that it holds back.

Each port's output FIFO counts its output register as one of its entries. An
entry is freed by the registered handshake, one cycle after the transfer.
``segP_ready`` drives only the output register's load and the ready register,
to keep its fan-out small. A read reaches a port three cycles after its issue
at the earliest, so the killed reads of a rejected flit are still in flight
when they are killed, and they never reach an output register.

A segment that leaves returns one credit of its queue. The reader registers
the per-class counts one cycle after the handshake, and the sideband
registers them again at the north edge. A configuration credit returns with
its configuration reply.

Link rules
----------

A flit with sequence number ``E``, a good CRC, and no header, alignment or
overflow error is accepted. It is acked with its sequence number on
``sb_ack``, ``E`` advances, and the replay episode ends. When its
``ack_valid`` bit is set, its acknowledgment number goes out on
``sb_peer_ack``. Every other flit is rejected and rolled back.

Replay requests follow the same rules in both revisions. The flit checker
keeps ``episode_open``, which is set when a request was sent and no flit has
been accepted since, and ``retry_count``, the tick edges since the last
request, which saturates. ``N`` is CONTROL.REPLAY_RETRY. After a core reset
no episode is open and ``retry_count`` starts saturated, as if the last
request lay far back.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Event
     - Base revision
     - Revision B
   * - Accepted flit
     - Ack of its sequence number. ``E`` advances and the episode ends
     - Same
   * - Rejected with a line error
     - Request for ``E`` if no episode is open
     - Same
   * - Rejected with a sequence error
     - Request for ``E`` if no episode is open and at least ``N+1`` tick
       edges have passed since the last request
     - Same
   * - Duplicate, that is, no abort, a good CRC, no header error and
       ``dup_window``
     - Treated as a sequence error
     - No request. Immediate ack of ``E-1``. DUPLICATES is incremented and
       SEQUENCE_ERRORS is not
   * - Episode open and ``N+1`` tick edges since the last request
     - Request for ``E`` repeated as a one-cycle pulse
     - Same

Each request sent, a repeated one included, opens the episode, restarts
``retry_count`` and increments REPLAY_REQUESTS. Only the first rejected flit
of an episode sends a request, so the partner rewinds once per episode.

The wait of ``N+1`` tick edges before a sequence-only rejection may send a
request is the holdoff. A partner that acts on an old request after the
episode has ended resends flits that were already accepted. In the base
revision they are sequence errors, and without the holdoff each would send a
request that rewinds the partner again.

The retry interval and the holdoff are counted in ``N+1`` tick edges, so
neither is ever shorter than ``N`` tick periods of 1.024 us.

A decision gives at most one of an ack and a replay request, and the
duplicate ack of revision B counts as its ack. A repeated request that falls
in the cycle of a rejection gives one request. An accept in that cycle ends
the episode, and no request is sent.

Revision B counts a flit as a duplicate only with a good CRC and no header
error. A duplicate never has ``seq_match``, so it is never written and
cannot overflow. The base RTL keeps the reject branch of the decision in one
small, clearly named block of logic, and the ECO rewrites only that block.

Configuration
-------------

A written flit's configuration segments are staged in order in four entries
of operation, address and data. They commit with the flit and are discarded
on reject. Committed entries execute in order, one per cycle, starting in
the cycle after the decision is registered. Each gives one reply on
``sb_cfg_*`` in the following cycle, and returns one configuration credit
with it. A flit carries at most four configuration segments, and the next
flit that reaches its last beat is decided at least five cycles later, so the
flit's configuration is complete by then. Only an abort can be decided in
between. An access reads a register as it stands at the start of its cycle.
The register map and the access rules are in the interface document.

Sizes and margins
-----------------

The figures below are derived from the pipeline and the rules above. None of
them has been measured yet.

.. list-table::
   :header-rows: 1
   :widths: 22 40 18 20

   * - Quantity
     - Derivation
     - Value
     - Limit
   * - Flit interval
     - 640 bytes at 800 Gb/s
     - 6.4 cycles
     - One accepted every 5 cycles
   * - Offered segments
     - 10 segments per flit interval
     - 1.5625 per cycle
     - 2 reads per cycle
   * - Buffer capacity
     - 16 macros of 64 x 256 bits
     - 512 segments (32 KB)
     -
   * - Output FIFO depth
     - Read loop of 4 cycles, plus one entry for a one-cycle ready bubble
     - 5 entries per port
     -
   * - Ack latency
     - Decision registered at edge 4, sideband register at edge 5
     - Cycle 5
     - 8 cycles
   * - Segment latency
     - First reads in cycle 3, on the ports in cycle 6, six segments on one
       port
     - Cycle 11
     - 11 cycles

Two reads per cycle give the sustained workload a margin of 28%, which must
absorb the reads that wait for writes. The workload run's figure must reach
1,560 segments per 1,000 cycles.

The output FIFO depth follows from the read loop. An entry is taken when its
read is issued in cycle ``c``, and after the transfer at the end of cycle
``c+3`` and its registered handshake it is free for the reader again in cycle
``c+4``. One segment per cycle on a port therefore needs four entries. The
fifth lets a single cycle without ``ready`` pass without stopping the reader.

The ack is visible three cycles inside its bound.

A flit puts at most six segments on one port. A queue with an odd count puts
one extra segment on one port, and ten segments over three queues have at
most two odd counts. The flit's segments become readable in the decision
cycle, and six segments on one port leave in cycles 6 to 11, which meets the
bound with no cycle to spare. Five leave by cycle 10. The derivation assumes
that no read of the flit waits for a write, which holds for an isolated
flit. When a second flit follows back to back, its writes in cycles 3 to 7
can meet the first flit's reads. The latency run measures such pairs against
the same bound.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - Clock
     - Port
     - Period
     - Domain
   * - Core
     - ``clk``
     - 1.0 ns
     - All logic and macros
   * - Link timer
     - ``tmr_clk``
     - 6.4 ns
     - Prescaler and tick toggle, asynchronous to ``clk``
   * - Scan shift
     - Both
     - 10 ns
     - Every register, in mode ``shift``

The timer domain divides ``tmr_clk`` by 160 and toggles a tick bit at each
wrap. The toggle is the only signal that crosses between the clocks. It
passes a two-flop ``rxd_sync`` in the core, and an edge detector makes a
one-cycle tick. After a core reset the first sample only primes the edge
detector and gives no tick.

Each domain has an active-low reset, which passes an ``rxd_reset_sync`` of
two asynchronous-assert, synchronous-release flip-flops followed by two
ordinary flip-flops. The ordinary flip-flops align the assertion to the
clock as well as the release, so that no synchronous logic sees a reset edge
in the middle of a cycle. The logic uses the result as an active-high
synchronous reset, because the ASAP7 scan flip-flops have no reset pin. In
``scan_mode`` the reset follows the pin and the synchronizer is bypassed.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum low
     - What it does alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Every core register takes its reset value. ``E`` is 0, the queues are
       empty, deskew is in HUNT with empty FIFOs, the outputs are idle and
       the registers hold their reset values. The timer domain runs on
   * - ``tmr_rst_n``
     - 4 ``tmr_clk`` cycles
     - The prescaler restarts and the tick bit clears. The core runs on and
       may see one early tick edge

The minimum lengths follow from the four synchronizer stages. The two
ordinary flip-flops bring an assertion to the logic two edges after the pin
falls, or three when the fall comes close to an edge, and the logic is reset
at the next edge. Held low for four cycles of its clock, the pin is still low
at that edge in either case, so the reset never depends on the asynchronous
pair alone. The release then takes four edges to pass, or five, and the logic
is held in reset at five edges or more. Every register that needs a reset
takes its value at a single edge, so no pipeline or handshake needs longer.
While its logic is in reset, no port accepts a transfer.

Both resets together behave as each does alone,
in either order of release.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1.0 ns, ``tmr_clk`` at 6.4 ns
   * - ``shift``
     - 1
     - 1
     - Both at 10 ns

The design has full scan in 16 chains, with ``scan_in[15:0]``,
``scan_out[15:0]``, ``scan_en`` and ``scan_mode`` declared in the RTL.
``scan_out`` is tied to 0 in the RTL and the flow stitches the chains.
Chain 15 holds the timer domain, and chains 0 to 14 hold the core, balanced,
so that no chain mixes clocks. No chain ends on the first stage of a
synchronizer.

Clock gates are instantiated through ``rxd_clock_gate``, an
``ICGx1_ASAP7_75t_L`` whose test enable is ``scan_en``. They gate the deskew
entries, pipeline stages, row records, tag store rows, registers and output
FIFOs.

Port timing
-----------

Every port has a register next to its pin, and the budgets count from the
mean clock arrival at those registers. Setup uncertainty is 30 ps and hold
uncertainty 10 ps, and hold is checked at the FF corner as well as at SS.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Ports
     - Budget outside the block
     - Edge
   * - ``laneN_*``
     - 400 ps input delay
     - West
   * - ``segP_valid``, ``segP_data``, ``segP_tag``
     - 550 ps output delay
     - East
   * - ``segP_ready``
     - 550 ps input delay
     - East
   * - ``sb_*``
     - 450 ps output delay
     - North
   * - ``scan*`` in mode ``func``
     - 500 ps
     - South
   * - Every port in mode ``shift``
     - 4.0 ns
     -

``segP_ready`` arrives 550 ps into the cycle and ``segP_valid`` is due 550 ps
before its end, so valid can never depend on the other port's ready. This is
why each port keeps its own order.

LVT is the base flavour for flip-flops and clock buffers. SLVT is held to at
most 35% of the cells.

Floorplan
---------

The outline is a rectangle 1.5 times taller than wide at 52% utilization,
counting cells, taps and macros on the routed design. About 10,000 um2 of
cells and 24,900 um2 of macros (16 of 33.25 by 46.8 um) give 67,100 um2,
which is about 212 by 318 um. The cell area leaves out the tag store, whose
scan flip-flops alone take about 2,400 um2, so the outline is fixed from the
first synthesis run.

The clock enters at the southwest corner, and the macro field lies north and
east of it. Each bank group is a pair of macros around a channel about 14 um
wide. The low macro is mirrored so that its pins face east into the channel,
and the high macro's pins face west into it. The channel holds the group's
write multiplexers, address registers, read gating and hold cells. Each
column of four groups feeds one port. Column 0 (groups 0 to 3) lies west of
column 1 (groups 4 to 7), with groups 0 and 4 at the south end, and the two
columns fill the northeast in about 165 by 200 um. Whether a group's tag
store also fits in its channel, or sits at the south end of its column, is
settled at the first placement.

The lane registers, deskew and CRC lie in a west band. The flit checker,
allocator and reader lie in the south band near the centre, with room and
clock leaf capacity beside the flit checker for the revision B change. The
output FIFOs lie at the east edge below the macro field, and the sideband
registers and the timer domain at the north end of the west band.

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - Edge
     - Ports
     - Pins
   * - West
     - ``lane0_*`` to ``lane3_*``
     - 1,032
   * - East
     - ``seg0_*`` and ``seg1_*``
     - 1,074
   * - North
     - ``sb_*``, ``tmr_clk`` and ``tmr_rst_n``
     - 82
   * - South
     - ``clk`` at the west end, ``rst_n`` and ``scan_*``
     - 36

Pins are placed in bus order, with each port's pins grouped beside its
registers. Signals route on M1 to M7.

Each column's read bus is an OR chain of 512 wires that runs in its
channels. The write buses of segments A and B, 1,024 wires, run north over
both columns on M5 and M7, which the macros leave free, and drop into each
channel on M6. That is about 512 stubs on each side of a group against 731
M6 tracks. This is the main routing risk, so power straps on M5 to M7 stay
sparse over the field, and a global route of the placed field must show no
overflow before RTL freeze.

Power grid
----------

The grid has M1 and M2 rails along the cell rows, straps on M4 for the cells
and the macros' supply pins, and a mesh on M8 and M9 that carries the
block's supply pins. Over the macro field, M5 to M7 carry only the few straps
and via stacks that join the macros to the mesh. Each macro counts 3 mW. The
static IR drop must stay within 3% on each rail. The logic's share of the
power comes from the activity of the workload run, which has not been run
yet.

Clock tree
----------

The core clock tree starts at the southwest corner and is built on M5 to M7
with double-width, double-space rules and LVT buffers. Insertion delay must
be at most 350 ps and skew within 80 ps, to match the neighbouring tiles.
Skew is measured over every register and macro clock pin at each corner, so
the macros are balanced with their registers and no macro is clocked early.

The macro inputs need 50 ps of hold, against about 40 ps of clock-to-output
from a register at FF. One delay cell on each macro input, placed in the
group's channel, makes up the difference. Each macro has 264 inputs
(``addr_in``, ``we_in``, ``wd_in`` and ``ce_in``), so the block has 4,224
delay cells.

The timer clock enters at the north edge and drives only the timer domain.

Revision B
----------

Revision B changes only the reject branch of the decision cycle, as the link
rules give it, and adds the DUPLICATES counter, whose address is reserved in
the base map. The change is about 120 gates and 10 flip-flops. It is applied
by a script on the routed base database. The clock tree, macros and pins stay
frozen, cells may be added, at most 1% of the placed instances may move, and
the new flip-flops join existing clock leaves and scan chains. The ECO is
proved equivalent to the changed RTL and signed off with the same limits.

Changes from the architecture plan
----------------------------------

The specification departs from the architecture plan in these places.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Tag store of 64 x 13 bits per group
     - The tag's sequence number and index must leave with the segment, and
       the macros hold only the segment. The plan's cell estimate left these
       flip-flops out
   * - Six credits per row, not seven
     - A row can close with six segments. With seven, a flit within its
       credits could overflow
   * - Holdoff for sequence-only rejections
     - Without it, the base revision falls into a replay loop when the
       partner acts on an old request after an accepted flit
   * - Four reset synchronizer stages
     - Two ordinary flip-flops after the asynchronous pair keep a reset
       assertion from reaching synchronous logic in the middle of a cycle
   * - Abort registered straight into the check registers
     - The plan gave the abort no cycle. Bypassing the A stage keeps one
       decision per cycle, with a new beat 0 in or after its predecessor's
       decision cycle
   * - FRAMING_ERRORS counter
     - A marker inside a flit, and a beat without markers where beat 0 is
       expected, are counted apart from alignment losses

Size at first synthesis
-----------------------

The cell counts in this section are the plan's estimates. The measured
counts by unit, and the value of ``DESKEW_DEPTH``, come from the first
synthesis run, which has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Unit
     - Cells (estimate)
   * - Lanes and deskew
     - 5,500 at depth 2
   * - CRC
     - 12,000
   * - Flit checker
     - 1,000
   * - Parser
     - 1,500
   * - Bank allocator
     - 5,000
   * - Write crossbar
     - 5,500
   * - Reader
     - 1,500
   * - Read crossbar
     - 12,000
   * - Registers
     - 3,000
   * - Sideband
     - 800
   * - Timer
     - 200
   * - Wrappers
     - 200
   * - Tag store
     - Not estimated
   * - Macro hold cells
     - One per macro input

Without the tag store the logic comes to about 48,000 cells before
buffering, with about 16,000 flip-flops. The tag store adds its flip-flops
with their clock gates and read multiplexers. Each step of ``DESKEW_DEPTH``
moves about 2,000 cells. It is set at the first synthesis, within 1 to 4, to
the value that comes nearest the planned 51,000 cells.

Protocol models
---------------

The link rules and the buffer pipeline are model-checked in Murphi before
their RTL. The models run under ``make model``, outside CI, with Rumur, and
their C is compiled with ``-O2 -mcx16``. A model that runs past five minutes
is cut down, and this section then says what it leaves out.

The message model covers the link between the partner's transmitter and the
receive rules of both revisions. The partner resends from the requested
sequence number, the round trip is at least three flit slots, flits can be
corrupted, and ticks arrive at any time. A message that a state does not
expect is an error. The model checks that every flit is delivered once and
in order, that the link never deadlocks, and that it returns to one accepted
flit per slot once errors stop.

The pipeline model follows the decision cycle, the allocator and the reader
cycle by cycle, with their tables and only the stalls and bypasses that this
document states, at the smallest size at which segments collide on a group
or a row. It checks that no accepted segment is lost or overwritten, that a
rejected flit's segment never leaves, that each queue's segments leave in
order on alternating ports, and that the reader and the allocator never
deadlock.

The models have not been run yet. Their sizes, state counts and run times,
what they found, and what their writer had to decide are entered here once
they have run, and each counterexample becomes a testbench test.

Verification
------------

The self-checking testbench and its reference model are written from this
document and the interface document. The testbench has the runs below, each
named by its plusargs. None of them has been run yet.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it does
   * - ``workload``
     - Flits at line rate with every segment valid. Prints
       ``segments_per_kcycle`` over a steady window of at least 6,400 cycles
       and gives the activity for power
   * - ``latency``
     - Isolated flits and back-to-back pairs with both ports ready, among
       them a flit of ten write-data segments and one with six segments on a
       port. Prints ``ack_latency_cycles`` and ``segment_latency_cycles``,
       the largest over its flits
   * - ``back_to_back``
     - Flits every five cycles with rejections between accepts, directed
       allocation sequences, and reads dropped for a restart write
   * - ``replay``
     - A partner model that rewinds on a request, with a round trip of three
       flit slots, corrupted flits, retries, and an old request acted on
       after an accept
   * - ``sequence``
     - Sequence errors and the holdoff, and in revision B duplicates with a
       good and a bad CRC
   * - ``alignment``
     - Lane skew up to ``DESKEW_DEPTH``, and alignment losses and framing
       errors inside flits. Checks that no segment leaves twice and that the
       credits balance
   * - ``ports``
     - One-cycle ready bubbles and long stalls on both ports
   * - ``merge``
     - A switch core model that merges each queue by alternation and holds
       ports. Checks order, and that the ports never deadlock
   * - ``overflow``
     - Full credit use with rows of six, corrupted flits of random classes,
       and a back-to-back copy of a configuration flit
   * - ``registers``
     - Every register and access, errors, clear against increment, and
       configuration order against traffic
   * - ``resets``
     - Each reset alone in mid-traffic and both together, at the minimum
       lengths, from a random start, in each cycle of the tick crossing, with
       an access in the first cycle after each reset
