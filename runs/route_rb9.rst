Macros one level above the leaf drivers, and the ECO's global route among every net's demand
============================================================================================

Run ``route-rb9``: ``make cts``, ``make route`` and ``make final gds`` at the
commits of the macro level (a4fc973) and of the ECO's global route
(6dd5c1f), every stage from the clock tree on, from the placement of
``route-rb8`` (12 threads in the global-route, repair and route stages).

.. image:: images/route_rb9.png
   :width: 300
   :alt: Final layout of run route-rb9 (placement density)

What changed, and why
---------------------

* ``flow/cts.tcl``: each macro's clock buffer (BUFx6f) hangs from a branch
  driver instead of a leaf driver. In ``route-rb8`` the worst setup path,
  -59.4 ps, ran from ``g_group[3].u_bank_group.u_sram_lo`` into
  ``u_read_xbar.g_port[0].output_q[235]``; on the extraction its launch
  clock reached the macro at 343.7 ps (72.3 ps in the leaf driver
  ``clock_driver_60``, 79.7 ps in ``clock_macro_8``), the latest pin of the
  tree, and the capture clock reached the output register at 230.1 ps. A
  scratch session on the final database and extraction of ``route-rb8``
  read 211.2 ps of setup slack at the worst macro input
  (``g_group[7].u_bank_group.u_sram_lo`` ``wd_in[244]``), so the macros
  can take their clock earlier, and an earlier macro clock also eases the
  macros' input hold.
* ``flow/route_eco.tcl`` and ``flow/revb_eco.tcl``: the changed nets take
  their guides from a global route of the whole design
  (``global_route_among_routed`` in ``flow/route_retry.tcl``). The global
  router skips every net that has wires and counts none of their wires as
  demand: run again on revision B's ECO database of the ``route-rb8`` base
  (a scratch session), it read 0.5% to 1.0% use on M2 to M5 for the 781
  changed nets, where the global route of the whole design reads 32.6% to
  54.0%. Of the 2,523 violations that revision B's detailed route left on
  that base, 1,835 lie between a changed net and a base net, 312 between
  two changed nets, 362 within one changed net, and 14 between a net and
  a cell's shapes; none lies between base nets alone. Each routed net now
  gives up its wires for the global route and takes them back, with its
  own guides, afterwards.

Clock tree
----------

From ``build/flow/reports/cts_summary.txt`` and ``make clock-report``::

    Clock tree: 185 drivers at level driver
    Clock tree: 19 drivers at level branch
    Clock tree: 6 drivers at level half
    Clock tree: trim round 8, leaf groups 254.1 to 325.9 ps (304.1 at the trim rank), 55 drivers stepped down
    cells: 113488 placed, 1874 tree cells (1360 clock-gate clones), 25 from setup repair, 10827 hold buffers
    hold buffers on the lane inputs: 3825
    corner ss: setup WNS 0.7 ps, TNS 0.0 ps, hold WNS 14.7 ps, TNS 0.0 ps
    corner ff: worst macro-input hold slack 13.6 ps at g_group[6].u_bank_group.u_sram_lo.u_macro/ce_in
    clk ss: 19905 pins, insertion min 252.4 max 325.9 mean 300.0 ps, skew 73.4 ps
    clk ff: 19905 pins, insertion min 164.1 max 241.2 mean 200.0 ps, skew 77.1 ps
    Clock report: PASS

The macros arrive at 252.4 to 315.7 ps at SS on the placement estimate,
43.7 ps before to 15.7 ps after the registers' mean, in the order of their
distance from the clock pin (groups 0 and 1 earliest, 6 and 7 latest);
group 3's two macros stand at 275.8 and 277.0 ps. The skew over every pin
grows from 58.5 to 73.4 ps at SS and from 52.9 to 77.1 ps at FF, both
within the 80 ps; the earliest pin is now a macro.

The tree has 11 leaf drivers fewer than ``route-rb8`` (185 against 196),
and its trim stepped drivers down in every one of its eight rounds, against
fewer in ``route-rb8``, so the leaf groups end wider (254.1 to 325.9 ps
against 263.4 to 316.8 ps). Hold repair added 10,827 buffers (``route-rb8``:
10,222), 3,825 of them on the lane inputs (3,553).

