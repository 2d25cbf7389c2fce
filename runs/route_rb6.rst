Channel cells at half density, the repair in legalized rounds, and the route ECO in its session
===============================================================================================

Run ``route-rb6``: ``make route`` then ``make gds`` at commit 71b6122 (12 threads in
the global-route, repair and route stages); every stage from the floorplan
ran again, since the settings file changed. It is the first
route of the grid with straps at an eleventh of the column distance and
two-column rail stacks, the first with the channel cells at half density,
and the first in which the repair after the detailed route ran to its end
inside the route session. The sign-off command then judged the layout
(``signoff run signoff/allium_rxd.toml -j 4``).

.. image:: images/route_rb6.png
   :width: 300
   :alt: Final layout of run route-rb6 (placement density)

What changed, and why
---------------------

* ``flow/channels.tcl`` (``channel_cell_density`` = 0.5 in
  ``flow/settings.tcl``): each channel cell is followed by a gap of its own
  width, and no cell covers a tap or an M5 strap pair. A script over the
  global placement of the earlier packing (outside the repository) read, in
  1 um columns over the write-data rows of group 0 (y = 175 to 189 um), 85 to
  120% cell area and about 50 signal pins per um2 in the first 4 um east of
  the low macro, and 40 to 50% over 9 um beside the high macro, whose rows a
  tap inside them had split. The router's knots in ``route-rb5`` lay in the
  first of these; group 1's low side was as dense and held almost none, so
  the write bus running north over group 0's cells from the mouth was read
  as the other half of the cause. With the change the same columns read 29
  to 57% on both sides, and the low side's cells begin east of the first
  strap pair (x = 65.61 um).
* ``flow/route_repair.tcl``: the second repair at global route runs in three
  rounds, each ending legalized on new routes: ``repair_design``, then
  setup and hold, then setup and hold again. The rebuild of 8b191f2 on the
  old packing (``reports/route_repair_moves.txt``, 17:10 to 20:05 of this
  session's build) logged 97 cells moved over 5 um in the one legalization,
  81 of them ``repair_design`` buffers that it had put over the macros along
  their nets' routes, moved 15 to 29 um to the macro edges; setup went from
  +15.0 ps after the repair to -35.0 ps after legalization.
* ``flow/route_eco.tcl``: legalization of the route ECO's cells may move a
  cell up to 50 um, since such a buffer over a macro would otherwise stop
  legalization and drop the whole repair.

Placement and global route
--------------------------

After the placement stage: 104,712 cells without taps, 53.73% utilization,
setup +1.7 ps at SS, hold -2.2 ps at FF on the placement estimate. After
the clock tree: 113,388 cells, 1,060 tree cells (694 clock-gate clones),
9,517 hold buffers, 3,627 of them on the lane inputs; setup +0.1 ps at SS,
hold +6.7 ps at FF, worst macro-input hold +10.3 ps at FF.

Global routing: no overflowed edge on any layer (M3 52.25% used, 1,998,662
tracks). The first repair's legalization moved a cell 32.3 um, and the
stage read -83.3 ps setup at SS and +2.4 ps hold at FF.

The second repair, on a whole new global route::

    before     setup -48.9 ps SS, hold +2.4 ps FF
    designed   setup -48.2 ps,    hold -13.8 ps   (681 buffers; 74 moves over 5 um, largest 37.1 um)
    timed      setup +12.4 ps,    hold  +9.8 ps   (43 setup, 239 hold buffers; 21 moves, largest 19.3 um)
    after      setup +15.1 ps,    hold +10.0 ps   (1 and 2 buffers; no move over 5 um)

27 slew pins stayed over the limit on that estimate (write-bus repeater
inputs of column 1 to 502 ps, and the timer reset synchronizer), since
``repair_design`` ran only in the first round. The largest moves of the
first round were again ``repair_design`` buffers over the macros, on the
nets that feed column 1's write-bus repeaters from column 0's mouth, which
the global router took over the macro field.

Detailed route
--------------

The router (12 threads) ran passes 0 to 16 in 35 min 48 s, at most 23.9 GB::

    53426 15353 13630 1518 579 307 275 212 171 107
       54    43    17   11  10   9   9

against 59,143 ... 227 after the same passes in ``route-rb5`` (1 h 49 min).
The 9 left are M3 shorts and spacing between signal wires and the VDD and
VSS rail-stack pads of the low macros' first strap pair (x = 65.0 to 65.5
um), at group 1's write-data pins (y = 226 to 227 um) and below the field
(y = 143 to 145 um), and one at x = 167.9 um.

