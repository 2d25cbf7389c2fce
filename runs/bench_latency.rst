Segment latency on back-to-back pairs
=====================================

The latency run sends isolated flits and back-to-back pairs with both ports
ready. Its last part is 200 random back-to-back pairs that put 6 and 5 of
their 20 segments on one port. Before the change below, the worst segment
left 14 cycles after its flit's last beat, against the limit of 11::

    FIGURE segment_latency_cycles 14
    largest segment latency: seq 148 segment 8 (queue 0 count 114) on port 0 in cycle 4055, last beat in cycle 4041
    BENCH FAIL latency: 0 mismatches, 0 cycles with credit mismatches, 1 bench errors

Isolated flits left within 10 cycles and the ack within 5.

Cause
-----

Eleven segments on one port must leave in the twelve cycles 5 to 16 after
the first flit's last beat, so the column behind that port may lose one read
slot at most. The trace of the pair above (seed 1, flits 148 and 149,
``RRWRRRRWRS`` then ``RRRRRSRRRS``) was followed cycle by cycle in the
reader, counting from the first flit's last beat as cycle 0. Column 0 lost
six slots:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Column 0
   * - 1
     - Idle. The request queue's next column 0 segment (count 110) waited
       behind its own column 1 read, and round robin gave column 1 to the
       write data queue's single segment
   * - 2, 3
     - Idle. Count 110 sat in group 1, which the first flit's own writes of
       its write data and response segments took
   * - 5
     - Idle. The request and write data heads in column 0 both sat in
       group 1, and the second flit wrote group 1
   * - 8
     - Idle. Count 112 sat in group 2, which the second flit wrote
   * - 9
     - Round robin gave the column to the second flit's response segment
       (count 162) while count 112 of the first flit waited

Count 114 was issued in cycle 11 and left in cycle 14. The lowest-first
allocation puts the same row positions of different queues in the same
group, so one write can block every head of a column, and round robin then
served short queues and the younger flit before the queue that held most of
the older flit's segments.

Fix
---

The reader ranks the queues instead of taking them in round-robin order. A
queue whose head belongs to a flit older than the last one accepted comes
first, then the queue with more committed segments from its head on, then
the one with more readable segments, each counted up to three, and round
robin breaks the remaining ties. The first eligible queue by rank leads, as
round robin did before. The rank comes from registers only: the depths are
registered with each head's lookahead, and a per-queue count of older
segments is set at each accept. The allocator, the decision path, the write
rules and the reference model are unchanged. The specification's reader
table gives the rule.

Results
-------

The latency run was built from the same sources as the sign-off builds them
and run as ``+test=latency +seed=N`` for N from 1 to 20. Late flits were
counted from a print added to a scratch copy of the reference model, which
is not part of the project. Each figure is the worst segment latency in
cycles, with the flits that missed 11 in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Seed
     - Before (main, ee1d4da)
     - After
   * - 1
     - 14 (4)
     - 11
   * - 2
     - 14 (6)
     - 12 (2)
   * - 3
     - 15 (4)
     - 12 (2)
   * - 4
     - 11
     - 11
   * - 5
     - 13 (4)
     - 11
   * - 6
     - 14 (2)
     - 11
   * - 7
     - 14 (6)
     - 11
   * - 8
     - 13 (2)
     - 11
   * - 9
     - 14 (4)
     - 11
   * - 10
     - 11
     - 11
   * - 11
     - 13 (6)
     - 12 (2)
   * - 12
     - 14 (4)
     - 12 (2)
   * - 13
     - 15 (6)
     - 11
   * - 14
     - 13 (2)
     - 12 (2)
   * - 15
     - 11
     - 11
   * - 16
     - 15 (2)
     - 11
   * - 17
     - 14 (4)
     - 11
   * - 18
     - 15 (2)
     - 11
   * - 19
     - 16 (2)
     - 11
   * - 20
     - 15 (4)
     - 11
   * - All
     - 3 of 20 seeds pass, 64 late flits
     - 15 of 20 seeds pass, 10 late flits (one pair in each failing seed)

