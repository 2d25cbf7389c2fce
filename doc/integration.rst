Allium-RXD integration
======================

Allium-RXD is a hard block of 234.144 by 348.840 um, one in each port tile
of the switch. Its lanes enter on the west edge, its two segment ports leave
on the east edge below the macro field, and its sideband and timer clock sit
at the west end of the north edge. The core clock, the resets and the scan
ports enter at the west end of the south edge. The ports and their behaviour
are given in the interface document, and the pin order by edge in its
section "Pin order".

The figures below come from the base revision's layout of run
``route-rb13`` (``runs/route_rb13.rst``) unless a row names another run. The
last base layout, run ``route-rb16`` (``runs/route_rb16.rst``), is built
from the current RTL (commit 127f33e) and is not signed off (see the
README), and revision B has no finished layout of that RTL. The RTL of
``route-rb13`` lets a back-to-back pair's segments leave 13 cycles after its
last beat, and the layouts of both revisions before it (``route-rb11`` and
``revb-rb11``) carry the RTL before 5fce652, whose output FIFOs can
overflow, so do not integrate any of them. The ports, pin order,
constraints and outline stay as they are. Take the final figures from the
views of the revision that you integrate.

Hand-off views
--------------

``make views`` writes the views of the base revision into
``build/flow/views`` from the final database
(``build/flow/final/allium_rxd.odb``) and its GDS. ``make revb-views``
writes revision B's views into ``build/revb/views`` by the same rules, from
the ECO's final database (``build/revb/final/allium_rxd.odb``).

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - View
     - File
     - Contents
   * - Layout
     - ``allium_rxd.gds``
     - The final GDS. The SRAM cells are empty, because the kit's
       ``fakeram7_64x256`` is an abstract without a layout
   * - Abstract
     - ``allium_rxd.lef``
     - Outline, signal pins as placed, supply pins, and obstructions over
       the whole outline on M1 to M9
   * - Netlist
     - ``allium_rxd.v``
     - Gate netlist without fill and tap cells
   * - Physical netlist
     - ``allium_rxd_physical.v``
     - Gate netlist with every fill and tap cell and the supply connections
   * - Timing models
     - ``allium_rxd_ss.lib``, ``allium_rxd_tt.lib``, ``allium_rxd_ff.lib``
     - Liberty models of the routed block in mode ``func``, one corner each
   * - Parasitics
     - ``allium_rxd_ss.spef``, ``allium_rxd_tt.spef``, ``allium_rxd_ff.spef``
     - The routed wires, extracted with the kit's rules
   * - Constraints
     - ``allium_rxd_func.sdc``, ``allium_rxd_shift.sdc``
     - The constraints of each mode as the timer reads them

Each corner's timing model and parasitics are written in an OpenROAD session
of their own. With several corners loaded, the fast model would take the
slow corner's clock-to-output and hide hold misses at the top. The models
are written from a copy of mode ``func`` whose ``BUFx2_ASAP7_75t_L`` driving
cells leave out ``clk`` and ``tmr_clk``, because the model would otherwise
count the clock driver's delay into every arc. Your own clock driver
therefore applies at the top. The constraints' 5% derates are applied.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Corner
     - Conditions
     - Libraries
   * - SS
     - 0.63 V, 100 C
     - LVT, RVT and SLVT cells at SS
   * - TT
     - 0.70 V, 25 C
     - LVT, RVT and SLVT cells at TT
   * - FF
     - 0.77 V, 0 C
     - LVT, RVT and SLVT cells at FF

The SRAM has only a typical view, which serves at every corner. ASAP7 has
one set of extraction rules, so the three SPEF files are the same. The SS
file equals, apart from its date, the parasitics that sign-off extracted in
run ``signoff-full``.

The folder also holds, for each corner, the copy of mode ``func`` from which
the model was written (``allium_rxd_func_model_ss.sdc`` and so on). The
constraint files are written by OpenSTA and carry no comments. Every
exception has its reason in ``constraints/allium_rxd_common.sdc`` and the
mode's own file there.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 25 20 40

   * - Clock
     - Pin
     - Period
     - Use
   * - ``clk``
     - South edge, x = 3.036 um, M5
     - 1.0 ns
     - Every core register and the 16 SRAM macros
   * - ``tmr_clk``
     - North edge, x = 4.284 um, M5
     - 6.4 ns
     - The link-timer prescaler only, asynchronous to ``clk``
   * - Both
     -
     - 10 ns
     - Scan shift, mode ``shift``

