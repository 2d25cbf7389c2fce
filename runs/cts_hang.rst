Clock tree with sinks hung by timed rounds and scan stitched by clock gate
==========================================================================

Run ``cts-hang`` of commit bee80c6: ``make cts`` from synthesis, then
``make clock-report``, 8 threads.

Before
------

The clock-tree database of ``cts-stock`` (``runs/cts_stock.rst``) had
skew of 165 ps at SS and 21,945 hold buffers, and its global route did not
converge. A classification of those hold buffers by the pin that each
chain of them feeds, on that database, gave::

    SDFHx1/SI 12892    scan shift links
    BUFx2/A    2593    write-bus repeaters into the macros
    INVx1/A    1524
    SDFHx1/D   1469
    macro      1053    macro data inputs
    others     2414

and the arrivals at SS showed that the registers alone spread from 606 to
663 ps (1st to 99th percentile), while the macros arrived at 673 to 753 ps
and about 30 ungated registers in the macro channels at 700 to 725 ps, far
from any tree buffer.

Changes
-------

- ``flow/scan_stitch.tcl`` takes the flops of each of the 601 core clock
  nets together (clock gates in serpentine order of their flops' centre,
  each gate's flops in serpentine order) before cutting the order into 15
  balanced chains. A shift link between two flops of one gate sees only
  that gate's leaf skew.
- ``flow/cts.tcl`` hangs the macros, and the ungated registers more than
  20 ps from the registers' mean (grouped in 20 um bins), each group through
  its own BUFx12 on the input net of an ungated tree buffer within 200 um.
  The net is chosen by a predicted arrival (the tree buffer's own input
  arrival, the group's delay, 0.3 ps/um of wire) and corrected over six
  timed rounds; the moves disturb one another, so each group goes back to
  the net on which it came nearest the mean.
- ``prepare_timing`` stops setup repair from ``scan_en``: mode ``func``
  holds it low and mode ``shift`` times it at 10 ns, while at 1 ns its
  500 ps budget failed at every clock gate's test enable (-203 ps in a
  trial run without the change, 11,043 endpoints).

The stage's own lines::

    Clock tree: mean arrival 630.2 ps over 19889 registers
    Clock tree: 16 macros and 34 register groups to hang
    Clock tree: each group back on its best net, worst 25.0 ps from the mean before the tree settles
    cells: 112910 placed, 3610 tree buffers, 50 hang buffers, 13 from setup repair, 10614 hold buffers
    corner ss: setup WNS -71.8 ps, TNS -85.0 ps, hold WNS 13.4 ps, TNS 0.0 ps
    corner ff: setup WNS 107.2 ps, TNS 0.0 ps, hold WNS 7.3 ps, TNS 0.0 ps
    corner ff: worst macro-input hold slack 8.7 ps at g_group[1].u_bank_group.u_sram_lo.u_macro/wd_in[68]

``make clock-report``::

    clk ss: 19905 pins, insertion min 579.9 max 678.4 mean 617.2 ps, skew 98.5 ps
    clk ff: 19905 pins, insertion min 359.2 max 436.7 mean 384.4 ps, skew 77.5 ps
    FAIL clk ss: insertion 678.4 ps exceeds 350 ps
    FAIL clk ss: skew 98.5 ps exceeds 80 ps
    FAIL clk ff: insertion 436.7 ps exceeds 350 ps

The 16 macros arrive within -32.6 to +25.6 ps of the mean at SS. The late
end is one tag-store row of group 1 (678 ps), the early end the deskew
beat registers (580 ps).

After
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``cts-stock``
     - ``cts-hang``
   * - Hold buffers
     - 21,945
     - 10,614
   * - Hold WNS at FF after repair
     - -59.8 ps
     - 7.3 ps
   * - Setup WNS at SS after repair
     - -44.0 ps
     - -71.8 ps
   * - Insertion at SS, max and mean
     - 753, 634 ps
     - 678, 617 ps
   * - Skew at SS, FF
     - 165, 123 ps
     - 98.5, 77.5 ps

The remaining setup miss is the path from ``seg0_ready`` (550 ps budget
after the port registers' clock) to the enable of the read crossbar's output
clock gate, which the tree clocks at 385 ps, 245 ps before its 535
registers.
Insertion and skew at SS still miss the specification's limits; the
builder's tree reaches the root 194 ps after the port through three
repeaters and pads the gated and ungated branches with delay buffers. Both
are open (``signoff/pending``).

Noticed
-------

About 8,100 of the 10,614 hold buffers lie in the 20 um strip along the
west edge, on the lane inputs: ``lane0_data[113]`` carries eight BUFx2 in
a row. Its hold path at SS (read on this database after repair) starts from
the reference port register ``u_bank_alloc.g_row[16].group_q[0]`` at
566 ps (early, with 5% OCV) and ends at ``u_deskew.lane_data_q[113]``,
clocked at 732 ps (late): the lane registers' clock arrives about 100 ps
after the reference register's, and the derate on about 620 ps of
insertion adds about 60 ps more. A shorter tree, or lane registers clocked
at the reference register's time, would remove most of them.
