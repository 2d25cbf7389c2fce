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

RTL freeze
----------

The RTL was frozen at commit cf7e97c. A later change to the RTL needs a
reason from a report, a review or a failing test, and names it in its commit
message. The outline at freeze, from the floorplan stage at 52% target
utilization, is a die of 234.144 by 348.840 um (81,679 um2) around a core of
229.824 by 344.520 um (79,179 um2), with 2.16 um between core and die on each
side. Open misses at freeze are listed in ``signoff/pending``.

Four changes have been made since the freeze, and each keeps every port and
the outline. The allocator's group order (section "Allocator", commit
689dd0b) answers the latency-run seeds that took 12 cycles (``make
latency-seeds``, pending row ``latency_seeds``) and changes only
``rxd_alloc_candidate`` and ``rxd_bank_alloc``. The reader's limit of four
speculative reads per port (section "Reader and output FIFOs", commit
5fce652) answers the output FIFO overflow of a flit whose last beat comes
late, which the ``alignment`` run's idle-beat cases fail without it, and
changes only ``rxd_reader``. The third change gives the allocator's order
the groups of the segments due at the reader (``due_group``) and makes the
short close follow the free counts alone
(sections "Allocator" and "Reader and output FIFOs"). It answers a
back-to-back pair whose segments left 13 cycles after its last beat, and
changes ``rxd_alloc_candidate``, ``rxd_bank_alloc``, ``rxd_reader`` and the
wiring in ``allium_rxd``. The fourth change (commit 127f33e) starts each
queue's group order at its own position, adds the later groups to the order
(``later_group``) and lets a port take a fifth speculative read in the
decision cycle (sections "Allocator" and "Reader and output FIFOs"). It
answers a back-to-back pair whose first flit has an idle cycle between its
beats and whose segments left 13 cycles after its last beat, and changes the
same modules.

Data flow
---------

A beat of 128 bytes leaves the deskew stage in each cycle in which all four
lanes have a word. The CRC unit, the flit checker and the parser work on that
beat in parallel. The allocator places the beat's two segments in the bank
groups in the same cycle, speculatively, and the SRAM write follows at the
third clock edge. The reader may read a segment as soon as it is written, but a
segment never leaves a port before its flit is accepted. In the cycle after
the flit's last beat, the flit checker's decision either commits everything
that the flit wrote and read, or rolls it back.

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
     - ``rxd_bank_alloc``, ``rxd_alloc_candidate``
     - Open rows, used masks, row records, allocation-result registers,
       commit and rollback
   * - Write crossbar
     - ``rxd_write_xbar``
     - Segment registers, group writes
   * - Bank group
     - ``rxd_bank_group``
     - Two macros through ``rxd_sram_64x256``, tag store
   * - Reader
     - ``rxd_reader``
     - Read scheduling, heads, rollback of speculative reads
   * - Read crossbar
     - ``rxd_read_xbar``
     - Column read buses, output FIFOs, port registers, credit return
   * - Registers
     - ``rxd_regs``
     - Register file, configuration execution, replies
   * - Sideband
     - ``rxd_sideband``
     - North-edge output registers
   * - Timer
     - ``rxd_timer``
     - Prescaler and tick toggle on ``tmr_clk``
   * - Wrappers
     - ``rxd_sync``, ``rxd_reset_sync``, ``rxd_clock_gate``
     - Synchronizers, reset synchronizers, clock gates

The top module is ``allium_rxd``. The bank groups are the instances
``g_group[0..7].u_bank_group``. Each holds ``u_sram_lo`` and ``u_sram_hi``,
and each of these wraps one ``fakeram7_64x256`` macro as ``u_macro``.
``rxd_alloc_candidate`` computes one beat's allocation without a clock, and
``rxd_bank_alloc`` holds two instances of it, ``u_continue`` and
``u_restart``.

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
transferred at the edge that ends cycle ``c``. The decision cycle of a flit
is called ``D``, and it is cycle 3 for flit N. The table follows flit N, an
accepted flit whose beats arrive back to back, and a flit N+1 that follows
it back to back.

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
     - Check registers loaded (stage C). Decision cycle (stage D).
       Allocation results of segments 8 and 9 registered
     - In the aligned register. Sequence number compared and segments 0 and
       1 allocated for both outcomes, and ``accept`` selects one
   * - 4
     - Decision registered. Tails committed, ``E`` updated, ack registered.
       The speculative bits of the flit's reads clear. Segments 8 and 9
       readable
     - Allocation results of segments 0 and 1 registered
   * - 5
     - Ack in the sideband output registers. Segments 8 and 9 written at
       edge 5. First segments on the ports
     - Group registers of segments 0 and 1 loaded
   * - 6
     - Earliest configuration reply
     - Segments 0 and 1 written at edge 6
   * - 10
     - Last segment leaves when six are on one port
     -

When flit N is rejected, cycle 4 instead rolls back the tails, drops the
flit's speculative reads and FIFO entries and returns the reader's heads,
and a replay request, when one is due, is in the sideband output registers
in cycle 5.

Every beat follows the same write path. The allocator places a beat at the
A stage in cycle ``c``. The central allocation-result registers and the
first segment registers are loaded at edge ``c+1``. At edge ``c+2`` each
group loads its address, write enable and A/B select from the allocation
results, and the segments move to a second pair of central segment registers
beside the write bus. The SRAM write happens at edge ``c+3``. Each group
selects segment A or B in front of its macro pins with its registered
select. Keeping the second segment stage central gives the same cycle budget
and the same write bus over the field as a data register in each group, with
3,072 fewer flip-flops.

The allocation-result register of the next flit's beat 0 is the write
address of its first segment. It is loaded at edge 4, one cycle after the
check registers, as the requirements state.

The read path has four stages. The reader issues a read in cycle ``c``. The
group's read address register is loaded at edge ``c+1``, the SRAM reads at
edge ``c+2``, and the data passes the column's OR chain into an output FIFO
entry at edge ``c+3``. A committed segment is on its port in cycle ``c+3``
at the earliest. A read issued in cycle ``c`` may read a slot allocated in
cycle ``c-2`` or earlier, because that slot is written at edge ``c+1`` at
the latest.

Deskew
------

Each lane has a lane register that is loaded every cycle from the pins, and
behind it a FIFO of ``DESKEW_DEPTH`` words. The lane register's valid bit is
forced to 0 during core reset. A lane's head is the oldest word of its FIFO,
or the lane register's word when the FIFO is empty. A lane register word
that is not popped in its cycle is pushed into the FIFO. Lane skew of up to
``DESKEW_DEPTH`` cycles is absorbed, provided the lanes' valid patterns are
identical apart from the skew.

``DESKEW_DEPTH`` is 1 in this design, so one cycle of lane skew is absorbed.
The RTL accepts 1 to 4. Depth 1 was chosen at the first synthesis because it
comes nearest the planned size (section "Size at first synthesis"). At depth
3 or 4 the HUNT rule below can lock the lanes one flit apart when flits
arrive back to back. A lane that waits 5 cycles less its skew for the next
flit's marker does not overflow a FIFO of that depth, the markers then
agree, no alignment loss is seen, and every flit fails its CRC. This is a
known limitation of depths 3 and 4, which are not used. Depths 1 and 2
cannot lock wrongly while flits are at least five cycles apart and the skew
is within the depth.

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
   * - HUNT
     - A push into a full FIFO
     - Every word held in the FIFOs and lane registers is discarded, and
       the lane registers load the pins at that edge as in every cycle. The
       state stays HUNT. This is not counted
   * - ALIGNED
     - All four lanes have a head, and their markers are equal
     - All four pop as one beat
   * - ALIGNED
     - All four lanes have a head, and their markers differ
     - Alignment loss, and the popped words are discarded
   * - ALIGNED
     - A push into a full FIFO
     - Alignment loss

An alignment loss increments ALIGNMENT_LOSSES, discards every word held in
the FIFOs and lane registers, and the lane registers load the pins at that
edge as in every cycle. The loss also returns the stage to HUNT and aborts
the flit in progress if there is one.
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

An event seen in pop cycle ``P`` changes ALIGNMENT_LOSSES or FRAMING_ERRORS
at edge ``P+1``. An abort detected in pop cycle ``P`` is registered at edge
``P+1`` directly into the check registers, without passing the A stage. The
aborted flit's decision cycle is therefore ``P+1``, the same cycle in which
a new beat 0 from the same pop stands at the A stage. This keeps two rules
that the decision logic relies on. At most one flit is decided per cycle,
and a beat 0 at the A stage is always in or after the decision cycle of the
flit before it.

Flit checker and the decision cycle
-----------------------------------

The flit checker compares the sequence number at beat 0, in its A-stage
cycle. ``E`` is the expected sequence number, 0 after reset and counted
modulo 512. The compare uses ``E_eff``, which is ``E`` outside a decision
cycle. In a decision cycle the unit compares against ``E+1`` and ``E`` in
parallel, and the decision selects one. Two results are kept. ``seq_match``
is ``seq == E_eff``, and ``dup_window`` holds when ``(E_eff - seq) mod 512``
lies in 1 to 64. The base RTL has no ``dup_window`` logic, which revision B
adds.

Only a flit whose beat 0 has ``seq_match`` is written. Its write enable goes
to the allocator, the write crossbar and the configuration staging. For beat
0 it is ``seq_match``, and for beats 1 to 4 it is a registered flag that an
overflow clears for the rest of the flit.

The check registers are loaded at edge ``D`` with ``crc_ok``, the header
error, ``seq_match``, the overflow and abort flags, and the flit's sequence
number, acknowledgment number and ``ack_valid``. In the decision cycle the
flit is accepted when ::

    accept = ~abort & crc_ok & ~header_error & seq_match & ~overflow

``accept`` is precomputed into a flip-flop at the check-register edge and is
0 in every cycle that is not a decision cycle.

