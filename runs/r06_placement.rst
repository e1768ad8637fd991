r06: placement of the two-lane RTL with the flow fixes
=======================================================

The RTL as of commit cb62c17 (two lanes a station by default, the dispatch
decision registered) was taken through ``make place``. The placement
script now frees the test pins for repair, and repair starts at
``sg13g2_buf_2``.

Floorplan and placement
-----------------------

.. code-block:: text

   size 98731            (logic cells 98,715 and 16 SRAMs)
   cell_area_um2 1553968
   core_width_um 2024.64
   core_height_um 3413.34
   channel_height_um 1254.96
   utilization_grown 0.519
   [INFO RSZ-0038] Inserted 14173 buffers in 2119 nets.
   [INFO RSZ-0027] Inserted 220 sg13g2_buf_2 input buffers.
   [INFO RSZ-0028] Inserted 229 sg13g2_buf_2 output buffers.
   Design area 3481744 um^2 50% utilization.

Global placement ended at an overflow of 0.099, and legalization moved
cells by 3.3 um on average and 216 um at most. The stage took 13 minutes
on 4 threads. The density map (``build/place/density.txt``, 100 um bins)
shows 35 to 55% in both channels with a peak of 63%, under 20% in the
spine gaps, and little near the west and east edges, where the placer's
target density of 0.60 leaves room.

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - WNS in r02 (ns)
   * - func
     - -7.052
     - -20,028.3
     - -0.489
     - -26.689
   * - shift
     - met
     - 0
     - -0.489
     - met
   * - bist
     - -7.052
     - -19,966.1
     - 0.455
     - -26.689

No mode has an unconstrained endpoint or a constraint that matches
nothing, and the layout checks pass. The recovery miss of the core reset
(-1.6 ns in r02) is now met with 2.3 ns to spare, and the scan enable is
buffered.

The 8,191 failing endpoints lie mostly in these units (worst slack in ns):

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst
     - Worst path
   * - road_gen
     - 1,098
     - -7.05
     - FIFO read pointer, 16-entry read multiplexer, bend times centre gain
   * - road_lane
     - 4,745
     - -6.72
     - ``g_lane[7].count_q`` to ``g_lane[6].count_q``, 9.8 ns of logic
   * - link clock gates
     - 4
     - -5.93
     - ``cand_data[37]`` input, 4.5 ns outside, 8.6 ns of logic to the gate enable
   * - link_writer
     - 1,427
     - -5.83
     - ``newest_q`` to ``overflow_q``, 11.4 ns of logic in 30 cells
   * - read_sched
     - 598
     - -5.74
     - ``step_q`` to ``shared_q``, 9.4 ns of logic
   * - seg_merge
     - 173
     - -5.57
     - lane ``count_q`` to ``seg_merge.data_q``
   * - SRAM inputs
     - 36
     - -4.33
     - link writer to bank address

In every one of these paths the logic alone exceeds the 8.066 ns that the
period leaves after uncertainty, so the RTL must cut them. The fanout
buffers add 2 to 4.6 ns on top, which timing repair after the clock tree
can recover in part. The target of -0.42 ns in func and bist is missed.

Open
----

* The slew at the SRAMs' BIST address pins is 2.8 ns against their limit
  of 0.6 ns. These nets run from the BIST controller to all 16 SRAMs, and
  repair_design left them.
* Hold misses of 0.49 ns at the bank ``A_DIN`` pins, which the early SRAM
  clocks of the clock tree are to cover.
* Not run: clock tree, routing, fast corner.
