Whole sign-off run of the routed layout
=======================================

Run ``signoff-full``: ``signoff run signoff/allium_rxd.toml --record`` on
the layout of ``route-first`` (the flow of commit 4cecc40: ``make final
gds`` on the detailed route with 368 router violations), both modes (func
and shift), SS, TT and FF, signoff 1.6d. It ran 13:56 to 15:25, 89 minutes;
``runs/signoff.csv`` holds its figures.

Verdict::

    SIGNOFF FAIL allium_rxd (not signed off): 21 passed; failed: routing,
    ir, clocks; open: drc, lvs, slack, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Routing, IR drop and clocks had no row in ``signoff/pending`` when the run
started, so the verdict is FAIL rather than OPEN; each now has one.

Checks
------

=========== ====== ==========================================================
Check       Result Figure
=========== ====== ==========================================================
lock        PASS   2 of 2
size        PASS   2 of 2
structure   PASS   6 of 6
bench       PASS   15 of 15
design      PASS   14 of 14
coverage    PASS   3 of 3
equiv       PASS   6 of 6, with scan_en = 0 and scan_mode = 0
mutants     PASS   2 of 2; survivors 24 (``u_reader.chosen[2]`` stuck at 1),
                   28 (a constant bit in ``u_bank_alloc.u_restart``), 102
                   (``u_flit_check.retry_count_q[8]`` stuck at 0)
rtl         PASS   6 of 6
crossings   PASS   4 of 4
placement   PASS   4 of 4
gatesim     PASS   22 of 22
grid        PASS   7 of 7
macros      PASS   7 of 7
power       PASS   4 of 4, 179.6 mW
parasitics  PASS   3 of 3
corners     PASS   11 of 11
exceptions  PASS   3 of 3
constrained PASS   19 of 19
sdc         PASS   23 of 23
goals       PASS   3 of 3
electrical  OPEN   slew up to 620 ps against 320 ps at SS at
                   ``write_bus_c1_1969_repeater/A``: 1,517 pins at SS, 206
                   at TT, 32 at FF, in both modes
slack       OPEN   setup -89.3 ps in func at SS (``g_group[3]`` read_out_q to
                   ``u_read_xbar.g_port[0].output_q[411]``, 581 of 44,624
                   endpoints, 14.94 ns in all); hold -7.6 ps at FF in func
                   and shift (into ``u_sideband.sb_cfg_error`` SI, 48
                   endpoints)
drc         OPEN   14 markers on the deck's 168 sampled windows of 840:
                   M4.S.2 10, M5.S.2 2, V4.S.1-2-3 1, V5.S.1-2-3 1, around
                   (62-66, 177-184) um
lvs         OPEN   35 shorts (VDD to ``_035038_`` and 34 more)
clocks      FAIL   port skew 71.3 ps against 50 ps at SS in func (24 of
                   2,211 port registers; 2 at TT and FF); clock slew 90.7
                   ps against 60 ps at TT at
                   ``u_deskew.g_fifo[0].g_entry[0].entry_marker_q`` (2 of
                   19,902 pins, func and shift)
ir          FAIL   8.6% on VDD (60 mV at (197.4, 166.6) um), 9.0% on VSS
                   (62.8 mV at (63.5, 161.5) um), against 3%
routing     FAIL   21 of 24 items: 51 shorts, 159 Lef58EolKeepOut and 47
                   end-of-line spacing on M2, 43 Lef58EolKeepOut on M4, 26
                   metal spacing, 12 cut spacing, 1 cut short
=========== ====== ==========================================================

Figures written to ``runs/signoff.csv``: setup slack -0.0893 ns, hold slack
-0.0076 ns, 91,590 timed endpoints, 8 exceptions over 2,122 endpoints,
power 179.6 mW, wire length 1.99 m, cell area 19,191 um2, core 79,179 um2,
die 81,679 um2, bench 1,562 segments per 1,000 cycles, ack latency 5 and
segment latency 11 cycles.

Diagnosis
---------

- Routing, DRC and LVS: one set of faults, the detailed route's leftovers.
  They cluster at (62-68, 177-187) um and (166-168, 178-187) um, the mouths
  of the channels where the write-bus stubs drop into groups 0 and 4 on M2
  to M5.
- IR drop: read from the command's VDD voltage file (1,273,201 M1
  terminals), the mean drop is 11.5 mV (1.6%) and does not vary with the
  distance to the nearest M5 strap (11.4 to 11.7 mV across the 10.8 um
  strap pitch), so the M1 and M2 rails are not the main cause. The worst
  drops, 40 to 60 mV, sit in 30 x 35 um bins between x = 30 and 90 um and
  x = 150 and 210 um, at y = 140 to 210 um, and the die's north and south
  ends stay under 17 mV. Where the current goes in those bins (the macro
  channels' logic, or straps that the macros' halos cut) is not analysed
  yet; a grid change is a floorplan change and a new layout.
- Clocks: the port registers of the tag rows in group 1 are clocked up to
  71 ps after the mean of the port registers; the clock tree still lacks its
  designed trunk (``runs/cts_hang.rst``). The clock slew miss is one
  deskew entry's leaf at TT.
- Slack and electrical: the sign-off timing equals the flow's own extraction
  of the routed database (``flow/route_eco.tcl`` reads -89.3 ps setup and
  1,517 slew violations on ``route.odb`` before its repair), so the flow's
  ECO stage repairs against the same figures.

Every failing check has a row in ``signoff/pending``.