The decision path runs from the check registers through ``accept`` to the
three queue tails, ``E``, the beat-0 compare select, and the allocator's
central allocation-result registers. Both outcomes are prepared from
registers before ``accept`` is known. The continue candidate (``u_continue``)
starts from the speculative allocator state and checks the next flit against
``E+1``. The restart candidate (``u_restart``) starts from the committed
state and checks it against ``E``. The decision only selects. The fan-out to
the address and enable registers of the eight bank groups comes one stage
later, from the allocation-result registers. The accept flip-flop may be
replicated by the flow, and every copy must be cycle-identical. This path,
the CRC trees and the write distribution over the macro field are the
block's known timing risks.

A rejected flit has one reason, the first that applies in this order: abort,
CRC error, header error, sequence error, overflow. An abort has already been
counted as an alignment loss or a framing error, and each other reason has a
counter of its own. ACCEPTED and the counters of these reasons change at
edge ``D+1``. A line error is an abort, a CRC error, a header error or an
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
slot, 832 per group and 6,656 in the block. An entry keeps the sequence
number of the flit that carried the segment and the segment's index in that
flit. It is written with its slot and read with it. The queue and the
per-queue count in the segment tag come from the reader's state. The macros
hold exactly the 512 segment bits, so the tag fields need storage of their
own.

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
when a row opens or a rollback reopens it. Row records and lengths are
written from the allocation-result registers at edge ``c+2``.

A beat's segments are A (even) and B (odd). Invalid segments are skipped and
configuration segments go to the staging, so neither takes a slot or a
count. A segment's due column is its queue's ``k mod 2``, and its free set is
the unused groups of its queue's open row in that column. A and B are
allocated together, A first.

A free set is taken in a fixed order of four tiers. Fresh groups come first,
then the groups that the allocator took in the cycle before, then the later
groups, and the due groups come last. The groups taken in the cycle before
are those of the written beat one cycle earlier, from the allocation-result
register ``result_group_write_q``, and none when that beat was absent or
suppressed. The due groups are those of each queue's next two readable
segments as the reader's register shows them in the allocation cycle
(``due_group``). The later groups are those of the readable segments two to
five places beyond each queue's head as it stood one cycle earlier
(``later_group``), which hold the third and fourth segments from the head in
the allocation cycle whatever the queue read in the cycle before (section
"Reader and output FIFOs"). A group in more than one of these sets takes the
last of their tiers. Within a tier, a segment of queue ``q`` (0 for
requests, 1 for responses, 2 for write data) takes the groups of its column
from position ``q`` on and wraps round. A segment's first free group is the
first of its free set in this order, and its second free group the next. A
row that opens has every group free and takes the same order.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Case
     - A takes
     - B takes
   * - Due in different columns, or only one valid segment
     - Its first free group
     - Its first free group
   * - Different queues due in the same column, and B has two or more free
       groups
     - Its first free group
     - Its first free group other than A's
   * - Different queues due in the same column, B has only group ``g`` free,
       and A has another free group
     - Its first free group other than ``g``
     - ``g``
   * - Different queues due in the same column, and both rows have a single
       free group there, ``g`` for A
     - ``g``
     - B's row closes short with 6 or 7 segments, whichever group it had
       left. B opens its next row and takes its first free group other than
       ``g``

A and B of the same queue are always due in different columns. A segment
whose free set is empty closes its queue's row as full, and the queue opens
its next row with every group free before the table is applied.

Opening a row is an overflow when that row is the reader's committed head row
of the queue. A head that rests at the end of the previous row does not
block it (section "Reader and output FIFOs"). The allocator then reports an
overflow to the flit checker, the whole beat is suppressed, the flit is
rejected as an overflow, and none of its later segments is written. A write
therefore never touches a committed slot or a row that is not fully read.
Configuration segments beyond the free staging entries are an overflow of
the same kind.

In the decision cycle both candidates are computed for the beat 0 at the A
stage, and ``accept`` selects one. On accept the committed state takes the
speculative state. On reject the speculative state takes the committed state,
and when a beat 0 is written in that cycle the selected candidate's updates
apply on top.

Each group writes at most one segment per cycle, and a write always wins its
group.

The order only moves a segment within its column. Which row a segment takes,
when a row closes and whether a beat overflows depend on the number of free
groups alone, never on which groups they are, so the RTL derives them from
the lowest free group as before, and only the group written follows the
order. This is why B's row closes short whenever both rows have a single free
group, and not only when it is the same one: the groups left in a row depend
on the reader's heads through the order, while the counts do not.

The order serves back-to-back pairs. A read waits while its group is
written, and a queue's reads are issued in order across both columns, so a
write to the group of a queue's next segment holds that segment and the one
after it in the other column. Taking the groups due at the reader last keeps
the next two segments of every queue clear of writes wherever the free set
has another group. The due groups show the heads before the allocation
cycle's reads, and a write reaches its SRAM cycle when the reads of the next
cycle are issued, by which time a queue that reads two segments has moved on
to the third and fourth. The later groups come just before the due ones for
this reason. They are taken from the head of the cycle before, and not from
the head after the allocation cycle's reads, so that neither they nor the
due groups depend on the reads being issued. Taking the groups written in
the cycle before after the fresh ones keeps a head that such a write held
from being held again.

The order cannot choose where a row has a single free group left in the
column, and that segment then takes whatever group its row left. With one
starting position for all queues, every queue would fill its rows in the
same order and leave the same group for last, so the last segment of a row
would be written to the group that holds the waiting last segments of the
other queues' rows. Starting each queue at its own position makes the rows
of different queues end on different groups whenever their choices were
free. Section "Sizes and margins" gives what is left.

Reader and output FIFOs
-----------------------

The reader keeps a head per queue, with its row, position and count, and a
copy of the head as it stood after the last committed read. For each queue
it also registers a view of the next two segments, with their rows, groups,
and whether each exists and is committed, one cycle ahead, so that the
arbitration works from registers. It issues at most one read per column per
cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Rule
     - Behaviour
   * - Readable
     - Segment ``k`` is readable when ``k`` is below the readable count. For
       the flit being written this is its speculative count, as it stood one
       cycle earlier. Otherwise, and in the cycle after a reject, it is the
       committed count
   * - Order
     - Segment ``k+1`` of a queue is issued in the same cycle as ``k``, in
       the other column, or later. It is never issued earlier
   * - Write in the same SRAM cycle
     - A read waits when its group is written at the edge at which it reads.
       The reader takes these groups from the allocation-result registers,
       which hold writes that are already decided
   * - Speculative read
     - A read of a segment that is not committed carries a speculative bit.
       It waits while any queue has a committed unread segment due on that
       column
   * - One flit at a time
     - Only one flit is speculative in the reader. The next flit's reads
       start once the previous decision is registered
   * - Output FIFO room
     - A read for port ``p`` is issued only while the reads in flight plus
       the entries held, speculative ones included, are fewer than the
       output FIFO's five entries. A speculative read for port ``p`` is
       issued only while the port's speculative reads since the last
       registered decision, in flight or held, are fewer than four, or in
       cycle ``D`` or ``D+1``
   * - Arbitration
     - By rank over the queues. The first eligible queue by rank takes its
       head's column and, if it can, ``k+1`` in the other column. A column
       left free goes to the next eligible queue by rank whose head is due
       there
   * - Rank
     - A queue whose head belongs to a flit older than the last one accepted
       ranks first. Then a queue ranks higher when more of its segments from
       the head on are committed, and then when more are readable, each
       counted up to three. Round robin breaks the remaining ties. After
       a cycle with reads, the queue after that cycle's leader comes first
       among equals, so queues of equal rank lead in turn
   * - Accept
     - When the decision is registered, in cycle ``D+1``, every speculative
       bit in the reader and the output FIFOs clears
   * - Reject
     - In cycle ``D+1`` every speculative read in flight and every
       speculative FIFO entry is dropped, and each queue's head returns to
       its committed count
   * - End of a row
     - A head may rest at position equal to its row's length, which means
       that it continues in the next row. A read finds its segment's row from
       the row length at the time of the read

The reader gives the allocator ``due_group``, one bit per bank group, set
for the group of each queue's first and second readable segment from the
head. It is decoded from the lookahead of the next cycle into a register of
its own, so that in each cycle it shows the heads as they stand before that
cycle's reads. The reader also gives ``later_group``, set for the groups of
each queue's readable segments two to five places beyond the head. It is
decoded from the head as it stands, before the reads are known, with the
row records and readable counts of the next cycle, into a register of its
own. The allocator's order therefore sees only registers (section
"Allocator").

The rank is formed from registers only. Each queue's count of committed and
readable segments from the head on is registered with the head's lookahead as
three bits each. A count per queue keeps the unread segments of flits older
than the last one accepted. An accept sets it to the committed segments
beyond the committed head, and each read lowers it to at least 0.

The rank serves back-to-back pairs. While the second flit is written, its
writes win their groups and block some reads of the first flit, and a column
whose only eligible heads are blocked stays idle. Round robin could serve a
queue of one segment, or of the second flit, while the queue with most of the
first flit's segments waited, so that queue's last segments met the next
writes as well. Serving the oldest flit and the longest queue first gives
each column the most heads to choose from in the cycles that follow. A write
to the group of a column's only head holds that head, which no order of
reads avoids, so the allocator takes the groups of the segments due at the
reader last and those written in the cycle before after the fresh ones
(section "Allocator").

A speculative entry is never loaded into a port's output register, so
``segP_valid`` is never 1 for a segment of an undecided or rejected flit.
Speculative entries can therefore wait only in the four entries of the
store behind the output register, which is why a port takes at most four
speculative reads before the decision cycle. A read issued in cycle ``D``
reaches the output FIFO at edge ``D+3``, after the decision is registered,
so it arrives as a committed entry or is dropped in flight, and the limit
does not apply to it. The reader lifts the limit in cycles ``D`` and
``D+1`` from a register that it loads in the cycle before ``D``, from the
last beat or the abort at the A stage. Because a speculative read waits for
every committed segment due on its column, speculative entries are always
the youngest of their port, and a reject drops them by moving the FIFO's
tail back over them.

