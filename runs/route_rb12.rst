New base layout of the RTL with four speculative reads per port
================================================================

Run ``route-rb12``: ``make gds`` from an empty build folder at commit
5fce652, whose RTL limits each port to four speculative reads before the
decision, with the flow scripts of ``route-rb11`` (no stage script or
constraint has changed since 7a02a9f). Every stage ran at 8 threads.

.. image:: images/route_rb12.png
   :width: 300
   :alt: Final layout of run route-rb12 (placement density)

What changed, and why
---------------------

A flit that put five segments on one port in beats 0 to 3 and was decided
late, with idle cycles between its beats, overflowed that port's output
FIFO. A speculative entry never enters the output register, so it can wait
only in the store's four entries, and the fifth speculative read overwrote
the oldest. An accepted flit lost one segment and sent another twice, and a
rejected flit left one entry that was then delivered. The ``alignment``
run's idle-beat cases fail on the old reader (case A: ``seg0 carried R6(0)
index 7 in cycle 12, expected R0(0) index 0``). The reader now issues a
speculative read for a port only while that port's speculative reads since
the last registered decision are fewer than four, or in the cycle in which
the decision is registered. The change adds one flag per port and one term
in each read's blocking condition. The layouts before it, ``route-rb11`` and
``revb-rb11``, carry the overflow.

Stages
------

========================= ========= ================================================
Stage                     Time (s)  Result
========================= ========= ================================================
synth                     104       91,441 cells
floorplan, scan           50
global place, resize      586
place                     45        104,761 cells, 17,686.3 um2
cts                       557       1,773 tree cells (1,295 clock-gate clones),
                                    11,188 hold buffers; setup -1.4 ps SS, hold
                                    +7.6 ps FF on the estimate
route_global              4,595     5 overflowed edges (57 in all), then repair
route_repair              2,745     setup +15.0 ps SS, hold +10.0 ps FF; 7
                                    overflowed edges (92 in all, on M2, M4 and M6)
route                     5,147     first detailed route 0 violations; ECO; its
                                    route 0 violations
route_flavour             226       setup +8.0 ps SS, hold +5.9 ps FF, 10 slew misses
final, gds                75        121,258 cells
========================= ========= ================================================

The repair's second global route left overflow at group 0's read mouth
(x = 92 to 94 um, y = 156 to 168 um), where the macro data nets of group 0
cross the column's ``group_data`` bus. ``route-rb10``'s repair had none. The
detailed route was started anyway, because timing had closed on the estimate
and the overflow was small, and its first pass cleared it::

    54580 15094 14520 1579 435 246 141 99 60 43 43 2 2 0

The route ECO::

    ECO: before ss setup WNS -29.8 ps, hold WNS -10.8 ps
    ECO: before ff setup WNS 169.1 ps, hold WNS -12.7 ps
    ECO: before 73 slew and capacitance violations
    ECO: 7 drivers sized up for slew and capacitance
    ECO: repaired ss setup WNS 20.1 ps, hold WNS 17.2 ps
    ECO: repaired ff setup WNS 173.2 ps, hold WNS 10.0 ps
    ECO: repaired 4 slew and capacitance violations
    ECO: 780 new or resized cells to legalize, 117 flavour swaps held in place
    ECO: 1577 nets to route again, 0 wires given back, 124805 keep their wires

and its detailed route::

    6836 1484 1225 540 426 337 184 133 85 35 23 13 13 12 0

The flavour stage, on the extraction of the ECO's route::

    Flavour: before ss setup WNS -20.8 ps, hold WNS 17.2 ps
    Flavour: before ff setup WNS 172.5 ps, hold WNS 5.9 ps
    Flavour: before 13 slew and capacitance violations
    Flavour: 4 driver swaps for slew and capacitance
    Flavour: 12 flavour swaps
    Flavour: after ss setup WNS 8.0 ps, hold WNS 17.2 ps
    Flavour: after ff setup WNS 172.5 ps, hold WNS 5.9 ps
    Flavour: after 10 slew and capacitance violations

The ECO's estimate read setup 41 ps better than its route (+20.1 against
-20.8 ps; 25 ps in ``route-rb11``). Ten pins stay over the 320 ps slew limit
at SS::

    write_bus_c1_1633_repeater/A          320.00  363.44  -43.44 (VIOLATED)
    wire2448/A                            320.00  335.55  -15.55 (VIOLATED)
    u_read_xbar.g_port[0].g_entry[2].u_clock_gate.u_icg_clone_35/SE  320.00  325.94   -5.94 (VIOLATED)

The first is driven by a BUFx16f, the largest size, so only a buffer on
its routed net can mend it. The eight clock-gate SE pins of read-crossbar
entries 2 and 3 of port 0 (322.0 to 325.9 ps) share one scan-enable net
driven by a BUFx16f. No ECO stage for these exists yet (``electrical`` in
``signoff/pending``).

Checks on the final database
----------------------------

