Allium-RXD interface
====================

Allium-RXD has one core clock domain (``clk``) and one link-timer domain
(``tmr_clk``). Every output is driven by a register next to its pin, and
every input except ``seg0_ready``, ``seg1_ready``, ``scan_en`` and
``scan_mode`` goes straight into a register next to its pin. ``scan_en`` and
``scan_mode`` are static test inputs without a pin register, and each holds
its mode's value. All buses are little-endian: bit 0 is the least
significant bit, and byte ``j`` of a bus is bits ``8j+7`` to ``8j``.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===================================================
Port           Dir   Width Function
============== ===== ===== ===================================================
``clk``        in    1     Core clock, 1.0 GHz, southwest corner
``rst_n``      in    1     Core reset, active low, asynchronous assertion
``tmr_clk``    in    1     Link-timer reference, 156.25 MHz, north edge
``tmr_rst_n``  in    1     Timer reset, active low, asynchronous assertion
``scan_en``    in    1     Scan shift enable, static, 0 in mode ``func``
``scan_mode``  in    1     Scan mode, static, 0 in mode ``func``. Bypasses the reset synchronizers
``scan_in``    in    16    Scan chain inputs, chain 15 is the timer domain
``scan_out``   out   16    Scan chain outputs
============== ===== ===== ===================================================

Lanes (west edge)
~~~~~~~~~~~~~~~~~

There are four lanes, ``N`` = 0 to 3.

================== ===== ===== ===============================================
Port               Dir   Width Function
================== ===== ===== ===============================================
``laneN_data``     in    256   Lane word, 32 bytes
``laneN_valid``    in    1     Word present in this cycle
``laneN_marker``   in    1     This word is the first word of a flit
================== ===== ===== ===============================================

