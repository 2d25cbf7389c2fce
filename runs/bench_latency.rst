Segment latency on back-to-back pairs
=====================================

The latency run sends isolated flits and back-to-back pairs with both ports
ready. With 200 random back-to-back pairs that put 6 and 5 of their 20
segments on one port, the worst segment leaves 14 cycles after its flit's
last beat, against the limit of 11::

    BENCH FAIL latency: 0 mismatches, 0 cycles with credit mismatches, 1 bench errors

Isolated flits leave within 10 cycles and the ack within 5.

The traces show that the second flit's writes, which always win their bank
group, keep landing on the group of the first flit's oldest unread segment,
and that round-robin arbitration then serves younger queues first. Output
FIFO room is never short on the worst flits. Deeper output FIFOs (6, 7 and
8 entries) gave exactly the same latencies, at a cost of 2,300 to 9,100
cells, and were not kept. Oldest-first arbitration gave 11 to 13 over ten
seeds, and adding an allocator preference for groups that no head reads next
gave 11 or 12 but slowed the allocator by about 160 ps; neither was kept.

The run stays in and fails, and ``signoff/pending`` lists it. While it fails
the sign-off command measures neither coverage nor mutants. Not tried yet:
alternating the allocator's group order by row, so that the writer and the
reader cross instead of meeting every other cycle.
