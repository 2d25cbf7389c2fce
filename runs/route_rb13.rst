Clock trim and slew split on the routed base
============================================

Run ``route-rb13``: the base layout of ``route-rb12`` (RTL of 5fce652) from
its route stage on, with the clock trim of commit 8259afc: ``make gds``
reran the flavour stage (its script gained a report stem), the two trim
rounds, the flavour stage once more, the final stage and the GDS. The stages
up to and including the route stage are ``route-rb12``'s
(``runs/route_rb12.rst``). The trim stage ran at 12 threads and the router
at 12, as the route stage does.

.. image:: images/route_rb13.png
   :width: 300
   :alt: Final layout of run route-rb13 (placement density)

What changed, and why
---------------------

On ``route-rb12``'s extraction the register clock pins spread over 126.1 ps
at SS and 114.0 ps at FF (late arrivals at SS and early at FF with the 5%
derates taken out), against 80 ps. Both ends were a few groups:

* Late: ``clock_driver_170`` and ``clock_driver_171`` (BUFx24), each fed
  from the middle of ``clock_branch_15``'s 150 um spine, carried three leaves
  with four bank-group registers (``access_q`` of groups 6 and 7,
  ``address_q[5]`` of group 6 and ``select_q`` of group 7) to 327 to 345 ps at
  SS, while the spine's far end, at the macro buffers of group 7, arrived at
  258 ps. The next latest groups, the write crossbar's clock gates, end at
  323 ps.
* Early: four groups near ``clock_branch_0`` and ``clock_branch_12`` under
  BUFx2 drivers, the bottom of the tree stage's trim ladder, at 219 to
  231 ps against a median of 282 ps, among them ``clock_leaf_64``, whose 16
  port registers of ``u_sideband``, ``u_deskew`` and ``u_flit_check`` made
  the port skew miss (56.8 ps at sign-off).

Ten pins stayed over the 320 ps slew limit on three nets, which the route
ECO's ``repair_design`` had left: it judges each net that it visits on the
placement estimate, on which these nets meet the limit.

The trim (``flow/route_trim.tcl``) removes a buffer that drives only late
leaves, pads early groups in front of their leaf from the arrivals before
the edits, repairs slew, and in its second round, on the first round's
extraction, splits each net still over the slew limit halfway to its far
pins and repairs hold. A first trial that judged each pad on the estimate
after the edit padded 300 groups one after another, since each pad put its
driver's net on the estimate, which moved that net's other loads by tens of
picoseconds; it was stopped before its global route.

Stages
------

========================= ========= ================================================
Stage                     Time (s)  Result
========================= ========= ================================================
route_flavour             220       as in ``route-rb12``: setup +8.0 ps SS, hold
                                    +5.9 ps FF, 10 slew misses
trim1                     745       2 buffers bypassed, 15 groups padded with 16
                                    BUFx2, 134 slew buffers; 278 nets to route
trim1_route               2,933     two sessions (DRT-1231 on an untouched flop's
                                    SE pin in the first), 0 violations
trim2                     875       24 groups padded with 24 BUFx2, 7 nets split,
                                    15 slew buffers, 314 hold buffers; 700 nets
trim2_route               4,928     three sessions (DRT-1231 on untouched flops' SE
                                    and SI pins in the first two), 0 violations
trim_flavour              221       12 swaps; setup +7.9 ps SS, hold -0.8 ps FF,
                                    0 slew misses
final, gds                69
========================= ========= ================================================

First round
-----------

::

    Trim: register arrivals before, ss 219.3 to 345.4 ps (126.1), ff 138.9 to 252.9 ps (114.0)
    Trim: 19891 registers in 2124 groups, median 282.4 ps at SS
    Trim: late group clock_leaf_227, 1 registers, 341.6 to 341.6 ps at SS
    Trim: late group clock_leaf_214, 2 registers, 327.4 to 327.8 ps at SS
    Trim: late group clock_leaf_228, 1 registers, 345.4 to 345.4 ps at SS
    Trim: bypassing clock_driver_171, clock_driver_170
    Trim: floors 253.4 ps at SS and 150.2 ps at FF, ceilings 323.4 and 220.2 ps
    Trim: 15 groups below a floor
    Trim: clock_leaf_64 padded by BUFx2_R + BUFx2_SL, +42.5/+22.4 ps, earliest 219.3/138.9 to 261.8/161.2 ps at SS/FF
    Trim: 15 groups padded with 16 buffers, 2 buffers bypassed

Its global route, of the whole design with every routed net's demand so
that the 278 changed nets get guides beside them (``flow/route_retry.tcl``),
ended with 71 overflows in all (5 at most on one edge, on M2, M4 and M6),
as the repair's global route of ``route-rb12`` did at group 0's read mouth;
the routed nets keep their own wires and guides. Its detailed route, second
session (violations after each pass)::

    5892 1090 770 341 220 191 141 117 116 88 29 26 26 3 2 2 0

