Pads on the tree's shared levels
================================

Run ``cts-pads``: tree-stage trials on the placed database of
``route-rb16`` (commit a052b2d), each a copy of ``flow/cts.tcl`` at 4
threads in a scratch folder. Every figure is the placement estimate with
the flow's M6 clock-wire setting, measured by ``flow/clock_report.tcl``
with ``CLOCK_PARASITICS=estimate`` (every register and macro clock pin, late
arrivals, mode ``func``). None of the trials went on to a global or detailed
route, so none of them shows the routed figures. The recommended change is
``runs/cts_pads.diff`` against ``flow/cts.tcl`` of a052b2d. It is not
applied, since it misses setup at the tree stage (below).

Cause
-----

On the unchanged stage (trial t0), the trunk ends 2 um from
``clock_half_0``, in the middle of that driver's own loads, so its four
branches (6,656 of the 19,908 registers) output at 168 to 170 ps against
186 to 212 ps for the other 16. The trim ladder then steps all 44 of that
half's leaf drivers down to BUFx4f, BUFx3 or BUFx2, and its target, the
arrival at the 80th percentile, rises in each of the eight rounds without
converging. Those weak drivers carry 381 of the 695 pins at 320 ps or later.
The latest pins are group 3's tag rows at the top of the west edge, whose
leaf drivers stand 40 to 55 um from their gates after the halfway pull, so
that the gates see 70 to 80 ps of slew. ``route-rb15``'s latest pin on the
extraction was a pin of that kind. The earliest pins are the macros of
groups 0 and 1, nearest the root and one level above the leaf drivers.

Trials
------

=====  ==========================================================  ================  ================  ======
Trial  Change                                                      SS (skew)         FF (skew)         Pads
=====  ==========================================================  ================  ================  ======
t0     none (tree only)                                            253.7 to 334.1    175.3 to 243.3    0
                                                                   (80.3)            (68.1)
t1     trunk reach 0.7                                             261.6 to 346.5    182.0 to 255.0    0
                                                                   (84.8)            (73.1)
t2     BUFx24 (SLVT) pads before early half and branch drivers     266.5 to 332.3    187.7 to 241.8    14
                                                                   (65.8)            (54.0)
t3     t2, pads also before early macro buffers                    272.0 to 332.3    188.1 to 241.8    19
                                                                   (60.3)            (53.6)
t4     t3, leaf drivers not pulled toward their branch             288.1 to 356.8    204.4 to 256.9    25
                                                                   (68.7)            (52.4)
t5     t3 with a guard on each subtree's latest leaf; clone        258.3 to 315.3    183.0 to 235.8    12
       gates, leaf buffers, leaf drivers and ladder in SLVT        (57.0)            (52.8)
t6     t5, pads before drivers left early on the ladder's last     268.5 to 315.3    184.0 to 235.8    17
       rung, legalized before each timing                          (46.8)            (51.8)
t7     t6 with the macro pads after the trim (whole stage)         273.2 to 315.3    184.0 to 235.8    18
                                                                   (42.1)            (51.8)
t8     t7 with the clone gates and leaf buffers back in LVT        272.6 to 329.3    192.1 to 240.6    19
       (whole stage)                                               (56.8)            (48.5)
=====  ==========================================================  ================  ================  ======

Trial t1 moved the trunk's end out of ``clock_half_0``'s loads, but its
single 195 um stage reached the next repeater at 112.7 ps of slew and every
sink moved later. Trial t4 left the leaf drivers at their gates, and the
branch nets became long stars (86 um and 117 ps of slew at one driver).
Both were dropped.

Whole stage, unchanged against t7, on ``cts.odb`` after the stage's repairs:

=========================================  ==================  ==================
Figure                                     t0                  t7
=========================================  ==================  ==================
Insertion at SS, TT, FF                    332.0, 272.7,       314.6, 260.2,
                                           241.4 ps            234.0 ps
Skew at SS, TT, FF                         78.6, 70.1, 66.8    41.9, 44.7, 50.9
                                           ps                  ps
Setup at SS                                -0.2 ps             -21.4 ps (TNS
                                                               -340.0 ps)
Hold at FF                                 +7.8 ps             +1.8 ps
Hold buffers (on the lane inputs)          10,644 (3,675)      9,399 (3,795)
New SLVT cells                             -                   2,443
=========================================  ==================  ==================

Open
----

* The setup miss of t7 is on port 0's output clock-gate enable
  (``seg0_ready`` to 31 clone ``ENA`` pins at 321 ps of slew), where an SLVT
  ICGx5 takes 83.0 ps of setup against 65.5 ps for the LVT gate. Trial t8
  shows that the SLVT gates cause it. Whether the global-route stage's
  design repair recovers it was not run, and neither was keeping only the
  output gates' clones in LVT.
* The extraction of ``route-rb15`` read its latest pin 37 ps later than the
  estimate of the unchanged stage here; with that margin t7's 314.6 ps
  would read about 352 ps. The cause of that margin (leaf nets on M2 and M3
  rather than the estimate's M6) was not checked.
* The port-register figure of this study (22.0 ps at SS for t7, 31.2 ps for
  t0) is its own approximation, not the sign-off port-skew check.
* Mode ``shift``, clock pin slew, the SLVT share and power were not read.
