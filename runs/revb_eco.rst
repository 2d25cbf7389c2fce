Revision B ECO on the routed base
=================================

Run ``revb-eco``: ``make revb-eco`` and ``make revb-route
REVB_DETAILED_ROUTE=0 revb-gds`` at commit 0b1b32a, 4 threads, on the final
database of ``route-first`` (``build/flow/final/allium_rxd.odb``, rebuilt by
``make final`` from its ``route.odb``). The detailed route of the changed
nets did not run, because the machine's routing lock was held by another
full-layout route for the whole session, so the layout of this record has
812 nets without wires. Everything below that needs no wires was run.

How the stage works
-------------------

``make revb-synth`` synthesizes the patched sources in ``build/revb`` with
the base's ``flow/synth.tcl``. ``flow/revb_cones.py`` then reads that
netlist and the base's final netlist, keys every register, clock gate,
macro pin and input port by name, and evaluates each register input of
both netlists on 32,768 random patterns. A register group (``counter_q``,
say) takes a bias of 3%, 50% or 97% ones pattern by pattern. An input
whose values differ, and every input of the ten new registers, is patched.
The patch copies that input's cone from the revision B netlist and taps an
existing net in place of a gate wherever a net of the database has the
same values, the same register and port inputs and no more gate levels.

``flow/revb_eco.tcl`` adds the new flops as ``SDFHx1`` under their revision
B names, connects the cones, moves each changed register input onto its new
cone and sweeps the gates that then drive nothing. New cells start at the
mean of the cells they connect to and are legalized with every base cell
locked. Each new flop hangs on the nearest leaf of its own clock with fewer
than 20 sinks, and joins the chain of a nearby core flop, ahead of its
successor, so that no core chain grows past the base's longest by more than
one flop. Repair (slew, then setup by sizing and buffering, then hold) sees
only the patch: the base's cells and nets are marked do-not-touch except
the loads of changed nets, and flops keep their size. The wires and guides
of every net whose pins changed are cleared, and ``global_route`` routes
exactly those 812 nets, since it leaves nets with wires alone.
``flow/revb_route.tcl`` keeps guides for those nets alone, routes them in
detail under the machine's lock, fills the rows and writes the database,
DEF and netlist.

Two patch rules came from the equivalence check:

- With unbiased patterns, the sequence-error and replay-request counters
  were patched in their low bits only (4 and 5 of 16): a difference in the
  upper bits needs the lower ones all set. ``signoff run ... --only
  equiv,frozen`` read 32 registers that differ. Grouped bias found all 32.
- Bit 8 of both counters still differed (2 registers) while a tap stood for
  a net of another function that the patterns had not told apart. A tap
  must now have the same register and port inputs as the net it replaces.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Base
     - Revision B
   * - Register inputs patched
     - -
     - 89 (10 new flops, ``ack_seq_q``, ``replay_seq_q``,
       ``retry_count_q``, ``episode_open_q``, ``replay_valid_q``, two
       counters, ``reply_data_q[7:0]``, ``sb_ack_seq``, ``sb_ack_valid``)
   * - Cells added
     - -
     - 490 (335 gates, 7 tap inverters, 10 flops, 138 repair buffers)
   * - Cells removed by the sweep
     - -
     - 287
   * - Base cells moved
     - -
     - 8 of 129,449 (0.006%), all resized by repair
   * - New cells from their targets
     - -
     - at most 23.7 um
   * - Core chains
     - 1,325 to 1,326 flops
     - 1,325 to 1,327 flops
   * - Setup WNS at SS, placement estimate
     - -80.8 ps
     - -80.8 ps (worst through patch cells +3.1 ps)
   * - Hold WNS at FF, placement estimate
     - -76.1 ps
     - -76.1 ps (worst through patch cells +35.1 ps)
   * - Setup and hold on the extracted layout (sign-off)
     - -89.3 ps, -7.6 ps (``signoff-full``)
     - see below

The patch cells lie in the southwest of the core, among the cells that they
connect to, and the cones of the sideband's registers run up the west edge
towards ``u_sideband`` at the north end of the west band
(``runs/images/revb_eco.png``, ECO cells in red).

.. image:: images/revb_eco.png
   :width: 300
   :alt: Revision B layout of commit 0b1b32a (run revb-eco), ECO cells in red

