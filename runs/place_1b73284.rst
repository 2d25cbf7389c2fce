Placement of commit 1b73284
===========================

The flow ran from synthesis to detailed placement on commit 1b73284
(``make place``, 8 threads)::

    cells 96019 (without taps), cell area 16506.6 um2, macro area 24897.6 um2
    utilization 52.50%
    flavour L: 89593 cells (93.3%)
    flavour R: 4071 cells (4.2%)
    flavour SL: 2355 cells (2.5%)
    corner ss: setup WNS -23.1 ps, TNS -38896.1 ps, hold WNS 9.0 ps
    corner ff: setup WNS 92.3 ps, TNS 0.0 ps, hold WNS -2.2 ps

Setup is within the 50 ps that the trial allows. The worst data path ends at
``g_group[7].u_bank_group.access_q`` (-11.7 ps), the read request crossing
the macro field from the reader. The worst endpoints overall are scan flops'
SE pins, reached from ``scan_en`` with its 500 ps input delay in mode func
through a tree of 21,000 loads (-24.9 ps at the end of repair). Hold at FF
is -2.2 ps before the clock tree, which the hold repair after the tree is
meant to close.

The floorplan check then failed once::

    FAIL 8566 supply pins are off the supply nets

The repair stage's buffers had no supply connection. Detailed placement now
runs ``global_connect`` after legalization. That left 28 pins, on the
scan-enable trunk buffers, which ``global_connect`` skips because they are
marked do-not-touch (ODB-0383), so the mark is now lifted around it. The
check then passed all 110 items, and the early sign-off on this database
passed lock, placement, exceptions, constrained and sdc.

.. image:: images/place_1b73284.png
   :width: 360
   :alt: Placed layout with the placement density map

Not run on this database: global route (a first attempt was stopped before
it ended), clock tree, detailed route and the whole sign-off.
