r05: gain-based fanout repair stopped the placement
====================================================

To shorten the ``sg13g2_buf_1`` trees of r02, the placement was run on the
r04 netlist (3 lanes, commit f92a2f7) with ``repair_design -buffer_gain
4.0`` and with the test pins freed for repair. Global placement ended as
usual, and repair_design stopped after 23 minutes:

.. code-block:: text

   [INFO GPL-1014] Final placement area: 2732557.12 (+0.00%)
   [WARNING RSZ-0149] -buffer_gain is deprecated
   [ERROR EST-0104] inconsistent parasitics state
   Error: place.tcl, 30 EST-0104

The floorplan of this netlist was derived as before::

   cell_area_um2 1751761
   core_width_um 2024.64
   core_height_um 3655.26
   channel_height_um 1375.92
   utilization_grown 0.520

Diagnosis: the option is deprecated in this OpenROAD, and its path leaves
the parasitics in a state that the repair then rejects. Plain repair_design
in r02 took about four minutes on a similar netlist.

Fix: the option was dropped. Repair now starts at ``sg13g2_buf_2``
(``sg13g2_buf_1`` is a placement dont_use), so that the fanout trees have
stronger stages. r06 is that run. Nothing else was changed, so the free
test pins are carried into r06 as well.
