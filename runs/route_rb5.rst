Detailed route of the cts-ndr tree and the repair in its session
================================================================

Run ``route-rb5``: ``make route`` at commit d8cd503 (12 threads), on the
second repair's database of ``route-rb4`` (``route_repair.odb``, flow of
5abd8d0; the stages up to it read the same scripts, and ``settings.tcl``
differed only in the router's pass count, so their input records were
brought to the new file by hand). The repair inside the route session
stopped, so ``route.odb`` was copied by hand from the router's own result
(``route_drt.odb``), and ``flow/final.tcl`` and ``flow/gds.sh`` were run by
hand on it, since ``make final`` would have routed again. The sign-off
command then judged that layout (``signoff run signoff/allium_rxd.toml -j
4``). This is the first routed layout of the ``cts-ndr`` tree.

.. image:: images/route_rb5.png
   :width: 300
   :alt: Final layout of run route-rb5 (placement density)

Detailed route
--------------

The router took 1 hour 49 minutes (9 h 24 min of CPU, peak 25.8 GB). With
``-droute_end_iter 17`` it ran passes 0 to 17, one more than intended::

    59143 21288 20665 5038 2816 2165 1807 1502 1391 1362
     1192   931   629  424  282  240  227 2219

Every pass equals ``route-rb4``'s, which ran the same database at the
same thread count; pass 17 again rose tenfold (in this run it took a few
minutes, against 48 in ``route-rb4``). The pass count is now 16, which
ends on pass 16 (d20b932).

A script over the router's report (outside the repository) placed the 2,219
violations: 751 in the 10 um square at (60, 180) um, 673 at (160, 180), 296
at (60, 170), 197 at (170, 180) and 181 at (160, 170). They are the pin
fields on the east edges of the mirrored (``MY``) macros of groups 0 and 4
(``u_sram_lo``, edges at x = 62.23 and 164.73 um), between 2.5 and 5 um east
of the edge and y = 177 to 190 um, on every layer from M2 to M7
(end-of-line keep-out on M2, M3 and M4, shorts on M2 to M5, cut spacing on
V3 and V4). The other large group, 178 M3 shorts against VDD and VSS,
lies on the strap columns at x = 64.0 and 84.1 um between y = 145 and
152 um, on the M3 pads of the rail stacks. The west-facing pin fields of
the ``R0`` macros (x = 96.23 and 198.73 um) hold almost none. In the
macro's LEF the 256 ``wd_in`` pins lie 16 to 32 um above its lower edge
(``rd_out`` 0 to 13 um, ``addr_in`` 36 to 40 um), so the knots are the write
data pins of the lowest group of each column, y = 172 to 188 um, where the
write-bus bits of the low macros, whose repeaters fill the mouth from its
west end (``flow/write_bus.tcl``), enter the channel beside the pins of the
first group that they serve. This was read, not yet tested by a change.

Repair in the route session
---------------------------

The extraction in its own session took under a minute for 122,829 nets.
On it, the flow read::

    ECO: before ss setup WNS -57.7 ps, hold WNS 14.8 ps
    ECO: before ff setup WNS 159.5 ps, hold WNS -5.4 ps
    ECO: before 11 slew and capacitance violations

``repair_design`` then stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer7966/Y' and net 'net7950' at grid (95475, 98325): found route to 2 pins, expected 3

The estimate under the extraction came from the global routes stored with
the database, and this net's route reached two of its three pins. The
error ended the session, so ``make route`` failed without ``route.odb``.
A scratch session on ``route_drt.odb`` with a placement estimate under the
same SPEF ran ``repair_design`` and ``repair_timing -setup`` without error:
setup at SS went from -57.7 to +0.5 ps on the flow's view, hold at FF from
-5.4 to -9.4 ps (hold repair was not run there). ``flow/route_eco.tcl`` now
uses the placement estimate and keeps the router's result when the repair
stops (af1437a, d20b932); neither change has run inside a route session yet.

Continuing the route in a new session
-------------------------------------

A scratch script read ``route_drt.odb`` in a new session and ran
``detailed_route`` again for passes 0 to 16 (12 threads). It started at
16:22 and read::

    3591 3537 3537 2244 2109 2045 1996 1798 1739 1686

after passes 0 to 9, by 17:01 (pin access took 4 minutes, the passes 2 to
6 minutes each, at 24 GB), and the run was stopped there to free the
machine. Routing again does not clear the knots at the pin fields;
their cause has to be removed before the next route.

Static drop at the channel mouths
---------------------------------