* ``flow/check_floorplan.tcl`` (the script of ``make check-final``): 111
  checks, 1 failed, utilization 56.27% against 52% within 2 points; SLVT
  4,542 of 121,258 cells (3.7%).
* ``make check-pin-table`` and ``make check-supply-table``: pass.
* ``make scan-sim``: ``SCAN PASS``; chain 0 runs 1,325 flip-flops and
  inverts, chains 1 to 14 run 1,326 and do not, chain 15 runs 11 on
  ``tmr_clk``.

Clock tree on the extraction
----------------------------

``make clock-report`` on the final database with the SPEF of ``make views``
(each corner and mode in a session of its own, late arrivals with the
constraints' 5% derate)::

    clock    corner mode     pins  macros  earliest    latest      mean    skew  derated
    clk      ss     func    19907      16     230.3     362.7     296.9   132.4    164.0
    clk      tt     func    19907      16     179.2     306.6     230.8   127.4    151.4
    clk      ff     func    19907      16     151.6     275.6     195.9   123.9    143.7
    FAIL clk ss func: insertion 362.7 ps exceeds 350 ps
    FAIL clk ss func: skew 132.4 ps exceeds 80 ps

Mode ``shift`` reads the same. The earliest pin is
``u_flit_check.check_ack_q[8]`` and the latest
``g_group[7].u_bank_group.access_q`` at every corner. The same tree on the
tree stage's placement estimate read 81.9, 76.3 and 76.7 ps, with the
earliest pin at 246.7 ps and the latest at 328.6 ps at SS, so the extraction
moves the earliest pin 16 ps earlier and the latest 34 ps later; which nets
do that was not read. The timing model's tree path reads 199.2 to 333.2 ps
at SS, 156.3 to 283.5 ps at TT and 133.7 to 256.3 ps at FF.

On the tree stage's database, the early tail is 16 flops of
``u_sideband``, ``u_deskew`` and ``u_flit_check`` near the root under a
BUFx2, the bottom of the trim ladder, and the macros spread over 62 ps with
the unbuffered wire from their branch driver. The late tail at SS is the
write crossbar's and deskew's heavy groups under BUFx3 leaf drivers, and at
TT and FF the long wire from ``clock_driver_171`` to groups 6 and 7. A trial
on that tree in memory (delay pads on the early macros and leaves, a
two-sided trim, no legalization or repair) read 53.5, 58.7 and 63.6 ps on
the estimate, and cost macro-input hold at FF (+11.1 to +0.9 ps),
macro-launched setup at SS and lane-input hold at FF. It was not carried to
a layout.

Sign-off
--------

``signoff run signoff/allium_rxd.toml -j 8 --record`` (signoff 1.6d) on the
final layout, beside ``make views`` and ``make clock-report``, in 80
minutes::

    FAIL  gatesim      22 of 24 items passed, 1177 s
    OPEN  electrical   7 of 13 items passed, 2448 s
    FAIL  clocks       15 of 16 items passed, 4469 s
            fail port_skew/func/SS/clk: 0.056826 ns (at most 0.05), u_sideband.sb_cfg_data[4]$_SDFFE_PP0P_/CLK at 0.2147, mean 0.2716; 15 of 2207 port registers over
    PASS  routing      5 of 5 items passed, 4755 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail clock_skew_ns: 0.12449 (at most 0.08)
    SIGNOFF FAIL allium_rxd (not signed off): 24 passed; failed: gatesim, clocks; open: electrical, goals

================================ =============== ===============
Figure                           ``route-rb11``  ``route-rb12``
================================ =============== ===============
Setup, func, SS (ps)             +8.4            +8.0
Hold, FF (ps)                    +5.6            +5.9
Slew pins over 320 ps (SS, FF)   0, 0            2, 9
``clock_skew`` (ps)              108.4           124.5
Port skew, SS (ps)               33.2            56.8
TT clock slew (ps)               56.3            55.7
IR drop (%)                      2.23            2.28
Power, TT workload (mW)          182.0           182.6
Cell area (um2)                  19,338.3        19,403.3
================================ =============== ===============

Slack, routing, LVS, the DRC deck, IR, equivalence, bench, coverage and
mutants pass. The slew misses and the skew goal were on the pending list
before the run. Port skew fails on 15 port registers near the clock root,
the same early flops as the skew's early tail, and is now pending too. The
sign-off's ``clock_skew`` (124.5 ps) lies between ``make clock-report``'s
figures at TT and SS; which pins and arrivals it takes was not read.

The gate-level ``merge`` run failed from initial state 1 on the synthesized
netlist and 3 on the final one: 2 segments delivered, then both ports
stalled. The block offered a segment from its random power-up state at the
first reset edge, which the interface allows, and the bench's switch core,
which reset its merge counters only when the reset pin fell, counted it and
then waited for a count that never came. The RTL fails the same way from
initial state 18 of 70, before and after 5fce652. Commit b4f3f09 resets the
core in every cycle of the reset; merge then passes initial states 1 to 40
in RTL and 1 to 3 on the synthesized netlist. The final netlist and a new
sign-off run were not run with it.
