r03: the flow's checks on bad inputs
=====================================

``make ci-flow`` fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro and an unconnected supply. The first two
are found by ``flow/timing.tcl`` with ``STRICT=1``, the others by
``flow/check.tcl``. Each was run once on a damaged copy of the r02
databases or constraints, and once on the good ones.

.. list-table::
   :header-rows: 1

   * - Damage
     - Input
     - Result
   * - output delays of the seg ports deleted
     - func SDC, placed database
     - ``Warning: There are 196 unconstrained endpoints.``, FLW-0040
   * - ``set_load`` on ``seg9_data*``
     - func SDC, placed database
     - ``[WARNING STA-0366] port 'seg9_data*' not found.``, FLW-0040
   * - bank of row B turned to R0
     - floorplan database
     - ``FAIL g_bank\[2\].u_hit_bank.u_sram (R0) has its pins towards g_bank\[4\].u_hit_bank.u_sram``
   * - bank moved by 3 nm
     - floorplan database
     - ``FAIL g_bank\[2\].u_hit_bank.u_sram is off the manufacturing grid``
   * - bank moved east by 700 um
     - floorplan database
     - ``FAIL g_bank\[2\].u_cal_ram.u_sram overlaps g_bank\[2\].u_hit_bank.u_sram``
   * - bank moved west by 20 um
     - floorplan database
     - ``FAIL g_bank\[2\].u_hit_bank.u_sram lies outside the core``
   * - VSS! of a bank disconnected
     - floorplan database
     - ``FAIL g_bank\[2\].u_hit_bank.u_sram/VSS! is on no net``
   * - TopVia1 arrays of the VDD jogs deleted
     - floorplan database
     - ``[WARNING PSM-0038] Unconnected shape on net VDD ... layer: Metal5.``,
       ``FAIL power grid VDD: PSM-0069``

Every damaged input stopped the run with an error, and the good inputs
passed (``layout checks passed: 16 macros, supplies connected``, and no
finding in any mode).

The first version of the orientation check looked only 20 um beyond the pin
edge. A bank of row B turned to R0 faces row C across 17.8 um, so the check
passed it. The check now asks for half the minimum channel (60 um) of free
core beyond the pin edge, and catches it.

The supply check first walked every pin of every instance in Tcl and took
more than five minutes on the placed design. It now looks up each master's
supply pins once, which takes 16 seconds. ``check_power_grid`` with every
cell took another five minutes, so it now runs on the grid shapes alone
(``-floorplanning``). Cells reach the rails through legal placement, which
``check_placement`` covers in the placement stage.