Because each queue's reads are issued in order across both columns, the
segments enter the two ports in an order that is consistent with one single
order in which each queue's segments are in count order. A switch core that
merges a queue's two ports by alternation can therefore never wait for a
segment that is queued behind one that it holds back.

Each port's output FIFO has five entries, counting its output register as
one of them. An entry is freed by the registered handshake, one cycle after
the transfer. ``segP_ready`` drives only the output register's clock-gate
enable, its valid flip-flop and the ready register, to keep its fan-out
small.

A segment that leaves returns one credit of its queue. The read crossbar
registers the per-class counts of the segments that left at the last edge,
and the sideband registers them again at the north edge. A credit is
therefore visible on ``sb_credit_*`` in cycle ``c+3`` when its segment left
in cycle ``c``. A configuration credit returns with its configuration reply.

Link rules
----------

A flit with sequence number ``E``, a good CRC, and no header, alignment or
overflow error is accepted. It is acked with its sequence number on
``sb_ack``, ``E`` advances, and the replay episode ends. When its
``ack_valid`` bit is set, its acknowledgment number goes out on
``sb_peer_ack``. Every other flit is rejected and rolled back.

Replay requests follow the same rules in both revisions. The flit checker
keeps ``episode_open``, which is set from the first request or held-off
rejection until a flit is accepted, and ``retry_count``, the tick edges
since the last request, which saturates. ``N`` is CONTROL.REPLAY_RETRY, and
the holdoff has passed when at least ``N+1`` tick edges have passed since the
last request. After a core reset no episode is open and ``retry_count``
starts saturated, so the holdoff counts as passed.

The prescaler's first toggle comes at the 160th rising edge of ``tmr_clk``
after the timer reset ends. A tick edge is counted at the third rising edge
of ``clk`` after the toggle, or the fourth when the toggle comes close to an
edge. A repeated request is decided in the cycle in which ``retry_count``
first exceeds ``N`` and is on ``sb_replay`` two cycles later. A tick edge
that would be counted at the edge ending a request's cycle is lost, because
``retry_count`` restarts at 0 there.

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
   * - Rejected with a sequence error, holdoff passed
     - Request for ``E`` if no episode is open
     - Same
   * - Rejected with a sequence error, holdoff not passed
     - If no episode is open, the episode opens without a request, and
       ``retry_count`` runs on
     - Same
   * - Duplicate, that is, no abort, a good CRC, no header error and
       ``dup_window``
     - Treated as a sequence error
     - No request. Immediate ack of ``E-1``. DUPLICATES is incremented and
       SEQUENCE_ERRORS is not
   * - Episode open and the holdoff passed
     - Request for ``E`` as a one-cycle pulse
     - Same

Each request sent, a repeated one included, opens the episode, restarts
``retry_count`` and increments REPLAY_REQUESTS. At most one rejected flit of
an episode sends a request, so the partner rewinds once per episode.

The holdoff protects the base revision from a partner that acts on an old
request after the episode has ended. The partner then resends flits that
were already accepted, which are sequence errors, and without the holdoff
each would send a request that rewinds the partner again.

A sequence error inside the holdoff opens the episode without a request, so
that the retry sends the request once the holdoff has passed, unless a flit
is accepted first. The link model showed why this is needed. A flit lost
whole inside the holdoff, by a framing drop or an alignment loss between
flits, makes every following flit a sequence error. Without an open episode
no retry comes, the partner fills its replay buffer and stops, and the link
stays stopped for good.

The retry interval is counted in ``N+1`` tick edges, so it is never shorter
than ``N`` tick periods of 1.024 us. ``N`` must be at least 1, and
``N x 1.024 us`` must exceed the round trip from a request to the decision
of the resent flit. With a shorter interval a retried request crosses the
resend, the partner acts on it after the episode has ended, and the link
model showed that the base revision then never returns to full rate, because
the holdoff and the retry count the same tick edges. The reset value of 3
gives 3.072 us. The partner's window of unacknowledged flits must not exceed
448 flits (512 less the duplicate window of 64), so that a flit ahead of
``E`` never falls in the duplicate window. The interface document gives both
rules to the partner and to the software that writes CONTROL.

A decision gives at most one of an ack and a replay request, and the
duplicate ack of revision B counts as its ack. A repeated request that falls
in the cycle of a rejection gives one request. An accept in that cycle ends
the episode, and no request is sent.

Revision B counts a flit as a duplicate only with a good CRC and no header
error. A duplicate never has ``seq_match``, so it is never written and
cannot overflow. The base RTL keeps the reject branch of the decision in one
small, clearly named block of logic (``reject_branch`` in
``rxd_flit_check``), and the ECO rewrites only that block.

Configuration
-------------

A written flit's configuration segments are staged in order in four entries
of operation, address and data. They commit with the flit and are discarded
on reject. The free entries are counted from the staging head as it stood
before the cycle's execution, so in a cycle in which an entry executes, the
staging takes one segment fewer than it will hold afterwards. A beat with
more configuration segments than free entries stages none of them and is an
overflow.

The committed entries of a flit decided in cycle ``D`` execute in order, one
per cycle, from cycle ``D+1``. An entry that executes in cycle ``x`` has its
reply registered in ``rxd_regs`` at edge ``x+1``, and the reply is on
``sb_cfg_*`` in cycle ``x+2``, with its configuration credit on
``sb_credit_cfg`` in the same cycle. The first reply of flit N is therefore
in cycle 6. A flit carries at most four configuration
segments, and the next flit that reaches its last beat is decided at least
five cycles later, so the flit's accesses have taken effect by then. Only an
abort can be decided in between. An access reads a register as it stands at
the start of its cycle.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Counter
     - Changes at
   * - ACCEPTED, CRC_ERRORS, HEADER_ERRORS, SEQUENCE_ERRORS, OVERFLOWS
     - Edge ``D+1`` of the flit's decision
   * - ALIGNMENT_LOSSES, FRAMING_ERRORS
     - Edge ``P+1`` of the pop cycle in which the event is seen
   * - REPLAY_REQUESTS
     - The edge after the cycle in which the request is decided

An access that executes in cycle ``D+1`` therefore sees its own flit counted.
The register map and the access rules are in the interface document.

Sizes and margins
-----------------

The figures below are derived from the pipeline and the rules above. The
results measured on them are in section "Verification".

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
   * - Segment latency, isolated flit
     - Four speculative reads per port, first segment leaves in cycle 5,
       six segments on one port
     - Cycle 10
     - 11 cycles

Two reads per cycle give the sustained workload a margin of 28%, which must
absorb the reads that wait for writes. The workload run's figure must reach
1,560 segments per 1,000 cycles.

The output FIFO depth follows from the read loop. An entry is taken when its
read is issued in cycle ``c``, and after the transfer at the end of cycle
``c+3`` and its registered handshake it is free for the reader again in cycle
``c+4``. One segment per cycle on a port therefore needs four entries. The
fifth lets a single cycle without ``ready`` pass without stopping the reader.

The ack is visible three cycles inside its bound. The segment latency bound
holds for an isolated flit and for both flits of a back-to-back pair, with
both ports ready. In a longer train at line rate a flit's segments can wait
behind the earlier flits' and leave later.

A flit puts at most six segments on one port. A queue with an odd count puts
one extra segment on one port, and ten segments over three queues have at
most two odd counts. An isolated flit's segments are read speculatively as
they are written, so in cycles 0 to 3 a port takes up to four reads, which
the store holds. The decision is registered at edge 4, the fifth read is
issued in cycle 4, the first segment is loaded into the output register at
edge 5 and leaves in cycle 5, and the next four leave in cycles 6 to 9. The
first entry is free again in cycle 6, the sixth read is issued then, and its
segment leaves in cycle 10. When the flit's beats are spread over more
cycles, its decision comes later and a fifth speculative read on a port waits
for the decision cycle. Issued there, it reaches the output FIFO after the
decision is registered, so the store never holds more than four speculative
entries.

When a second flit follows back to back, its reads start only once the first
flit's decision is registered, and both flits share each port's five
entries. A port that carries six segments of the first flit issues its
sixth read in cycle ``D+3`` at the earliest, when the FIFO entry of its first
segment is free again, and must issue it by ``D+5``. The second flit's beats
2 to 4 are written in those cycles, and a row that has a single free group
left in a column takes it whatever segment waits there. The reader's queue
ranking (see "Reader and output FIFOs") and the allocator's group order (see
"Allocator") keep most pairs clear of such writes.

On back-to-back pairs chosen to put the most segments on one port, the
latency run takes 10 cycles. Seeds 1 to 200 of that run take at most 11
except seeds 8 and 79 (``LATENCY_SEEDS="$(seq 1 200)" make latency-seeds``),
which each have one pair at 12, and 2 of the 96,000 random pairs of ``make
latency-pairs``, whose first flits have idle cycles between beats in about
3 pairs of 10, take 12 (386 take 11), with none above 12. The pair
``SWSSSRSSSS`` then ``SSWRSWRWRS``, sent after ``WRR--WRWR-`` and
``W---------``, takes 10 cycles with 0 to 3 idle cycles before each of the
first flit's beats 1 to 4, and with 4 or 8 idle cycles before beat 1. In the
pairs traced at 12, the sixth read of the loaded port, or the segment before
it in the other column, meets writes in cycles ``D+3`` to ``D+5`` to groups
that were the last free groups of the second flit's rows. This miss is open.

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
in the middle of a cycle. The constant at the first two flip-flops' set and
data pins comes from a tie cell beside each pin, placed by the flow's
placement repair, since one tie net shared by both synchronizers would run
across the die. The logic uses the result as an active-high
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
``scan_en`` and ``scan_mode`` are static test inputs that hold the value of
their mode, so they have no register at their pins. ``scan_en`` drives the
test enable of every clock gate and the scan enable of every scan
flip-flop.
``scan_out`` is tied to 0 in the RTL and the flow stitches the chains.
Chain 15 holds the timer domain, and chains 0 to 14 hold the core, balanced,
so that no chain mixes clocks. The core order takes the flops of one clock
gate after another, so that a shift link between two flops crosses a gate
boundary only about 600 times in all. No chain ends on the first stage of a
synchronizer.

