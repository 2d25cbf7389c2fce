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
