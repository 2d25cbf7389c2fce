ECO on the routed database
==========================

Run ``route-eco``: ``make route-eco`` (``flow/route_eco.tcl``) on the
detailed route of ``route-first``, 12 threads. The stage extracts the routed
wires with the kit's extraction rules (``rcx_patterns.rules``) and times both
corners on them.

Extraction against sign-off
---------------------------

On ``route.odb`` before any change, the flow's extraction reads setup WNS
-89.3 ps at SS on ``u_read_xbar.g_port[0].output_q[411]`` and 1,517 slew and
capacitance violations, the same figures that the whole sign-off run read on
the same layout (``runs/signoff_full.rst``: -89.285 ps, 1,517 pins at SS).
Hold reads -17.0 ps at SS and -12.7 ps at FF, since the flow frees
``scan_en`` and so times shift paths in the functional SDC as well.

Full repair with a reroute (stopped)
------------------------------------

The first form of the stage repaired slew (``repair_design``), setup and hold
on the extracted wires, legalized only new and resized cells, took the wires
off every net whose pins changed or moved and routed those again:

- Repair: 770 buffers in 695 nets for slew, 859 cells resized for setup
  (605 of them flavour swaps, 254 upsized) to +0.1 ps on the estimate, 1,090
  hold buffers; 2,965 new or resized cells moved at most 23.1 um; 6,158
  nets to route again. New nets are estimated from Liberty's wire load
  (EST-0027), since the session holds no global route.
- ``global_route -start_incremental`` ... ``-end_incremental`` on those nets
  stayed in FastRoute's maze routing for 55 minutes, single-threaded, and
  was stopped. A whole ``global_route`` on the same database, which leaves
  nets that have wires alone, routed the 6,187 unrouted nets in 42 s (292
  overflowed edges after 3 congestion passes).
- ``detailed_route`` on that database then read 2,661,392 violations at 20%
  of its first pass (against 24,179 at the same point of the first full
  detailed route), with the guides of the routed nets kept or cleared alike,
  and was stopped. The router does not take the existing wires as a clean
  start here; the cause is not found yet.

Flavour swaps only
------------------

The stage swaps cells between the L, R and SL flavours on the
failing setup paths (``repair_timing -sequence vt_swap``) and stops unless
every change keeps the cell's outline and pins, so that no wire changes and
the extracted parasitics still hold.

First trial, commit b334b23, swaps anywhere (555 cells): the flow read setup
-89.3 to -56.2 ps at SS (579 to 6 endpoints). ``signoff run ... --only
slack,electrical,clocks`` on its final layout read setup -53.1 ps at SS (7
endpoints) but hold at FF fell from -7.6 to -48.8 ps (41 endpoints), at
``g_group[4].u_bank_group.u_sram_lo.u_macro/addr_in[1]``: the swap had made
the address register ``address_q[1]`` and its two buffers SLVT, and the
fakeram's 50 ps hold at its address pins failed, at SS and TT too. The flow's
own hold figure did not move (-12.7 ps at FF), so it does not see this
miss; the cause of that difference is not found yet.

Second trial, this commit: the fan-in of every macro input except the clock
(``get_fanin -flat -only_cells``, 17,816 cells ahead of 4,224 pins) is held
(``set_dont_touch``) during the swaps. From the stage's log (310 s)::

    ECO: before ss setup WNS -89.3 ps, hold WNS -17.0 ps
    ECO: before ff setup WNS 165.2 ps, hold WNS -12.7 ps
    tns max -14910.2
    ECO: 17816 cells ahead of 4224 macro inputs are held
    [INFO RSZ-0051] Resized 570 instances: 0 up, 0 up match, 0 down, 570 VT
    ECO: 570 cells swapped flavour
    ECO: after ss setup WNS -56.3 ps, hold WNS -17.0 ps
    ECO: after ff setup WNS 165.2 ps, hold WNS -12.7 ps
    tns max -183.5

``signoff run ... --only slack,electrical,clocks`` on the final layout of
this database (``final.tcl`` pointed at ``route_eco.odb`` for the run)::

    setup/func/SS  -53.1 ps, 7 of 44,624 endpoints, 0.185 ns in all
    hold/func/FF   -28.6 ps, 34 endpoints, 0.213 ns in all, at
                   g_group[4].u_bank_group.u_sram_lo.u_macro/addr_in[5]
    hold/func/TT   -18.3 ps, 6 endpoints;  hold/func/SS -2.2 ps, 2 endpoints
    slew/func/SS   1,436 pins over, worst 619 ps (was 1,517)

No cell on the failing hold path was swapped (the register and its buffers
stay L); the address register is clocked at 344 ps and the macro about 50 ps
later through its hung clock buffer, and the difference grew against the
layout before the ECO (hold -7.6 ps at FF, none at SS and TT), for a reason
not found yet. Since hold now fails at every corner, ``final`` still reads
``route.odb``: ``make route-eco`` is a stage of its own and is not in the
line to the GDS until hold holds.

Hold, slew and the router's violations are not repaired, since the stage
adds and moves nothing. The layout picture of ``route-first`` still stands
for this database.

The resizer reports each swap to the global router, which crashed with a
segmentation fault in ``GRouteDbCbk::instItermsDirty`` until the stage
opened the router's incremental mode first.

Open
----

- Hold (-7.6 ps at FF in sign-off, 48 endpoints) and slew (1,517 pins) need
  cells added, and so a reroute of the touched nets that works on this
  routed database.
- The last 6 setup endpoints need sizing or buffering, with the same need.
