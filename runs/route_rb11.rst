Route stage again: no pin swaps, a driver size-up in the route ECO, the keep-outs lifted before the fill
=========================================================================================================

Run ``route-rb11``: ``make route`` and ``make final gds`` at commit 7a02a9f
in the build folder of ``route-rb10``, whose stages up to the route repair
were kept, since their input records match the commit (12 threads in the
route stage, 8 in the others). The route stage ran again because its
scripts changed (61bff40, 90f4005, 7a02a9f); the flavour, final and GDS
stages followed.

.. image:: images/route_rb11.png
   :width: 300
   :alt: Final layout of run route-rb11 (placement density)

What changed, and why
---------------------

* ``flow/route_eco.tcl`` (61bff40): the route ECO's setup repair runs with
  ``-skip_pin_swap``. In ``route-rb10`` the 10 nets that sign-off read
  open were all among the 28 nets whose pins that repair swapped.
* ``flow/final.tcl`` (61bff40): the keep-outs beside the strap pairs are
  lifted before the fill. In ``route-rb10`` the fill left them empty, and
  920 n-wells reached no tap.
* ``flow/route_eco.tcl`` (7a02a9f): after ``repair_design``, the buffer or
  inverter that drives each pin still over the slew or capacitance limit
  tries the larger sizes of its flavour and keeps the first that brings the
  pin's slew within 90% of the limit. In ``route-rb10`` ``repair_design``
  left ``wire19596/A`` at 366.8 ps on the extraction of the first detailed
  route, and the flavour stage's swap to SLVT reached 341.8 ps. The resized
  cell is legalized and its nets are routed again with the ECO's own.
* ``flow/route_eco.tcl`` (7a02a9f): when the ECO's detailed route leaves
  violations, their signal nets lose their wires, take new guides from a
  global route among every routed net, and are routed once more.

Detailed route and route ECO
----------------------------

The route stage's inputs up to the ECO were those of ``route-rb10``, and
the first detailed route repeated it exactly::

    56222 16434 15389 1804 537 274 138 112 36 7 1 1 0

The ECO::

    ECO: before ss setup WNS -42.1 ps, hold WNS 16.2 ps
    ECO: before ff setup WNS 169.8 ps, hold WNS -6.4 ps
    ECO: before 76 slew and capacitance violations
    ECO: wire19596/A: driver _078342_ from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L, slack -46.79 ps to met at 284.2 ps
    ECO: 1 drivers sized up for slew and capacitance
    ECO: repaired ss setup WNS 20.4 ps, hold WNS 16.2 ps
    ECO: repaired ff setup WNS 169.8 ps, hold WNS 10.0 ps
    ECO: repaired 0 slew and capacitance violations
    ECO: 1073 new or resized cells to legalize, 292 flavour swaps held in place
    ECO: 2213 nets to route again, 0 wires given back, 123833 keep their wires

``repair_design`` added 122 buffers and resized 5 cells, setup repair
resized 360 cells (300 of them flavour swaps) and added 9 buffers, without
pin swaps, and hold repair added 493 buffers. The ECO's detailed route::

    13589 2567 1958 822 555 398 265 208 164 133 76 49 46 10 7 7 2

left 2 shorts on M3 to ``VSS``, at (74.376, 137.143) um on
``u_write_xbar.first_a_q[282]`` and at (74.342, 136.063) um on
``_033051_``, 0.4 um west of the 3 shorts to ``VDD`` that ``route-rb10``
left, on the same strap pair below group 0's channel. The first net runs
to the D pin of ``u_write_xbar.segment_a[282]``, a flop at x = 74.03 to
75.38 um under the ``VSS`` strap's via stacks (x = 74.35 to 74.41 um at
every rail); the second runs from ``_074050_`` at (73.2, 135.0) um to a
BUFx16f at (75.0, 137.7) um. Each short is the signal's M3 wire on the
track of the stacks' M3 pads. The second route of the two nets, from a new
global route, ran 16 passes (``15 5 4 4 2 2 2 2 2 2 2``) and left the same
2 shorts. The route stage took 105 minutes (6,276 s), 25 of them in that
second route.

The flavour stage read, on the extraction of the ECO's route::

    Flavour: before ss setup WNS -4.7 ps, hold WNS 16.2 ps
    Flavour: before ff setup WNS 170.4 ps, hold WNS 5.6 ps
    Flavour: before 0 slew and capacitance violations
    Flavour: 25 flavour swaps
    Flavour: 72 wires given back, 0 signal and clock nets without wires, 0 of them lost here
    Flavour: after ss setup WNS 8.4 ps, hold WNS 16.2 ps
    Flavour: after ff setup WNS 170.4 ps, hold WNS 5.6 ps
    Flavour: after 0 slew and capacitance violations

The ECO's estimate read setup 25 ps better than its route (+20.4 against
-4.7 ps; 55 ps in ``route-rb10``). The final stage took 52 s and the GDS
27 s.

``flow/check_floorplan.tcl`` on the final database (the script of ``make
check-final``, run directly) failed on utilization only: 56.19% against 52%
within 2 points, 120,922 cells; 111 checks, 1 failed.

