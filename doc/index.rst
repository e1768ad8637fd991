Marsica-HX
==========

Marsica-HX is the road-based drift-tube hit extractor of a muon sector
trigger chip, in IHP SG13G2 at 120.24 MHz. Its documents are:

- Marsica-HX specification: units and their sizes, read pipeline and
  latency, clocks and resets, floorplan, power grid, test and verification.
- Marsica-HX interface: ports, words, registers and ordering rules, from which
  the testbench and the reference model are written.
- Marsica-HX integration: hand-off views, pin budgets, clock, reset and power
  connection for the chip.
- Marsica-HX design review: the faults found in the plan and in later
  readings of the design, their fixes or open status, and the runs that
  cover them.
