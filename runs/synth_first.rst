First synthesis
===============

The first flat synthesis of the whole RTL (Yosys with ``read_slang`` and ABC,
ASAP7 LVT at SS, ``DESKEW_DEPTH`` 2) gave 73,127 cells, 19,738 flip-flops
and 603 clock gates before buffering. The flow's synthesis stage on commit 820a3d5, with its
buffering, gave 84,013 cells and 36,934 um2, of which 24,279 um2 are the 16
macros' Liberty area::

    84013 3.69E+04 cells
     7670  559.143   BUFx2_ASAP7_75t_L
    Chip area for module '\allium_rxd': 36934.030580

Counted unit by unit, ``rxd_deskew`` took 7,315 cells at depth 1, 8,441 at
depth 2, 11,341 at depth 3 and 14,646 at depth 4, so no depth brings the
block near the planned 51,000 cells. Depth 1 comes nearest and was chosen.
Most of the difference from the plan comes from the tag store (64 x 13
flip-flops in each bank group, which the plan's estimate left out), the
allocator's row records and the output FIFOs. The specification now gives
the corrected size of about 75,000 logic cells before buffering.

Not run at this point: placement at depth 1, which came with commit 1b73284.