Segment ports (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

There are two ports, ``P`` = 0 and 1.

================== ===== ===== ===============================================
Port               Dir   Width Function
================== ===== ===== ===============================================
``segP_valid``     out   1     Segment offered
``segP_ready``     in    1     Switch core takes the segment at this edge
``segP_data``      out   512   The whole 64-byte segment
``segP_tag``       out   23    Segment tag, see below
================== ===== ===== ===============================================

============ ======= ====================================================
Tag bits     Field   Meaning
============ ======= ====================================================
22:21        queue   0 request, 1 response, 2 write data
20:13        count   Per-queue segment count, modulo 256
12:4         seq     Sequence number of the flit that carried it
3:0          index   Segment index in its flit, 0 to 9
============ ======= ====================================================

Sideband (north edge)
~~~~~~~~~~~~~~~~~~~~~

Every sideband output is a one-cycle pulse with its fields, never stalled.

====================== ===== ===== ==========================================
Port                   Dir   Width Function
====================== ===== ===== ==========================================
``sb_ack_valid``       out   1     Acknowledge a received flit
``sb_ack_seq``         out   9     Sequence number acknowledged
``sb_peer_ack_valid``  out   1     Acknowledgment number received from the partner
``sb_peer_ack_seq``    out   9     That acknowledgment number
``sb_replay_valid``    out   1     Replay request
``sb_replay_seq``      out   9     Expected sequence number, from which to resend
``sb_credit_req``      out   2     Request credits returned in this cycle
``sb_credit_rsp``      out   2     Response credits returned in this cycle
``sb_credit_wdata``    out   2     Write-data credits returned in this cycle
``sb_credit_cfg``      out   1     Configuration credit returned in this cycle
``sb_cfg_valid``       out   1     Configuration reply
``sb_cfg_write``       out   1     The request was a write
``sb_cfg_addr``        out   8     Register address of the request
``sb_cfg_data``        out   32    Register value after the access
``sb_cfg_error``       out   1     Unmapped address, or write to a read-only register
====================== ===== ===== ==========================================

Pin order
---------

The pins are placed in bus order on the edges of the die, each port's pins
beside its registers. Pins on the west and east edges alternate between M4
and M6, and pins on the north and south edges between M5 and M7. Positions
are the centres of the pins along their edge, measured from the die's
southwest corner. The tables below are written from the final database by
``make pin-table``, and ``make check-pin-table`` fails when they differ from
the database. Revision B keeps the pins of the base revision.

.. pin table begin

.. Written by flow/pin_table.tcl (make pin-table) from the final database.

West edge, 1,032 pins from the north end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================== ===== ========= ======= ======
Pins                                     Count From (um) To (um) Layers
======================================== ===== ========= ======= ======
``lane0_valid``                          1     154.140   154.140 M4
``lane0_marker``                         1     154.000   154.000 M6
``lane0_data[0]`` to ``lane0_data[255]`` 256   153.852   117.264 M4, M6
``lane1_valid``                          1     117.132   117.132 M4
``lane1_marker``                         1     116.944   116.944 M6
``lane1_data[0]`` to ``lane1_data[255]`` 256   116.844   80.272  M4, M6
``lane2_valid``                          1     80.124    80.124  M4
``lane2_marker``                         1     79.952    79.952  M6
``lane2_data[0]`` to ``lane2_data[255]`` 256   79.836    43.216  M4, M6
``lane3_valid``                          1     43.116    43.116  M4
``lane3_marker``                         1     42.960    42.960  M6
``lane3_data[0]`` to ``lane3_data[255]`` 256   42.828    6.224   M4, M6
======================================== ===== ========= ======= ======

East edge, 1,074 pins from the south end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================== ===== ========= ======= ======
Pins                                   Count From (um) To (um) Layers
====================================== ===== ========= ======= ======
``seg0_ready``                         1     4.236     4.236   M4
``seg0_valid``                         1     4.368     4.368   M6
``seg0_tag[0]`` to ``seg0_tag[22]``    23    4.524     7.596   M4, M6
``seg0_data[0]`` to ``seg0_data[511]`` 512   7.696     79.116  M4, M6
``seg1_ready``                         1     79.248    79.248  M6
``seg1_valid``                         1     79.404    79.404  M4
``seg1_tag[0]`` to ``seg1_tag[22]``    23    79.504    82.576  M4, M6
``seg1_data[0]`` to ``seg1_data[511]`` 512   82.716    154.128 M4, M6
====================================== ===== ========= ======= ======

North edge, 82 pins from the west end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================ ===== ========= ======= ======
Pins                                             Count From (um) To (um) Layers
================================================ ===== ========= ======= ======
``tmr_clk``                                      1     4.284     4.284   M5
``tmr_rst_n``                                    1     4.560     4.560   M7
``sb_ack_valid``                                 1     4.860     4.860   M5
``sb_ack_seq[0]`` to ``sb_ack_seq[8]``           9     5.136     7.376   M5, M7
``sb_peer_ack_valid``                            1     7.644     7.644   M5
``sb_peer_ack_seq[0]`` to ``sb_peer_ack_seq[8]`` 9     7.888     10.128  M5, M7
``sb_replay_valid``                              1     10.428    10.428  M5
``sb_replay_seq[0]`` to ``sb_replay_seq[8]``     9     10.704    12.944  M5, M7
``sb_credit_req[0]`` to ``sb_credit_req[1]``     2     13.212    13.456  M5, M7
``sb_credit_rsp[0]`` to ``sb_credit_rsp[1]``     2     13.740    14.032  M5, M7
``sb_credit_wdata[0]`` to ``sb_credit_wdata[1]`` 2     14.316    14.608  M5, M7
``sb_credit_cfg``                                1     14.892    14.892  M5
``sb_cfg_valid``                                 1     15.184    15.184  M7
``sb_cfg_write``                                 1     15.420    15.420  M5
``sb_cfg_error``                                 1     15.696    15.696  M7
``sb_cfg_addr[0]`` to ``sb_cfg_addr[7]``         8     15.996    17.936  M5, M7
``sb_cfg_data[0]`` to ``sb_cfg_data[31]``        32    18.204    26.832  M5, M7
================================================ ===== ========= ======= ======

South edge, 36 pins from the west end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================== ===== ========= ======= ======
Pins                                            Count From (um) To (um) Layers
=============================================== ===== ========= ======= ======
``clk``                                         1     3.036     3.036   M5
``rst_n``                                       1     6.492     6.492   M5
``scan_mode``                                   1     7.440     7.440   M7
``scan_en``                                     1     8.412     8.412   M5
``scan_in[k]``, ``scan_out[k]`` for k = 0 to 15 32    9.424     39.516  M5, M7
=============================================== ===== ========= ======= ======

.. pin table end

Lanes and flit format
---------------------

The lanes have no backpressure. A lane word is taken in every cycle in which
its ``laneN_valid`` is 1, and ``laneN_marker`` is 1 on each lane's word of
beat 0 of a flit. The four lanes must show the same valid pattern, each
delayed by at most ``DESKEW_DEPTH`` cycles against the others.
``DESKEW_DEPTH`` is 1, so the lanes may be skewed by one cycle at most.
Idle cycles may fall between any two beats of a flit.

A flit is 640 bytes in five beats, and each beat is one word from each lane.
A beat is 1024 bits and a segment 512 bits.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Position
   * - Beat ``b`` of a flit
     - Flit bytes ``128b`` to ``128b+127``
   * - Segment ``s`` of a flit
     - Flit bytes ``64s`` to ``64s+63``. It lies in beat ``s div 2``, in beat
       bits 511 to 0 when ``s`` is even and 1023 to 512 when it is odd
   * - Beat word ``w``, beat bits ``32w+31`` to ``32w``
     - Lane ``w mod 4``, lane bits ``32(w div 4)+31`` to ``32(w div 4)``
   * - Byte ``j`` of a beat, segment or lane word
     - Bits ``8j+7`` to ``8j``

Byte 0 of every segment is the segment header.

======== ============================================================
Bits     Segment header
======== ============================================================
7        Valid. A segment with 0 here is skipped
6:2      Reserved, ignored and delivered unchanged
1:0      Class: 0 request, 1 response, 2 write data, 3 configuration
======== ============================================================

Bytes 1 to 3 of segment 0 hold the flit header ``H``, with byte 1 in
``H[7:0]`` and byte 3 in ``H[23:16]``. The flit header is read whatever the
valid bit of segment 0 says.

======== ============================================================
Bits     Flit header
======== ============================================================
8:0      Sequence number, modulo 512
17:9     Acknowledgment number from the partner
18       Acknowledgment number valid
23:19    Reserved. A flit with any of these bits set has a header error
======== ============================================================

Bytes 636 to 639 of the flit, which are bytes 60 to 63 of segment 9, hold
the CRC. Its rule is given in the specification, section "Flit and segment
format".

Segment ports
-------------

A segment is transferred at a rising edge of ``clk`` at which ``segP_valid``
and ``segP_ready`` are both 1. Once ``segP_valid`` is 1, it stays 1 and
``segP_data`` and ``segP_tag`` stay unchanged until the transfer. Only a
core reset withdraws it. ``segP_ready`` may change in any cycle.

``segP_data`` is the segment exactly as it arrived, header byte included.
Segments 0 and 9 also carry the flit header and the CRC, which the switch
core ignores. Every valid request, response and write-data segment of an
accepted flit leaves exactly once. Segments of rejected flits, invalid
segments and configuration segments never appear.

Each queue numbers its segments from 0 after a core reset, and the tag's
count field carries this number modulo 256. Segment ``k`` of a queue leaves
on port ``k mod 2``, and each port carries a queue's segments in count order.
The switch core merges a queue's two ports by alternation, and it may hold a
port until the preceding segment of that queue has arrived on the other. The
block never makes such waits circular. Order between different queues is
free, both on one port and across the two.

The cycles at which a flit's ack and segments appear are given in the
specification, sections "Pipeline" and "Sizes and margins".

Sideband
--------

The sideband outputs are registered at the north edge. Each event is a
one-cycle pulse of its valid signal with its fields, and the sideband is
never stalled.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signals
     - Event
   * - ``sb_ack_valid``, ``sb_ack_seq``
     - A flit was accepted, and ``sb_ack_seq`` is its sequence number. In
       revision B a duplicate also gives an ack, of ``E-1`` modulo 512, where
       ``E`` is the expected sequence number
   * - ``sb_peer_ack_valid``, ``sb_peer_ack_seq``
     - An accepted flit had its acknowledgment valid bit set. The event comes
       in the cycle of that flit's ack, with the acknowledgment number
   * - ``sb_replay_valid``, ``sb_replay_seq``
     - A replay request, first or repeated. ``sb_replay_seq`` is ``E``, the
       sequence number from which the partner resends
   * - ``sb_credit_req``, ``sb_credit_rsp``, ``sb_credit_wdata``
     - Credits returned in this cycle, 0 to 2 per class, for the segments
       that left three cycles earlier
   * - ``sb_credit_cfg``
     - One configuration credit, in the cycle of its configuration reply
   * - ``sb_cfg_*``
     - A configuration reply

When replay requests are sent, and when they are repeated, is given in the
specification, section "Link rules". The link rules hold only when the
partner and the software that writes CONTROL keep two rules:

- The partner never has more than 448 flits sent and not yet acknowledged,
  so that a flit ahead of the expected sequence number never falls in the
  duplicate window of 64.
- REPLAY_RETRY is at least 1, and REPLAY_RETRY x 1.024 us is longer than the
  round trip from a replay request on the sideband to the decision of the
  first resent flit. A shorter interval lets a repeated request cross the
  resend, and the base revision can then lose full rate for good.

Credits
-------

Each class has a fixed number of credits, which the specification gives in
section "Receive buffer and credits". The transmit side holds that many
after a core reset, and spends one for each valid segment of the class that
it sends in a new flit. A resent flit spends none.

A request, response or write-data credit is visible on ``sb_credit_*`` in
cycle ``c+3``, where ``c`` is the cycle at whose ending edge its segment's
``segP_valid`` and ``segP_ready`` were both 1. A configuration credit is
returned on ``sb_credit_cfg`` in the cycle of the reply to its configuration
segment. The block does not announce its credits after a reset, and a core
reset drops every segment that it holds, so the transmit side must restart
its counts whenever the block's core is reset.

Configuration
-------------

A configuration segment (class 3) carries one register access.

=========== ============ ================================================
Bytes       Bits         Field
=========== ============ ================================================
0           7:0          Segment header, valid with class 3
8           64           1 for a write, 0 for a read. Bits 71:65 are ignored
9           79:72        Register address
12 to 15    127:96       Write data, byte 12 in data bits 7:0
Others                   Ignored
=========== ============ ================================================

Every configuration segment of an accepted flit gives one reply on the
sideband, and a rejected flit's configuration segments give none. The
accesses take effect in order, one per cycle, after their flit is accepted.
Each reply is on ``sb_cfg_*`` two cycles after its access takes effect. The
first reply of a flit whose last beat is on the lane ports in cycle 0 comes
in cycle 6, one cycle after its ack. The cycles at which the counters change
are given in the specification, section "Configuration".
The reply's ``sb_cfg_write`` and ``sb_cfg_addr`` repeat the request, and
``sb_cfg_data`` is the register's value after the access.

The registers are 32 bits wide. Bits that a register does not define read 0
and ignore writes. Every counter saturates, and a write of any value clears
it.

.. list-table::
   :header-rows: 1
   :widths: 8 20 18 16 38

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - Read only
     - 0x41525844
     - Block identifier
   * - 0x01
     - CONTROL
     - Read and write
     - 0x00000003
     - Bits 7:0 REPLAY_RETRY, the retry interval and holdoff ``N`` in ticks,
       at least 1 (section "Sideband")
   * - 0x02
     - SCRATCH
     - Read and write
     - 0x00000000
     - No function
   * - 0x03
     - STATUS
     - Read only
     - 0x00000000
     - Bits 8:0 ``E``, bit 9 lanes aligned, bit 10 replay episode open
   * - 0x04
     - ACCEPTED
     - Counter, 16 bits
     - 0x00000000
     - Accepted flits
   * - 0x05
     - CRC_ERRORS
     - Counter, 16 bits
     - 0x00000000
     - Flits rejected for their CRC
   * - 0x06
     - HEADER_ERRORS
     - Counter, 16 bits
     - 0x00000000
     - Flits rejected for a header error
   * - 0x07
     - SEQUENCE_ERRORS
     - Counter, 16 bits
     - 0x00000000
     - Flits rejected for their sequence number. In revision B, duplicates
       are not counted here
   * - 0x08
     - OVERFLOWS
     - Counter, 16 bits
     - 0x00000000
     - Flits rejected for a queue or staging overflow
   * - 0x09
     - ALIGNMENT_LOSSES
     - Counter, 16 bits
     - 0x00000000
     - Lane alignment losses while aligned. A deskew FIFO overflow while
       hunting is not counted
   * - 0x0A
     - FRAMING_ERRORS
     - Counter, 16 bits
     - 0x00000000
     - Markers inside a flit, and beats without markers where a flit should
       begin
   * - 0x0B
     - REPLAY_REQUESTS
     - Counter, 16 bits
     - 0x00000000
     - Replay requests sent, repeated ones included
   * - 0x0C
     - DUPLICATES
     - Base revision, read only. Revision B, counter, 8 bits
     - 0x00000000
     - Revision B, duplicate flits. The base revision reads 0 and ignores
       writes without an error

A rejected flit is counted once, under the first reason that applies in the
order abort, CRC, header, sequence, overflow. An aborted flit is counted only
as the alignment loss or framing error that aborted it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Access
     - Effect
     - ``sb_cfg_data``
     - ``sb_cfg_error``
   * - Read of a mapped register
     - None
     - Its value
     - 0
   * - Write to CONTROL or SCRATCH
     - The register takes the data
     - The new value
     - 0
   * - Write to a counter
     - The counter is cleared
     - 0
     - 0
   * - Write to DUPLICATES in the base revision
     - None
     - 0
     - 0
   * - Write to ID or STATUS
     - None
     - 0
     - 1
   * - Any access to an address from 0x0D to 0xFF
     - None
     - 0
     - 1

Reset
-----

Each reset is asserted asynchronously and released in step with its clock.
The minimum lengths are given in the specification, section "Clocks, resets
and modes".

The core logic is reset at the third rising edge of ``clk`` after ``rst_n``
falls, or at the fourth when the fall comes close to an edge. This is the
reset edge below. The core reset ends at the fourth rising edge after
``rst_n`` rises, or at the fifth when the rise comes close to an edge, and
the block works normally from the cycle that begins there.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Ports
     - Behaviour around a core reset
   * - ``laneN_*``
     - Ignored from the cycle that ends at the reset edge until the reset
       ends. Lane words are taken again from the first cycle after the
       reset. Deskew starts in HUNT, so the first flit taken is the first
       that begins with markers on all four lanes
   * - ``segP_valid``, ``segP_data``, ``segP_tag``
     - A segment can still be transferred at the reset edge and before it.
       After the reset edge, ``segP_valid`` is 0 until the first accepted
       flit's segments arrive
   * - ``segP_ready``
     - Ignored during the reset
   * - ``sb_*``
     - 0 after the reset edge. No credits or replies are sent for what the
       reset dropped
   * - ``scan_out``
     - Not affected

After a core reset ``E`` is 0, every queue count is 0 and the registers
hold their reset values.

A timer reset alone changes nothing at the ports. It restarts the tick, and
the core may see one early tick, which can shorten one retry interval or
holdoff by up to one tick period. In ``scan_mode`` both resets follow their
pins.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Segments of one queue on the two segment ports
     - Segment ``k`` leaves on port ``k mod 2``, in count order on each
       port. The switch core may hold a port until the preceding segment of
       that queue has arrived on the other, and this never deadlocks
   * - Segments of different queues
     - The order is free, on one port and across the two
   * - A read and a write on one bank group in one cycle
     - The write wins and the read waits. Only the timing of the read's
       segment changes
   * - Two segments of one beat due in the same column
     - Both are written in the same cycle, in different bank groups
   * - A configuration access and the flit decisions around it
     - The access takes effect after its own flit is accepted and counted,
       and before the next flit that reaches its last beat is decided
   * - Two configuration accesses
     - They take effect in segment order, within a flit and across flits,
       one per cycle
   * - A configuration read and a change by traffic in one cycle
     - The read returns the value before the change. A counter keeps the
       increment
   * - A counter clear and an increment in one cycle
     - The clear wins, and the counter is 0
   * - A write to CONTROL and a running retry interval or holdoff
     - The new value applies from the next cycle, also to the running
       interval
   * - An ack and a replay request from one decision
     - At most one of them is sent. The duplicate ack of revision B is the
       decision's ack
   * - A repeated replay request and a rejection in one cycle
     - One request is sent
   * - A sequence error inside the holdoff, with no episode open
     - No request is sent, and the episode opens. The request follows when
       the retry interval since the last request ends, unless a flit is
       accepted first
   * - A repeated replay request and an accept in one cycle
     - The accept ends the episode. Only the ack is sent
   * - A repeated replay request and a duplicate in one cycle, revision B
     - Both the duplicate's ack and the request are sent
   * - Segments leaving on both ports in one cycle
     - Their credits are returned together, summed per class
   * - A configuration credit
     - It is returned in the cycle of its reply
   * - The peer acknowledgment of an accepted flit
     - It comes in the cycle of that flit's ack
