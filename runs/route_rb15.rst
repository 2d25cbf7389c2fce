Base layout of the RTL with the allocator's due groups, without the clock trim
===============================================================================

Run ``route-rb15``: ``make gds`` from an empty build folder on commit
0857d6d, whose RTL is that of d720f7b (the allocator's due groups and the
reader's limit of four speculative reads per port). The flow is that of
``route-rb14`` (``runs/route_rb14.rst``) without the two clock trim rounds
and their flavour stage, which 0857d6d leaves to ``make gds CLOCK_TRIM=1``:
the hold stage reads the route stage's flavour database and its
extraction. All stages ran on the 15-core build machine with the flow's
thread counts (8, and 12 for routing).

.. image:: images/route_rb15.png
   :width: 300
   :alt: Final layout of run route-rb15 (placement density)

Stages
------

Up to the end of the second global-route repair every figure equals
``route-rb14``'s, and so does the first detailed route (57,114 violations
at its first pass, 0 at its fifteenth) and the route ECO's repair.

========================= ========= ================================================
Stage                     Time (s)  Result
========================= ========= ================================================
synth                     73        -
floorplan, scan           34        -
global_place              117       -
resize, place             736       105,350 cells, 53.81%, setup +1.4 ps SS, hold
                                    -2.1 ps FF
cts                       737       setup -2.4 ps SS, hold +8.2 ps FF, 1,393
                                    clock-gate clones, 10,867 hold buffers
route_global              2,455     setup -63.1 ps SS, hold +5.9 ps FF, no overflow
route_repair              1,846     setup +15.0 ps SS, hold +10.0 ps FF, no overflow
route                     9,568     first detailed route 0 violations (about 45
                                    minutes); route ECO setup -30.8 to -5.3 ps SS,
                                    2,106 nets routed again, 46 violations left
route_flavour             284       38 swaps; setup +10.2 ps SS, hold +3.3 ps FF,
                                    4 slew misses
========================= ========= ================================================

The route ECO's detailed route of its 2,106 changed nets ran all 16
passes and ended at 42 violations. Its second try, which takes the wires off
the 23 signal nets of those violations and routes them again from a global
route among every other net's demand (36 overflowed edges), ended at 46.
From ``build/flow/logs/route.log``::

    13356 2779 2339 949 626 551 464 455 428 414 299 209 104 72 71 ... 42
    ECO: 42 violations after detailed routing; 23 of their signal nets to route again
    ECO: 46 violations after detailed routing

Every violation lies in one spot, x 65 to 78 um and y 138 to 148 um, below
the mouth of the channel between group 0's two macros (16 shorts, 12
end-of-line keep-outs, 7 rechecks, 4 metal spacings, 4 end-of-line
spacings, 3 cut spacings, on M2 to M4, several of them against VDD and VSS).
The cells that lie wholly inside the 18 by 14 um window around it cover 87%
of its area: 1,533 cells, among them 767 BUFx2 hold buffers, 172 BUFx12f
and BUFx16f repeaters, 237 scan flops and 15 clock gates. The route ECO
legalized 1,031 new or resized cells, so the spot fills in that stage.

The flavour stage left four pins over the 320 ps slew limit at SS, from
``build/flow/reports/route_flavour_after_electrical.rpt``::

    u_timer_reset.release_second_q$_DFF_PN0_/SETN  320.00  415.87  -95.87 (VIOLATED)
    u_timer_reset.release_first_q$_DFF_PN0_/SETN   320.00  415.87  -95.87 (VIOLATED)
    u_timer_reset.release_first_q$_DFF_PN0_/D      320.00  415.76  -95.76 (VIOLATED)
    write_bus_c1_1322_repeater/A                   320.00  321.92   -1.92 (VIOLATED)

The timer's reset synchronizer is the first three. A swap of flavour does
not reach them, and ``route-rb13`` split such nets in its second trim round,
which this run leaves out.

The hold stage found hold at +3.3 ps at FF, above its 3 ps target, and
swapped nothing. ``make final gds`` took 3 minutes. The final layout has
122,182 cells, 56.35% utilization and 4.3% SLVT cells
(``make check-final``, which fails on the utilization alone).

Views and the project's checks
------------------------------

