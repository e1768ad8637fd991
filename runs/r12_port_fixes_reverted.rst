r12: input-port fixes, placed and taken back
============================================

r11 showed, before setup repair, the stream ready inputs, the link valid
inputs, the road generator's width sum and the calibration bubble as the
worst paths. Commits a9b02be to b0ee72e put the stream merge's output behind
a skid register, formed the link writer's ready ahead of ``linkS_valid``
(and opened its clock whenever its link is ready), moved the width sum into
the road generator's second stage, and registered the calibration bubble as a
one-hot. The bench passed with every one of them (45 cycles per candidate,
first hit 14), and r12 placed the result.

.. code-block:: text

   r11   0* | ... |   -3.216 |  -624.8 |  -2671.4 | 3440 | g_station[0].u_seg_merge.data_q
   r11 final| ... |   -0.113 |  -177.9 |     -0.1 |    1 | u_read_sched.act_dup_q
   r12   0* | ... |   -2.703 |  -780.0 |  -4394.1 | 4750 | g_lane[3].u_road_lane.g_walk[0]...
   r12 final| ... |   -0.807 |  -198.9 |    -42.9 |  326 | g_station[0].u_seg_merge.data_q

.. list-table::
   :header-rows: 1

   * - Run
     - Logic cells
     - func WNS before repair
     - func WNS (ns)
     - func TNS (ns)
     - shift slack (ns)
   * - r11 (afd4b76)
     - 81,511
     - -3.216
     - -0.100
     - -0.100
     - +10.70
   * - r12 (b0ee72e)
     - 83,868
     - -2.703
     - -0.801
     - -37.150
     - +11.54

The worst slack before repair improved, but the number of failing endpoints
grew from 3,440 to 4,750, and repair ended worse: the lane FIFO read pointer
(-0.80 ns), the road generator's new second-stage width sum (-0.60 to
-0.68 ns) and the link writer's word register (-0.51 ns). The port paths that
the commits removed had been repaired by sizing in r11 anyway. The link
writer change also left its clock running whenever its link is ready, a cost
against the idle ceiling. The RTL therefore went back to afd4b76, the design
that r11 placed at -0.100 ns; the stream skid register is worth another try
once the lane FIFO read is shortened.
