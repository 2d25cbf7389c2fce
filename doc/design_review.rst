Allium-RXD design review
========================

The architecture plan was reviewed against the requirements before any
design work, by working concrete cases through it. Rows R1 to R10 are the
faults found then. Rows S1 to S4 are faults found in a second set of cases,
worked through while the plan was written out as the specification. Every fix
below is part of the specification.

Each row names the testbench run, by its plusargs, or the flow run that
covers it. None of them has been run yet, so every row is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Output FIFOs of three entries. An entry serves one segment every four
       cycles, so two ports deliver at most 1.5 segments per cycle against
       1.5625 offered, and the backlog grows
     - Critical
     - Five entries per port, derived from the four-cycle read loop
     - ``workload`` (at least 1,560 per 1,000 cycles) and ``ports``.
       Planned
   * - R2
     - Flit N+1 back to back after flit N. Its restart candidate uses the
       groups that hold flit N's oldest segments, and avoiding it delays
       every read of flit N by a cycle
     - Serious
     - In the decision cycle, reads of the deciding flit avoid only the
       continue set. A read that meets a restart write is dropped with the
       rejected flit
     - ``latency`` (back-to-back pairs) and ``back_to_back``. Planned
   * - R3
     - A flit of ten write-data segments. A queue kept in order across ports
       offers one segment per cycle, because valid cannot wait for the
       other port's ready, and the tenth leaves in cycle 15
     - Critical
     - Segment ``k`` of a queue is written in column ``k mod 2`` and leaves
       on port ``k mod 2``. The switch core merges by alternation, and the
       tag carries the per-queue count
     - ``latency`` (single-queue flit) and ``merge``. Planned
   * - R4
     - From reset, flits R R R R R R S S S S and S S W W W W W W W S, then a
       beat (R, S). The request row has groups 6 and 7 free and the
       response row only group 6. A takes group 6 and B has no group, so an
       accepted segment is lost
     - Critical
     - A and B are allocated together. A never takes B's last free group
       when it has another, and B closes its row short only when both rows
       have the same single group free
     - ``back_to_back`` (this sequence) and the pipeline model. Planned
   * - R5
     - A CRC error followed by two out-of-order flits, with a round trip of
       three flits. Each rejection sends a request, the partner resends
       three times, and the link settles at one flit in three slots
     - Critical
     - Only the first rejection of an episode sends a request. The retry
       repeats it after ``N+1`` tick edges with no accept
     - ``replay`` and the message model, both revisions. Planned
   * - R6
     - Lane 2 loses alignment after two beats of flit 20 were written. The
       flit is never decided, the replay commits the orphaned segments, and
       four segments leave twice
     - Serious
     - An alignment loss or a marker inside a flit aborts it as a rejection,
       with a rollback and a replay request
     - ``alignment``. Planned
   * - R7
     - An accepted flit uses all four configuration credits and is resent
       back to back. The copy is staged while three originals wait. A
       corrupted flit can likewise carry more segments than the free slots
     - Serious
     - Only a flit whose sequence check passes at beat 0 is written. A write
       that would touch a committed slot or an unread row is suppressed and
       the flit rejected as an overflow
     - ``overflow``. Planned
   * - R8
     - Revision B with ``E`` at 100. A bit error turns flit 100's sequence
       number into 68, which lies in the duplicate window, so a line error
       is dropped as a duplicate without a request
     - Serious
     - A duplicate needs a good CRC and no header error
     - ``sequence`` in revision B. Planned
   * - R9
     - Every group feeding both ports puts 2 x 512 write and 2 x 512 read
       wires over each column, and the M6 drops into the channels need 105%
       of the tracks
     - Critical
     - Each column feeds one port, so only the 1,024 write wires cross the
       macros
     - Global route of the placed macro field before RTL freeze, with its
       congestion map. Planned
   * - R10
     - Clocking the macros 60 ps early, with OCV on the unshared clock
       paths, takes 77 ps of the 80 ps skew budget
     - Serious
     - The macros are balanced with their registers, skew is measured over
       every register and macro clock pin, and a delay cell on each macro
       input meets its hold
     - Clock tree run, with the skew and insertion script and hold at FF.
       Planned
   * - S1
     - A row that starts in column 1 and closes short after three segments in
       each column holds six. With seven credits per row, a flit within its
       credits needs the reader's head row and is rejected as an overflow
     - Serious
     - Credits of ``6 x (rows - 1)`` per queue
     - ``overflow`` (rows of six at full credit use). Planned
   * - S2
     - Base revision. A repeated request crosses an accepted flit, and the
       partner rewinds to flits already accepted. Each is a sequence error
       that sends a new request, and the link loops
     - Critical
     - A sequence-only rejection sends a request only after ``N+1`` tick
       edges since the last request
     - ``replay`` and the message model. Planned
   * - S3
     - Columns read independently. Port 0 holds queue R's segment behind
       queue Q's predecessor, and port 1 the reverse. A switch core that
       merges by alternation waits on both ports for ever
     - Critical
     - The reader issues each queue's segments in order across both columns
     - ``merge`` and the pipeline model. Planned
   * - S4
     - An asynchronous reset assertion reaches synchronous logic in the
       middle of a cycle, so some registers are reset one edge later than
       others, and the path cannot be timed
     - Serious
     - Two ordinary flip-flops after each reset synchronizer align the
       assertion to the clock
     - ``resets`` and the crossing check of the sign-off run. Planned