``make views`` wrote every view in 962 s (five sessions, run beside the
sign-off run). On the views' extraction ``make clock-report`` fails at every
corner::

    clk      ss     func    19915      16     257.4     371.1     306.2   113.7    151.0
    clk      tt     func    19915      16     200.0     313.1     242.8   113.1    145.1
    clk      ff     func    19915      16     164.9     282.1     209.4   117.2    142.6

The latest pin is ``g_group[3].u_bank_group.g_tag[7].row_q[8]`` at every
corner, and the earliest are group 0's macros at SS. Without the trim rounds
the tree keeps the late trim buffers that ``route-rb13``'s first round
removed, as in ``route-rb12`` (362.7 ps of insertion at SS).

``make check-pin-table``, ``make check-supply-table``, ``make check-size``
(91,982 cells) and ``make scan-sim`` (16 chains, 19,908 scan flops) pass on
the final database.

Revision B's ECO
----------------

``make revb-eco`` ran on this layout beside the sign-off run (patch 24 s,
ECO 1,036 s at 8 threads)::

    revb cones: 346 gates over 155 leaf nets and 94 tapped nets (16 inverted)
    ECO: 372 new cells legalized, at most 8.7 um from their targets
    ECO: after repair, ss setup WNS -7.3 ps, hold WNS -4.0 ps
    ECO: 926 nets to reroute
    ECO: after global route, ss setup WNS -122.1 ps, hold WNS 18.5 ps

As in earlier revision B runs, the figures after the global route time the
base's nets on the placement estimate. Its global route read 26 overflowed
edges. Its detailed route (``make revb-route``) was not started, since it
loads the whole layout and would have shared the machine's memory with the
base's sign-off run, so revision B has no finished layout of this base.

Sign-off
--------

``signoff run signoff/allium_rxd.toml -j 8 --record`` ran on the final
database in 6,472 s, beside the views, the project's checks and revision
B's ECO::

    FAIL  lvs          5 of 7 items passed, 784 s
    FAIL  electrical   7 of 13 items passed, 2850 s
    FAIL  parasitics   0 of 3 items passed, 2850 s
    FAIL  slack        42 of 43 items passed, 2854 s
    FAIL  clocks       15 of 16 items passed, 5266 s
    PASS  ir           2 of 2 items passed, 5699 s
    FAIL  routing      2 of 8 items passed, 6472 s
    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF FAIL allium_rxd (not signed off): 21 passed; failed: routing, lvs, parasitics, slack, clocks, electrical; open: goals

========================== =========================== ===========================
Figure                     ``route-rb13``              ``route-rb15``
========================== =========================== ===========================
Setup, SS (func)           +7.9 ps                     +10.2 ps
Hold, FF                   -0.8 ps                     +3.3 ps
``clock_skew`` goal        81.2 ps                     108.5 ps
Port skew, FF              37.6 ps                     50.7 ps (limit 50)
Slew misses                0                           4 pins at SS, 3 at TT, FF
LVS                        clean                       20 shorts, 18 opens
IR drop, VDD               2.28%                       2.25%
Cell area                  19,458.0 um2                19,467 um2
Power, TT                  182.8 mW                    182.3 mW
========================== =========================== ===========================

``slack`` fails only on its pending row: hold passes at every corner, so
the row of ``route-rb13``'s hold miss was removed. The 18 open nets have
partial parasitics, so their timing is not judged in full.

The routing check finds the opens and, at the same pins, 21 M1 shorts and 18
M1 minimum-area faults between pairs of signal nets near x 85 to 122 um and
y 96 to 105 um (``_000854_`` and ``_000886_`` at 85.6 104.4 um), away from
the spot of the router's 46 violations, where it finds one M3 spacing fault
against VDD. The router reported none of the M1 faults. A read of the
databases shows that the cells of the first five open nets did not move or
change from the first detailed route's database (``route_drt.odb``) to the
final one, and that nine of the ten open nets read keep that route's wires
(``_000886_`` was routed again by the route ECO). The L, R and SL LEF views
of every cell have the same pin shapes, so the flavour swaps do not explain
them. Their cause was not found in this run.

Not run: revision B's detailed route, GDS, views and sign-off on this base,
``make gds CLOCK_TRIM=1``, ``make xcheck`` and ``make trace`` on the RTL of
d720f7b (both ran on 127f33e and pass).
