r08 and r09: ABC's own mapping, and setup repair at placement
=============================================================

r08 synthesized the RTL of commit 4c7303b (two lanes a station, 28 clock
gates) with ABC's own delay-driven mapping (``abc -D 8316``) in place of the
flow scripts' area script, which buffers and upsizes inside ABC. r09 took
that netlist through global placement and a new setup-repair stage.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Mapping
     - Logic cells
     - Buffers
     - Flip-flops
   * - area script (r06, commit cb62c17)
     - 98,715
     - 113,148
     - 14,800
   * - ABC's own, delay target 8.316 ns (r08)
     - 77,780
     - 4,859
     - 14,892

The logic count (without buffers and ties) is what the specification's size
limit reads, and the area script put it over the ceiling of 96,000. The
floorplan script removes ABC's buffers either way, so placement starts from
about the same cell area (1,531,444 um2 against 1,553,968).

Placement and repair
--------------------

.. code-block:: text

   [INFO GPL-1001] Global placement finished at iteration 464
   [INFO RSZ-0038] Inserted 12880 buffers in 2286 nets.
   Design area 3458594 um^2 50% utilization.
       0* | ... |   -8.617 |    -1840.0 |   -15119.1 |   6304 | u_road_gen.s1_bend_centre_q[63]
    final | ... |   -3.966 |     -678.3 |    -2380.5 |   3281 | u_road_gen.s1_bend_centre_q[63]
   [WARNING RSZ-0062] Unable to repair all setup violations.

The first placement of this netlist with the test pins free reported 22,811
violating endpoints, most of them the scan enable and reset bypass reaching
every flip-flop, which the functional mode holds constant. Setup repair now
runs with the functional case analysis, and its start fell to 6,304
endpoints. Five passes took about 20 minutes and left WNS at -3.93 ns in
func and bist; shift is met with 10.6 ns to spare.

The worst path classes after global placement, with their slack (ns):

.. list-table::
   :header-rows: 1

   * - Slack
     - Path
     - Cause
   * - -8.62
     - road_gen FIFO read pointer to the first multiply stage
     - a 16-entry read multiplexer whose select fans out to hundreds of inputs, then an 8 x 8 multiply
   * - -5.91
     - ``cand_valid`` and ``cand_data`` to the link writers' ready and clock-gate enables
     - 4.5 ns input delay, then the extension difference, carried up to 3 mm to the west ends of both channels
   * - -5.86
     - link writer crossing count to its overflow counter
     - a read of the 64-entry fill table in the write path
   * - -4.64
     - duplicate test, first stage
     - span overlap and size product in one cycle
   * - -4.18
     - crossbar to lane FIFO write
     - residual second half and the pass decision in front of the FIFO write

All five are RTL structure, not settings, so the fixes went to the RTL (a
registered candidate FIFO head, a sampled candidate port, the open
crossing's fill counts in registers, a rebalanced duplicate test and a
registered pass decision) before the next run. The check of the placed
design against the floorplan targets failed once here: 17 logic cells had
been legalized into the spine blockages, which global placement saw as hard
and repair as soft. The blockages now stay hard through placement and turn
soft at the clock tree stage.
