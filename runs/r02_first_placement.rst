r02: first placement at full size
==================================

The netlist of r01 (3 lanes a station, 128,549 cells) was taken through
``make place``. Timing is at the slow corner with the platform's wire RC,
ideal clocks, 5% OCV and 0.25 ns setup uncertainty.

Floorplan
---------

The floorplan script derived the core from the cell area after the ABC
buffers were removed (1,966,220 um2), grown by 30% for scan, the clock tree
and repair, and the 16 SRAMs (1,567,676 um2), at 52% utilization::

   core_width_um 2024.64
   core_height_um 3919.86
   channel_height_um 1508.22
   utilization_now 0.445
   utilization_grown 0.520

The width follows the macro rows and the 180 um spine gap, so the larger
cell area makes the core taller, not wider. Each channel is 1,508 um high
against about 630 um in the first estimate of 2,100 by 2,200 um. The
macros, pins and grid came out as planned, and the layout checks passed
(16 macros, every supply pin on its net, both grids connected).

Placement
---------

.. code-block:: text

   [INFO GPL-1001] Global placement finished at iteration 474
   [INFO RSZ-0038] Inserted 15655 buffers in 3493 nets.
   [INFO RSZ-0027] Inserted 213 sg13g2_buf_1 input buffers.
   [INFO RSZ-0028] Inserted 229 sg13g2_buf_1 output buffers.
   Design area 3924164 um^2 49% utilization.

The final overflow was 0.099, the mean displacement in legalization 3.2 um
and the largest 226 um.

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
   * - func
     - -26.689
     - -147,707.5
     - -0.481
   * - shift
     - met
     - 0
     - -0.481
   * - bist
     - -26.689
     - -147,567.0
     - 0.456

The worst path runs from ``u_read_sched.step_q[1]`` to
``u_read_sched.g_queue[3].entry_q[1][33]`` through about 100 cells and
arrives at 34.4 ns. About 20 ns of it is logic in the read scheduler
(chains of 20 or more NAND2 gates, which look like wide compares and
carry chains in one cycle), so the RTL must pipeline this path. The other
14 ns are trees of ``sg13g2_buf_1`` that repair_design built for fanout,
up to nine deep. The same trees give the core reset a recovery miss of
1.6 ns from ``u_core_reset_sync.stage3_q`` to 17,800 reset pins.

Two flow faults showed in the electrical checks. The func SDC holds
``scan_en`` at 0, so repair_design left the scan enable net with its
17,812 loads unbuffered (722 ns of slew at the SCE pins). The hold misses
are at SRAM inputs (``A_DIN`` needs 0.81 ns at the slow corner), which the
early SRAM clocks of the clock tree stage are planned to cover.

Fixes
-----

* The placement script now removes the case analysis on ``test_mode``,
  ``scan_en`` and ``bist_mode`` after reading the SDC, so that repair sees
  the scan enable, the reset bypass and the BIST paths. Each mode's report
  still reads its own SDC.
* The scheduler path, the size (r01) and the reset tree's depth are
  reported to the RTL owner.

Not checked: routing, clock tree, hold repair and the fast corner.