The sign-off command's ir check on this layout read 3.47% on VDD (24.3 mV
against 21 mV at 0.7 V, 178 mW). Its voltage file (``ir/VDD.voltage.csv``
of the run, read by a script outside the repository) has 84 of 1,233,971
supply pins over 21 mV, all at the west ends of channel rows: the worst
are the channel cells at (64.8 to 66.3, 166.1) um, the first cells east of
group 0's mirrored macro, and the 10 um squares at (60, 160), (90, 160)
and (160, 250) um hold the next worst.

The cause is in the grid, not in the current. A script over the supply
wires of ``route_drt.odb`` found that the channel rows run from x = 64.746
to 93.690 um (channel 0) and 167.238 to 196.182 um (channel 1), 2.5 um
inside the macro edges, while the first and last strap pairs of each
channel stand 1.3 to 2.0 um from the macro edges (VSS at 63.51 to 63.82 um,
VDD at 63.90 to 64.21 um). Those straps cross no rail inside the channel,
so their rail stacks stop at y = 154.7 um in the band, and the channel
rows are fed only by the two middle pairs, about 9 um from the row ends.
The grid's budget in ``doc/spec.rst`` assumed all four pairs fed the rows.

Sign-off
--------

``signoff run signoff/allium_rxd.toml -j 4`` (signoff 1.6d) on this
layout took 1 hour 45 minutes::

    SIGNOFF FAIL allium_rxd (not signed off): 21 passed; failed: drc, record; open: routing, ir, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` failed because ``runs/signoff.csv`` held the figures of
``signoff-full``; it now holds this run's. The ``drc`` row had been removed
after ``route-rb2``; it is back in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - ``route-rb5``
     - ``route-rb2``
   * - slack
     - setup -57.7 ps at SS (76 endpoints, read chain of
       ``g_group[7]`` to ``output_q[251]``); hold -5.4 ps at FF (3), -3.0
       ps at SS (1)
     - -65.5 ps (254); -10.8 ps (76)
   * - electrical
     - 11 pins over the SS slew limit, 366 ps worst (write-bus repeaters)
     - 287 pins, 526 ps
   * - clocks
     - TT clock slew 75.1 ps (24 pins); port skew 50.1 ps (1 of 2,211
       port registers, 0.1 ps over)
     - 77.9 ps (66 pins); port skew passed
   * - ir
     - 3.47% VDD, 3.77% VSS
     - 3.32%, 3.48%
   * - routing
     - 2,224 router violations, 541 shorts in the trace
     - 46
   * - lvs
     - 93 shorts
     - 3
   * - drc
     - 124 markers in 6 rules on 168 sampled windows, all at the pin
       field of group 0's mirrored macro but one
     - clean on its windows
   * - bench, coverage, mutants, gatesim, equiv, rtl, structure,
       crossings, placement, grid, macros, power, parasitics, corners,
       sdc, constrained, exceptions, goals, size, lock
     - pass
     - pass (those run)

The figures of the whole run: 117,678 placed cells, 18,816.9 um2 of cell
area (55.5% of the core), 1,950 mm of wire, 1,586,057 vias, 177.8 mW.

``make views`` wrote every hand-off view of this layout (GDS, LEF, both
netlists, Liberty and SPEF at SS, TT and FF, SDC per mode), each corner in
its own session. ``make check-pin-table`` and ``make scan-sim`` on the
final database passed. ``make check-final`` failed on utilization (55.53%
against 52% within 2 points): the tree, the repairs and the hold buffers
took the cells from 104,411 at placement (53.68%) to 117,678.

Grid measured on this layout
----------------------------

Two scratch copies of the final database with only the grid replaced
(supply wires and pins removed, ``flow/pdn.tcl`` of the trial run on the
routed database, ``flow/final.tcl``), judged by ``signoff run ... --only
ir`` in a scratch checkout. The new stacks overlap some signal wires, which
the ir check does not read; neither copy is a flow result.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Grid
     - VDD
     - VSS
   * - Committed at d20b932 (this run's sign-off)
     - 3.47%, 24.3 mV
     - 3.77%, 26.4 mV
   * - Straps at an eleventh of the column distance, full-width stacks
     - 1.73%, 12.1 mV
     - 2.02%, 14.1 mV
   * - The same with two-column rail stacks (committed in 5a54dc4)
     - 1.89%, 13.2 mV
     - 2.20%, 15.4 mV

The worst points moved from the channel row ends to the band's cells at
(58.8, 154.7) um and a clock driver at (25.3, 250.0) um.

The flow of commit 8b191f2 with this grid was then run from the floorplan
to the first repair at global route (``make route-repair``, 12 threads;
its second repair was still running when this was written). Global routing gave M3 1,998,662
tracks of capacity against 1,942,860 with the full-width stacks (+2.9%),
and no overflowed edge. After the first repair and its legalization (33.8
um largest move) the flow read -99.2 ps setup at SS and -13.8 ps hold at FF
(-92.4 and +3.8 ps in ``route-rb4``).
