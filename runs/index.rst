Runs
====

Each row is one run that decided something. WNS and TNS are setup slack at
SS with 5% OCV and 30 ps uncertainty, hold is the worst hold slack at FF,
with ideal clocks before the clock tree and with the built tree from
``cts-stock`` on. Overflow is the global router's count of overflowed
edges. Area is standard-cell area without the
macros (24,897.6 um2). A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 9 11 9 9 7 15

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``synth-first``
     - 820a3d5
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 12,655
   * - ``place-first``
     - 820a3d5
     - repair at placement
     - -444
     - -253
     - -
     - -
     - -
     - -
   * - ``place-1b73284``
     - 1b73284
     - detailed placement
     - -23.1
     - -38.9
     - -2.2
     - -
     - -
     - 16,506.6
   * - ``groute-1b73284``
     - 1b73284
     - global route, stopped
     - -
     - -
     - -
     - not converged (16,250 in a 22 um trial)
     - -
     - 16,506.6

   * - ``place-channels34``
     - 620897e
     - detailed placement
     - -10.4
     - -0.013
     - -2.2
     - -
     - -
     - 17,617.5
   * - ``groute-channels34``
     - 620897e
     - global route
     - -108.1
     - -8.9
     - -1.9
     - 0
     - -
     - 17,617.5
   * - ``cts-stock``
     - f9db504
     - clock tree and repair
     - -44.0
     - -0.045
     - -59.8
     - -
     - -
     - -
   * - ``route-cts-stock``
     - e0780e6
     - global route after the tree, stopped
     - -
     - -
     - -
     - not free after 45 passes
     - -
     - -

   * - ``cts-hang``
     - bee80c6
     - clock tree and repair
     - -71.8
     - -0.085
     - 7.3
     - -
     - -
     - -
   * - ``route-first`` (global)
     - 4cecc40
     - global route and repair after the tree
     - -5.6
     - -
     - 10.0
     - 0
     - -
     - -
   * - ``signoff-full``
     - 4cecc40
     - sign-off of the detailed route (extracted, 5% OCV)
     - -89.3
     - -14.9
     - -7.6
     - -
     - 14 (deck, sampled); 51 shorts
     - 19,191
   * - ``route-eco``
     - 01f4154
     - flavour swaps on the detailed route (sign-off slack only)
     - -53.1
     - -0.19
     - -28.6
     - -
     - -
     - 19,191
   * - ``views-first``
     - 78076dc
     - hand-off views of the detailed route of ``route-first``
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``pdn-grid`` (placed)
     - 7256590
     - global route of the placed design with the new grid
     - -110.3
     - -11.0
     - -2.0
     - 0
     - -
     - 17,618.7
   * - ``correlation``
     - 4cecc40
     - global-route estimate of ``route-first`` with the fitted layer RC
       (extraction: -89.3, -14.9, -12.7)
     - -94.8
     - -18.7
     - -17.5
     - -
     - -
     - -
   * - ``route-eco-repair``
     - c19cf2c
     - slew, setup and hold repair with a reroute on the detailed route,
       stopped by DRT-1231 in the router's third pass
     - 0.1 (new nets unrouted)
     - 0.0
     - 10.0
     - 15
     - 2,566 after the router's second pass
     - -
   * - ``cts-designed`` (tree only)
     - 13c6b52
     - clock tree built by script on the placement of ``rb1``, leaves
       capped at 60 um (insertion 314 to 395 ps at SS, skew 81.2 ps)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``rebuild-2``
     - f3afafc
     - global route and repair, from synthesis with every change of
       this round (insertion 398 ps, skew 72.5 ps at SS); stopped by
       GRT-0228 in the closing incremental route
     - -30.9
     - -0.9
     - 10.0 (before the closing route)
     - 0
     - -
     - -
   * - ``route-repair``
     - 5c09a54
     - global route of ``rebuild-2``'s tree, repair, then a second whole
       route and repair (``runs/route_repair.rst``)
     - -41.3
     - -1.1
     - 5.7
     - 0
     - -
     - -
   * - ``route-rb2``
     - 5c09a54
     - detailed route of ``route-repair``, final, GDS and the layout
       checks of the sign-off command (``runs/route_rb2.rst``)
     - -65.5
     - -3.9
     - -10.8
     - 0
     - 46 (router); deck clean on its sample; 3 LVS shorts
     - -
   * - ``rebuild-3``
     - f17ff61
     - global placement to the detailed route, with the tree of
       ``cts-ndr`` and the timer held north (``runs/rebuild3.rst``)
     - -4.5 (global route)
     - -
     - -4.1 (global route)
     - 0
     - 141 (router), 117 in group 4's channel mouth
     - -
   * - ``route-rb4``
     - 5abd8d0
     - synthesis to the detailed route, with margins in the second repair
       and 64 router passes; stopped in pass 26 (``runs/route_rb4.rst``)
     - -15.7 (global route)
     - -0.02 (global route)
     - -3.1 (global route)
     - 0
     - 140 (router, after passes 23 and 24)
     - -
   * - ``groute-m2reserve``
     - 386fe25 and a trial change
     - global route and its repairs on the tree of ``route-rb4``, half of
       M2 kept free (``runs/groute_m2reserve.rst``); not kept
     - -44.5 (global route)
     - -0.36 (global route)
     - -0.2 (global route)
     - 0
     - -
     - -
   * - ``place-mouths``
     - d8cd503 and a trial change
     - global placement to the second repair at global route, with partial
       blockages below the channel mouths (``runs/groute_m2reserve.rst``);
       not kept
     - -75.8 (global route)
     - -0.30 (global route)
     - -0.8 (global route)
     - 0
     - -
     - -
   * - ``route-rb5``
     - d8cd503
     - detailed route of ``route-rb4``'s second repair, passes 0 to 17;
       the repair in its session stopped (RSZ-0074); final, GDS, views and
       the whole sign-off run by hand on the router's result
       (``runs/route_rb5.rst``)
     - -57.7 (sign-off)
     - -0.90 (sign-off)
     - -5.4 (sign-off)
     - 0
     - 2,224 (router), 124 (deck, sampled)
     - 18,816.9
   * - ``route-rb6``
     - 71b6122
     - rebuild from the floorplan with the channel cells at half density
       and the second repair in three legalized rounds (+15.1 ps at global
       route); detailed route, the route ECO in its session, final, GDS,
       views and the whole sign-off run (``runs/route_rb6.rst``)
     - -54.7 (sign-off)
     - -0.16 (sign-off)
     - -1.1 (sign-off)
     - 0
     - 9 (router), 0 (sign-off routing and deck)
     - 18,944.2
   * - ``rebuild-rb7``
     - 67ff18b and the 50 um legalization limit
     - rebuild from the floorplan with the strap margin, to the second
       repair at global route (``runs/route_rb6.rst``)
     - +15.1 (global route)
     - -
     - +10.0 (global route)
     - 0
     - -
     - -
   * - ``route-rb7``
     - 2e26ac8
     - detailed route of ``rebuild-rb7`` (0 router violations), the route
       ECO in its session, final, GDS and the whole sign-off run
       (``runs/route_rb7.rst``)
     - -15.7 (sign-off)
     - -0.065 (sign-off)
     - +6.4 (sign-off)
     - 0
     - 0 (router, sign-off routing and deck)
     - 18,927.8
   * - ``route-rb8``
     - 7223b07, 53171fe
     - rebuild from the clock tree with leaves within 34 um and the clones'
       scan-enable buffers; detailed route, the route ECO with a 20 ps
       setup margin, final, GDS and the whole sign-off run (``runs/route_rb8.rst``)
     - -59.4 (sign-off)
     - -0.206 (sign-off)
     - +6.2 (sign-off)
     - 0
     - 15 (router), 0 (sign-off routing and deck)
     - 19,269.1
   * - ``route-rb9``
     - a4fc973, 6dd5c1f
     - rebuild from the clock tree with the macros one level above the leaf
       drivers; detailed route, the route ECO with its global route among
       every net's demand, final, GDS and the whole sign-off run
       (``runs/route_rb9.rst``)
     - -20.3 (sign-off)
     - -0.151 (sign-off)
     - +7.5 (sign-off)
     - 0
     - 19 (router), 1 short (sign-off routing and LVS), 0 (deck)
     - 19,293
   * - ``route-rb10``
     - b826dc8, 2f5b3fa
     - rebuild from the global placement with the strap keep-outs held and the
       channel buffers on the centre lines; detailed route, the route ECO,
       the flavour stage, final, GDS and the whole sign-off run
       (``runs/route_rb10.rst``)
     - +1.4 (sign-off)
     - 0 (sign-off)
     - +5.9 (sign-off)
     - 0
     - 0 after the first route, 3 after the ECO (router); 10 opens, 7
       shorted pairs and 3 shorts to VDD (sign-off routing), 0 (deck)
     - 19,337.8
   * - ``route-rb11``
     - 7a02a9f
     - the route stage again on the placement and tree of ``route-rb10``
       (no pin swaps, driver size-up for slew, second route of leftover
       violations), the flavour stage, final, GDS and two whole sign-off
       runs (``runs/route_rb11.rst``); SIGNOFF PASS in the second
     - +8.4 (sign-off)
     - 0 (sign-off)
     - +5.6 (sign-off)
     - 0
     - 0 after the first route, 2 after the ECO (router); 0 (sign-off
       routing, LVS and deck)
     - 19,338.3
   * - ``revb-eco``
     - 0b1b32a
     - revision B ECO to global route; 812 changed nets without a detailed
       route (placement-estimate slack)
     - -80.8
     - -
     - -76.1
     - -
     - -
     - -
   * - ``revb-rb11``
     - 2f514dd
     - revision B ECO on the layout of ``route-rb11``, its detailed route in
       a session an attempt (``DRT-1231`` in the first, 0 violations in the
       second), flavour, GDS, views and a whole sign-off run
       (``runs/revb_eco.rst``); SIGNOFF PASS
     - +8.1 (sign-off)
     - 0 (sign-off)
     - +5.5 (sign-off)
     - -
     - 0 (router); 0 (sign-off
       routing, LVS and deck)
     - 19,376.8
   * - ``route-rb12``
     - 5fce652
     - every stage from an empty build folder for the RTL with four
       speculative reads per port, flow of 7a02a9f, views, clock report on
       the extraction and a whole sign-off run (``runs/route_rb12.rst``);
       SIGNOFF FAIL (gate-level merge on a bench fault, port skew; slew and skew open)
     - +8.0 (sign-off)
     - 0 (sign-off)
     - +5.9 (sign-off)
     - 7 (92 in all)
     - 0 after the first route, 0 after the ECO (router); 0 (sign-off routing, LVS and deck)
     - 19,403.3
   * - ``route-rb13``
     - 8259afc
     - the clock trim on ``route-rb12``'s routed database: two ECO rounds
       (late trim buffers removed, early groups padded, slew nets split,
       hold repaired), each routed in detail, flavour swaps, GDS, views,
       clock report and a whole sign-off run (``runs/route_rb13.rst``);
       SIGNOFF OPEN (hold -0.8 ps at FF on one scan link; clock_skew 81.2 ps)
     - +7.9 (sign-off)
     - 0 (sign-off)
     - -0.8 (sign-off)
     - 71 and 61 in all (global routes of both rounds)
     - 0 after each round (router); 0 (sign-off routing, LVS and deck)
     - 19,458.0
   * - ``route-rb14``
     - d720f7b
     - every stage from an empty build folder for the RTL with the
       allocator's due groups, through the first detailed route; stopped in
       the route ECO's detailed route (``runs/route_rb14.rst``)
     - +15.0 (estimate)
     - 0 (estimate)
     - +10.0 (estimate)
     - 0
     - 0 after the first route (router)
     - -
   * - ``route-rb15``
     - 0857d6d (RTL of d720f7b)
     - ``route-rb14`` again from an empty build folder, without the clock
       trim rounds, to GDS, views and a whole sign-off run
       (``runs/route_rb15.rst``); SIGNOFF FAIL (LVS, routing, slew, port
       skew; clock_skew 108.5 ps)
     - +10.2 (sign-off)
     - 0 (sign-off)
     - +3.3 (sign-off)
     - 0 (both repairs); 36 in the route ECO's second global route
     - 46 after the route ECO (router); LVS 20 shorts, 18 opens
     - 19,467
   * - ``route-rb16``
     - a052b2d (RTL of 127f33e)
     - from an empty build folder with a tie cell at each constant pin, no
       input swaps in the flavour stage and the route ECO's cells padded,
       without the clock trim rounds, to GDS, views and a whole sign-off
       run (``runs/route_rb16.rst``); SIGNOFF FAIL only on stale pending
       rows, clocks open (TT clock slew), clock_skew 84.4 ps
     - +11.3 (sign-off)
     - 0 (sign-off)
     - +6.5 (sign-off)
     - 0 (both repairs)
     - 0 after the first route and after the route ECO (router); LVS clean
     - 19,466.9 (final database)
   * - ``cts-pads`` (tree stage trials)
     - a052b2d and uncommitted trial scripts
     - pads on the tree's shared levels and SLVT leaves on the placement of
       ``route-rb16`` (``runs/cts_pads.rst``, ``runs/cts_pads.diff``); skew
       78.6 to 41.9 ps and insertion 332.0 to 314.6 ps at SS on the
       estimate
     - -21.4
     - -0.340
     - +1.8
     - -
     - -
     - -
   * - ``util-wire`` (trial)
     - 215f63f and an uncommitted change
     - repeaters no larger than BUFx6f in every repair, through the
       second global-route repair (``runs/util_wire_buffers.rst``);
       utilization 52.97% at placement against 53.76%, repeater area 0.92
       points less after the second repair
     - +15.3
     - -
     - +10.0
     - 0
     - -
     - -
   * - ``cts-ndr-1`` (clock tree stage)
     - dc041cf
     - clock tree and repair on the placement of ``rebuild-2``, trunk
       ending halfway to the sinks' centre (insertion 250 to 329 ps, skew
       78.4 ps at SS)
     - -4.3
     - -0.02
     - 5.7
     - -
     - -
     - -
   * - ``cts-ndr`` (clock tree stage)
     - dd82dde
     - the same with the trim ladder down to BUFx2 (insertion 263 to
       328 ps, skew 65.3 ps at SS)
     - 1.1
     - 0.0
     - 7.3
     - -
     - -
     - -