The sign-off run ``signoff run signoff/allium_rxd.toml --only
lock,design,bench,coverage,mutants`` passes every item. The bench runs the
latency run with seed 1::

    PASS  bench        15 of 15 items passed, 30 s
    PASS  coverage     3 of 3 items passed, 44 s
    PASS  mutants      2 of 2 items passed, 162 s
    figures: bench_segments_per_kcycle=1562 bench_ack_latency_cycles=5 bench_segment_latency_cycles=11

Coverage is 100% of lines and 99.2% of branches. The mutant check caught 28
of 30 and 19 of 20. The survivors are the reader's round-robin pointer
(``chosen[2]`` stuck at 1 in the logic of ``winner``), which changes only
the order among queues of equal rank, and two from before the change, in
``rxd_alloc_candidate`` and ``rxd_flit_check``.

Timing was compared on ``make synth`` netlists of main (ee1d4da) and of this
change, with OpenSTA at the SS corner, ``constraints/allium_rxd_func.sdc``,
ideal clocks and no wires. Slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - Before
     - After
   * - Allocator state to allocator state and results
     - 125.6
     - 161.1
   * - ``accept`` and ``decide_valid`` to any register
     - 324.9
     - 317.1
   * - Reader to reader
     - 143.9
     - 239.3
   * - Reader to the bank groups' address registers
     - 129.2
     - 242.7

The allocator's RTL did not change, and synthesis maps logic only to a
1,000 ps target, so these figures move between syntheses of the same logic.
Two intermediate syntheses with the unchanged allocator gave 46.3 and 4.8 ps
on its loop. The reader alone, mapped for the least delay with the same
cells, has 252.7 ps of slack on main and 266.0 ps after the change. The
block grows from 87,510 to 88,286 cells (37,063.9 to 37,167.3 um2).

Tried and not kept
------------------

* A leader chosen for the most reads in the cycle, ahead of rank, gave the
  same 15 of 20 seeds with a longer reader path (180.2 ps of slack on the
  reader alone).
* A group order of its own for each queue, two groups further on in odd
  rows, gave 12 to 16 cycles on seeds 1 to 6 with an earlier form of the
  rank (older flit, then most reads), which alone gave 11 or 12. It would
  also change the allocation that ``tests/cases/r4_allocation.mem`` and
  ``tests/cases/rows_of_six.mem`` are built for.
* Taking the groups written at the last edge last, together with the rank,
  passed 19 of the 20 seeds as a preference over all free groups and 17 as
  a swap of the two lowest free groups. The groups come from the
  allocation-result register, but the choice sits in the allocator's
  per-cycle loop. With the swap, the allocator alone, mapped for the least
  delay, lost 196 ps of slack (304.6 to 108.9 ps). The preference left
  -13.3 ps on the allocator loop in the flow's synthesis. Neither was kept. Both also change the reference model's
  allocation rule.

Open
----

In 5 of 20 seeds one pair still has a segment at 12 cycles. In each, two
writes in a row hit the group of the only eligible head of the loaded
column, which holds that head for two cycles, and no order of reads avoids
it. The bench runs the latency run with seed 1 only, so the sign-off does
not see this miss. Removing it needs the allocator to steer writes away from
the group it wrote last, within the time of its loop.

Allocator group order
=====================

This is the fifth attempt at the pairs that still took 12 cycles. The four
before it are the reader's rank above, which was kept, and the three tried
above and not kept. ``make latency-seeds`` on commit 7b84143 (RTL of
cf7e97c)::

    latency-seeds: seed 2, segment latency 12 cycles (LATE)
    ...
    latency-seeds: worst 12 cycles against 11, 5 late seeds

Cause
-----

Each late pair was followed cycle by cycle in the allocator and the reader
with a monitor added to a scratch copy of the testbench, which is not part of
the project. In all five, one column's only readable segment sat in a group
that was written in two cycles in a row, so it waited two cycles and its
port lost a slot. With the lowest free group first, every queue fills its
rows in the same group order, and segments of different queues at the same
place in their rows share a group. In seeds 11, 12 and 14 the second write
had other free groups in its column. In seeds 2 and 3 both writes took the
last free group of their rows, because the rows of two queues had filled in
step. The specification's section "Allocator" gives seed 14 cycle by cycle.

