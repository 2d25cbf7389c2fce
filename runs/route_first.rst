First route of the clock-tree database
======================================

Run ``route-first``: ``make route final gds`` on the clock-tree database
of ``cts-hang`` (``runs/cts_hang.rst``), 12 threads for the route stage.

Global route and the clock rule
-------------------------------

The route stage's first global route, with the clock nets on M5 to M7 and a
rule of double spacing on all 3,470 of them, did not settle. After each
round of 15 passes the router dropped the rule from some congested clock
nets and started again::

    [INFO GRT-0102] Start extra iteration 14/15
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_leaf_46_clk
    ...
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_group\[7\].u_bank_group.g_tag\[19\].row_clock
    [INFO GRT-0102] Start extra iteration 1/15

It was stopped in its fourth round, after about 35 minutes. Trials of three
passes each on the same database (``flow/groute.tcl`` with the clock-tree
database read in place of the placed one) then compared the rule's reach:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Clock nets
     - Result after three passes
   * - M5 to M7, rule on all 3,470
     - not settled: the rule dropped net by net, round after round
   * - M5 to M7, rule on the 1,613 nets that drive no register or macro
     - not settled: 87 nets had the rule dropped in five rounds
   * - M5 to M7, rule on the 796 ungated trunk nets
     - not settled: the rule dropped net by net, round after round
   * - M5 to M7, no rule
     - 39 overflowed edges (total overflow 103), 2.5 minutes
   * - M2 to M7, no rule
     - 42 overflowed edges (total overflow 55), 2.5 minutes

The dropped nets lay in the macro field: the tag-store row clocks of groups
1, 5, 6 and 7 and leaf nets of the core tree. The clock nets therefore keep
the default rule (``flow/cts.tcl``), stay on M5 to M7, and the stage routes
with up to 15 passes. The route of this record ran on the clock-tree
database with the rule taken off its nets by a one-off script; the committed
stage writes no rule at all, and a rerun of it (``cts-check`` below) was
compared with that database.

With the rule off, the route stage's global route settled after 10 extra
passes in 7 minutes::

    Total         10442382       3374525           32.32%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2197648 um
    [INFO GRT-0014] Routed nets: 122496
    [INFO RSZ-0094] Found 1471 endpoints with setup violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -150.222 |    -3404.1 |   -45422.1 |   1471 | ...

``cts-check``: the committed clock-tree stage, rerun on the same placed
database, gave the same 127,197 instances with the same cells, locations
and connections as the database that was routed, and no net with a rule.
Five cells (two logic cells, three hold buffers) differ in mirroring, which
``optimize_mirroring`` chose differently between the two runs.

Repair at global route
----------------------

Setup repair took the routed estimate from -150.2 ps to -7.8 ps; hold repair
then found 1,986 endpoints (worst -35.5 ps at a macro address input), added
2,253 hold buffers in 25 minutes on one thread, and the stage ended::

    Route: ss after global-route repair, setup WNS -5.6 ps, hold WNS 10.3 ps
    Route: ff after global-route repair, setup WNS 150.6 ps, hold WNS 10.0 ps

The first run of the stage lost this work: its detailed router refused the
layer options (``DRT-0509 -bottom_routing_layer is deprecated``) and the
stage had saved no database. Routing is now two stages, ``route-global``
(``route_global.odb``) and ``route``.

Detailed route
--------------

``make route`` (commit 4cecc40), 12 threads, 3 hours 22 minutes elapsed.
Violations after each of the router's passes::

    72449 21621 19739 6327 4352 3519 2938 2420 2142 1924 1473 1356 1116
    992 828 770 614 2455 735 518 368

and at the end::

    [INFO ANT-0002] Found 0 net violations.
    Route: 368 violations after detailed routing

by type, from ``build/flow/reports/route_drc.rpt``::

    217 Lef58EolKeepOut
     59 Lef58SpacingEndOfLine
     53 Short
     26 Metal Spacing
     12 Lef58CutSpacingTable
      1 Cut Short

Fill and GDS followed (``make final gds``, 50 s and 24 s). The 368 markers
are left for an ECO pass on the routed database; the sign-off run on this
layout is recorded in ``runs/signoff_first.rst``.