Sign-off times every input, the clocks included, driven by a
``BUFx2_ASAP7_75t_L``. The clock slew at the register clock pins must stay
within 60 ps at TT, so drive the clock ports at least as strongly. Setup
uncertainty is 30 ps and hold uncertainty 10 ps on both clocks.

The only crossing inside the block is the timer tick, which passes a
two-flop synchronizer, so the two clocks can be asynchronous at the top.
Keep ``tmr_clk`` running at 156.25 MHz while the link carries traffic.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum low
     - Behaviour
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Asserted asynchronously. The core is reset at the third or fourth
       rising edge of ``clk`` after the fall and leaves reset at the fourth or
       fifth after the rise
   * - ``tmr_rst_n``
     - 4 ``tmr_clk`` cycles
     - Asserted asynchronously. It restarts the tick only, and nothing
       changes at the ports

Both resets pass synchronizers of their own, so you can drive them from any
source and release them in either order. Their paths from the pin are
bounded to 1.0 ns without clock latency, and they have no hold check. With
``scan_mode`` at 1 the synchronizers are bypassed and each reset follows its
pin. What the ports show around a reset is given in the interface document,
section "Reset".

Port timing
-----------

Every output comes from a register next to its pin, and every input goes
into one, except ``segP_ready``, which drives only logic beside its pins, and
the static ``scan_en`` and ``scan_mode``. The budgets below are the time
left outside the block, and they count from the mean clock arrival over the
block's registers (the macros left out). You meet them when the far
register's clock arrives at that mean and its path, wires included, fits the
budget. Outputs are loaded with 4 fF in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 25 15 20

   * - Ports
     - Budget outside, max
     - Min
     - Edge
   * - ``laneN_*``
     - 400 ps input delay
     - 0
     - West
   * - ``segP_ready``
     - 550 ps input delay
     - 0
     - East
   * - ``segP_valid``, ``segP_data``, ``segP_tag``
     - 550 ps output delay
     - 0
     - East
   * - ``sb_*``
     - 450 ps output delay
     - 0
     - North
   * - ``scan_*`` in mode ``func``
     - 500 ps
     - 0
     - South
   * - Every port in mode ``shift``
     - 4.0 ns
     - 0
     -

A minimum of 0 means that an input must not change before the mean clock
arrival, and that an output can change as early as that point, so the far
register's hold must be met by the path outside. The scan ports of
chain 15 count from ``tmr_clk`` and all others from ``clk``.

In the constraint files the mean is a register, given as the delay's
``-reference_pin``. It is the register whose clock arrives nearest the mean,
chosen on the parasitics of the corner that is loaded. The hand-off files
name the registers chosen at SS: in mode ``func`` for ``clk``,
``g_group[1].u_bank_group.g_tag[39].row_q[10]`` in the base's views of
``route-rb13``, and ``u_timer.prescale_q[0]`` for ``tmr_clk``. In run
``views-first`` (commit 78076dc), TT and FF chose other
registers (``u_write_xbar.segment_a[417]`` and
``g_group[6].u_bank_group.g_tag[20].row_q[12]``), and sign-off chooses its
own at each corner. In the timing models every arc counts from the ``clk``
pin itself, with the block's insertion delay inside.

The port registers must be clocked within 50 ps of the mean at every corner
(5% of the period). On the extraction of run ``route-rb13`` the worst of
them lies 41.2 ps from the mean at SS (``u_deskew.lane_data_q[490]``) and
35.2 ps at FF (a scratch session on the flow's extraction, without the
derates; ``runs/route_rb13.rst``). In ``route-rb12``, before the clock trim,
15 port registers near the clock root lay 56.8 ps from the mean at SS.
Sign-off's clocks check passes on ``route-rb13``: port skew 36.6 ps at SS,
31.7 at TT and 37.6 at FF.

Insertion delay and skew
------------------------

The neighbouring tiles are balanced against this block's clock, so its
insertion delay must be at most 350 ps and its skew within 80 ps, over every
register and macro clock pin at each corner. The tree of ``route-rb13``
meets the insertion limit (latest pin 343.1 ps at SS) but not the skew
limit on the extracted layout: about 96 to 101 ps over every register and
macro clock pin, from the macros of group 0 to those of group 7, and 85.0 ps
at SS and 79.3 ps at FF over the registers alone (``signoff/pending``).

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 18 12

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Run
   * - ``clk`` arrival, earliest, mean and latest
     - 246.9, 296.5, 343.1
     - 192.0, 230.6, 290.2
     - 160.4, 195.7, 261.9
     - ``route-rb13``
   * - ``clk`` skew
     - 96.3
     - 98.2
     - 101.4
     - ``route-rb13``
   * - ``clk`` earliest early to latest late arrival
     - 130.3
     - 125.5
     - 123.6
     - ``route-rb13``
   * - ``clk`` tree path in the timing model, min to max, rising
     - 214.1 to 314.6
     - 166.3 to 267.9
     - 140.4 to 243.3
     - ``route-rb13``
   * - ``tmr_clk`` arrival, earliest to latest
     - 56.0 to 56.3
     - 41.5 to 41.8
     - 33.3 to 33.5
     - ``route-rb13``

