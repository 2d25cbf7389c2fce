Wire repeaters no larger than BUFx6f (trial)
============================================

Run ``util-wire``: a trial against the final layout's utilization (56.19%
in ``route-rb11`` against 52% within 2 points, row ``check_final`` of
``signoff/pending``). Commit 215f63f with a change that is not committed:
``flow/resize.tcl``, ``flow/route_global.tcl`` and ``flow/route_repair.tcl``
each mark ``BUFx12``, ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` as do-not-use
after reading the database, so that ``repair_design`` and ``repair_timing``
build their repeaters from ``BUFx6f`` and smaller; the clock tree stage
keeps every buffer. ``make route-repair`` in a copy of the repository with
the base's stages through global placement copied from ``route-rb11``'s
build folder, 3 threads in the changed stages (the base's run used 8),
beside the rebuild of ``make signoff``.

Why: the final layout of ``route-rb11`` holds 7,502 repeaters named
``wire*`` from ``repair_design``, 4,488 of them ``BUFx16f`` (1.188 by
0.27 um, 1.82 points of utilization), 1,358 ``BUFx12f`` (0.45 points) and
1,476 ``BUFx6f`` (0.27 points), against 12,421 hold buffers (``BUFx2``,
1.14 points); logic, registers and macros take 49.0 points. These figures
come from a scratch script that sums the cell area of the final database by
instance name and cell.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``route-rb11``
     - ``util-wire``
   * - Placement repair: buffers inserted, area
     - 6,054, +4.2%
     - 5,688, +2.7%
   * - Utilization after detailed placement
     - 53.76%
     - 52.97%
   * - After the clock tree: setup at SS, hold at FF (ps)
     - -1.3, +7.8
     - +1.1, +8.5
   * - Hold buffers at the clock tree (on the lane inputs)
     - 10,820 (3,824)
     - 10,342 (3,419)
   * - Global route: overflow, setup at SS, hold at FF after repair (ps)
     - 0, -91.3, +1.9
     - 0, -86.5, +1.6
   * - Repeater area after the global-route repair (points)
     - 2.44
     - 1.57
   * - Cells after the global-route repair
     - 118,842
     - 118,441
   * - Second repair on a new global route: overflow, setup at SS, hold at
       FF (ps)
     - 0, +15.0, +10.0
     - 0, +15.3, +10.0
   * - Repeater area after the second repair (points), cells
     - 2.64, 119,914
     - 1.72, 119,275

So the smaller repeaters take 0.79 points off at placement, 0.87 points by
the global route and 0.92 points after the second repair (``make
route-repair``, 1,748 s), with the same or better setup and hold at every
stage and no overflow. Carried to the final layout that would read about
55.3%, still over the 54% that the check allows, so this alone does not
close the row. The trial went no further: a detailed route, a sign-off run
and revision B's ECO on a changed base were not run, and ``route-rb11``'s
flow stays as it was.