Repair in the route session
---------------------------

The extraction in its own session, then the repair over a placement
estimate with the extraction loaded::

    ECO: before ss setup WNS -28.7 ps, hold WNS -0.8 ps
    ECO: before ff setup WNS 185.6 ps, hold WNS -5.1 ps
    ECO: before 57 slew and capacitance violations
    ECO: repaired ss setup WNS 0.2 ps, hold WNS 11.3 ps
    ECO: repaired ff setup WNS 185.6 ps, hold WNS 10.0 ps
    ECO: repaired 12 slew and capacitance violations
    ECO: 2068 nets to route again, 0 wires given back, 121829 keep their wires
    ECO: 9 violations after detailed routing
    ECO: after ss setup WNS -54.7 ps, hold WNS 11.1 ps
    ECO: after ff setup WNS 185.6 ps, hold WNS -1.1 ps
    ECO: after 17 slew and capacitance violations

It added 88 ``repair_design`` buffers and 940 hold buffers (923 endpoints
within the 10 ps hold margin), swapped 27 cells' flavours and resized 7;
legalization moved new cells up to 28.7 um. The second detailed route
(same session, passes 0 to 16) read 6,407 after pass 0 and 9 after pass
16, the same 9 as before. The whole route stage took 66 minutes.

Setup fell from +0.2 ps on the repair's estimate to -54.7 ps on the new
extraction. The worst path (``g_group[3]`` low macro ``rd_out[220]`` to
``u_read_xbar.g_port[0].output_q[220]``) runs through ``_087174_``, which
the repair swapped from L to SL; the swap unlocked it for legalization,
which moved it 0.7 um to seat a new cell, and its net ``group_data[220]``
(five loads) was routed again: 15.5 fF in the router's extraction, 24.2 fF
after, and 301.6 ps of slew at its output. A script over the two databases
(outside the repository) found 7 base cells moved by the ECO, 3 of them
flavour swaps. The route stage's comment says that a flavour swap in place
keeps its wires; that holds only if the swapped cell is locked as well.

Sign-off
--------

``signoff run signoff/allium_rxd.toml -j 4`` (signoff 1.6d) on this
layout took 1 hour 30 minutes, beside ``make views`` and revision B's ECO
and route::

    SIGNOFF FAIL allium_rxd (not signed off): 22 passed; failed: routing, ir, drc, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``routing``, ``ir``, ``drc`` and ``lvs`` failed only on their pending rows,