The arrivals are from ``make clock-report`` on the final database with the
SPEF of ``make views``, each corner and mode in an OpenROAD session of its
own, over the 19,907 ``clk`` pins (16 of them on macros). They are late
arrivals with the constraints' 5% derate, and the modes ``func`` and
``shift`` read the same. The latest pin is the clock of
``g_group[7].u_bank_group.u_sram_lo.u_macro`` at every corner; the earliest
is ``g_group[0].u_bank_group.u_sram_lo.u_macro``'s at SS and
``u_deskew.g_fifo[2].g_entry[0].entry_data_q[103]`` at TT and FF. The
tree-path row is read from the models' ``min_clock_tree_path`` and
``max_clock_tree_path`` on the ``clk`` pin of ``make views``, each corner in
a session of its own. Balance the tile against the models of the revision
that you integrate.

Supplies and IR drop
--------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V (SS), 0.70 V
(TT) or 0.77 V (FF). Its supply pins are straps of the top mesh, which the
table below gives for each rail and layer. The edges are the left edges of
vertical straps and the bottom edges of horizontal ones, and the span is the
stretch that the straps cover along their length, measured from the die's
southwest corner. The table is written from the database by
``make supply-table``, and ``make check-supply-table`` fails when it differs
from the database. The grid is built at the floorplan stage, and no later
stage changes it.

.. supply table begin

.. Written by flow/supply_table.tcl (make supply-table) from the layout database.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 10 10 20 22 12

   * - Rail
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Edges (um)
     - Span (um)
     - Pins
   * - ``VDD``
     - M9
     - 16
     - 1.600
     - 14.400
     - x = 12.560 to 228.560
     - y = 2.151 to 346.689
     - Yes
   * - ``VDD``
     - M8
     - 24
     - 1.600
     - 14.400
     - y = 12.560 to 343.760
     - x = 9.384 to 230.160
     - No
   * - ``VSS``
     - M9
     - 16
     - 1.600
     - 14.400
     - x = 5.360 to 221.360
     - y = 2.151 to 346.689
     - Yes
   * - ``VSS``
     - M8
     - 24
     - 1.600
     - 14.400
     - y = 5.360 to 336.560
     - x = 5.360 to 223.626
     - No

The ``VSS`` straps on M8 end at x = 223.190 or 223.626 um.

.. supply table end

Sign-off measures the block's static drop with ideal supplies at every M9
strap of each rail, so you must feed every strap. The limit of 3% per rail
(21 mV at 0.70 V) belongs to the block alone. The drop of your grid down to
the straps comes on top, and your budget is what the chip allows at the cells
less this 3%.

In run ``route-rb13`` the block drew 182.8 mW at TT in the workload run and
dropped 2.28% (15.9 mV) at its worst rail, against the 3%. The power is an estimate, because the SRAM's power is counted at the
3 mW per macro that the specification gives.

Routing layers, pins and keep-outs
----------------------------------

Inside the block, signals route on M2 to M7. The clock nets above the
leaves route on M6 and M7, and the leaves, from a clock gate or leaf buffer
to its flip-flops, on the signal layers.
The grid takes M1 and M2 rails along the rows, M5 straps (pairs every
9.318 um over the cell rows and every 10.8 um over the macros), via stacks
through M6 and M7, and a mesh of 1.6 um straps every 14.4 um on M8 and M9. The abstract therefore obstructs M1 to M9 over the whole outline,
and the top can route nothing across the block.

Signal pins lie on the die edge and reach 0.4 um into the outline. They
alternate between M4 and M6 on the west and east edges, and between M5 and
M7 on the north and south edges, each on a routing track. Reach them from
outside the outline on their own layer. The pins occupy these stretches of
the edges.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Edge
     - Ports
     - Stretch (um)
   * - West
     - ``lane0_*`` to ``lane3_*``
     - y = 6.224 to 154.140
   * - East
     - ``seg0_*`` and ``seg1_*``
     - y = 4.236 to 154.128
   * - North
     - ``tmr_clk``, ``tmr_rst_n``, ``sb_*``
     - x = 4.284 to 26.832
   * - South
     - ``clk``, ``rst_n``, ``scan_*``
     - x = 3.036 to 39.516