On the first round's extraction (the second round's opening lines, and a
scratch session on ``trim1.odb`` with its SPEF for the port registers and
macros)::

    Trim: before ss setup WNS -14.3 ps, hold WNS 11.3 ps
    Trim: before ff setup WNS 172.5 ps, hold WNS -20.9 ps
    Trim: before 14 slew and capacitance violations
    Trim: register arrivals before, ss 238.5 to 323.3 ps (84.8), ff 149.1 to 224.8 ps (75.8)
    M ss port registers 2185: worst 39.3 ps from the mean (u_read_xbar.g_port[0].output_q[203]$_DFF_P_)
    M ff port registers 2185: worst 35.1 ps from the mean (u_read_xbar.g_port[1].output_q[441]$_DFF_P_)
    M ss macros: 235.2 236.3 243.6 244.6 256.1 263.5 267.6 271.5 275.2 280.0 293.8 295.4 316.2 319.5 325.6 326.8

The bypass did what the spine's extraction promised: the latest register is
now the write crossbar's (323.3 ps at SS). The pads came out short of their
prediction where the old net was long: the two clock gates of
``u_deskew``'s FIFO 3 entry 0 were predicted at 253.4 ps and read 238.5 ps
(+8.8 ps of the +23.7 ps read from the pad's input to the gate on the
estimate, whose input slew on the re-estimated net was the larger).
``clock_leaf_64``'s port registers came within the port-skew limit. Setup at
SS fell to -14.3 ps on ``g_group[6].u_bank_group.access_q``'s D input, whose
clock now arrives 60 ps earlier (the path from the core reset's
synchronizer), and hold at FF to -20.9 ps, both left to the second round and
the flavour stage as planned. Of the 14 slew misses, 10 are the old three
nets and 4 are buffers of the first round's repair whose nets routed longer
than their estimate.

Second round
------------

::

    Trim: floors 253.3 ps at SS and 154.8 ps at FF, ceilings 323.3 and 224.8 ps
    Trim: 24 groups below a floor
    Trim: 24 groups padded with 24 buffers, 0 buffers bypassed
    Trim: net22302 split by a BUFx4f_ASAP7_75t_SL at (143.2, 153.5) um for 1 loads, 1 over the limit
    Trim: group_data[65] split by a BUFx4f_ASAP7_75t_SL at (82.8, 137.4) um for 1 loads, 1 over the limit
    Trim: net22279 split by a BUFx6f_ASAP7_75t_SL at (130.5, 118.6) um for 12 loads, 8 over the limit
    Trim: 7 nets split for slew
    Trim: repaired ss setup WNS -14.3 ps, hold WNS 17.2 ps
    Trim: repaired ff setup WNS 172.5 ps, hold WNS 5.0 ps
    Trim: repaired 0 slew and capacitance violations
    Trim: 700 nets to route again

The global route for its 700 changed nets ended with 61 overflows in all
(7 at most on one edge). Most of the 24 groups were padded for FF alone, 0.1 to 3 ps under its
floor. The hold repair put 314 buffers on 248 endpoints. The detailed
route, last session (violations after each pass)::

    2361 581 370 154 133 106 100 98 98 25 25 0

The flavour stage on the second round's extraction::

    Flavour: before ss setup WNS -14.1 ps, hold WNS 12.3 ps
    Flavour: before ff setup WNS 165.2 ps, hold WNS -0.8 ps
    Flavour: before 0 slew and capacitance violations
    Flavour: 12 flavour swaps
    Flavour: after ss setup WNS 7.9 ps, hold WNS 12.3 ps
    Flavour: after ff setup WNS 165.2 ps, hold WNS -0.8 ps
    Flavour: after 0 slew and capacitance violations

Every slew miss is gone. Setup at SS is met again by swaps on the
``access_q`` path of group 6. Hold at FF misses by 0.8 ps on a scan link in
the write crossbar (``u_write_xbar.first_a_q[229]`` QN to
``first_a_q[241]`` SI, 0.5 ps of wire), whose capture gate arrives 34 ps
after the launch gate; the second round's repair read +5.0 ps on its
estimate before the route. The hold stage of commit ddf18d3, run on this
final database and extraction in a scratch session, mends it with four
swaps of launching flops from LVT to RVT (hold at FF +3.7 ps, setup at SS
+7.9 ps); it is not part of this layout.

The final database, on the second round's extraction (a scratch session,
the same measure as the trim's)::

    M ss registers 19891: 238.3 to 323.3 ps, skew 85.0, mean 282.4
    M ss port registers 2185: worst 41.2 ps from the mean (u_deskew.lane_data_q[490]$_DFF_P_)
    M ss macros: 235.1 236.3 243.6 244.6 256.0 263.4 267.6 271.5 275.1 279.9 293.7 295.3 316.2 319.5 325.6 326.8
    M ff registers 19891: 145.5 to 224.8 ps, skew 79.3, mean 173.5
    M ff port registers 2185: worst 35.2 ps from the mean (u_read_xbar.g_port[1].output_q[441]$_DFF_P_)