None of the hold buffers drives a macro pin (a scratch count over the
database): the macro inputs meet their hold without delay cells, as in
``route-rb8`` (5 of 12,048 in its final layout). A second scratch session
traced the hold buffers to their endpoints: 5,179 chains end at a scan
``SI`` pin, 5,174 of them on a link between two different leaves whose
clocks arrive within 20 ps of each other at FF, and the lane inputs take
chains of three before each input buffer.

Global route and its repairs
----------------------------

Global routing: no overflowed edge on any layer (M3 52.68% used). The first
repair reached +0.03 ps of setup on its own estimate (``route-rb8``: -92.4
ps after its repair); after the incremental global route the stage read::

    Route: ss after global-route repair, setup WNS -98.3 ps, hold WNS 14.4 ps
    Route: ff after global-route repair, setup WNS 145.7 ps, hold WNS -1.4 ps

The second repair::

    before     setup -82.8 ps SS, hold -10.1 ps FF
    designed   setup -72.1 ps,    hold -10.1 ps
    timed      setup  +2.9 ps,    hold  +9.9 ps
    after      setup +15.0 ps,    hold +10.0 ps

against -99.4 ps before and +15.1 ps after in ``route-rb8``.

Detailed route and route ECO
----------------------------

The first detailed route read, after passes 0 to 16::

    54504 16815 14739 1855 833 598 480 477 476 435 382 209 193 82 34 18 18

and its repair::

    ECO: before ss setup WNS -29.6 ps, hold WNS 1.9 ps
    ECO: before ff setup WNS 153.0 ps, hold WNS -0.8 ps
    ECO: before 44 slew and capacitance violations
    ECO: repaired ss setup WNS 20.1 ps, hold WNS 10.9 ps
    ECO: repaired ff setup WNS 153.0 ps, hold WNS 10.0 ps
    ECO: repaired 0 slew and capacitance violations
    ECO: 902 new or resized cells to legalize, 149 flavour swaps held in place
    ECO: 1865 nets to route again, 0 wires given back, 124000 keep their wires
    ECO route: 124000 routed nets give their wires up for the global route
    ECO route: 124000 routed nets have their wires and guides back

The global route of the whole design read no overflow (M3 53.53% used).
The second detailed route read::

    7646 1122 723 113 35 33 33 20 20 20 20 20 20 19

and the stage ended::

    ECO: 19 violations after detailed routing
    ECO: after ss setup WNS -20.3 ps, hold WNS 10.8 ps
    ECO: after ff setup WNS 153.2 ps, hold WNS 7.5 ps
    ECO: after 0 slew and capacitance violations

``repair_design`` added 60 buffers, setup repair resized 197 cells and
swapped 13 pins, and hold repair added 426 buffers (``route-rb8``: 76, 251
and 684). The route stage took 98 minutes (5,859 s), with a test route of
revision B beside it for its first 20 minutes (below).

* Router: 19 violations, 17 of them in the same two knots of group 1's
  write-data cells as in ``route-rb8``: 4 shorts at x = 65.0 to 67.1 um,
  y = 226.8 to 227.4 um, beside the first strap pair (one of them between
  ``g_group[1].u_bank_group.u_sram_lo.write_data[67]`` and
  ``write_bus_c0_172``, one to ``VSS``), and 13 end-of-line and spacing
  markers on M2 and M4 at x = 88.7 to 90.5 um, y = 227.1 to 227.9 um; the
  other 2 are shorts to the supply at (65.4, 166.6) and (83.7, 145.2) um.
  The knots stood from pass 15 of the first route and through the second,
  so the global route among every net's demand does not reach them: they
  are pin-access knots of the placement, not guides through full gcells.
* Setup: -20.3 ps at SS against -59.4 ps in ``route-rb8``. The worst path
  is now a read chain from ``g_group[7].u_bank_group.read_out_q`` (a
  register, not a macro) into ``u_read_xbar.g_port[1].output_q[42]``; the
  macro paths of group 3 no longer lead.
* Hold at FF +7.5 ps; no slew or capacitance pin over its limit.

Where the repair's estimate parts from the extraction
-----------------------------------------------------

The repair read +20.1 ps and the extraction after the second route -20.3
ps. A scratch session on the final database timed the worst path once on
the flow's placement estimate and once on the extraction. The clock
estimates differ too, so only the data nets are compared (wire and pin
capacitance, SS)::

    net                  placement  global route  extraction   stage delay (ps)
    group_data[3626]       9.2 fF     10.4 fF       11.8 fF      48.2 -> 49.8
    group_data[3114]       8.9        16.6          14.5         76.6 -> 112.1
    group_data[2602]       9.8        11.7          17.0         84.4 -> 127.5
    group_data[2090]      15.9        17.7          18.5        105.1 -> 140.5