The block's own cells stay 2.16 um inside the outline. A neighbour may abut
the outline wherever there are no pins, and where there are, you must leave
room for the wires that reach them.

Scan
----

The block has full scan in 16 chains. Chains 0 to 14 hold the core and
chain 15 the timer domain, so that no chain mixes clocks. The four flip-flops
of the two reset synchronizers' asynchronous stages are on no chain. The
scan flip-flop ``SDFHx1`` has only an inverted output, so some chains
invert.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - Chains
     - Clock
     - Flip-flops
     - Output
   * - 0
     - ``clk``
     - 1,325
     - Inverted
   * - 1 to 14
     - ``clk``
     - 1,326 each
     - Not inverted
   * - 15
     - ``tmr_clk``
     - 11
     - Inverted

The lengths and inversions are from the script of ``make scan-sim`` on the
final database of ``route-rb13``, which shifted a pattern through every
chain. A layout
stitches its chains anew, so these figures hold for that layout only.
Revision B's ECO adds ten flip-flops to the chains, each next to a
neighbour, and its chains are read by ``make scan-sim`` on its own final
database, which has not been built on this base yet.

The modes are these.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1.0 ns, ``tmr_clk`` at 6.4 ns
   * - ``shift``
     - 1
     - 1
     - Both at 10 ns

``scan_en`` and ``scan_mode`` are static and must hold their mode's value.
``scan_en`` drives the scan enable of every flip-flop and the test enable of
every clock gate. Sign-off times only these two modes, so capture with
``scan_mode`` at 1 and ``scan_en`` at 0 is not timed.

Estimates from the SRAM model
-----------------------------

The kit's ``fakeram7_64x256`` has a typical timing view only and no layout.
Sign-off and the views use the typical view at every corner, under a derate
of 10% in place of 5%. The following therefore rest on it and are estimates:

- every path into or out of a macro, among them the worst setup path of run
  ``route-rb8`` (-59.4 ps, from a group's low macro's read data to the read
  crossbar; in ``route-rb9`` and ``route-rb10`` the worst path starts at a register) and the
  50 ps hold at the macro inputs,
- the block's slack, and every timing model arc inside the block that passes
  a macro,
- the power and IR-drop figures, which count 3 mW per macro,
- the GDS, whose 16 macro cells are empty and must be filled with the
  SRAM's layout at the top.

The port registers sit next to the pins, so no port arc of the timing
models passes through a macro.

Revisions
---------

Both revisions ship. Revision B drops a duplicate flit without a replay
request, acks it at once with ``E-1``, and counts it in the 8-bit
DUPLICATES register (0x0C). The base revision treats such a flit as out of
order, and its DUPLICATES register reads 0. The interface document gives
both behaviours.

Revision B is an ECO on the routed base database. Its outline, pins, pin
order, macros, clock tree and supply pins are those of the base revision, and
it is timed with the same constraint files. The ECO adds cells for the
change and may move at most 1% of the placed instances.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Base revision
     - Revision B
   * - Final database
     - ``build/flow/final/allium_rxd.odb``
     - ``build/revb/final/allium_rxd.odb``
   * - Views
     - ``build/flow/views`` (``make views``)
     - ``build/revb/views`` (``make revb-views``)
   * - Sign-off configuration
     - ``signoff/allium_rxd.toml``
     - ``signoff/allium_rxd_revb.toml``
   * - Signed off
     - Not yet (run ``route-rb13``, RTL of 5fce652; ``route-rb14`` of the
       current RTL in progress)
     - Not yet (no layout on ``route-rb13`` or ``route-rb14``)
   * - Views written
     - Run ``route-rb13`` (``runs/route_rb13.rst``), not of the current RTL
     - None of the current RTL
   * - ``clk`` tree path in the timing model, min to max, rising
     - 214.1 to 314.6 ps at SS, 166.3 to 267.9 at TT, 140.4 to 243.3 at FF
     - The base's tree
   * - Scan chains
     - 1,325 or 1,326 flip-flops (chains 0 to 14)
     - Ten flip-flops more

The two revisions use the same cell name (``allium_rxd``) and the same file
and library names, so keep each revision's views in their own folder. Use
the netlist, models and parasitics of one revision together, and never mix
them with the other's.
