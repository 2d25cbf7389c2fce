Global-route trials: M2 reserve and channel mouths
==================================================

Run ``groute-m2reserve``: ``flow/route_global.tcl`` and
``flow/route_repair.tcl`` of commit 386fe25, 12 threads, on the clock-tree
database of ``route-rb4`` (the same ``cts.odb``), in a scratch build folder,
with one change: global routing keeps half of M2's tracks free instead of a
quarter. The layer reserves became one list in ``flow/settings.tcl``::

    set routing_reserves {M2 0.5 M3-M4 0.25 M5-M7 0.15}

read by every stage that routes globally. The change is not on the main
line; this record keeps its figures. Neither run was routed in detail.

Reason
------

After 22 detailed-route passes, 107 of the 154 violations left in
``route-rb4`` were on M2 (69 end-of-line keep-out, 23 end-of-line, 14
shorts, 1 spacing), at the channel mouths, where global wires on M2 meet the
cells' pin access. The stock reserve of the ORFS flow scripts is 0.5 on
every layer.

Global route
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``route-rb4`` (M2 0.25)
     - ``groute-m2reserve`` (M2 0.5)
   * - M2 demand (usage of its capacity)
     - 519,831 (35.9%)
     - 405,406 (42.2%)
   * - M3 demand
     - 1,035,684
     - 1,035,558
   * - M4 demand
     - 473,016
     - 552,016
   * - M5 to M7 demand
     - 1,279,196
     - 1,352,335
   * - Overflow
     - 0
     - 0
   * - Wire length (um)
     - 2,157,664
     - 2,189,242 (+1.5%)
   * - Vias
     - 1,146,248
     - 1,206,237 (+5.2%)

M2 lost 22% of its global wire, which went to M4 and M5 to M7; the route
stayed free of overflow.

Repair at global route
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``route-rb4``
     - ``groute-m2reserve``
   * - First repair: setup WNS at SS, hold WNS at FF (ps)
     - -92.4, +3.8
     - -113.8, -4.6
   * - First repair: buffers, hold buffers, largest move
     - 786, 644, 35.6 um
     - 987, 687, 37.2 um
   * - Second repair: setup at SS before legalization (ps)
     - not logged
     - +15.0 (all 429 endpoints repaired)
   * - Second repair: setup WNS at SS, hold WNS at FF (ps)
     - -15.7, -3.1
     - -44.5, -0.2
   * - Second repair: buffers, hold buffers, largest move
     - 719, 237, 29.7 um
     - 632, 252, 36.1 um

In the second repair ``repair_timing`` reached +15.0 ps, its margin, on
every endpoint; legalization then moved cells up to 36.1 um and setup fell
to -44.5 ps. In both runs the setup figure after each repair is set by
legalization, not by the layers, so this trial does not tell whether the
reserve costs setup.

Where legalization moves cells
------------------------------

The placement density map after the second repair (scratch build):

.. image:: images/route_repair_m2reserve.png
   :width: 300
   :alt: Placement density after the second repair of run groute-m2reserve

A script over ``route_repair.odb`` of ``route-rb4`` (outside the
repository) measured the cell area in 10 um slices of each channel:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slice (y, um)
     - Channel 0 (x 62.2 to 96.2)
     - Channel 1 (x 164.7 to 198.7)
   * - 146 to 156 (south of the macros)
     - 88%
     - 79%
   * - 156 to 166
     - 61%
     - 56%
   * - 166 to 226
     - 4 to 25%
     - 4 to 26%
   * - 226 to 246
     - 54 to 55%
     - 52 to 58%
   * - 246 to 346
     - 2 to 20%
     - 2 to 21%

The channels are mostly empty above their mouths, while the mouths are
full. Between y = 146 and 166, channel 0 holds 953 ``wire*`` buffers of
``repair_design``, 312 write-bus repeaters, 231 write-crossbar cells and
134 hold buffers (channel 1: 763, 377, 237 read-crossbar cells, 66). Every
bus that enters a channel passes its mouth, so the repairs buffer it there,
and the cells that they add find no room and are moved tens of microns. The
southeast of the core, below the macro field's east half, is nearly empty.
The next placement should keep the mouths below a density that leaves room
for the repairs' buffers (a partial blockage over each mouth, and the
channel buses' repeaters spread along the channel), before the layer
reserve is judged again on a detailed route.

Second trial: partial blockages over the mouths
-----------------------------------------------

Run ``place-mouths``: the flow of commit d8cd503 from global placement to
the second repair at global route (``make route-repair`` in a scratch build
folder, the floorplan and scan databases of ``route-rb4``, global-route
stages at 12 threads, pinned to 7 cores), with one change and the stock M2
reserve of 0.25. Global placement gets a partial blockage over the 15 um of
the band below each channel's mouth, the channel's width, with a maximum
density of 50% (``odb::dbBlockage`` with ``setMaxDensity``; the placer fills
the other half of the sites with dummy cells). The blockages are removed
with the channel blockages after global placement. The change is not on
the main line.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``route-rb4``
     - ``place-mouths``
   * - Cell area, 10 um below channel 0 / channel 1, after placement
     - 83% / -
     - 65% / -
   * - The same after the second repair
     - 88% / 79%
     - 71% / 53%
   * - Global-route overflow, wire length, vias
     - 0, 2,157,664 um, 1,146,248
     - 0, 2,162,843 um, 1,153,766
   * - First repair: setup WNS at SS, hold WNS at FF (ps)
     - -92.4, +3.8
     - -58.5, -9.8
   * - Second repair: setup at SS before legalization (ps)
     - not logged
     - +15.0 (all endpoints repaired)
   * - Second repair: setup WNS at SS, hold WNS at FF (ps)
     - -15.7, -3.1
     - -75.8, -0.8
   * - Second repair: buffers, hold buffers, largest move
     - 719, 237, 29.7 um
     - 790, 281, 37.0 um

The mouths kept room for the repairs, but legalization still moved cells
up to 37 um and took setup from +15.0 to -75.8 ps. The cells that
legalization moves furthest are therefore not only in the mouths; the
density map of ``groute-m2reserve`` also shows a full column along the
west edge, where the hold buffers of the lane inputs stand. The next step
is to log each cell that legalization moves more than a few microns, with
its place and its path's slack, before any further placement change is
judged.
