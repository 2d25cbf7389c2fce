Allium-RXD design review
========================

The architecture plan was reviewed against the requirements before any
design work, by working concrete cases through it. Rows R1 to R10 are the
faults found then. Rows S1 to S4 are faults found in a second set of cases,
worked through while the plan was written out as the specification. Every fix
below is part of the specification.

Each row names the testbench run (``+test=NAME``), the protocol model or the
flow run that covers it, and says whether it has been run and with what
result. The testbench results are those of the specification's section
"Verification", on the base revision's RTL, and those of revision B come
from the bench runs of ``runs/revb_eco.rst`` on the patched RTL.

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
     - ``workload``, run and passed with 1,562 segments per 1,000 cycles
       against at least 1,560. ``ports``, run and passed
   * - R2
     - Flit N+1 back to back after flit N. Its restart candidate uses the
       groups that hold flit N's oldest segments, and avoiding it delays
       every read of flit N by a cycle
     - Serious
     - Replaced after the first RTL. Reads start speculatively as soon as
       a segment is written, and the reader takes its blocked groups from
       the allocation-result registers, so it never meets an undecided write
       set
     - ``latency``, run and passed at 10 cycles with the reader's rank and
       the allocator's group order with the reader's due groups (commit
       d720f7b), and at most 11 on seeds 1 to 20 (``make latency-seeds``).
       Over seeds 1 to 200, three seeds take 12 cycles on one pair, and
       ``make latency-pairs`` finds 4 of 96,000 pairs at 12, which is open
       (``signoff/pending``). ``back_to_back``, run and passed
   * - R3
     - A flit of ten write-data segments. A queue kept in order across ports
       offers one segment per cycle, because valid cannot wait for the
       other port's ready, and the tenth leaves in cycle 15
     - Critical
     - Segment ``k`` of a queue is written in column ``k mod 2`` and leaves
       on port ``k mod 2``. The switch core merges by alternation, and the
       tag carries the per-queue count
     - ``latency`` (single-queue flit), run and passed, with its pairs as in
       R2. ``merge``, run and passed
   * - R4
     - From reset, flits R R R R R R S S S S and S S W W W W W W W S, then a
       beat (R, S). The request row has groups 6 and 7 free and the
       response row only group 6. A takes group 6 and B has no group, so an
       accepted segment is lost
     - Critical
     - A and B are allocated together. A never takes B's last free group
       when it has another, and B closes its row short only when both rows
       have the same single group free
     - ``back_to_back`` (this sequence), run and passed, but the sequence
       does not reach the case: with segment ``k`` due in column ``k mod 2``
       (R3) the beat (R, S) puts its segments in different columns. A monitor
       in a scratch copy of the testbench counted the case 35 times in
       ``workload``, 5 times in ``latency`` and 4 times in ``back_to_back``
       on commit 689dd0b, and 0 times in ``back_to_back`` on cf7e97c.
       Pipeline model, run and passed
   * - R5
     - A CRC error followed by two out-of-order flits, with a round trip of
       three flits. Each rejection sends a request, the partner resends
       three times, and the link settles at one flit in three slots
     - Critical
     - Only the first rejection of an episode sends a request. The retry
       repeats it after ``N+1`` tick edges with no accept
     - Link model, run and passed in both revisions, and its variant with a
       request for every reject fails as it must. ``replay``, run and passed
       in both revisions
   * - R6
     - Lane 2 loses alignment after two beats of flit 20 were written. The
       flit is never decided, the replay commits the orphaned segments, and
       four segments leave twice
     - Serious
     - An alignment loss or a marker inside a flit aborts it as a rejection,
       with a rollback and a replay request
     - ``alignment``, run and passed
   * - R7
     - An accepted flit uses all four configuration credits and is resent
       back to back. The copy is staged while three originals wait. A
       corrupted flit can likewise carry more segments than the free slots
     - Serious
     - Only a flit whose sequence check passes at beat 0 is written. A write
       that would touch a committed slot or an unread row is suppressed and
       the flit rejected as an overflow
     - ``overflow``, run and passed
   * - R8
     - Revision B with ``E`` at 100. A bit error turns flit 100's sequence
       number into 68, which lies in the duplicate window, so a line error
       is dropped as a duplicate without a request
     - Serious
     - A duplicate needs a good CRC and no header error
     - Link model, run and passed in revision B, and its variant without
       the CRC condition fails as it must. ``sequence`` in revision B
       (flits 64, 65 and 1 before ``E``, a header error inside the window,
       duplicates with a bad CRC), run and passed
   * - R9
     - Every group feeding both ports puts 2 x 512 write and 2 x 512 read
       wires over each column, and the M6 drops into the channels need 105%
       of the tracks
     - Critical
     - Each column feeds one port, so only the 1,024 write wires cross the
       macros
     - Global route of the placed design (``make groute``) before RTL
       freeze, with its congestion map. Run: no overflow once the read OR
       became a chain, the channels grew to 34 um and each write-bus bit got
       a repeater per column (``runs/groute_channels34.rst``)
   * - R10
     - Clocking the macros 60 ps early, with OCV on the unshared clock
       paths, takes 77 ps of the 80 ps skew budget
     - Serious
     - The macros are balanced with their registers, skew is measured over
       every register and macro clock pin, and a delay cell on each macro
       input meets its hold
     - Clock tree run, with the skew and insertion script over all clock
       pins and hold at FF on the macro inputs. Run: the stock builder's
       tree missed, 753 ps and 165 ps at SS, and left -23.4 ps of hold at
       a macro input at FF (``runs/cts_stock.rst``). With the macros hung
       by timed rounds (``runs/cts_hang.rst``) they arrive within -32.6 to
       +25.6 ps of the registers' mean at SS, the worst macro input holds
       with 8.7 ps to spare at FF after repair, and skew is 98.5 ps at SS
       and 77.5 ps at FF. The tree built by script with its trunk ending
       halfway to the sinks (``runs/rebuild3.rst``) reads 324 ps and
       76.6 ps at SS and 228 ps and 64.1 ps at FF over every register and
       macro clock pin on the placed estimate, with the worst macro input
       holding by 10.2 ps at FF. In run ``route-rb9`` the macros hang one
       level above the leaf drivers and arrive 43.7 ps before to 15.7 ps
       after the registers' mean at SS; the skew reads 73.4 ps at SS and
       77.1 ps at FF over every pin, the worst macro input holds by 13.6
       ps at FF, and no hold buffer drives a macro pin
       (``runs/route_rb9.rst``). On the routed layout of ``route-rb10``
       sign-off's clocks check passes (port skew 36.0 ps, TT clock slew
       56.3 ps) and hold holds by 5.9 ps at FF, but its ``clock_skew``
       figure reads 108.3 ps (106.3 ps in ``route-rb9``), whose pins the
       report does not list (``runs/route_rb10.rst``); 108.4 ps on the same
       tree in ``route-rb11`` (port skew 36.3 ps, ``runs/route_rb11.rst``).
       The limits now hold that figure to 80 ps. On the extracted layout of
       ``route-rb12``, ``make clock-report`` read skew 132.4, 127.4 and
       123.9 ps at SS, TT and FF over every register and macro clock pin,
       and the latest pin at 362.7 ps at SS (``runs/route_rb12.rst``). The
       clock trim after routing (run ``route-rb13``) brings the latest pin
       to 343.1 ps and the skew to 96.3, 98.2 and 101.4 ps, from the macros
       of group 0 to those of group 7, and 85.0 ps at SS and 79.3 ps at FF
       over the registers alone (``runs/route_rb13.rst``). Open
       (``signoff/pending``)
   * - S1
     - A row that starts in column 1 and closes short after three segments in
       each column holds six. With seven credits per row, a flit within its
       credits needs the reader's head row and is rejected as an overflow
     - Serious
     - Credits of ``6 x (rows - 1)`` per queue
     - ``overflow`` (rows of six at full credit use), run and passed.
       Pipeline model, which checks the credit bound at ``6 x (rows - 1)``,
       run and passed
   * - S2
     - Base revision. A repeated request crosses an accepted flit, and the
       partner rewinds to flits already accepted. Each is a sequence error
       that sends a new request, and the link loops
     - Critical
     - A sequence-only rejection sends a request only after ``N+1`` tick
       edges since the last request. Inside that holdoff it opens the
       episode without a request, which the link model showed to be needed
     - ``replay``, run and passed. Link model, run and passed
   * - S3
     - Columns read independently. Port 0 holds queue R's segment behind
       queue Q's predecessor, and port 1 the reverse. A switch core that
       merges by alternation waits on both ports for ever
     - Critical
     - The reader issues each queue's segments in order across both columns
     - ``merge``, run and passed. Pipeline model, run and passed
   * - S4
     - An asynchronous reset assertion reaches synchronous logic in the
       middle of a cycle, so some registers are reset one edge later than
       others, and the path cannot be timed
     - Serious
     - Two ordinary flip-flops after each reset synchronizer align the
       assertion to the clock
     - ``resets``, run and passed. Crossing check of the sign-off run,
       planned
