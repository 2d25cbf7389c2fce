Global route of commit 1b73284
==============================

The global route of the placed database of commit 1b73284 (``make groute``,
8 threads, layer adjustment 0.25 on M2 to M7) did not converge. After the
first pass the router reported overflow and began its extra iterations::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 11/50

It was stopped there after 26 minutes, so no overflow count, congestion
report or congestion map exists yet, and the R9 question (no overflow in the
macro field) is still open.

The route was taken before the clock tree, so the clock nets are single
nets with thousands of pins::

    [WARNING GRT-0281] Net clk has a large fanout of 2953 terminals.
    [WARNING GRT-0281] Net u_write_xbar.first_clock has a large fanout of 1037 terminals.

Those nets and the 1,024-wire write bus over the macro field are the first
suspects. The next run should route with the clock nets left out of the
count or after the clock tree, and write the congestion report after the
first pass so that the overflow can be located before the extra iterations.