The flow's own lines::

    revb cones: 10 sequential cells added: u_flit_check.ack_valid_q, u_flit_check.dup_window_q, u_regs.duplicates_q[0], ...
    revb cones: 89 of 26512 endpoints changed
    revb cones: 335 gates over 153 leaf nets and 90 tapped nets (7 inverted)
    ECO: 352 new cells legalized, at most 23.7 um from their targets
    ECO: u_flit_check.dup_window_q$_SDFFE_PP0P_ hangs on clknet_leaf_113_clk_regs (12 sinks before, driver 15.7 um away)
    ECO: u_regs.duplicates_q\[0\]$_SDFFE_PP0P_ hangs on clock_hang_398569 (1 sinks before, driver 8.4 um away)
    ECO: repair resized 21 base cells
    cells moved 8
    ECO: guides kept for 812 nets
    Route: 812 signal and clock nets have no wires

``make scan-sim SCAN_ODB=build/revb/final/allium_rxd.odb`` shifts all 16
chains of this layout: ``SCAN PASS``, core chains 1,325 to 1,327 flops.

Sign-off
--------

``signoff run signoff/allium_rxd_revb.toml --only equiv,rtl,frozen`` on this
layout::

    PASS  equiv        6 of 6 items passed, 122 s
    PASS  frozen       6 of 6 items passed, 324 s
            note: clock_tree: frozen.except allows 10 changes
    PASS  rtl          6 of 6 items passed, 347 s

Its figures agree with the stage's counts: ``cells_added`` 490,
``cells_removed`` 287, ``cells_resized`` 21, ``cells_moved`` 8 and
``nets_rerouted`` 609.

``signoff run signoff/allium_rxd_revb.toml --only
lock,design,bench,size,structure,crossings,placement,goals,gatesim,slack,clocks,electrical,routing
--out ...`` on the same layout, started 21:45::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    6 of 6 items passed, 53 s
    PASS  bench        15 of 15 items passed, 78 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  gatesim      22 of 22 items passed, 319 s
    PASS  placement    4 of 4 items passed, 1822 s
    FAIL  electrical   7 of 13 items passed, 2098 s
            fail slew/func/SS: 1498 pins over; worst write_bus_c1_1969_repeater/A 0.6199 ns (at most 0.32), ...
    FAIL  slack        35 of 42 items passed, 2100 s
            fail setup/func/SS: -0.083845 ns (at least 0), g_group[3].u_bank_group.read_out_q$_SDFF_PP0_/QN to u_read_xbar.g_port[0].output_q[411]$_DFF_P_/D; 540 of 44644 endpoints miss, by 12.89 ns in all
            fail hold/func/SS: -0.0079 ns (at least 0), u_regs.duplicates_q[0]$_SDFFE_PP0P_/QN to u_write_xbar.segment_a[240]$_DFF_P_/SI; 3 of 44641 endpoints miss, by 0.01694 ns in all
            fail hold/func/FF: -0.0133 ns (at least 0), u_flit_check.dup_window_q$_SDFFE_PP0P_/QN to g_group[1].u_bank_group.g_tag[35].row_q[5]$_DFF_P_/SI; 54 of 44641 endpoints miss, by 0.1568 ns in all
    PASS  crossings    4 of 4 items passed, 2212 s

Clocks failed after 78 minutes, on the base's tree as it was::

    FAIL  clocks       11 of 16 items passed, 4683 s
            fail port_skew/func/SS/clk: 0.070475 ns (at most 0.05), g_group[1].u_bank_group.g_tag[58].row_q[6]$_DFF_P_/CLK at 0.6463, mean 0.5759; 22 of 2211 port registers over
            fail slew/func/TT: 90.698 ps (at most 60), u_deskew.g_fifo[0].g_entry[0].entry_marker_q$_DFF_P_/CLK; 2 of 19912 pins over

Routing and goals had no verdict after 79 minutes, and the run was stopped
to write this record, so they are unchecked here; with 812 nets unrouted,
routing cannot pass. Frozen's figures give ``moved_cells_percent`` 8 moved
of about 129,000 placed cells, under 0.01% against the 1% limit, but the
goals check itself did not report.