Clock gates are instantiated through ``rxd_clock_gate``, an
``ICGx1_ASAP7_75t_L`` whose test enable is ``scan_en``. They gate the deskew
entries, pipeline stages, row records, tag store rows, registers and output
FIFOs.

Port timing
-----------

Every port has a register next to its pin, except ``scan_en`` and
``scan_mode``, which are static test inputs. ``segP_ready`` drives only the
output register's clock-gate enable, its valid flip-flop and the ready
register, all next to the pins. The budgets count from the mean clock
arrival at the port registers. Setup uncertainty is 30 ps and hold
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
counting cells, taps and macros on the routed design. The floorplan script
computed it from the synthesized netlist up to the RTL freeze, which froze
the core at 229.824 by 344.520 um (die 234.144 by 348.840 um, 81,680 um2).
The script now places that core and still reports the size that the
utilization target would give, so that a later netlist cannot grow the
outline. The allocator change of 689dd0b would have grown it to 81,919 um2. It takes the cell area with
allowances for the scan flip-flops and for placement, adds the 16 macros of
33.25 by 46.8 um and the taps, and divides by the utilization. The plan
counted about 10,000 um2 of logic. The flow's first synthesis reported
36,934 um2, of which 24,279 um2 are macros and 12,655 um2 logic, at
``DESKEW_DEPTH`` 2.

The clock enters at the southwest corner, and the macro field lies north and
east of it. Each bank group is a pair of macros around a channel 34 um wide.
The low macro is mirrored so that its pins face east into the channel, and
the high macro's pins face west into it. Each column of four groups feeds one
port. Column 0 (groups 0 to 3) lies west of column 1 (groups 4 to 7), with
groups 0 and 4 at the south end, and the two columns fill the northeast in
203 by 190 um.

The channel holds only the logic at the macro pins: the write multiplexers,
the read gating with the column's OR chain, the address and enable
registers, and later the hold cells. The placement script puts each of these
cells in the row of the macro pin that it serves, packed inward from that
macro's edge, and a driver that serves mostly one channel goes after its
loads. The rest of the design, the tag stores included, is kept out of the
channels while it is spread, and the channels are opened again for repair
and hold buffers. Each group's tag store therefore sits south of the field.

The lane pins take the west edge from the core's south margin up to the
macro field, at the same pitch as the segment pins on the east edge, with
lane 0 at the north. The lane registers, deskew FIFOs and CRC then form one
block in the southwest beside the clock root, where the deskew multiplexer
and the CRC terms take all four lanes together. Spread over the whole edge,
as first placed, lane 0's registers lay beside the macro field, up to 250 um
of wire from the CRC, and each lane's FIFO stretched along the edge with it
(deskew FIFO 0 spanned 121 to 250 um in y). The pins freeze with the base
layout, so revision B keeps them.

The flit checker,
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

Cells keep 2.5 um from each macro's pin edge, against 1 um on the other
edges. The macro pins stand at 0.096 um pitch on M4, and with only the 1 um
halo the first detailed route left 368 violations, nearly all of them
end-of-line keep-outs and shorts on M2 and M4 within 6 um of the low macros'
pin edges in groups 0 and 4 (``runs/route_first.rst``), where the write-bus
repeaters and hold cells packed against the pins.

The channel cells fill their rows at half density from the macro edges:
each cell is followed by a gap of its own width, and no cell covers a tap
or comes within 0.216 um of a strap pair with its rail stacks. Packed solid, the cells of the low
macros' write-data pins in groups 0 and 4 held about 50 signal pins per
square micron in the first 4 um of the rows, with the low macros' write-bus
bits running north over them from the mouth, and the detailed route of run
``route-rb5`` left about 2,000 of its 2,219 violations there
(``runs/route_rb5.rst``). The high macros' cells, which the taps inside
their rows had spread to about 45%, held almost none. At half density a
group's write-data cells take about 9 um of each row beside the low macro
and as much beside the high one, and the channel keeps 29 um of row. Run
``route-rb6``, the first with this packing, routed to 9 router violations
(``runs/route_rb6.rst``); 7 of them lay beside the rail-stack pads of the
low macros' first strap pair, which the cells then abutted, hence the
margin. Run ``route-rb7``, with the margin, routed to none
(``runs/route_rb7.rst``).

The margin and the half density hold only as long as nothing else is
legalized into those rows. The placement repair gives each write-bus bit a
wire buffer (BUFx16f) where the bit's net from its mouth repeater grows too
long, which falls in group 1's channel for 967 bits of the west column and
in group 5's for 952 of the east column, at the heights of the bits' pins.
Legalized where repair put them, in runs ``route-rb8`` and ``route-rb9``
they packed the pin bands of groups 1 and 5 solid, filled the margin beside
the low macros' first strap pair, and the router left 15 and 19 violations,
nearly all in two knots of group 1's write-data cells
(``runs/route_rb9.rst``). The margins beside the strap pairs are therefore
placement blockages that stay in the database through every later stage, and
the placement repair moves each buffer that it adds inside a channel to the
channel's centre line before it legalizes (``flow/channel_centre.tcl``),
where only the column logic stands. A placement with the buffers on lines a
quarter of the channel from each macro edge merged them with the pin bands at
the same heights, so the centre line was kept (``runs/route_rb10.rst``).

Each column's read bus is an OR chain of 512 wires that runs in its
channels. Each group ORs its gated read onto the output of the group north of
it, and synthesis keeps the chain's links as they are written, so that the
chain is not rebalanced into a tree. A tree's inputs, 2,048 wires a column,
left the channels and overflowed the field in the first global route.

Each channel carries both write buses and its column's read chain, about
1,550 wires, beside the 1,042 macro pins that open into it. Over the macros
only M5 and M7 run north and only M6 runs across, so the channel is made wide
enough, 34 um, to carry the buses itself. Each bit of the write buses feeds a
multiplexer in all eight channels. Left as one net, its tree crossed between
the columns over the macros, so each bit gets one repeater per column in the
mouth below that column's channels. The repeaters of the low macros' bits lie
on the west side of the mouth and those of the high macros' bits on the east
side, spread over 28 um of rows, because the 1,029 bits cross between the two
mouths below the field and need that height of horizontal tracks. The write buses of segments A and B, 1,024 wires, run north over
both columns on M5 and M7, which the macros leave free, and drop into each
channel on M6. That is about 512 stubs on each side of a group against 731
M6 tracks. This is the main routing risk, so power straps on M5 to M7 stay
sparse over the field, and a global route of the placed field must show no
overflow before RTL freeze.

Power grid
----------

The grid (``flow/pdn.tcl``) takes the supply from the block's pins, the M9
straps, down to the cell rails. The IR check of sign-off feeds each net over
all of its M9 pins, since the block names no other sources, at the typical supply of 0.7 V, so the limit of 3% is
21 mV on each rail. Signals keep M1 to M7, and M6 and M7 carry only the via
stacks between M5 and M8, so that the write-bus stubs keep their M6 tracks
into the channels.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Level
     - Shape
     - Pitch per net
     - Resistance
   * - Rails
     - M1 and M2, 0.018 um, along every row
     - 0.54 um
     - 27.9 ohm/um, both layers
   * - Rail vias
     - V2, V3 and V4 with 2 cuts each (two columns), at each rail and M5
       crossing
     - 9.318 um
     - 23.1 ohm
   * - Cell straps
     - M5, 0.312 um, four pairs in each channel
     - 9.318 um
     - 1.48 ohm/um
   * - Macro straps
     - M5, 0.312 um, three pairs over each macro's M4 supply pins
     - 10.8 um
     - 1.48 ohm/um
   * - Stacks
     - V5, V6 and V7, 12 cuts each (3 by 4), at every M5 and M8 crossing
     - 14.4 um along M5
     - 2.35 ohm
   * - Mesh
     - M8 and M9, 1.6 um, M9 as the supply pins
     - 14.4 um
     - 0.25 ohm/um

The resistances are those that the ir check of sign-off sets on the layers:
1.268, 0.832, 0.463 and 0.401 ohm per square on M1, M2, M5 and
M8 or M9, and 17.2, 11.8, 8.2 and 6.3 ohm per cut on V2 and V3, V4 and V5,
V6 and V7, and V8. The via values equal the platform's ``setRC.tcl``. The
platform gives M8 and M9 no resistance, so the flow's own drop analysis
cannot run on this grid, and the figures below come from sign-off.

Current
~~~~~~~

The power check of run ``signoff-full`` gives 179.6 mW, 257 mA on each rail
at 0.7 V. Each macro counts its Liberty power and the required 3 mW, 5.84 mW
in all, so the 16 macros draw 134 mA and the logic 123 mA. The logic's
current is far from even. Summed from that run's instance powers, the
highest density in each region is:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Region
     - In 20 um squares (uA/um2)
     - In 5 um squares (uA/um2)
   * - Channel mouths, y = 140 to 170 um
     - 11.3
     - 20.7
   * - Channels inside the field
     - 6
     - 17
   * - West and south bands
     - 5.6
     - 12.1
   * - Macros, 8.35 mA each
     - 5.4
     - 5.4

The mouths hold the write-bus repeaters and the ends of the read chains,
and the channel cells gather at the macro edges, next to the pins that they
serve.

Drop budget
~~~~~~~~~~~