The second round's pads did not lift the early end: the eight clock gates
of ``u_deskew``'s FIFO 2 entry 0, predicted at 288 to 294 ps at SS from 261
to 264 ps, read 238.3 ps, 22 ps earlier than before their pads. Their
driver now loads eight BUFx2 inputs in place of eight clock-gate inputs,
and the pads' delay was read on the re-estimated net; which of the two
moved them was not read. A pad judged on the placement estimate is not a
reliable trim on this tree: the skew stays over 80 ps at SS.

Checks on the final database
----------------------------

Run directly on ``build/flow/final/allium_rxd.odb`` (not through make, whose
rules now put the hold stage before the final stage):

* ``flow/check_floorplan.tcl`` (the script of ``make check-final``): 111
  checks, 1 failed, utilization 56.34% against 52% within 2 points; SLVT
  4,604 of 121,766 cells (3.8%). The trim added 508 cells to
  ``route-rb12``'s final layout: 40 pads, 149 slew buffers, 7 split buffers
  and 314 hold buffers, less the 2 removed trim buffers.
* ``flow/pin_table.tcl`` and ``flow/supply_table.tcl`` in check mode (the
  scripts of ``make check-pin-table`` and ``make check-supply-table``): pass.
* ``tests/scan/run.sh`` (the script of ``make scan-sim``): ``SCAN PASS``;
  chain 0 runs 1,325 flip-flops and inverts, chains 1 to 14 run 1,326 and
  do not, chain 15 runs 11 on ``tmr_clk``.

Clock tree on the extraction
----------------------------

``make clock-report`` on the final database with the SPEF of ``make views``
(each corner and mode in a session of its own, late arrivals with the
constraints' 5% derate)::

    clock    corner mode     pins  macros  earliest    latest      mean    skew  derated
    clk      ss     func    19907      16     246.9     343.1     296.5    96.3    130.3
    clk      tt     func    19907      16     192.0     290.2     230.6    98.2    125.5
    clk      ff     func    19907      16     160.4     261.9     195.7   101.4    123.6
    FAIL clk ss func: skew 96.3 ps exceeds 80 ps

Mode ``shift`` reads the same. The latest pin is the clock of
``g_group[7].u_bank_group.u_sram_lo.u_macro`` at every corner and the
earliest that of group 0's macro at SS and
``u_deskew.g_fifo[2].g_entry[0].entry_data_q[103]`` at TT and FF. The
insertion limit is met at every corner (362.7 ps at SS in ``route-rb12``).
The macros alone spread over about 92 ps at SS: they hang from the branch
drivers, group 0's nearest the root and groups 6 and 7 at the far end of
``clock_branch_15``'s spine, and the trim leaves them alone. The timing
models' tree paths read 214.1 to 314.6 ps at SS, 166.3 to 267.9 ps at TT
and 140.4 to 243.3 ps at FF, and the views' constraints take
``g_group[1].u_bank_group.g_tag[39].row_q[10]`` as the mean register.

Sign-off run
------------

``signoff run signoff/allium_rxd.toml -j 8 --record`` on the final database
(80 minutes; ``runs/signoff.csv`` rewritten)::

    SIGNOFF OPEN allium_rxd (not signed off): 26 passed; open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

* slack (open): setup +7.9 ps at SS in mode func (+49.8 ps in shift);
  hold +12.3 ps at SS, +5.0 ps at TT and -0.8 ps at FF in both modes, the
  one scan link that the flow's extraction also read
  (``u_write_xbar.first_a_q[229]`` QN to ``first_a_q[241]`` SI, 1 of 45,920
  endpoints). The SI pin's hold check stands in mode func too.
* goals (open): ``clock_skew_ns`` 81.2 ps against 80 ps. From sign-off's
  sink arrivals: 77.2 ps at SS, 77.8 ps at TT and 81.2 ps at FF, the
  earliest pin ``u_deskew.g_fifo[2].g_entry[0].entry_data_q[103]`` at every
  corner and the latest ``u_write_xbar.segment_a[392]`` at SS and
  ``g_group[3].u_bank_group.g_tag[13].row_q[8]`` at TT and FF
  (``route-rb12``: 124.5 ps).
* clocks (pass): port skew 36.6 ps at SS, 31.7 ps at TT and 37.6 ps at FF
  (56.8 ps at SS in ``route-rb12``); clock slew 55.7 ps at TT.
* electrical (pass): no slew, capacitance or fanout miss at any corner.
* gatesim (pass): 24 of 24, the ``merge`` run among them with the bench of
  b4f3f09.
* routing, LVS, the DRC deck, IR (2.28%, 15.9 mV), power (182.8 mW at TT),
  equivalence, bench, coverage and mutants pass; cell area 19,458.0 um2.

The hold stage of ddf18d3 mends the hold miss on this database (above),
and the earliest registers of the skew are the gates of ``u_deskew``'s FIFO
2 entry 0 that the second round padded; a layout with the hold stage and a
new sign-off run are the next step.
