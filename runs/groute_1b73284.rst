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

A second global route of the same RTL at ``DESKEW_DEPTH`` 2, with 15 router
passes and channels widened from 14 to 22 um (settings not yet on main),
ended with overflow::

    16,250 overflowed edges in total: 9,708 in the macro field, 80 elsewhere

Timing on that routed estimate was -853 ps at SS. The overflow sits in the
bank-group channels and at their south ends: synthesis maps the column's
four-way read OR into cells south of the field, so 2,048 read wires per
column run down each channel beside 1,024 write wires and the escapes of
1,042 macro pins. An OR chain kept group by group in the channel raised the
overflow to 113,775 at 14 um. R9 is not met. The next floorplan has to take
wires out of the channels, for example by moving the tag store out of them
or staggering the two macros' pins.

.. image:: images/groute_channel22_1b73284_depth2.png
   :width: 360
   :alt: Routing congestion of the 22 um channel trial