Each level is taken as a line or a via fed from both ends and loaded
evenly at the density ``j`` of its region. A rail between two straps
``p5`` apart drops ``j * 0.54 um * r * p5^2 / 8``. An M5 strap between two
stacks ``p8`` apart drops ``j * p5 * r5 * p8^2 / 8``. A stack carries
``j * p5 * p8`` through its cuts, and an M8 strap between two M9 straps
drops ``j * p8 * r8 * p9^2 / 8``. Where a hot region is smaller than the
area that a strap collects from, this overstates the drop. For the previous
grid (M5 0.12 um wide every 10.8 um, stacks of 4 cuts, M8 and M9 every
28.8 um) the budget gives 95 mV at the mouths, where ``signoff-full``
measured 60 mV.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level (mV)
     - Mouths
     - Channels
     - Bands
     - Previous grid, mouths
   * - Rails
     - 2.2
     - 1.2
     - 1.1
     - 2.5, and 8.7 at a channel edge
   * - Rail vias
     - 0.5
     - 0.2
     - 0.2
     - 1.3
   * - M5 straps
     - 4.5
     - 2.4
     - 2.2
     - 48.8
   * - Stacks
     - 3.9
     - 2.1
     - 1.9
     - 24.8
   * - M8 and M9
     - 1.2
     - 0.6
     - 0.5
     - 8.8
   * - Total
     - 12.3
     - 6.5
     - 5.9
     - 95

The previous grid lost most of its drop in the narrow M5 straps and in the
four-cut stacks, both fed only every 28.8 um. The M8 and M9 mesh is
therefore twice as dense, which halves the M5 run and quarters its drop,
and the wider straps take three columns of cuts in each stack. The M6
landing of a stack keeps four rows of cuts at 0.12 um pitch, 0.414 um tall,
under the deck's largest M6 width of 0.64 um (rule M6.W.2). A 1.6 um M8
strap over a full stack would exceed it. The strap width of 0.312 um is
13 times the minimum width, because the deck bars even multiples (rule
M5.W.3). The cell straps are placed from the channels: the pitch is an
eleventh of the distance between the two channels, 9.318 um, and four pairs
stand in each channel 2.7 um from both macro edges, inside the channel
rows, which begin 2.5 um from the edges. At a tenth of that distance
(10.25 um) the outer pairs stood 1.3 um from the edges, outside the rows,
and fed no rail in the channel: the row ends beside the macros were fed
over 9 um of rail, and run ``route-rb5`` read 3.47% on VDD and 3.77% on VSS
there. The same routed layout with only its grid replaced by this one read
1.89% and 2.20% (``runs/route_rb5.rst``). The rail stacks have two columns
of cuts, so that their M3 and M4 pads are 0.08 um wide rather than 0.288 um;
that costs about 0.15 points of drop on that layout (1.73% and 2.02% with
full-width stacks at the new pitch). The budget table above was worked for
the earlier pitch and full-width stacks. The channel cells at
the macro edges are no longer fed over 10 um of rail, and both channels
get the same straps.

A macro draws its current over 62 M4 pins for each net. Its three strap
pairs cross three or four M8 straps each, so about ten stacks share
8.35 mA, 2.2 mV, and the straps add about 2.3 mV.

Signal tracks
~~~~~~~~~~~~~

A strap pair takes about 16 of the M5 tracks at 0.048 um pitch, against 8
for the previous grid, so a channel gives 64 of its 708 M5 tracks to the
grid, and a macro 48 of its 693. A stack blocks the M6 tracks over
0.414 um at its strap, so 6.6% of the M6 tracks are cut at each strap
pair, against 3.3% before. A write-bus stub that enters a channel crosses
its outer strap pair, 1.3 um from the macro edge. The global route of the
placed and of the clocked design stays free of overflow (``runs/pdn_grid.rst``).

Clock tree
----------

The core clock tree starts at the southwest corner and is built on M6 and M7
with the default routing rule. Insertion delay must be at most 350 ps and
skew within 80 ps, to match the neighbouring tiles. Skew is measured over
every register and macro clock pin at each corner, so the macros are
balanced with their registers: each macro's clock stands inside the
registers' window. The tree below, trimmed after routing (section "Clock
trim after routing"), does not meet the skew limit on the extracted layout
of run ``route-rb13``: its register pins spread over 85.0 ps at SS and
79.3 ps at FF, and with the macros ``make clock-report`` reads 96.3, 98.2 and 101.4 ps at
SS, TT and FF (late arrivals with the 5% derate), from the macros of group 0
to those of group 7. The latest pin arrives at 343.1 ps at SS, within the
350 ps insertion limit. The misses are open in ``signoff/pending``.

The macro inputs need 50 ps of hold, against about 40 ps of clock-to-output
from a register at FF. The plan was one delay cell on each of a macro's 264
inputs (``addr_in``, ``we_in``, ``wd_in`` and ``ce_in``), 4,224 in all. The
paths into the macros pass through the write buses' repeaters and the
groups' gates, which give most of that delay: hold repair puts almost no
buffer on a macro input, and 5 of the 12,048 hold buffers of run
``route-rb8``'s final layout
drive a macro pin (0 of 10,827 at the clock-tree stage of ``route-rb9``,
whose worst macro input holds by 13.6 ps at FF on the placement estimate).

The timer clock enters at the north edge and drives only the timer domain.

The tree is built by script (``flow/cts.tcl``) from the leaves up, and
OpenROAD's builder serves only the timer clock's 13 flops. The delays below
are from run ``cts-ndr`` (``runs/cts_ndr.rst``).

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Level
     - Cells and placement
     - Delay at SS (ps)
     - Count
   * - Port and root
     - ``clk`` pin and a BUFx24 (SLVT) beside it
     - 35
     - 1
   * - Trunk
     - BUFx24 (SLVT) repeaters up the west edge and east, one per 150 um,
       the last halfway from the pin to the centre of the half drivers
     - 52 a stage
     - 1
   * - Half and branch
     - BUFx24 (SLVT), each over three branch drivers and eleven leaf
       drivers respectively, placed halfway between its own driver and its
       loads
     - 46 to 50, 35 to 41
     - 4, 12
   * - Leaf driver
     - BUFx24 (LVT), stepped down as far as BUFx2 where its flops arrive
       early, over 14 leaves within 60 um
     - 40 to 90
     - 132
   * - Leaf
     - The clock gate cloned (ICGx5), one per 16 flops at most within 34 um,
       a BUFx12f for 16 ungated flops within 34 um, or a BUFx6f for a macro,
       which a branch driver drives directly
     - 50 to 60, 26, 48
     - about 1,700

The distance sets the insertion. The farthest sinks, the macros of groups 6
and 7 at the top of the field, lie 510 to 540 um of Manhattan wire from the
clock pin, and every stage on the way costs a cell delay of 35 to 50 ps and
a wire delay of 3 to 35 ps. A tree rooted at the centre of its sinks
reaches a sink west or south of that centre through the centre and back, so
that sink pays twice the distance between them. The tag registers of groups 2
and 3 along the west edge were the latest sinks for that reason. The trunk
therefore ends halfway from the pin to the centre, which keeps the paths to
the farthest sinks as long as before and shortens the others.

The shared levels (trunk, half and branch drivers, 18 cells) are SLVT. Their
stage delays are set by the cells, not the wires, and every sink passes
through the same number of them, so the faster flavour takes about 4 ps off
each without adding skew. The leaf drivers stay LVT, since the trim steps
them down. A leaf driver's group is kept within 60 um (half the perimeter
of its bounding box). Without that bound, one group took in 13 leaves
spread over 150 um, with 150 ps of slew at its farthest macros.