Fix
---

The allocator takes the free groups not written in the cycle before first,
lowest first, and those written then last. The groups written in the cycle
before are the allocation-result register ``result_group_write_q``, so the
order needs no new state. Both columns are ordered from registers and the
due column is selected last. Rows, short closes and overflows depend only
on the free sets, and their logic still works from the plain lowest group.
The testbench's reference model (``model/rxd_ref_pkg.sv``) follows the same
order, and the specification's allocator table now says "first free group".

The reference model's group for every written segment was compared once with
the RTL's of 689dd0b, by prints in scratch copies of the model and the
testbench, over 52 runs: the 11 bench runs, seeds 1 to 20 of the latency run
and seeds 21 to 23 of seven other runs. Every group that the RTL wrote
matched. In each of the four ``overflow`` runs the model placed 40 more
segments, those of beats that the RTL suppressed as overflows, which the
model resolves only at the decision. The
bench alone does not see a different group unless it changes a row, so this
comparison is the only check that the model and the RTL agree on groups.

Results
-------

``make latency-seeds`` on commit 689dd0b::

    latency-seeds: seed 1, segment latency 11 cycles (ok)
    ...
    latency-seeds: worst 11 cycles against 11, 0 late seeds

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Seeds of the latency run
     - Before (cf7e97c)
     - After (689dd0b)
   * - 2, 3, 11, 12, 14
     - 12 each
     - 11 each
   * - The other 15 of 1 to 20
     - 11 each
     - 11 each
   * - 1 to 200 (``LATENCY_SEEDS``)
     - 41 seeds at 12
     - 3 seeds at 12 (90, 105, 140)

The sweep over seeds 1 to 200 ran the bench binary of each commit with
``+test=latency +seed=N``. On 689dd0b, ``LATENCY_SEEDS="$(seq 1 200)" make
latency-seeds`` gives the same three seeds and fails with ``worst 12 cycles
against 11, 3 late seeds``. ``signoff run signoff/allium_rxd.toml --only
lock,design,bench,coverage,mutants`` on 689dd0b passes every item that it
runs, and its lock check had nothing to compare::

    PASS  bench        15 of 15 items passed, 129 s
    PASS  coverage     3 of 3 items passed, 139 s
    PASS  mutants      2 of 2 items passed, 399 s
    figures: bench_segments_per_kcycle=1562 bench_ack_latency_cycles=5 bench_segment_latency_cycles=11

Coverage is 100% of lines and 99.25% of branches, and the mutant check
caught 29 of 30 and 19 of 20. ``tests/cases/rows_of_six.mem`` was written
for the lowest-first order, and the same monitor counted 39 short closes in
the ``overflow`` run, 36 of them with six segments, before and after the
change. ``tests/cases/r4_allocation.mem`` does not reach the case of review
row R4 on either commit, which the review table now says. ``make xcheck`` passes (``XCHECK PASS``, 1988
cycles) and ``make xcheck-fault`` is caught. ``make model`` passes every run
in 3 minutes 6 seconds on three cores, the pipeline model with 201,250
states in 105 s. That model is unchanged and leaves the order out
(``model/README.rst``).

Trace match
-----------

Against the earlier architectural RTL, dfb982c, all 11 bench runs now
differ, first in ``seg0_data`` and ``seg0_tag`` at sample 27 of the
``workload`` run, because segments leave in other cycles. The
architectural RTL is now commit 689dd0b (``ARCH_COMMIT`` in
``mk/trace.mk``): it is the first RTL with the order, it passes the whole
bench, and it changes only the two allocator files against cf7e97c, which
matched dfb982c in every run. ``make trace`` passes 11 of 11 runs. Because
that compares 689dd0b with itself, the RTL of dfb982c with the two allocator
files of 689dd0b was also traced against 689dd0b, and all 11 runs match, so
the read chain that cf7e97c restructured stays cycle-exact with the new
order. ``make trace-fault`` still fails on its planted change
(``MISMATCH at sample 126`` of ``overflow``).

