r10 and r11: placement timing after the RTL fixes
=================================================

r10 placed commit fcfd97b, whose RTL took the five path classes of r09 out
of the critical list: a registered head on the candidate FIFO, the candidate
port sampled into registers beside the north pins, the open crossing's fill
counts in registers, a duplicate test that loads its next history pair a
cycle ahead, and the lane's pass window formed in the residual's first half.
r11 placed commit afd4b76, which adds the link writer's late test one cycle
ahead, its fill-table enables from a registered one-hot of the open row,
counters from registered event pulses, and the lane's predicted position
picked a cycle early. Both ran ``make place`` on 4 and 6 threads.

.. code-block:: text

   r10   0* | ... |   -4.091 |  -921.0 |  -5899.4 | 5408 | g_link[1].u_link_writer...
   r10 final| ... |   -0.877 |  -220.7 |   -143.6 |  629 | g_lane[5].u_road_lane.g_walk[0].cross_q[6]
   r11   0* | ... |   -3.216 |  -624.8 |  -2671.4 | 3440 | g_station[0].u_seg_merge.data_q
   r11 final| ... |   -0.113 |  -177.9 |     -0.1 |    1 | u_read_sched.act_dup_q
   Design area 3607729 um^2 51% utilization.
   r11 core_width_um 2024.64  core_height_um 3526.74  channel_height_um 1311.66

.. list-table::
   :header-rows: 1

   * - Run
     - Logic cells
     - func WNS (ns)
     - func TNS (ns)
     - shift slack (ns)
     - bist WNS (ns)
   * - r09
     - 77,780
     - -3.932
     - -2,347.8
     - met
     - -3.932
   * - r10
     - 80,087
     - -0.845
     - -131.7
     - +11.99
     - -0.845
   * - r11
     - 81,511
     - -0.100
     - -0.100
     - +10.70
     - -0.100

r10's remaining misses ran from one lane's busy flag through the dispatch
choice into the next lane's walk registers, through weak cells that setup
repair was still upsizing when its five passes ended, so r11 ran ten. r11
ends with one endpoint at -0.100 ns (the stale test, from a link's crossing
count into the registered dispatch verdict), inside the placement target of
-0.42 ns. Its worst paths before repair were the stream ready inputs, which
the next RTL commits (a9b02be to b0ee72e) put behind a skid register, with
the link writer's ready and clock enable, the width sum and the calibration
bubble; those commits have not yet been placed.

The hold figure at ideal clocks (-0.50 ns, SRAM data inputs at the slow
corner) is what the early SRAM clocks of the clock tree stage are planned to
cover, and was not repaired here. The check of the placed design against the
floorplan targets passes, with no cell in the spine blockages. The layout
picture ``marsica_hx_place.png`` is from r11.