A macro's buffer hangs from a branch driver, one level above the leaf
drivers. Under a leaf driver, in run ``route-rb8``, group 3's macro clock
arrived at 343.7 ps on the extraction (72.3 ps in the leaf driver, 79.7 ps
in the macro's buffer), the latest pin of the tree and 113.6 ps after the
read crossbar's output registers, which the macro's read chains reach; that
path failed setup by 59.4 ps, while the macros' own inputs kept 211 ps of
setup slack. With the macros one level higher, the placement estimate puts
them 43.7 ps before to 15.7 ps after the registers' mean at SS, the groups
nearest the root earliest, and the skew over every pin stays at 73.4 ps
(run ``route-rb9``).

Each leaf driver's group is trimmed to a common arrival: over eight timed
rounds, a driver whose flops arrive more than 10 ps before the 80th
percentile of the groups steps down the driver ladder (BUFx24, BUFx12f,
BUFx12, BUFx8, BUFx6f, BUFx4f, BUFx3, BUFx2). The groups beside the root
need the lowest rungs. The clock nets route
on M6 and M7, and the flow estimates them on M6, because M5's resistance
is 60% higher and its tracks in the channels carry the write buses.

A leaf is kept within 34 um of half perimeter. The global router keeps the
clock layers for the nets above the leaves only, so a leaf runs on the
signal layers, M2 and M3 for the most part. In run ``route-rb6`` (leaves
within 60 um) a tag row's leaf of 13 flops over 14.5 by 39.4 um ran 72 um
on M2 and M3 as a chain of 3.6 kOhm, and its far flops read 108 ps of slew
at TT against 46 ps at the gate's output, over the 60 ps limit; 130 of the
134 clock pins over the limit lay on leaves wider than 40 um, and 4 on one
of 34.3 um. The wire's share of the slew, 98 ps at 54 um, grows with the
square of the length, and the 38 ps that the limit leaves beside the gate's
46 ps allow 54 x sqrt(38/98), about 34 um. The bound takes the clones from
684 to 1,360 at the clock-tree stage (run ``route-rb8``).

Each clone takes the scan enable of its gate. The scan-enable tree is built
before the clock tree, with each gate as one load of a leaf of at most 32,
so the clones of one gate used to join that leaf: in run ``route-rb6`` one
leaf net drove 63 clone ``SE`` pins at 349 ps of slew against 320 ps. The
clones of each gate now hang in groups of at most 16 within 60 um on
BUFx12f (SLVT) buffers, the tree's leaf cell, which the gate's own
scan-enable net drives. The stage finds the clones by a glob pattern on
the gate's name, which misses the gates whose names hold brackets, so in
run ``route-rb8`` only 6 gates had their clones buffered (36 buffers), and
``repair_design`` buffered the other leaves.

The read crossbar's output gates take their enable from ``segP_ready``,
which arrives 550 ps into the cycle. The placer puts the enable's last gate
beside the single clock gate, but the clones stand at their flops by the
east edge. The stage therefore moves that gate to the clones' centre and
spreads the buffers from the port along the line to it, so that the enable
no longer runs to the middle of the core and back.

The trunk keeps the default routing rule. The first width that the kit
allows above 0.032 um on M6 and M7 is 0.16 um, with 0.072 um of spacing to
other wires. With that rule on the trunk nets, the estimate scaled the
resistance with the width (2.4 and 2.5 ohm/um) and added plate capacitance
for the extra width. The kit's extraction rules give only the minimum width,
so the added capacitance was bounded from above by the ground capacitance of
an isolated minimum-width wire between M6 and M8 (0.076 fF/um over
0.032 um, which gives 0.48 and 0.45 fF/um). A BUFx24 slows by about 0.3 ps
per fF at SS, so the extra capacitance can cancel the lower resistance.
The latest sink then moved from 327 to 344 ps, and with the capacitance
left at the minimum width's, as the global router's estimate does, to
302 ps. The rule would help only if the extracted capacitance of the wide
wire lies near the lower figure.

On the placement of run ``rebuild-2`` the tree reaches the following
figures. The largest register clock-pin slew is 46.9 ps at TT and 65.6 ps
over SS and FF. These are placement estimates, and the routed tree has not
been extracted.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Insertion, min to max (ps)
     - Mean (ps)
     - Skew (ps)
   * - SS
     - 262.9 to 328.2
     - 295.1
     - 65.3
   * - TT
     - 205.1 to 267.5
     - 229.6
     - 62.3
   * - FF
     - 173.2 to 235.1
     - 194.5
     - 61.9

The scan chains take each clock gate's flops together (``flow/scan_stitch.tcl``),
so that a shift link sees only one gate's leaf skew; this halved the hold
buffers behind the tree, to 10,614.

Repair after detailed routing
-----------------------------

The route stage repairs slew, setup and hold on the extraction of its own
detailed route, in the router's session, legalizes only the new and resized
cells, and routes the nets that changed again (``flow/route_eco.tcl``). The
resizer times the nets that it changes on the placement estimate, since they
have no route yet, and that estimate reads the read chains' nets between
groups 16 to 73% short of their extraction: in run ``route-rb9`` the repair
read +20.1 ps and the extraction of its result -20.3 ps
(``runs/route_rb9.rst``). Setup repair there keeps a margin of 20 ps, and
a stage of its own then extracts the repaired route and swaps cells between
the L, R and SL flavours on the paths that still miss setup and at the
drivers of pins that still break the slew or capacitance limit
(``flow/route_flavour.tcl``). A swap keeps the cell's footprint and pin
shapes, so no wire changes and the slack that the stage reads is the
extraction's. On route-rb9's database and extraction a scratch session took
setup at SS from -20.3 to +0.5 ps with 42 swaps, and hold stayed at +10.8 ps
at SS and +7.5 ps at FF; in run ``route-rb10`` 14 swaps took it from -34.8
to +11.0 ps (``runs/route_rb10.rst``). The resizer's swaps take the wires off
the swapped cells' nets in the global router's incremental mode, which the
resizer needs in that session, so the stage copies every wire first and gives
each net its own back; it refuses any change other than a swap and stops if
a net is left without its wire. The repair's last gasp also sizes cells up
and swaps the inputs of commutative cells, whatever move sequence it is
given, and a swapped input would keep a wire that ends on the other net's
pin. The stage therefore switches every other move off by name and stops if
any net's pins change.

The route ECO's setup repair swaps no pins, and its new and resized cells
are legalized with a free site on either side, so that the router can reach
their pins where the cells are dense; cells that do not fit within 50 um
that way are legalized without the padding.
``repair_design`` leaves some pins over the slew limit on the extraction
(``wire19596/A`` at 366.8 ps against 320 ps in ``route-rb10``), so the buffer
or inverter that drives each such pin then tries the larger sizes of its
flavour and keeps the first that brings the pin within 90% of the limit; the
resized cell is legalized and routed with the repair's own (run
``route-rb11``: a BUFx2 to a BUFx4, 284.2 ps, and no slew miss at sign-off,
``runs/route_rb11.rst``). Should the ECO's detailed route leave violations,
their signal nets are routed once more from a new global route; in
``route-rb11`` that held the same 2 router markers, shorts on M3 to ``VSS``
below group 0's channel, which the sign-off routing check, the DRC deck and
LVS do not find.

Clock trim after routing
------------------------

Two ECO rounds on the extraction of the routed database trim the core
clock's register arrivals and repair what is left of slew and hold
(``flow/route_trim.tcl``, ``make trim1 trim2``). Each round edits, legalizes
only its new cells, takes the wires off the changed nets, routes them
globally beside the demand of every routed net and then in detail, one
router session an attempt (``flow/eco_route.sh``); the flavour stage then
runs once more on the second round's extraction. Arrivals are judged as
sign-off's ``clock_skew_ns`` figure counts them: the register clock pins of
``clk`` only, late at SS and early at FF, with the constraints' 5% derates
taken out.

* A register group (the registers of one leaf buffer or clock gate) whose
  earliest arrival at SS lies more than 42 ps after the median is late, and a
  buffer that drives only late groups' leaves is removed, so that they hang
  from the net that fed it.
* With the late groups set aside, each corner's latest arrival less 70 ps
  (10 ps inside the limit) is that corner's floor. A group below the floor
  at SS or FF gets up to three BUFx2 in front of its leaf buffer or clock
  gate, each of the first flavour, from SLVT to RVT, that lifts the group
  to the floor, or else of the slowest that keeps it under the latest
  arrival. A group is judged on its arrivals before the edits plus the
  delay from its first pad's input to its clock pin, since the nets that
  an edit touches take the placement estimate.
* Slew and capacitance are repaired with 20% margin, and in the second
  round hold at FF down to 5 ps. The first round leaves hold alone: with the
  removed buffers' spine on the estimate, the macros of groups 4 to 7 read
  about 95 ps late, and a hold repair there would pad macro inputs for a
  skew that the wires do not have.

The macros are not trimmed: they hang from the branch drivers for the
macro-to-crossbar setup paths, and their spread is the miss that
``make clock-report`` still reads (``signoff/pending``, row
``clock_report``).

In run ``route-rb13`` the first round removed ``clock_driver_170`` and
``clock_driver_171``, which carried four bank-group registers (``access_q``
of groups 6 and 7, ``address_q[5]`` of group 6 and ``select_q`` of group 7)
from the middle of ``clock_branch_15``'s 150 um spine to 327 to 345 ps at SS
(median 282 ps), and padded 15 groups with 16 buffers, among them
``clock_leaf_64``, whose 16 port registers of ``u_sideband``, ``u_deskew`` and
``u_flit_check`` arrived at 219 ps at SS and made the port skew miss of
``route-rb12``. On the extraction the bypass held (latest register 323.3 ps
at SS), but the pads came out short of their estimate, and the second
round's pads on the eight clock gates of ``u_deskew``'s FIFO 2 entry 0 left
them 22 ps earlier than before, so the registers still spread over 85.0 ps
at SS (79.3 ps at FF). Results: ``runs/route_rb13.rst``.

The trim's hold repair works on the placement estimate before its route.
A last stage (``flow/route_hold.tcl``, ``make route``) therefore reads the
final extraction, and while the worst hold slack at FF is under +3 ps it
swaps the first data cell of that path, from the launching register on,
whose RVT flavour raises the endpoint and keeps setup at SS. A swap keeps
the footprint and pin shapes, so no wire changes. On ``route-rb13``'s final
database it took hold at FF from -0.8 to +3.7 ps with four swaps (a scratch
session); that layout itself was built before the stage.

Revision B
----------

Revision B changes only the reject branch of the decision cycle, as the link
rules give it, and adds the DUPLICATES counter, whose address is reserved in
the base map. The change is about 120 gates and 10 flip-flops. It is applied
by a script on the routed base database. The clock tree, macros and pins stay
frozen, cells may be added, at most 1% of the placed instances may move, and
the new flip-flops join existing clock leaves and scan chains. The ECO is
proved equivalent to the changed RTL and signed off with the same limits.

The revision B RTL is the base RTL with ``eco/revb_rtl.patch`` applied, and
``make revb-rtl`` writes it to ``build/revb``. ``dup_window`` is not compared
at beat 0. It is loaded into the check register ``dup_window_q`` at the last
beat, against ``E`` as it stands then. No flit is decided between beat 0 and
the last beat, so this is the beat-0 result against ``E_eff``, and the
compare puts no load on ``accept``. In the reject branch a flit with no
abort, a good CRC, no header error and ``dup_window_q`` is a duplicate,
whatever its overflow flag. It sends no request, leaves ``episode_open`` and
``retry_count`` as they are, and loads the ack registers with ``E-1``, so its
ack is on ``sb_ack`` in the cycle in which an accept's would be. DUPLICATES
(0x0C) is an 8-bit counter in ``rxd_regs``. It saturates at 255, changes at
edge ``D+1``, and a write clears it like every other counter.

The base netlist shares ``ack_valid_q`` with ``u_read_xbar.accept_q``, which
has the same input. Revision B gives ``ack_valid_q`` an input of its own, so
its ten new flip-flops are ``dup_window_q``, ``ack_valid_q`` and the eight
counter bits. ``make synth`` with ``RTL_FILES`` taken from
``build/revb/rtl`` gives 90,576 cells and 19,912 flip-flops, against 90,222
and 19,902 for the base. The flat mapping of unchanged logic differs
between the two runs, so the difference of 354 cells does not measure the
change itself.

