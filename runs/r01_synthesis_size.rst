r01: first synthesis of the RTL, size against LANES_PER_STATION
=================================================================

The RTL as of commit 078cf79 was synthesized by ``make synth`` with
``LANES`` set to 2, 3 (the default) and 4. The size is the logic cells
without buffers and ties, plus the 16 SRAMs.

.. list-table::
   :header-rows: 1

   * - LANES_PER_STATION
     - Lanes
     - Logic cells
     - Size
     - Flip-flops
     - Buffers from ABC
   * - 2
     - 8
     - 102,055
     - 102,071
     - 14,748
     - 117,648
   * - 3
     - 12
     - 128,533
     - 128,549
     - 17,812
     - 143,147
   * - 4
     - 16
     - 153,716
     - 153,732
     - 20,864
     - 170,890

Each step of four lanes adds about 25,600 cells, or 6,400 a lane against
the 1,500 of the architecture's estimate. The rest of the block is about
51,000 cells against about 16,000. Every setting is over the planned
32,000 instances, and the smallest is over the 64,000-cell ceiling of the
sign-off limits. The flip-flops alone (14,700 to 20,900, 49 um2 each) are
a large part of the planned budget.

The area script maps for delay and adds a buffer for almost every logic
cell. The floorplan removes these buffers before it sizes the core, and the
figures above leave them out.

Diagnosis: the size comes from the RTL, not from a flow setting. The
nearest setting to 32,000 instances is 2 lanes a station. The default of 3
was kept for the placement run r02, so that the floorplan and timing show
the planned configuration.

Not checked here: the RTL commits that followed (among them one that removes
36 dividers from the arbiters) change these figures, and r03 repeats the
study.