Records
-------

* ``synth_first.rst``: the first synthesis and the choice of ``DESKEW_DEPTH``
* ``place_first.rst``: the first placement, and the reader that failed 1 GHz
* ``place_1b73284.rst``: the placed design of commit 1b73284
* ``groute_1b73284.rst``: the global route that did not converge
* ``bench_latency.rst``: the segment latency on back-to-back pairs, the reader's rank, the allocator's group order and its due groups
* ``bench_mutants.rst``: bench runs and a proof for the three surviving mutants
* ``groute_channels34.rst``: the global route without overflow, and the floorplan changes that it took
* ``cts_stock.rst``: the clock tree from the stock builder, which misses insertion and skew
* ``cts_hang.rst``: scan stitched by clock gate and late sinks hung by timed rounds; hold buffers halved
* ``route_first.rst``: the clock rule that kept global routing from settling, and the first detailed route
* ``signoff_first.rst``: the first sign-off run, cut short by the end of its session
* ``signoff_full.rst``: the whole sign-off run of the routed layout, with ``runs/signoff.csv``
* ``views_first.rst``: the first hand-off views (GDS, LEF, netlists, Liberty and SPEF at SS, TT and FF, SDC per mode), from the layout of ``route-first``
* ``pdn_grid.rst``: the power grid that brings the static drop under 3%, measured on the routed layout of ``route-first``
* ``correlation.rst``: the global-route estimate against the extracted route, the write-bus slew, and the wires that the flavour swaps removed
* ``cts_designed.rst``: the clock tree built by script, its stage delays and the trials that set its leaf span
* ``rebuild_designed.rst``: the rebuild with the designed tree, the new grid and the lanes below the field, through global routing
* ``cts_ndr.rst``: the clock tree rooted halfway to its sinks with SLVT shared levels and a longer trim ladder, the output-gate enable brought to its clones, and the wide-wire trunk that the estimate did not favour
* ``route_eco.rst``: the ECO stage on the routed database: the extraction and the global router's incremental mode that broke its wires, and the full repair with a reroute that now reaches the router's third pass
* ``util_wire_buffers.rst``: a trial of smaller wire repeaters against the final layout's utilization, through the second global-route repair
* ``revb_eco.rst``: the revision B ECO on the routed base, proved equivalent; its detailed route, a router session an attempt, and its sign-off on the base of ``route-rb11`` (run ``revb-rb11``)
* ``route_rb12.rst``: the base layout of the RTL with four speculative reads per port, its clock tree on the extraction and its sign-off run
* ``route_rb13.rst``: the clock trim and slew split on ``route-rb12``'s routed database, in two ECO rounds, and its sign-off run
* ``route_rb14.rst``: the base layout of the RTL with the allocator's due groups, stopped in the route ECO
* ``route_rb15.rst``: the same base layout from an empty build folder without the clock trim, its sign-off run, and revision B's ECO on it
* ``route_rb16.rst``: the base layout of the current RTL with a tie cell at each constant pin, no input swaps in the flavour stage and padded route ECO cells; LVS clean
* ``cts_pads.rst``: tree-stage trials with pads on the shared levels, against the trim ladder's overshoot
* ``route_repair.rst``: the global route of the designed tree and the second repair on a whole new route
* ``route_rb2.rst``: the detailed route of the designed tree and the sign-off command's layout checks on it
* ``rebuild3.rst``: the rebuild with the halfway trunk and the timer held north, through the second repair at global route
* ``route_rb4.rst``: the rebuild with margins in the second repair, and a detailed route given the router's 64 passes that was stopped in its 26th
* ``groute_m2reserve.rst``: half of M2 kept free at global route, and partial blockages below the channel mouths; neither kept
* ``route_rb5.rst``: the first detailed route of the cts-ndr tree, the router's knots at the low macros' write-data pins, and the grid that put the outer strap pairs inside the channel rows
* ``route_rb6.rst``: the channel cells at half density, the second repair in legalized rounds and the route ECO in its session; routing, DRC, LVS and IR pass at sign-off
* ``route_rb7.rst``: the strap margin and held flavour swaps; the first detailed route with no router violation, and its sign-off run
* ``route_rb8.rst``: clock leaves within 34 um and the clones' scan-enable buffers: the TT clock slew and the slew pins against a later macro clock and setup
* ``route_rb9.rst``: the macros' clock buffers a level above the leaf drivers and the ECO's global route among every net's demand; the estimate that the route ECO times its changed nets on
* ``route_rb10.rst``: strap keep-outs and channel buffers on the centre lines, a first detailed route with no violation, and the flavour stage; setup and hold met at sign-off, and the route ECO's pin swaps left 10 nets open
* ``route_rb11.rst``: the route stage again with no pin swaps and a driver size-up; SIGNOFF PASS on the base, and the route ECO's router keeps 2 markers that sign-off does not find