Sign-off
--------

``signoff run signoff/allium_rxd.toml -j 4 --record`` (signoff 1.6d) on the
layout of 7a02a9f, twice. The first run (98 minutes, beside revision B's
ECO and route) read every check's own items as passing, and failed only on
the pending rows for routing and LVS, which had been written for the 2
router shorts and which the command reads when it starts::

    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row allium_rxd:lvs: remove the row
    FAIL  routing      5 of 6 items passed
            fail pending/*: nothing fails under the pending row allium_rxd:routing: remove the row
    SIGNOFF FAIL allium_rxd (not signed off): 26 passed; failed: routing, lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record

The second run, with those rows removed and no other change, is the
record of this layout (see "Second sign-off run" below).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Result (first run)
     - Against ``route-rb10``
   * - slack
     - setup +8.4 ps at SS (func; ``u_bank_alloc.result_group_write_q[2]``
       to ``g_group[7].u_bank_group.address_q[4]``), +65.7 ps (shift);
       hold +5.6 ps at FF, +6.5 ps at SS, +13.9 ps at TT
     - +1.4 ps setup, +5.9 ps hold
   * - electrical
     - 0 pins over; worst slew 309.0 ps at SS
       (``write_bus_c1_1419_repeater/A``), worst capacitance 19.06 fF
       against 23.04
     - 1 pin over (``wire19596/A``, 341.8 ps)
   * - parasitics
     - pass at SS, TT and FF
     - 10 nets with no or partial parasitics
   * - routing
     - 0 of 126,073 signal nets open, 0 violations, 0 shorts
     - 10 opens, 7 shorts, 3 shorts to ``VDD``
   * - lvs
     - 0 n-wells without a tap, 0 shorts, 0 of 126,075 nets open
     - 920 n-wells, 11 shorts, 10 opens
   * - drc
     - pass (258 rules on 168 of 840 windows)
     - pass
   * - ir
     - 2.23% on VDD (15.6 mV at ``clock_driver_164``), 2.04% on VSS
       (14.3 mV at ``wire5837``)
     - 2.23%, 2.04%
   * - clocks
     - pass: port skew 33.2 ps at SS, 32.2 ps at TT, 36.3 ps at FF; clock
       slew 56.3 ps at TT against 60; the ``clock_skew`` figure, which no
       limit judges, reads 108.4 ps
     - pass (36.0 ps, 56.3 ps, 108.3 ps)
   * - gatesim, equivalence, bench, coverage, mutants, crossings, power
     - pass; power 182.0 mW
     - pass; 182.0 mW
   * - placement
     - pass; cell area 19,338 um2 (record)
     - 19,337.8 um2

The route ECO's 2 router markers, shorts on M3 to ``VSS``, are neither
among the routing check's shorts and rule violations nor among LVS's
shorts; the flow's own count of router violations for this layout stays
at 2 (``build/flow/reports/route_eco_drc.rpt``).

Second sign-off run
-------------------

The same command with the pending rows for routing and LVS removed, beside
a local CI run and revision B's route, in 107 minutes (routing ended at
6,390 s)::

    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    SIGNOFF PASS allium_rxd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures repeat the first run's (setup +8.4 ps at SS, hold +5.6 ps at FF,
IR 2.23% and 2.04%, power 182.0 mW; ``runs/signoff.csv``). This is the
first layout of the base revision that the sign-off command passes.

``make views`` on this layout built every hand-off view in 17 minutes (SS,
TT and FF sessions of 226, 192 and 215 s, then the two modes' constraints);
the ``clk`` tree path in the timing models reads 204.8 to 323.6 ps at SS,
160.4 to 276.2 ps at TT and 136.3 to 250.4 ps at FF.

``make scan-sim SCAN_ODB=build/flow/final/allium_rxd.odb`` on this layout
read ``SCAN PASS``: each core chain gave 256 bits out after exactly 1,326
shifts, and the timer chain held still with only ``clk`` running.

Repeated from a clean clone
---------------------------

In a clean clone of the repository at 2f514dd, with an empty build folder,
``make route-repair`` and then ``make signoff`` (after a pull to 8911811,
which changes no flow stage's input) rebuilt the base with an empty home
directory. Every stage's input record from synthesis to the route stage
matched ``route-rb11``'s (the files that ``make`` writes with each stage's
input digests compare equal). Since each record holds the digest of the
database before it, the rebuild's databases through the second repair at
global route are the same bytes as ``route-rb11``'s. The route stage's own
lines
repeated ``route-rb11``'s: 0 violations after the first detailed route;
the ECO repaired setup to +20.4 ps at SS, legalized 1,073 cells and routed
2,213 nets again; 2 violations after its detailed route, whose 2 signal
nets were routed once more. The flavour stage read setup +8.4 ps at SS and
hold +5.6 ps at FF, and the records of the flavour, final and GDS stages
match too, so the rebuild's final database is the same bytes as
``route-rb11``'s. The two GDS files differ in 1,456 bytes; the first
differences lie in the date fields of the library and structure headers,
and the rest were not read. The rebuild's views, its sign-off runs and
revision B's stages had not ended when this was written.
