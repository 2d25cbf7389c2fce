First placement
===============

The first placement of the full RTL (the flow's stages to repair at global
placement, commit 820a3d5 at ``DESKEW_DEPTH`` 2) reported::

    final |     103 |    1959 |      279 |      8 |   210 |    +0.1% | -444.401 |  -253210.0 | -2286965.2 |  22513 | g_group\[6\].u_bank_group.access_q$_SDFF_PP0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst endpoint is a bank group's read-access register. Its path ran from
the reader's rollback select through the 64-to-1 row-record lookup, the
blocked check and the arbitration to the read registers of the groups, 33
cells, so no repair of wires could close it.

The reader was restructured (commit 1b73284): it keeps a registered view of
each queue's next two segments, looks up every place the head can reach in
parallel and lets the issued reads pick last. The reader alone then reached
797 ps where it had taken 1,201 ps in the same placement of allocator and
reader with wire RC and repair. The restructured RTL matches the
architectural RTL at every port in every cycle of the bench (make trace).

Not recorded for this run: hold, global route and area.