The read chain's nets between groups, whose stages stand about 48 um
apart, read 16 to 73% more on the extraction than on the placement
estimate; the global-route estimate of the same nets (``route_repair.odb``,
a second scratch session) lies within 0.8 to 5.3 fF of the extraction. The
route ECO times the nets that it changes on the placement estimate, since
they have no route yet. On this path it resized ``_077497_`` from
AO21x1 (SLVT) to AO21x2 (RVT) and moved it 2.2 um (a third scratch
session, over ``route_drt.odb`` and ``route.odb``), so ``group_data[2602]``
and ``group_data[2090]`` were routed again and timed on 9.8 and 15.9 fF,
against 17.0 and 18.5 fF after the route; the stage that drives
``group_data[2602]`` alone lost 43 ps. The data path of this endpoint takes
751 ps on the placement estimate and 873 ps on the extraction. The next
change is to time the changed nets on an estimate that knows these
detours, for example each changed net's extracted parasitics from before
the repair where its pins stay in place, instead of a larger margin.

On the final database ``make check-pin-table`` and ``make scan-sim`` pass
(all 16 chains). ``make check-final`` fails on utilization only (56.13%
against 52% within 2 points; 120,741 placed cells, SLVT 3.9%).

Sign-off
--------

``signoff run signoff/allium_rxd.toml -j 4 --record`` (signoff 1.6d) took
116 minutes, beside scratch sessions and, for its last 15 minutes,
revision B's detailed route::

    SIGNOFF FAIL allium_rxd (not signed off): 25 passed; failed: routing, lvs; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - ``route-rb9``
     - ``route-rb8``
   * - slack
     - setup -20.3 ps at SS (15 endpoints, 0.151 ns in all,
       ``g_group[7].u_bank_group.read_out_q`` to
       ``u_read_xbar.g_port[1].output_q[42]``); hold passes (+7.5 ps)
     - -59.4 ps (16 endpoints, 0.206 ns); hold passes (+6.2 ps)
   * - routing
     - fails: 1 short on M2 at (67.122, 226.917) um,
       ``g_group[1].u_bank_group.u_sram_lo.write_data[67]`` to
       ``write_bus_c0_172``
     - passes (0, 0, 0)
   * - lvs
     - fails on the same short
     - passes
   * - drc
     - passes (0 markers on the deck's windows)
     - passes
   * - clocks
     - passes: port skew 27.9 ps at SS, 24.7 at TT, 28.3 at FF; TT clock
       slew 58.0 ps at ``g_group[5].u_bank_group.g_tag[38].row_q[7]``, 0
       of 19,902 pins over 60
     - passes: port skew 32.2 ps; TT clock slew 42.4 ps
   * - ir
     - passes: 2.21% on ``VDD``, 1.79% on ``VSS``
     - passes: 1.88%, 1.62%
   * - electrical
     - passes: no slew or capacitance pin over its limit
     - passes
   * - gatesim
     - passes: 24 of 24 (with the bench's fix, 76b683e)
     - fails: the reset run from seed1 crashed the bench
   * - power
     - 180.5 mW at TT in the workload run
     - 178.2 mW (``route-rb7``)

The TT clock slew has 2 ps left under the limit; the worst pin lies on a
tag row's leaf, as in ``route-rb6``. ``runs/signoff.csv`` now holds this
run's figures (``--record``).

The bench's fix: in test ``resets`` the block runs for 50 cycles from a
random state before its first reset, and the link partner read a replay
request from that state, rewound to a negative sequence number and
dereferenced a history entry that did not exist. The partner now acts on
the sideband only after the block's first core reset, and never rewinds
below sequence 0. ``signoff run --only gatesim`` on the final netlist of
``route-rb8`` then passed all 24 items, and the RTL bench passes.

Next
----

* Time the route ECO's changed nets on an estimate that knows the read
  chains' detours: keep a changed net's extracted parasitics from before
  the repair where its pins stay in place, or scale the placement estimate
  of the nets between groups by the ratio measured here.
* Clear the two write-data knots of group 1 at the channel mouth by
  placement (a keep-out beside the strap pair's stacks, or a lower density
  there), judged at the first detailed route.
* Order each scan chain by leaf after the clones, so that a shift link
  crosses leaves about 1,600 times instead of 5,179, and most of its hold
  buffers go.
