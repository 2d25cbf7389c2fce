Allium-RXD documents
====================

Allium-RXD is the receive demultiplexer of one accelerator link port in the
switch's port tiles. It is specified in three documents.

- `Allium-RXD specification <spec.rst>`_ gives the design, its pipeline,
  rules, sizes, floorplan, power grid and clocking.
- `Allium-RXD interface <interface.rst>`_ gives the ports, formats, register
  map, credits, reset behaviour and the outcome wherever requests meet.
- `Allium-RXD design review <design_review.rst>`_ lists the faults found in
  the plan, their fixes and the runs that cover them.