Timing and size
---------------

The allocator was synthesized alone with the flow's cells and mapping at
``abc -D 1000``, and again mapped for the least delay, and timed with
OpenSTA at SS with the specification's uncertainty and derate and ideal
clocks. The flow's ``make synth`` of the whole block was timed the same way
with ``constraints/allium_rxd_func.sdc``. The loop is the allocator's
speculative and committed state back to itself. Depth counts generic gates
on the longest path of the allocator alone. Slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before (cf7e97c)
     - After (689dd0b)
   * - Allocator alone, loop, flow mapping
     - 211.7
     - 189.7
   * - Allocator alone, loop, least delay
     - 271.7
     - 251.0
   * - Allocator alone, depth in gates
     - 25
     - 26
   * - Allocator alone, cells (um2)
     - 13,342 (1,513.7)
     - 14,653 (1,639.8)
   * - Whole block, allocator loop
     - 145.5
     - 114.9
   * - Whole block, cells (um2)
     - 90,238 (37,228.4)
     - 91,358 (37,341.6)

The order lengthens the allocator's loop by about one gate, 20 to 22 ps in
the allocator alone. The worst path in the whole block's synthesis runs
through the unchanged row and short-close logic, from a count bit that now
also selects the order's column, and the flow's mapping moves it by about 30
ps from run to run: a form of this change with one more unreachable branch
gave 146.9 ps there. The block still has 114.9 ps on this loop before
placement. Whether it holds at 1.0 GHz after placement has not been run.

Tried and not kept
------------------

* The first form chained B's choice behind A's final group and ordered the
  due column after its selection. The allocator alone lost 104 ps on its
  loop with the flow's mapping (211.7 to 107.9).
* A copy of each queue's column bit in a register of its own, to take the
  order's selects off the count bit, gave 187.4 and 253.5 ps (flow mapping,
  least delay), no better than without it.
* The order in the Murphi pipeline model did not finish within five minutes,
  at three output entries or at two.

Open
----

Three of seeds 1 to 200 still take 12 cycles on one pair (pending row
``latency_seeds``). In seeds 90 and 105 the loaded column loses two single
cycles to writes in two different groups. In seed 140 the order passes over
the group written in the cycle before, which held no waiting head, and takes
the group of the column's waiting head, and the next beat's only free group
in that column is that group again. The allocator does not see where the
reader's heads wait, and its loop has no room left for it. The pipeline
model does not cover the order.

Due groups in the allocator's order
-----------------------------------

From a core reset, with both ports ready, flits ``WWWRS-WRWS``,
``WRSWSRSW-S`` and ``WSS-RSWWWW`` each alone leave the queue counts at 5
requests, 9 responses and 13 write data. Flits ``WSSSSSSSSR`` (sequence 3)
and ``SWSRRRRWWR`` (sequence 4) then arrive back to back. On the RTL of
c26e267 flit 4's request 10 left 13 cycles after its last beat. The latency
run now ends with this case (commit e53af14)::

    c26e267  largest segment latency of seq 3 and 4 is 13 cycles, R10(4) index 9 on seg0
    c26e267  FIGURE segment_latency_cycles 13, BENCH FAIL
    d720f7b  FIGURE segment_latency_cycles 10, BENCH PASS

A scratch copy of the bench that prints the reader's reads and the groups
written in every cycle shows the cause. Counting from flit 3's first beat,
flit 4's writes fell on the group of queue 1's next unread segment of
flit 3 in cycles 7 to 12, once or twice in a row for each, and each blocked
segment also held the next one through the queue's read order. Column 0
read in one of those six cycles (response 14 in cycle 10) and then read
seven segments for ``seg0`` one per cycle in cycles 13 to 19, so request 10
left in cycle 22. The allocator's order passed over only the groups written
in the cycle before, and it could not see where the reader's heads
waited.

