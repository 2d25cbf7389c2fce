Base layout of the RTL with the allocator's due groups
======================================================

Run ``route-rb14``: ``make gds`` from an empty build folder on commit
d720f7b, the RTL that gives the allocator's order the reader's due groups
(``runs/bench_latency.rst``), with the flow of ``route-rb13`` (clock trim
rounds and hold stage included). This record gives the stages that
finished.

.. image:: images/route_rb14_place.png
   :width: 300
   :alt: Placed layout of run route-rb14 (placement density)

Stages so far
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - Stage
     - Time
     - ``route-rb14``
     - ``route-rb12`` (same flow, RTL of 5fce652)
   * - Synthesis
     - 53 s
     - -
     - -
   * - Placement and repair (``resize``, ``place``)
     - 593 s
     - 105,350 cells, 53.81%, setup +1.4 ps at SS, hold -2.1 ps at FF
     - 104,761 cells, 53.78%, setup +0.1 ps, hold -2.1 ps
   * - Clock tree with setup and hold repair
     - 503 s
     - setup -2.4 ps at SS, hold +8.2 ps at FF, 1,393 clock-gate clones,
       10,867 hold buffers
     - setup -1.4 ps at SS, hold +7.6 ps at FF, 1,295 clock-gate clones,
       11,188 hold buffers

   * - Global route with repair and legalization (``route_global``)
     - 1,621 s
     - setup -63.1 ps at SS, hold +5.9 ps at FF, no overflow
     - setup -108.8 ps at SS, hold 0.0 ps at FF
   * - A second global route of the repaired netlist, repaired again
       (``route_repair``)
     - 1,162 s
     - setup +15.0 ps at SS, hold +10.0 ps at FF, no overflow
     - setup +15.0 ps, hold +10.0 ps, 7 overflowed edges (92 in all)

The detailed route starts from a global route with no overflow and setup
met on the estimate, which ``route-rb12`` did not have. Its first pass ended
with 0 violations in 35 minutes 50 seconds (12 threads), after
``route-rb12``'s 54,580 at the first iteration::

    57114 17471 16037 2084 576 392 237 137 72 72 31 18 6 6 0
    Route: 0 violations after detailed routing

The route ECO in the same stage repaired the extraction of that route and
then routed the changed nets in detail. That detailed route was stopped
with the session at its fifth iteration (13,356, 2,758, 297, 161, 150, 101
violations), so the route stage has not written its database and reruns
from ``route_repair.odb``. From ``build/flow/logs/route.log``::

    ECO: before ss setup WNS -30.8 ps, hold WNS -12.7 ps
    ECO: before ff setup WNS 193.7 ps, hold WNS -3.0 ps
    ECO: before 91 slew and capacitance violations
    ECO: repaired ss setup WNS -5.3 ps, hold WNS 12.7 ps
    ECO: repaired ff setup WNS 193.7 ps, hold WNS 10.0 ps
    ECO: repaired 3 slew and capacitance violations
    ECO: 2106 nets to route again, 0 wires given back, 125200 keep their wires

The flavour stage after the route ECO swaps cells where setup still misses
on the extraction (-5.3 ps before the ECO's own route).

From ``build/flow/reports/place_summary.txt`` and ``build/flow/logs/cts.log``::

    corner ss: setup WNS 1.4 ps, TNS 0.0 ps, hold WNS 9.2 ps
    cells: 114026 placed, 1887 tree cells (1393 clock-gate clones), 29 from setup repair, 10867 hold buffers
    corner ss: setup WNS -2.4 ps, TNS -2.4 ps, hold WNS 20.6 ps, TNS 0.0 ps
    corner ff: setup WNS 164.5 ps, TNS 0.0 ps, hold WNS 8.2 ps, TNS 0.0 ps

and ``build/flow/logs/route_global.log``::

    Route: ss after global-route repair, setup WNS -63.1 ps, hold WNS 17.6 ps
    Route: ff after global-route repair, setup WNS 159.8 ps, hold WNS 5.9 ps
    Total         10340881       3427107           33.14%             0 /  0 /  0

and ``build/flow/logs/route_repair.log``::

    Route: after ss setup WNS 15.0 ps, hold WNS 17.6 ps
    Route: after ff setup WNS 170.7 ps, hold WNS 10.0 ps
    Total         10339817       3448372           33.35%             0 /  0 /  0

An earlier start of this run on commit 09caad7, whose reader also gave the
allocator the groups of each queue's third and fourth segments, was
stopped after its clock-tree stage at -104.5 ps (placement -96.1 ps on the
read issue path from ``u_read_xbar.accept_q`` to group 7's ``select_q``,
+30.8 ps in ``route-rb13``); d720f7b removed those groups.

The build folder of this run was lost before its route stage ended, and the
run was not carried on. Run ``route-rb15`` (``runs/route_rb15.rst``) repeats
it from an empty build folder with the same figures up to the route ECO's
repair, and leaves the clock trim rounds out.
