Base layout of the RTL with the per-queue group order
=====================================================

Run ``route-rb16``: ``make gds`` from an empty build folder on commit
a052b2d, whose RTL is that of 127f33e (each queue's group order, the later
groups and the fifth speculative read in the decision cycle). The flow is
that of ``route-rb15`` (``runs/route_rb15.rst``) with three changes:

* The placement repair gives each constant pin a tie cell of its own
  (``repair_tie_fanout``). The set pins of both reset synchronizers had
  shared one TIEHI net across the die.
* The flavour stage switches off every move of the resizer but the flavour
  swap by name, and stops if any net's pins change. The resizer's last gasp
  adds the pin-swap move whatever ``-sequence`` says, unless
  ``-skip_pin_swap`` is given.
* The route ECO legalizes its new and resized cells with a free site on
  either side.

All stages ran on the 15-core build machine with the flow's thread counts
(8, and 12 for routing), without the clock trim rounds.

.. image:: images/route_rb16.png
   :width: 300
   :alt: Final layout of run route-rb16 (placement density)

Stages
------

========================= ========= ================================================
Stage                     Time (s)  Result
========================= ========= ================================================
synth                     69        92,467 cells
floorplan, scan           32        -
global_place              104       -
resize, place             738       105,795 cells, 53.91%, setup +1.7 ps SS, hold
                                    -2.2 ps FF; 6 tie cells
cts                       822       setup -0.2 ps SS, hold +7.8 ps FF, 1,397
                                    clock-gate clones, 10,644 hold buffers
route_global              2,415     setup -69.1 ps SS, hold +6.4 ps FF
route_repair              1,864     setup +15.0 ps SS, hold +10.0 ps FF
route                     6,125     first detailed route 0 violations at its 14th
                                    pass (about 54 minutes); route ECO setup
                                    -18.3 to +20.1 ps SS on its estimate, 836 cells
                                    legalized with padding, 1,700 nets routed
                                    again, 0 violations at the ninth pass
route_flavour             278       14 swaps; setup -10.3 to +11.3 ps SS, hold
                                    +6.5 ps FF, no slew or capacitance miss
route_hold                160       no swap
final, gds                88        -
========================= ========= ================================================

The base took 3.5 hours to its GDS, against about 4.5 for ``route-rb15``,
since the route ECO's detailed route converged. Its passes read::

    7609 1335 996 217 57 10 9 9 0
    ECO: 0 violations after detailed routing

The spot below group 0's channel mouth where ``route-rb15`` kept 46
violations (the 18 by 14 um window at x 65 to 83 um, y 134 to 148 um) is as
full as before: the cells cover 87.2% of it after the first detailed route
and 87.8% in the final layout (1,516 cells).

The pin swaps
-------------

On this run's ``route_eco.odb`` and its extraction, the flavour stage's
former command (without the skip options) made the same 14 flavour swaps
and changed no net's pins, so this database does not reproduce the opens of
``route-rb15``. The cause stated above rests on OpenROAD's source of the
last gasp and on the faults' form in ``route-rb15`` (pairs of nets shorted
and open on the inputs of one cell, with the cell's wires from the first
detailed route), the form that the route ECO's pin swaps gave in
``route-rb10``. The new check in the flavour stage was seen to fail once on
a scratch copy that swapped the nets of one NAND2's inputs::

    Error: flavour_bad.tcl, 152 Flavour: 2 nets changed their pins (_000359_ _002266_), where only flavour swaps may change a routed cell

Views and the project's checks
------------------------------

``make views`` wrote every view in 943 s (five sessions, beside the sign-off
run). ``make check-pin-table``, ``make check-supply-table``, ``make
check-size`` (92,467 cells) and ``make scan-sim`` pass on the final
database. ``make check-final`` fails on utilization alone (56.35% against
52% within 2 points; 121,756 cells, SLVT 4.2%).

On the views' extraction ``make clock-report`` meets the insertion limit and
fails on skew at every corner::

    clk      ss     func    19924      16     243.7     332.5     293.8    88.7    123.6
    clk      tt     func    19924      16     188.4     275.7     231.3    87.2    113.3
    clk      ff     func    19924      16     158.4     246.6     198.4    88.2    109.7

The latest pin is ``g_group[1].u_bank_group.address_q[4]`` at SS and
``g_group[3].u_bank_group.g_tag[29].row_q[3]`` at TT and FF, and the
earliest is ``u_deskew.beat_data_q[583]`` at every corner (``route-rb15``:
371.1 ps of insertion and 113.7 ps of skew at SS).

Sign-off
--------

``signoff run signoff/allium_rxd.toml -j 8 --record`` ran on the final
database in 7,201 s, beside the views and the project's checks::

    FAIL  lvs          7 of 8 items passed, 1260 s
            fail pending/*: nothing fails under the pending row allium_rxd:lvs: remove the row
    FAIL  electrical   13 of 14 items passed, 4066 s
    FAIL  parasitics   3 of 4 items passed, 4066 s
    PASS  slack        42 of 42 items passed, 4071 s
    PASS  ir           2 of 2 items passed, 4287 s
    OPEN  clocks       14 of 16 items passed, 6904 s
            fail slew/func/TT: 63.758 ps (at most 60), g_group[5].u_bank_group.g_tag[2].row_q[7]$_DFF_P_/CLK; 5 of 19921 pins over
    FAIL  routing      5 of 6 items passed, 7201 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail clock_skew_ns: 0.084448 (at most 0.08)
    SIGNOFF FAIL allium_rxd (not signed off): 22 passed; failed: routing, lvs, parasitics, electrical; open: clocks, goals

LVS, electrical, parasitics and routing fail only on the pending rows of
``route-rb15``'s shorts, opens and slew (``nothing fails under the pending
row``), which the run read at its start; the rows are removed. Port skew
passes. Clocks stay open on the clock-pin slew at TT on 5 tag-row pins, and
``runs/signoff.csv`` holds the run's figures.

========================== =========================== ===========================
Figure                     ``route-rb15``              ``route-rb16``
========================== =========================== ===========================
Setup, SS (func)           +10.2 ps                    +11.3 ps
Setup, SS (shift)          +91.2 ps                    +53.9 ps
Hold, SS, TT, FF           +17.0, +14.9, +3.3 ps       +17.9, +16.3, +6.5 ps
LVS                        20 shorts, 18 opens         clean
Slew misses                4 pins at SS, 3 at TT, FF   none
IR drop, VDD, VSS          2.25%, 1.93%                2.02% (14.1 mV), 1.85%
Insertion, SS              371.1 ps                    332.5 ps
Skew, SS (clock report)    113.7 ps                    88.7 ps
``clock_skew`` goal        108.5 ps                    84.4 ps
Power, TT                  182.3 mW                    182.1 mW
========================== =========================== ===========================

The slack figures are the worst of the run's reports
(``build/signoff/allium_rxd/timing/MODE/CORNER/sta.tsv``). The worst
setup path at SS ends at ``g_group[5].u_bank_group.address_q[1]`` from
``u_read_xbar.g_port[1].previous_valid_q``.

Not run: revision B's ECO, detailed route, GDS, views and sign-off on this
base, and ``make gds CLOCK_TRIM=1``.