The reader now decodes from its lookahead the groups of each queue's next
two readable segments into a register (``due_group``). The allocator takes
each column's free groups in three tiers, fresh, written in the cycle
before, due, and forms that order from registers alone, so the free sets
only pick the first and second group along it. The groups left in a row
then depend on the reader's heads, so B's row closes short whenever both
rows of a shared column have a single free group, not only when it is the
same group. Rows, short closes and overflows follow the free counts, and
the bench's model follows that rule (a new ``overflow`` case tells the two
rules apart). Commits 09caad7 and d720f7b.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - c26e267
     - d720f7b
   * - The case above
     - 13 cycles
     - 10 cycles
   * - Latency run, seed 1
     - 11 cycles
     - 10 cycles
   * - ``make latency-seeds``, seeds 1 to 200
     - 12 on seeds 90, 105, 140
     - 12 on seeds 42, 165, 172; 161 at 11, 36 at 10
   * - ``make latency-pairs``, 96,000 pairs
     - 14 at 12, 6,482 at 11, 89,504 at 10
     - 4 at 12, 856 at 11, 95,140 at 10
   * - ``workload``
     - 1,562
     - 1,562
   * - Setup at SS after placement, whole flow
     - +0.1 ps (``route-rb13``)
     - +1.4 ps (``route-rb14``)
   * - Setup at SS after the clock-tree stage
     - -1.4 ps
     - -2.4 ps

``signoff run signoff/allium_rxd.toml --only
lock,design,bench,coverage,mutants`` on e53af14 passes: bench 16 of 16
items, coverage 100% of lines and 99.50% of branches, mutants 30 of 30 and
20 of 20. ``make trace`` matches 12 of 12 runs, and ``make trace-fault`` is
caught (``MISMATCH at sample 11161`` of ``latency``). ``make model`` passes
with the count-based short close (pipeline 643,677 states).

Tried and not kept
------------------

The options were first compared in a scratch copy of the bench with a
sweep run like ``pairs`` (0 to 3 random isolated flits before each pair,
5,000 pairs per seed, seeds 1001 to 1120, 600,000 port-heavy pairs), which
is not part of the project. It counted 184 pairs at 12 and one at 13 on
c26e267, and 93 at 12 and none above on d720f7b.

* The groups of each queue's third and fourth segments as a fourth tier
  (``later_group``, commit 09caad7): 53 at 12 in the scratch sweep, 2 of
  96,000 in ``make latency-pairs`` and two of seeds 1 to 200 (25, 84). The
  reader found them through its issue-selected lookahead, and at placement
  the read issue path from ``u_read_xbar.accept_q`` to group 7's
  ``select_q`` fell from +30.8 ps (``route-rb13``) to -96.1 ps; the
  clock-tree stage ended at -104.5 ps. Removed at d720f7b.
* Due groups from the reader's next heads, exact for the read cycle that a
  write blocks: 4 pairs at 12 per 60,000 in the scratch sweep, but -470 ps
  on the allocator's paths in the unplaced netlist of synthesis.
* The same order without the tier of groups written in the cycle before:
  153 at 12 and 3 at 13 in the scratch sweep.

What is left is the segment that becomes due in the read cycle itself and
the row whose last free group in the column is a due group; both are in
pending row ``latency_seeds``. The same scratch print on d720f7b shows the
first in pair 89 of seed 3 of ``make latency-pairs`` (``RWWWWWWWWW`` then
``RRRRRRRRRR``, 6 and 5 segments on port 1). The write-data queue read two
segments in each of cycles 10727, 10729, 10731 and 10733 and none in the
cycles between, because each beat of the second flit wrote, in column 1,
the group of the segment that those reads had just made due. Its last
segment, count 123, was read in cycle 10735 and left 12 cycles after its
flit's last beat::

    10727 ws=00010001 rd=11 c0:q2#116 c1:q2#115
    10728 ws=01000010 rd=00   q2 h117 col1 g2 blocked
    10729 ws=00100100 rd=11 c0:q2#118 c1:q2#117
    10730 ws=00011000 rd=00   q2 h119 col1 g0 blocked
