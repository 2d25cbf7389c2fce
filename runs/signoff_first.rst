First sign-off run of the routed layout
=======================================

Run ``signoff-first``: ``signoff run signoff/allium_rxd.toml --record`` on
the layout of ``route-first`` (commit 4cecc40's flow: ``make final gds``),
both modes, SS and FF, started 10:13 and still running when this record was
written. The command's own lines so far::

    PASS  lock, size, structure, bench, design, coverage, equiv, crossings,
          mutants, gatesim (22 of 22), rtl, grid, placement, macros, power,
          corners
    FAIL  electrical   7 of 13 items passed: slew/func/SS 1517 pins over, worst
          write_bus_c1_1969_repeater/A 0.62 ns (at most 0.32); TT 206, FF 32
    FAIL  slack        39 of 42 items passed
            fail setup/func/SS: -0.089285 ns, g_group[3].u_bank_group.read_out_q$_SDFF_PP0_/QN
            to u_read_xbar.g_port[0].output_q[411]$_DFF_P_/D; 581 of 44624 endpoints miss
            fail hold/func/FF and hold/shift/FF: -0.007601 ns, g_group[1].u_bank_group.select_q$_DFFE_PP_/QN
            to u_sideband.sb_cfg_error$_SDFFE_PP0P_/SI; 48 endpoints miss
    N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
    FAIL  drc          3 of 7 items passed, 798 s
            fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at (66.08, 182.75) ...
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (64.04, 183.59) ...
            fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (62.39, 177.04)
            fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (64.04, 183.60)
            note: the deck ran on 168 of the die's 840 windows; --seed draws others
    FAIL  lvs          6 of 7 items passed, 1788 s
            fail shorts: 35 shorts: VDD to _035038_, _034842_ to _034917_ to
            g_group[4].u_bank_group.u_sram_lo.write_data[217], ... and 30 more

The timing reports that the run had written by 10:44 (its ``timing``
folder, worst slack over each report, in ns)::

    func  SS  setup -0.0893  hold  0.0094   max-slew violations at the write-bus repeaters
    func  FF  setup  0.1430  hold -0.0076
    shift SS  setup  0.1187  hold  0.0094

The worst slew is 620 ps against 320 ps at ``write_bus_c1_1969_repeater/A``.

Diagnosis
---------

- DRC and LVS: the markers and shorts are the detailed router's leftovers
  (368 violations, 53 of them shorts, ``runs/route_first.rst``), mostly in
  the channels of the macro field. They need an ECO pass of the router on
  the routed database.
- Setup at SS: the command reports -89.3 ps from
  ``g_group[3].u_bank_group.read_out_q`` to
  ``u_read_xbar.g_port[0].output_q[411]`` (the read chain of column 0), 581
  of 44,624 endpoints. Hold at FF: -7.6 ps on a shift link into
  ``u_sideband.sb_cfg_error``, 48 endpoints, in both modes.
- Slew: the write-bus repeaters below the field drive long rows of macro
  inputs.

Every failing check is listed in ``signoff/pending``. Checks that had not
printed a verdict when the session's time ran out (clocks, sdc,
constrained, exceptions, parasitics, IR, routing, goals, record) are not judged here, and no verdict line or
``runs/signoff.csv`` was written; the timing figures above are read from
the run's own reports, not from its verdict.