The ECO patches the database with the cones of the register inputs that
differ between revision B's netlist and the routed base's
(``flow/revb_cones.py``), places, clocks and stitches the new cells beside
their neighbours and repairs only them (``flow/revb_eco.tcl``), then
routes the nets whose pins changed (``flow/eco_route.tcl``, the same script
as the base's clock trim) and fills and writes the layout
(``flow/revb_final.tcl``). You run it
with ``make revb-eco revb-route revb-gds``. The route step holds the lock
file ``REVB_LOCK`` while it runs, so that routes which share a machine run
one at a time. Each detailed route runs in an OpenROAD session of its own
(``flow/eco_route.sh``, at most ``REVB_ROUTE_ATTEMPTS`` sessions). When the
router stops with ``DRT-1231`` (a pin without an access point in its
worker's box), the nets of each named cell lose their wires, every unwired
net gets guides from a global route beside the routed nets' demand, and the
next session routes that database. A retry in the same session starts with
the stopped attempt's markers and does not clear them
(``runs/revb_eco.rst``).

Changes from the architecture plan
----------------------------------

The specification departs from the architecture plan in these places.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Central allocation-result stage, SRAM write at edge ``c+3``
     - The allocation path could not also feed the reader's blocked-group
       mask in the same cycle. The reader now takes that mask from registers
   * - Speculative reads from the first write of a flit, with a
       speculative bit on reads and FIFO entries. The plan's continue and
       restart read rules are removed
     - With reads only from the decision cycle, back-to-back pairs missed
       the 11-cycle bound
   * - Tag store of 64 x 13 bits per group
     - The tag's sequence number and index must leave with the segment, and
       the macros hold only the segment. The plan's cell estimate left these
       flip-flops out
   * - Six credits per row, not seven
     - A row can close with six segments. With seven, a flit within its
       credits could overflow
   * - Holdoff for sequence-only rejections, and a held-off rejection opens
       the episode without a request
     - Without the holdoff, the base revision falls into a replay loop when
       the partner acts on an old request. Without the silent opening, a
       flit lost inside the holdoff stops the link
   * - REPLAY_RETRY at least 1 and longer than the round trip, partner
       window at most 448 flits
     - Found by the link model, see "Protocol models"
   * - Reader head may rest at the end of a row, and only the committed head
       row blocks an opening row
     - Found by the pipeline model, see "Protocol models"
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
   * - ALIGNMENT_LOSSES counts only losses from ALIGNED
     - While hunting, a lane with skew beyond the depth overflows its FIFO
       again and again as it waits for its marker, and each would count
   * - ``DESKEW_DEPTH`` 1, not 2
     - Every depth exceeds the planned size, and depth 1 comes nearest
   * - About 75,000 logic cells, not 51,000
     - Measured at the first synthesis, see "Size at first synthesis"
   * - Channels 34 um wide, not 14, with the channel cells placed by script
     - The write buses and the read chain, about 1,550 wires, did not fit
       the narrower channel, and over the macros only M6 runs across
   * - A repeater per column on each write-bus bit, below the field
     - Left as one net, each bit's tree crossed between the columns over
       the macros
   * - Free groups taken with those written in the cycle before last
     - With the lowest free group first, two writes in a row could hold a
       column's only readable head for two cycles, and back-to-back pairs
       took 12 cycles against 11
   * - Clock nets on M5 to M7 with the default width and spacing
     - The kit's rules bar M5 to M7 widths at even multiples of the
       minimum, and with double spacing, on all clock nets or on the trunk
       alone, global routing of the macro field did not settle
       (``runs/route_first.rst``). A 0.16 um rule on the trunk alone
       slowed the tree in the flow's estimate (``runs/cts_ndr.rst``)
   * - SLVT buffers on the clock tree's trunk, half and branch levels
     - Their delays are set by the cells, and every sink shares the same
       number of them, so the faster flavour lowers insertion without
       adding skew. The LVT tree missed 350 ps at SS

The read timing is the largest departure. The plan let a flit's segments
become readable only in its decision cycle, with its reads avoiding the
write sets of both outcomes of that decision. The first RTL of the buffer
showed two faults in this. Two back-to-back flits with six segments each on
one port need twelve reads in eleven cycles, so such a pair missed the
11-cycle segment bound. The allocation result takes most of its cycle
before placement, and it could not also feed the reader's blocked-group mask
in that same cycle. The allocation result is therefore registered centrally before it
reaches the groups, and the reader starts reading a flit as soon as its
segments are written, marking those reads speculative until the decision.
The reader never sees a write set that is not yet decided, so the
continue and restart read rules are gone.

Size at first synthesis
-----------------------

The figures in this section come from the first synthesis, at
``DESKEW_DEPTH`` 2 unless a depth is given. A flat Yosys synthesis of the
whole block gave about 73,100 cells before buffering, among them 19,700
flip-flops and 603 clock gates. The flow's synthesis, which buffers the
netlist, gave 84,013 cells and 36,934 um2, including 24,279 um2 of macros.

Each unit was also synthesized alone with Yosys and the ASAP7 LVT cells at
the SS corner. The buffer half's figures come from its earliest version.
The units are synthesized alone and the buffer half's figures are from an
earlier version, so their sum is not the flat figure.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Unit
     - Plan estimate
     - First synthesis, unit alone
   * - ``rxd_deskew``
     - 5,500 at depth 2
     - 8,441 at depth 2. 7,315 at depth 1, 11,341 at depth 3, 14,646 at
       depth 4
   * - ``rxd_crc``
     - 12,000
     - 10,253
   * - ``rxd_flit_check``
     - 1,000
     - 442
   * - ``rxd_parser``
     - 1,500
     - 808
   * - ``rxd_bank_alloc``
     - 5,000
     - 10,858
   * - ``rxd_write_xbar``
     - 5,500
     - 2,258
   * - ``rxd_bank_group``
     - 0
     - 4,022 each, eight in the block. The tag store is 832 flip-flops of
       each
   * - ``rxd_reader``
     - 1,500
     - 3,061
   * - ``rxd_read_xbar``
     - 12,000
     - 15,205
   * - ``rxd_regs``
     - 3,000
     - 1,011
   * - ``rxd_sideband``
     - 800
     - 311
   * - ``rxd_timer``
     - 200
     - 36
   * - Wrappers
     - 200
     - About 22

The plan's 51,000 cells are corrected in this specification to about 75,000
logic cells before buffering. The tag store, which the plan's estimate did
not contain, the allocator's row records and the output FIFOs explain most
of the difference. The cell ceiling in the specification's limits stays as
it was set, at 102,000 cells. The macro hold cells of section "Clock tree"
come on top of the synthesis figures.

The plan set ``DESKEW_DEPTH`` to the depth that comes nearest 51,000 cells.
Every depth exceeds that size, so depth 1 is used. It saves 1,126 cells in
``rxd_deskew`` against depth 2 and absorbs one cycle of lane skew.

Protocol models
---------------

The link rules and the buffer pipeline were model-checked in Murphi before
their RTL was written. ``make model`` runs both models outside CI. Rumur
generates each verifier, which is compiled with ``gcc -O2 -mcx16`` and run
with four threads and a limit of five minutes. Besides the models as
specified, the target runs variants with one rule changed, and each variant
must give its counterexample, which shows that the check can fail. One run
of ``make model`` took 2 minutes 46 seconds. The models and their runs are
described in ``model/README.rst``.

The link model advances one flit slot per step. The partner sends one flit
per slot from a replay buffer of 7 flits, with three flits in flight to the
block and three sideband messages in flight back, so a request reaches the
resent flit's decision six slots later. Sequence numbers are modulo 12 with a
duplicate window of 4, which fits the sequence space as 448 + 64 = 512 does
in the design. The tick comes every 8 slots with any phase, and REPLAY_RETRY
is 1. Up to four errors are chosen freely among a flit with a line error, a
flit lost without a decision and a lost sideband message. The model checks
that accepted flits are exactly 0, 1, 2 and so on, that the partner frees
only accepted flits, that a duplicate is a flit already accepted, that the
partner never receives an ack or request outside its window, and that 20
slots after the last error every slot carries an accepted flit. This last
bound also rules out deadlock. It passes in both revisions with 6,061 states
each. The bound holds with one slot of margin, since 19 slots hold and 18
fail.

The pipeline model advances one clock cycle per step, with the flit at the A
stage, the decision cycle with its continue and restart candidates,
speculative and committed tails, used masks, row records with lengths, the
reader, one read in flight, an output FIFO per port, and a switch core that
takes a queue's segment ``k`` only after segment ``k-1`` has left. Its sizes
are two queues, two rows per queue, two groups per column (a row of four
slots, the shortest row two), flits of two beats, and three output entries
per port including the read in flight. These are the smallest sizes at which
two segments collide on a group and a row closes short. The credits are 2 per
queue, which corresponds to ``6 x (rows - 1)`` in the design. Flits are good,
corrupt, unwritten, framed off by the next beat 0, or aborted, and the
classes and both ports' ready are chosen freely in every cycle. The model
checks that no slot is written while it holds an unread committed segment,
that a read finds segment ``k`` of its queue, that a rejected flit's segments
never leave, that segment ``k`` leaves on port ``k mod 2`` once and in order,
that a credited flit never overflows, and that the buffer drains without
deadlock once input stops. It passes with 201,250 states in 76 seconds.

The models found four faults in the rules as first written. Each became a
rule of this specification and a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Counterexample
     - Rule decided
     - Testbench
   * - A flit lost whole less than ``N+1`` tick edges after a request. The
       following flits are sequence errors inside the holdoff, the partner
       fills its replay buffer and stops, and the link never restarts. Both
       revisions
     - A held-off sequence error opens the episode without a request, and
       the retry sends it
     - ``replay`` replays it at full size
   * - A retry interval shorter than the round trip. The retried request
       crosses the resend, the partner acts on it after the episode ended,
       and the base revision never returns to full rate
     - REPLAY_RETRY at least 1, and ``N x 1.024 us`` longer than the round
       trip
     - Ruled out by the rule. ``replay`` runs the old request with an
       interval longer than the round trip
   * - A partner window beyond 512 less 64 flits lets a flit ahead of ``E``
       fall in the duplicate window
     - Partner window at most 448 flits
     - Not run, since it needs a window the rule forbids
   * - A queue that has just delivered a full row overflows on an empty
       queue, because the head stands at position 0 of the next row. A head
       left at the end of a short row reads the wrong position once that row
       reopens
     - The reader head rule of section "Reader and output FIFOs", with an
       overflow only on the committed head row
     - ``overflow`` replays both

The model states the head rule in another form than the design. It moves the
head to position 0 of the next row once the committed state has closed the
head's row at the head's position, and it takes an overflow only when the
head's count differs from the count of the segment being written. The design
lets the head rest at the row's end and tests only the committed head row.
The ``overflow`` run replays both counterexamples against the RTL.

Three more variants confirm that the checks can fail on known faults. A
request for every reject (review row R5) and a duplicate test without the CRC
(R8) fail in the link model, and a switch core that never takes port 1 fails
the pipeline model's deadlock check.

The models made these choices where the rules were silent. An accept and a
retry in the same cycle give the ack only. After reset the tick count since
the last request is saturated. The partner ignores an ack of ``E-1`` that it
has already seen. In the pipeline model an overflow of segment B leaves
segment A written, where the design suppresses the whole beat. The flit is
rejected either way. The model drops a rejected deciding flit's read in the
decision cycle rather than the next, and returns a credit in the cycle its
segment leaves, which lets the partner send earlier than the design allows.

The models leave out the following.

- The link model has no CRC, header or acknowledgment fields, no
  configuration segments and no peer acks. Its sideband keeps order and only
  loses messages, its partner has no timer, and the tick period is a fixed
  number of slots.
- The pipeline model takes the lowest free group and leaves out the group
  order of section "Allocator". With the order, which adds the groups written
  in the cycle before to the state, the model had explored 1.22 million
  states after about ten minutes without finishing, and with two output
  entries instead of three it had not finished within five minutes either.
  The order only chooses among the free groups of a column. The bench's
  reference model follows it cycle by cycle.
- The pipeline model follows the plan's read timing, in which a flit becomes
  readable in its decision cycle. It does not contain the speculative reads
  from the first write, the speculative bits or the central allocation-result
  stage. The testbench covers these.
- The pipeline model has no configuration staging, no invalid segments, no
  third queue and only two rows per queue. A run with invalid segments had
  explored 400,000 states after three minutes and did not finish within the
  limit.
- The pipeline model's read path is one cycle shorter than the design's, so
  it checks order, ownership and deadlock but not throughput or latency.
- With credits of 3 per queue, the plan's ``7 x (rows - 1)``, a run stopped
  after 25 minutes and 4.8 million states without a counterexample. The
  credit bound is therefore checked only at its specified value, and the
  plan's bound is not shown to fail.

Verification
------------

The self-checking testbench and its reference model are written from this
document and the interface document. The reference model follows the lanes
cycle by cycle through deskew, the flit checks, the allocator and the link
rules, and checks every segment, sideband event and configuration reply at
the ports. ``tb/README.rst`` describes each run in detail.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it does
   * - ``workload``
     - Flits at line rate with every segment valid and random classes.
       Prints ``segments_per_kcycle`` over a window of 12,800 cycles and
       gives the activity for power
   * - ``latency``
     - Isolated flits and back-to-back pairs with both ports ready, among
       them a flit of ten segments of one queue, six segments on one port,
       200 random pairs that put 6 and 5 segments on one port, and, after a
       core reset, three isolated flits and the pair ``WSSSSSSSSR``
       ``SWSRRRRWWR`` whose writes fall on the groups of the first flit's
       unread segments. Prints ``ack_latency_cycles`` and
       ``segment_latency_cycles``, the largest over its flits
   * - ``back_to_back``
     - The allocation case of review row R4, flits every five cycles with
       rejections between accepts, and rejected flits followed at once by
       their good copy
   * - ``replay``
     - A partner that rewinds after three flit slots, an old request acted
       on after an accept, a flit lost inside the holdoff, and lost requests
       that the retry repeats
   * - ``sequence``
     - Out-of-order flits, duplicates with good and bad CRC, the holdoff and
       its expiry, 270 duplicates, and flits exactly 1, 64 and 65 before the
       expected number and one inside the window with a header error, also
       across the wrap past 0
   * - ``alignment``
     - Lane skew up to ``DESKEW_DEPTH``, markers on one lane and inside a
       flit, lane stalls, flits without markers, and skew past the depth
       while hunting. Then flits with idle cycles between their beats: five
       segments due on port 0 in beats 0 to 3 with the last beat up to 10
       cycles late, a flit ended by a framing error after a pause, CRC and
       header errors with the last beat 2 to 4 cycles late, an alignment
       loss after a lost word and a pause, and 48 flits with random gaps
   * - ``ports``
     - Ready bubbles and long holds on both ports, single-queue flits, and
       three equally loaded queues drained in turn by the round robin
   * - ``merge``
     - A switch core that merges each queue's two ports in count order,
       with holds and bubbles
   * - ``overflow``
     - Rows of six at full credit use, corrupted flits on the full buffer,
       a back-to-back copy of a configuration flit, a partner that ignores
       its credits, the reader head cases of the pipeline model, and a row
       closed short on two different single free groups just before the
       head row
   * - ``registers``
     - Every register and access, errors, clear against increment,
       increments 1 to 3 cycles after a clear, reads in the cycle of an
       increment, and reads among traffic with idle cycles between beats
   * - ``resets``
     - Each reset alone in mid-traffic and both together, at the minimum
       lengths, from a random start, around the tick crossing, with an
       access in the first cycle after each reset. Before the first core
       reset the block's sideband comes from its random state, and the
       link partner acts on none of it
   * - ``long_holdoff``
     - REPLAY_RETRY at 255, and a sequence error 264 tick edges after the
       last request, which must send its request at once. About 270,000
       cycles, the only run that takes more than a second

The results below are from the testbench and the sign-off command's coverage
and mutant checks on the base revision's RTL.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Check
     - Result
     - Limit
   * - ``workload``
     - Passes, 1,562 segments per 1,000 cycles
     - At least 1,560
   * - ``latency``, ack
     - 5 cycles
     - At most 8
   * - ``latency``, segments
     - 10 cycles, and at most 11 on seeds 1 to 20 except seed 8 (``make
       latency-seeds``). Over seeds 1 to 200, 12 cycles on one pair in
       each of seeds 8 and 79, and 12 on 2 of 96,000 pairs of ``make
       latency-pairs``
     - At most 11
   * - Every other run
     - Passes
     -
   * - Coverage
     - 100% of lines, 99.50% of branches
     - At least 90%
   * - Mutants killed
     - 30 of 30, and 20 of 20
     - At least 26 of 30, and 14 of 20

Coverage and mutants are from ``signoff run --only
lock,design,bench,coverage,mutants`` on commit e53af14, with the RTL of
d720f7b. The mutant set is drawn from the RTL, so it changes with it. On the RTL of cf7e97c three mutants survived
(run record "Bench runs for the surviving mutants"). The ``ports`` run now
catches the one that keeps the reader's round-robin pointer at queue 0, so
that queues of equal rank no longer lead in turn. The ``long_holdoff`` run
catches the one that drops bit 8 of the retry count from its increment, so
that the count falls back to 1 at the 257th tick edge after a request. The
third inverted bit 2 of the constant ``4'hF`` that the restart candidate
uses when a queue's due column is full. The candidate uses that value only
through its lowest set bit and a test that some other bit is set, so the
change reaches no output, which ``make prove-mutants`` proves for each
queue on the current RTL (``make prove-mutants-fault`` shows the proof
failing when queue 0 sees every group free). On the patched RTL, the whole
revision B sign-off run of run ``revb-rb11`` (``signoff run
signoff/allium_rxd_revb.toml -j 8 --record`` at 2f514dd, run record
"Revision B ECO on the routed base") passed the bench (16 of 16 items),
coverage (100% of lines, 99.3% of branches) and mutants (100%, 15 set aside
by the command's rule for RAM idle pins, unused reads, word order and scan
mode).

The project's own checks cover what the sign-off command does not measure.
Each has been seen to fail on a deliberately bad input.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it checks
   * - ``make xcheck``
     - A four-state Icarus simulation in which no control output is unknown
       after any reset sequence (``xcheck-fault`` removes one reset)
   * - ``make scan-sim``
     - A shift simulation of the scanned netlist through all 16 chains
       (``scan-sim-fault`` skips one flop of chain 3)
   * - ``make clock-report``
     - Insertion delay at most 350 ps and skew within 80 ps over every
       register and macro clock pin of the final layout, on the views' SPEF
       at SS, TT and FF, each corner and mode in a session of its own
   * - ``make check-floorplan``, ``make check-final``
     - Utilization, aspect, SLVT share, macro field, orientation and
       keep-outs, pin sides, routing layers, scan chains and supply pins
   * - ``make check-size``
     - The synthesized cell count against the planned 51,000
   * - ``make check-pin-table``
     - The pin order tables of the interface document against the database
       (``check-pin-table-fault`` swaps two pins in a copy of the document)
   * - ``make latency-seeds``
     - Segment latency over seeds 1 to 20 of the latency run
   * - ``make latency-pairs``
     - Segment latency of random back-to-back pairs over 12 seeds of the
       ``pairs`` run, every pair above 11 cycles listed (outside CI)
   * - ``make prove-mutants``
     - A SymbiYosys proof that the mutant of the allocator's restart
       candidate changes no output (``prove-mutants-fault`` inverts another
       bit of the same constant and gets a counterexample)
   * - ``make trace``
     - The trace match against the architectural RTL of ``tests/trace/arch``
       (``trace-fault`` plants a change in a copy of the delivered RTL)

The architectural RTL of the trace match is ``rtl/`` with the plain forms
in ``tests/trace/arch`` in place of the reader and of the allocation of one
beat, the two units whose delivered form is built for timing. They are
written from the rules of sections "Reader and output FIFOs" (with the rank
and both room rules) and "Allocator" (with the group order), and the folder's
own notes say why every other unit, the column read chain among them, is
taken as delivered. The match covers every run of ``design.json``. A copy of
the architectural reader with two rank terms swapped, and a copy of the
delivered reader with five speculative reads allowed, each mismatch in most
runs, although every bench run still passes on the first and all but
``alignment`` on the second.

The block is one flat level, so there is no flat timing across a hierarchy
to check.