The slack and slew figures rest on parasitics that the sign-off command
extracted from this layout, in which the 812 changed nets have no wires, so
they leave out the wire load of every changed net. Setup reads -83.8 ps
against the base's -89.3 ps (``signoff-full``), on the same base path, and
the slew misses are the base's write-bus repeaters (1,498 pins against
1,517). Hold is new: three scan links of the ECO miss at SS (worst -7.9 ps,
``duplicates_q[0]`` to a write-crossbar flop) and the link from
``dup_window_q`` into a tag-store flop of group 1 is the worst of 54 at FF
(-13.3 ps, against the base's -7.6 ps on 48). The stage's hold repair, on
placement estimates, saw none of them.

What failed or was not checked
------------------------------

- The changed nets have no detailed route, so routing, DRC, LVS,
  parasitics and slack on the extracted layout cannot pass on this
  database; ``make revb-route`` with the lock is the next step. How the
  router treats the kept wires is not known yet: the base's own ECO stage
  saw a detailed route of a similar database report millions of violations
  (``runs/route_eco.rst``).
- The patch has 335 gates against the plan's estimate of about 120. The
  registers block's read multiplexer for bits 0 to 7 is copied whole,
  because revision B's synthesis built it differently around the new
  counter.
- Eight of the ten new flops share one hung clock net
  (``clock_hang_398569``, 1 sink before, 9 after), and their skew against
  the tree has not been measured (``make clock-report`` reads the clock-tree
  database of the base).
- The counter flops join chains 1 to 3, 8 to 10 and 12 next to
  read-crossbar, write-crossbar and deskew flops, because the nearby chains
  reached their limit of one flop over the longest. The length of these
  scan links was not measured.
- ``flow/check_floorplan.tcl`` on this layout passes its floorplan and
  macro items and then stops at its wire check (``Invalid method`` on
  ``getShapes`` of a ``dbWire``, line 219), before it traces the chains. The
  line reads every routed database, so the check has no verdict on a routed
  layout; ``make scan-sim`` above covers the chains.
- The whole sign-off run (``make signoff`` order, about 90 minutes) was not
  made.

On the base of route-rb5
------------------------

``make revb-eco revb-route revb-gds`` at commit af1437a (4 threads), on the
final database of ``route-rb5`` (the router's own result with 2,224
violations, ``runs/route_rb5.rst``), with the base's final files marked old
(``make -o``) so that the base was not routed again. The stage first
stopped on a setting that the clock-tree rework had removed
(``clock_cluster_size``); the new flops now hang on leaves with fewer than
the tree's leaf fanout of 16 sinks (af1437a). The flow's lines::

    ECO: patch of 10 flops, 351 gates, 89 endpoints
    ECO: 351 gates and 11 tap inverters added
    ECO: 276 gates swept
    ECO: 372 new cells legalized, at most 15.3 um from their targets
    ECO: repair resized 7 base cells
    ECO: after repair, ss setup WNS -30.7 ps, hold WNS -1.4 ps
    ECO: after repair, ff setup WNS 98.0 ps, hold WNS -59.0 ps
    cells moved 2
    Route: 786 nets with guides
    route: DRT-1231 at g_group\[6\].u_bank_group.g_tag\[10\].row_q\[3\]$_DFF_P_, 5 of its nets to route again (attempt 1)
    [INFO DRT-0199]   Number of violations = 9194.

(The setup and hold figures are the flow's placement estimate.) The retry
of ``flow/route_retry.tcl`` took the router past DRT-1231. After its pass
0 the router held 9,194 violations, most of them the base's own knots at
the macro pin fields, and in pass 1 the machine's out-of-memory handler
killed it (23.5 GB) while the base's sign-off run and two drop measurements
held the rest of the memory. No revision B layout was written.

On the base of route-rb6
------------------------

``make revb-route`` at commit 71b6122 (4 threads), on the final database
of ``route-rb6`` (``runs/route_rb6.rst``), which the sign-off command
passes for routing, DRC and LVS. It ran beside that sign-off run. The
flow's lines::

    ECO: patch of 10 flops, 349 gates, 89 endpoints
    ECO: base on placement estimates, ss setup WNS -46.0 ps, hold WNS -22.6 ps
    ECO: base on placement estimates, ff setup WNS 84.1 ps, hold WNS -97.2 ps
    ECO: 349 gates and 13 tap inverters added
    ECO: 277 gates swept
    ECO: 372 new cells legalized, at most 13.8 um from their targets
    ECO: repair resized 20 base cells
    cells added 494
    cells removed 277
    cells moved 3
    moved percent 0.002
    ECO: 841 nets to reroute

The new flops hang on existing leaves (up to 45.1 um from their drivers)
and the 16 chains hold 1,325 to 1,327 flops (chain 15 keeps its 11). The
base itself reads -97.2 ps of hold at FF on the placement estimate that
this stage times with, against -1.1 ps on its extraction at sign-off, so
the stage's hold repair (65 buffers, RSZ-0064) and its hold figures are
not a measure of the layout; the stage does not read the base's
extraction, since the resizer in a new session stopped with signal 11 at
its first cell swap once an extraction was loaded (``runs/route_rb6.rst``).

The detailed route passed DRT-1231 three times through the retry (pins of
``g_group[3]`` tag row 46, ``u_deskew.beat_data_q[165]`` and
``u_parser.g_entry[2].entry_data_q[15]``). Its passes read::

    attempt 1   5787 ...
    attempt 2   5787 1610, then DRT-1231
    attempt 3   6144 1947 1824 1724 1702 1696 1694 1691 1691 1691 1690 1690 1690 1690 1690 1690 1690

The last count held 1,690 violations (shorts 293 on M2, 287 on M3, 179
on M4, 241 on M5; end-of-line keep-outs 264 on M2) from pass 12 on, and
the third attempt ended on DRT-1231 again. The route was stopped there,
after 1 hour 40 minutes, to free the machine's memory for the base's next
route; no revision B layout was written. The router's own report of where
the 1,690 lie was not written, since the stage stopped before its end. The
base's route of the same database left 9 violations, so these belong to
the ECO: its cells were placed into a routed layout and only the nets that
touch them lost their wires, while base wires over the new cells' pins
and rails kept theirs.

On the base of route-rb8
------------------------

``make revb-route`` on the final database of ``route-rb8``, with the
revision B stages changed so that every net keeps its guides: the base's
nets those of the base's route, the changed nets those of the ECO's global
route (``flow/revb_eco.tcl`` now checks that each rerouted net has guides
and no longer writes a guide file of its own; ``flow/revb_route.tcl`` no
longer clears them). In the run on the base of ``route-rb6`` the base's
nets had lost their guides, and the router could not clear 1,690
violations; the base's route ECO, which keeps every net's guides, clears
its own in a few passes.

The ECO::

    ECO: 350 gates and 12 tap inverters added
    ECO: 372 new cells legalized, at most 14.7 um from their targets
    ECO: after the edits, before repair, ss setup WNS -221.5 ps, hold WNS 3.7 ps
    ECO: after repair, ss setup WNS -80.7 ps, hold WNS 3.7 ps
    ECO: after repair, ff setup WNS 90.4 ps, hold WNS -66.2 ps
    ECO: 781 nets to reroute
    ECO: after global route, ss setup WNS 3.6 ps, hold WNS -26.0 ps
    ECO: after global route, ff setup WNS 290.4 ps, hold WNS -18.4 ps
    cells added 465
    cells removed 277
    cells moved 2
    moved percent 0.002

The new flops hang on leaves at most 13.7 um from their drivers (the base's
leaves are now within 34 um), and the chains hold 1,325 to 1,327 flops.
The hold figures are again placement estimates of the base (see above).

The detailed route (4 threads) passed DRT-1231 once through the retry (the
``SE`` pin of ``u_read_xbar.g_port[0].g_entry[3].entry_q[284]``), and its
second attempt read::

    5962 2763 2743 2558 2523 2523 2523 2523 2523 2523 2523 2523 2523 2523 2523 2523 2523

It ended after 61 minutes with 2,523 violations (1,332 shorts, 701 M2
end-of-line keep-outs, 157 cut spacing, 145 metal spacing; 887 on M3, 593
on M2, 401 on M4, 376 on M5), left no net without wires, filled the rows
and wrote ``build/revb/final/allium_rxd.odb``. Keeping the base nets'
guides did not clear the knots: the count stood still from pass 5, against
pass 12 in the run without them. The router's report places them in the
west band, where the ECO put its new cells beside the flit checker: 554 in
the 20 um square at x = 20 to 40 um, y = 60 to 80 um, and about 1,300 in
all within x = 0 to 60 um, y = 60 to 140 um. The reading now is that the
new cells went into a part of the band whose routing was already full, so
the next attempt is to place them where global route shows room, or to
hand the router the base nets around them; neither was tried. No sign-off
run was made on this layout.

The global route among every net's demand
-----------------------------------------

The router's report of the run above places nearly every violation on a
changed net: of the 2,523, 1,835 lie between a changed net and a base net,
312 between two changed nets, 362 within one changed net, and 14 between a
net and a cell's shapes; none lies between base nets alone. A scratch
session that ran the ECO's global route again on its database read 0.5% to
1.0% use on M2 to M5: the global router skips every net that has wires and
counts none of their wires, so it laid the 781 changed nets through gcells
that the base already filled. Both ECOs now take their changed nets'
guides from a global route of the whole design, with every routed net's
wires taken off for it and given back afterwards with its own guides
(``global_route_among_routed`` in ``flow/route_retry.tcl``, 6dd5c1f).

A trial of that stage on the ``route-rb8`` base (outside the build folder)
gave the 781 nets guides beside the whole design's demand (M3 54.0% used,
no overflow, 5 minutes 52 seconds at 4 threads). Its detailed route was
stopped after 20 minutes, in the first pass, to leave the memory to the
base's route: at 90% of the pass it read 2,893 violations, against 5,157
at the same point of the run above. No later pass was run.

On the base of route-rb9
------------------------

``make revb-eco`` on the final database of ``route-rb9`` (with the global
route among every net's demand)::

    ECO: patch of 10 flops, 349 gates, 89 endpoints
    ECO: 349 gates and 13 tap inverters added
    ECO: 372 new cells legalized, at most 14.0 um from their targets
    ECO: after repair, ss setup WNS -79.0 ps, hold WNS -15.1 ps
    ECO: 835 nets to reroute
    ECO route: 125274 routed nets give their wires up for the global route
    ECO route: 125274 routed nets have their wires and guides back
    ECO: after global route, ss setup WNS -27.1 ps, hold WNS 14.6 ps
    ECO: after global route, ff setup WNS 115.3 ps, hold WNS -7.6 ps
    cells added 521
    cells removed 277
    cells moved 2
    moved percent 0.002

The stage took 699 s. Its hold figures are estimates, as above.

``make revb-route`` (4 threads) was stopped after 51 minutes, with no
layout written. Its first pass stopped with DRT-1231 at 90% (3,340
violations counted by then) on two pins,
``g_group[3].u_bank_group.g_tag[62].row_q[3]`` ``SI`` and
``g_group[4].u_bank_group.g_tag[6].row_q[2]`` ``D``. The retry took the
wires off the first pin's cell only, and ran a plain global route, which
gave every changed net new guides that ignore the base's wires again; the
second attempt stopped on the second pin, at 6,138 violations by 90% of its
first pass. ``flow/route_retry.tcl`` now takes the wires off every cell
that an attempt names and gives the unwired nets their guides from the
global route among every net's demand; the base's route stage met no
DRT-1231 in ``route-rb8`` or ``route-rb9``, so its result is unchanged.
Revision B's route with that retry has not been run.

In both runs on this base and on the base of ``route-rb8``, the second
attempt's first progress line repeats the count that the first attempt
had reached (2,523 and 3,340). On the base of ``route-rb8`` the route then
ended at exactly 2,523, standing from pass 5, so those markers may be the
aborted attempt's, never checked again, rather than shorts in the written
layout; the sign-off routing check on that layout, which would tell, has
not been run.

On the base of route-rb10
-------------------------

``make revb-route REVB_THREADS=8`` twice on the base of ``route-rb10``:
first on its layout from the route stage at b826dc8, then on the layout of
the flavour stage at 2f5b3fa, each from its ECO on. The second::

    ECO: patch of 10 flops, 349 gates, 89 endpoints
    ECO: 349 gates and 13 tap inverters added
    ECO: 277 gates swept
    ECO: 372 new cells legalized, at most 14.0 um from their targets
    cells added 517
    cells removed 277
    cells moved 2
    moved percent 0.002
    ECO: 831 nets to reroute

The ECO took 908 s. The detailed route of the changed nets met no DRT-1231
and read, after passes 0 to 9::

    3947 360 273 113 12 3 3 3 3 0

in 1,786 s (the first run: 1 violation left, a base net's short to
``VDD`` below group 0's channel, in 1,833 s). It left 2 nets without wires,
``_055207_`` and ``_055208_``, whose guides it had; both lie on the base
cell ``_111271_``, whose pins the base's route ECO had swapped
(``runs/route_rb10.rst``). The flavour session then read setup -12.4 ps at
SS, 19 slew misses, met 7 of them by swapping the drivers (the new flops
``u_flit_check.ack_seq_q`` and ``replay_seq_q``) to SLVT, and stopped
before writing on those 2 nets: it refused any net without a wire, also one
that had none before it (since 61bff40 it refuses only wires that it
lost). The layout therefore stands without swaps.

``signoff run signoff/allium_rxd_revb.toml -j 3`` on that layout, still
running when this was written, had read: frozen (6 of 6) and equivalence
pass; setup -12.4 ps at SS (``u_flit_check.expected_q[3]`` to
``u_bank_alloc.speculative_row_q[8]``, 5 endpoints), hold met; 19 slew
pins over 320 ps (worst ``revb_eco_cell_721/A`` at 352.3 ps); the base's 10
open nets in parasitics and LVS, and the base's 920 n-wells without a tap;
the LVS shorts item passes: the base's shorts (3 to ``VDD`` and the pairs
on cells with swapped pins) are gone after revision B's route, while the
base's 10 opens remain.

On the base of route-rb11
-------------------------

``make revb-route REVB_THREADS=8`` at 7a02a9f on the base of
``route-rb11`` (``runs/route_rb11.rst``), beside the base's first sign-off
run. ``flow/revb_eco.tcl`` now repairs slew and capacitance with a 20%
margin and setup with a 20 ps margin, since on the base of ``route-rb10``
the routed layout read slew up to 352.3 ps on 19 new pins and setup
-12.4 ps after a repair to the limits. The ECO (839 s)::

    ECO: patch of 10 flops, 349 gates, 89 endpoints
    ECO: 349 gates and 13 tap inverters added
    ECO: 277 gates swept
    ECO: 372 new cells legalized, at most 14.0 um from their targets
    ECO: after the edits, before repair, ss setup WNS -224.5 ps, hold WNS -5.5 ps
    ECO: after repair, ss setup WNS -97.2 ps, hold WNS -5.5 ps
    ECO: after repair, ff setup WNS 108.6 ps, hold WNS -96.1 ps
    cells added 614
    cells removed 277
    cells moved 2
    moved percent 0.002
    ECO: 944 nets to reroute
    ECO: after global route, ss setup WNS -27.8 ps, hold WNS 0.3 ps
    ECO: after global route, ff setup WNS 151.7 ps, hold WNS -2.0 ps

As before, the figures after repair time the base's nets on the placement
estimate (the base itself reads -97.2 ps and -96.1 ps there); after the
global route the changed nets have guides and the picture is closer to
the extraction. ``repair_design`` inserted 131 buffers in 56 nets (the
margin's share; 614 cells added against 517 on the base of ``route-rb10``),
setup repair 3 buffers and 30 resizes, hold repair 108 buffers.

The detailed route of the changed nets stopped in its first attempt with
``DRT-1231`` on ``g_group[2].u_bank_group.g_tag[0].row_q[9]/D``, a base
flop, after passes 0 and 1 (4,042 and 330 violations). The retry took the
wires off the flop's 5 nets and routed again from a new global route; it
read ``4417 658 580 358`` and then 330 in each of its last 13 passes, no
marker ever rechecked or removed. 109 of the 330 lie in one 10 by 10 um
window at x = 20 to 30 um, y = 70 to 80 um, where 109 of revision B's 362
new cells stand (371 cells, 52% of the window's area), and 200 are on M2
(118 end-of-line keep-out, 132 shorts in all). The count equals the first
attempt's after its pass 1, as on the base of ``route-rb9`` (2,523 standing
from pass 5), so the markers may be the aborted attempt's rather than
shorts in the layout; only the sign-off routing check on the written layout
can tell. That run wrote no layout: a trial of a second route of the
violating nets (268 nets, with M3 obstructions over supply via stacks),
added to ``flow/revb_route.tcl`` for this run and not kept, ran out of
memory (27 GB) in its global route beside the base's sign-off run, and the
kernel stopped it.

``make revb-route`` then ran again at the committed scripts, beside the
base's second sign-off run. The ECO database was kept: its inputs' content
was that of the commit except for the trial's procedures in
``flow/route_retry.tcl``, which the ECO does not call, and that file's date
had changed when the trial was taken out, so ``build/revb/eco.odb`` and
``patch.tcl`` were touched rather than rebuilt.

The second run at the committed scripts repeated the first attempt exactly
(4,042 and 330 violations, then ``DRT-1231`` on the same flop), and the
retry's first pass began with the first attempt's markers (``Completing 10%
with 330 violations``) before the kernel stopped it for lack of memory
(28.4 GB) beside the base's sign-off run. That the retry starts from the
aborted attempt's markers is why its count stands at 330: a retry in a
session of its own, from a database written after the wires come off,
would start without them. A third run, started beside the end of the
base's sign-off run, repeated the same and was stopped for lack of memory
(28.8 GB) in its retry's first pass. Revision B's detailed route needs the
machine without a sign-off run beside it.

Run revb-rb11: one router session an attempt
--------------------------------------------

``make revb-route REVB_THREADS=8`` on the same ECO database (the base of
``route-rb11``), with nothing else running on the machine, after
``flow/revb_route.sh`` took over the retry: each detailed route is an
OpenROAD session of its own, and a session that stops with ``DRT-1231``
takes the wires off the named cell's nets, gives every unwired net guides
from a global route beside the routed nets' demand, writes
``build/revb/route_retry.odb`` and exits; the next session routes that
database. The route stage's log::

    revb route: attempt 1 of 4 reads build/revb/eco.odb
    Route: 126383 nets with guides
    [ERROR DRT-1231] Pin g_group\[2\].u_bank_group.g_tag\[0\].row_q\[9\]$_DFF_P_/D does not have access point
    Route: DRT-1231 at g_group\[2\].u_bank_group.g_tag\[0\].row_q\[9\]$_DFF_P_, 5 of their nets lose their wires for a new session
    ECO route: 125434 routed nets give their wires up for the global route
    ECO route: 125434 routed nets have their wires and guides back
    revb route: attempt 2 of 4 reads build/revb/route_retry_in.odb
    Route: 126383 nets with guides
    Route: 0 violations after detailed routing
    Route: 0 signal and clock nets have no wires

The first attempt repeated the earlier runs exactly (4,042 and 330
violations after passes 0 and 1, then ``DRT-1231`` at the start of pass
2). The second session read, after passes 0 to 4::

    4088 325 244 40 0

so the 330 markers that the in-session retry held through 13 passes were
the stopped attempt's, not shorts in the layout. The route stage took
3,575 s in all (two sessions of about 15 minutes of detailed routing each,
the global route between them and the flavour session), with a peak of
24.6 GB in the router.

The flavour session on the extraction of that route::

    Flavour: before ss setup WNS -15.5 ps, hold WNS 15.9 ps
    Flavour: before ff setup WNS 170.4 ps, hold WNS 5.5 ps
    Flavour: before 1 slew and capacitance violations
    Flavour: revb_eco_cell_580/A: driver u_flit_check.replay_seq_q[1]$_DFFE_PP_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, slack -14.77 ps to met
    Flavour: 8 flavour swaps
    Flavour: after ss setup WNS 8.1 ps, hold WNS 15.9 ps
    Flavour: after ff setup WNS 170.4 ps, hold WNS 5.5 ps
    Flavour: after 0 slew and capacitance violations

``make revb-gds`` (26 s), ``make revb-views`` (all views in
``build/revb/views``; the timing models' ``clk`` tree path reads 206.2 to
324.1 ps at SS, 161.4 to 276.6 ps at TT and 137.2 to 250.8 ps at FF, against
the base's 204.8 to 323.6, 160.4 to 276.2 and 136.3 to 250.4 ps) and
``make scan-sim SCAN_ODB=build/revb/final/allium_rxd.odb`` (``SCAN PASS``:
chains 0 to 14 shift 1,325 to 1,327 flops, chain 15 holds still with only
``clk`` running) followed. The layout, with the patch's 372 cells in red
(362 gates and tap inverters and the 10 new flops; the repair's buffers are
not marked; ``make revb-picture``):

.. image:: images/revb_rb11.png
   :width: 300
   :alt: Revision B layout of run revb-rb11, ECO cells in red

Its sign-off
~~~~~~~~~~~~

The revision B rows of ``signoff/pending`` were taken out before the run,
and ``signoff run signoff/allium_rxd_revb.toml -j 8 --record`` ran on this
layout alone on the machine but for ``make revb-views`` and the start of a
rebuild (6,025 s)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  bench        16 of 16 items passed, 99 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  mutants      2 of 2 items passed, 282 s
    PASS  coverage     3 of 3 items passed, 283 s
    PASS  frozen       6 of 6 items passed, 388 s
    PASS  rtl          6 of 6 items passed, 469 s
    PASS  grid         7 of 7 items passed, 965 s
    PASS  gatesim      24 of 24 items passed, 1112 s
    PASS  crossings    4 of 4 items passed, 1302 s
    PASS  placement    4 of 4 items passed, 1368 s
    PASS  power        4 of 4 items passed, 1554 s
    PASS  lvs          7 of 7 items passed, 1644 s
    PASS  drc          3 of 3 items passed, 1784 s
    PASS  parasitics   3 of 3 items passed, 2865 s
    PASS  electrical   13 of 13 items passed, 2865 s
    PASS  slack        42 of 42 items passed, 2868 s
    PASS  corners      11 of 11 items passed, 2868 s
    PASS  macros       7 of 7 items passed, 4118 s
    PASS  ir           2 of 2 items passed, 4372 s
    PASS  exceptions   3 of 3 items passed, 5558 s
    PASS  clocks       16 of 16 items passed, 5559 s
    PASS  constrained  19 of 19 items passed, 5559 s
    PASS  sdc          23 of 23 items passed, 5569 s
    PASS  routing      5 of 5 items passed, 6025 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS allium_rxd_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures against the base's sign-off of ``route-rb11``:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (sign-off)
     - Base, ``route-rb11``
     - Revision B, ``revb-rb11``
   * - Setup at SS, func and shift (ps)
     - +8.4, +65.7
     - +8.1, +62.5
   * - Hold at SS, TT and FF (ps)
     - +6.5, +13.9, +5.6
     - +4.5, +13.9, +5.5
   * - Worst slew at SS (ps)
     - 309.0 (``write_bus_c1_1419_repeater/A``)
     - 309.0 (the same pin)
   * - Port skew at SS, TT and FF (ps)
     - 33.2, 32.2, 36.3
     - 33.1, 32.1, 36.2
   * - Clock slew at TT (ps), register clock pins
     - 56.3, 19,902 register pins
     - 56.3, 19,912 register pins
   * - IR drop, VDD and VSS
     - 2.23%, 2.04%
     - 2.24%, 2.04%
   * - Power at TT (mW)
     - 182.0
     - 182.1
   * - Placed cells, cell area (um2), utilization
     - 120,922, 19,338.3, 56.19%
     - 121,259, 19,376.8, 56.24%
   * - Wire length (um), vias
     - 2,004,983, 1,672,149
     - 2,018,870, 1,682,524
   * - Routing, LVS, DRC deck
     - clean
     - clean (0 of 126,410 signal nets open, 0 shorts)
   * - ECO (frozen check)
     - -
     - 614 cells added, 277 removed, 18 resized, 2 moved (0.0016% against
       1%), 1,387 nets rerouted; clock tree, pins, pin order, ports and
       outline unchanged

The frozen check counts 18 resized cells and 1,387 rerouted nets, against
the ECO stage's 14 resized base cells and 944 nets to reroute; the flavour
session's swaps and the router's changes to base nets beside the new ones
come after the stage, and which nets make up the difference was not read.
Hold at SS reads +4.5 ps, 2.0 ps below the base, where the flavour session
read +15.9 ps; that difference was not looked into. The worst slew, the
clock slew and the port skew are on base pins and read as on the base.

``flow/check_floorplan.tcl`` (the script of ``make check-final``) with
``CHECK_ODB=build/revb/final/allium_rxd.odb``: 110 of 111 items pass, and
utilization fails as on the base (56.24% against 52% within 2 points; the
project's row ``check_final``). ``make check-pin-table
PIN_ODB=build/revb/final/allium_rxd.odb`` passes: the interface document's
pin tables match revision B's database.

Revision B is therefore signed off on the layout of run ``revb-rb11``. What
is still open: ``make signoff`` from a clean checkout, which builds and
signs off both revisions in one run, has not run.