which stood with nothing failing under them ("remove the row"); the rows
are removed. The command's own routing check read 0 violations, 0 shorts
and 0 opens over 123,924 signal nets, against the router's 9.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - ``route-rb6``
     - ``route-rb5``
   * - slack
     - setup -54.7 ps at SS (9 endpoints, 0.16 ns in all, the path
       above); hold -1.1 ps at FF (1, ``g_group[3]`` ``access_q`` to
       its high macro's ``ce_in``); SS hold +2.3 ps, TT setup +142.8 ps
     - -57.7 ps (76); -5.4 ps (3)
   * - electrical
     - 16 pins over the SS slew limit, 349 ps worst (the ``SE`` pins of
       two entry clock-gate clones of ``u_read_xbar.g_port[0]``)
     - 11 pins, 366 ps
   * - clocks
     - TT clock slew 107.9 ps on 134 pins (worst
       ``g_group[5].u_bank_group.g_tag[28].row_q[7]``); port skew 32.7 ps
       at SS, passes
     - 75.1 ps on 24 pins; port skew 50.1 ps
   * - ir
     - 2.04% on VDD (14.2 mV), 1.69% on VSS, pass
     - 3.47%, 3.77%
   * - routing
     - pass (router: 9)
     - 2,224 router violations
   * - lvs
     - pass
     - 93 shorts
   * - drc
     - pass (0 markers on the deck's windows)
     - 124 markers
   * - bench, coverage, mutants, gatesim, equiv, rtl, structure,
       crossings, placement, grid, macros, power, parasitics, corners,
       sdc, constrained, exceptions, goals, size, lock, design, record
     - pass
     - pass

The figures of the whole run: 118,773 placed cells, 18,944.2 um2 of cell
area (55.7% of the core), 1,945 mm of wire, 1,590,081 vias, 178.1 mW.
``runs/signoff.csv`` now holds this run's figures.

``make views`` wrote every hand-off view of this layout, each corner in
its own session. ``make check-pin-table`` and ``make scan-sim`` on the
final database passed (all 16 chains). ``make check-final`` failed on
utilization only (55.69% against 52% within 2 points). ``make
clock-report`` on the clock-tree stage's database failed on skew: 81.6 ps
at SS against 80 (insertion 246.8 to 328.4 ps), 70.5 ps at FF (163.8 to
234.4 ps).

Flavour swaps on the routed database, tried
-------------------------------------------

A scratch script (not kept) read a copy of ``route.odb`` in a new session
with ``route.spef`` and ran ``repair_timing -setup -sequence vt_swap``, to
recover setup with swaps that need no new wire. At the first swap the
session stopped with signal 11 in ``GlobalRouter::addDirtyNet`` (from
``dbInst::swapMaster``), with and without a placement estimate before the
extraction, with the routing layers set and with every net's guides
cleared, and on the final database as well. A plain ``swapMaster`` by odb
in a new session ran. Swaps inside the route session, where the resizer
runs, are left for a later run.

Next
----

The ECO now holds flavour swaps in place (67ff18b), and the channel cells
keep 0.216 um from the strap pairs; neither has run in a route. The
clock-slew misses at TT need the tree's leaf nets read on this layout:
the worst pin's leaf is ``g_group[5]`` tag row 28's own clock gate
(ICGx5) at (124.9, 130.0) um, which drives 13 flops over 14.5 by 39.4 um
(a script over the final database, outside the repository). The worst of
the 16 slew pins are the scan-enable inputs of two of the
read crossbar's clock-gate clones.

Rebuild with the strap margin, to the second repair
---------------------------------------------------

``make route`` at 67ff18b (channel cells 0.216 um from the strap pairs)
from the floorplan stopped in the first repair at global route: a
``repair_design`` buffer (``wire18581``) over a macro could not reach a row
within the 20 um limit (DPL-0036). Both repairs at global route now
legalize within 50 um, as the route ECO does (2e26ac8), and
``make route-repair`` ran on:

* placement: 104,812 cells, 53.76%, setup +1.5 ps at SS; clock tree:
  9,624 hold buffers (3,535 on the lane inputs), setup +1.6 ps;
* global route: no overflowed edge (M3 52.5% used); first repair -58.0 ps
  setup at SS, -5.8 ps hold at FF, largest move 30.6 um;
* second repair::

    before     setup -84.2 ps SS, hold -1.6 ps FF
    designed   setup -81.5 ps,    hold -20.6 ps  (77 moves over 5 um, largest 31.8 um)
    timed      setup  +0.7 ps,    hold  +7.6 ps  (68 moves over 5 um, lane hold buffers in the west band, largest 6.2 um)
    after      setup +15.1 ps,    hold +10.0 ps  (no move over 5 um)

  with 17 slew pins left on the estimate. The detailed route of this
  database was not started, since it could not finish within the
  session.
