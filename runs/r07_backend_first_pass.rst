r07: clock tree, routing and finishing on the r02 placed database
===================================================================

The back-end stages (``flow/cts.tcl``, ``flow/route.tcl``,
``flow/finish.tcl``, ``flow/views.tcl``) were run on a copy of the r02
placed database (159,655 instances, 17,746 flip-flops, 29 clock gates) with
four threads. That netlist misses setup by 26.9 ns, so timing closure was
not attempted. The aim was to run each stage through.

Clock tree
----------

The tree builder put the core_clk root buffer at (1090, 2083) um, 70 um
from the die centre in the spine gap, with a repeater every 300 um of the
trunk from the south pin. The old placement spreads each lane's 754
flip-flops over the whole channel (average sink wire 600 to 1,260 um), so
the mean register latency is 6.07 ns at the slow corner, far more than the
real database should give.

The SRAM clock pins were held off the tree and then driven by their own
buffers from a tap of the register tree. Three attempts were needed before
every SRAM came within the 0.15 ns tolerance:

.. list-table::
   :header-rows: 1

   * - Tap choice
     - SRAM clock ahead of the registers (slow corner)
     - Result
   * - estimated arrival at the target
     - 0.60 to 1.24 ns
     - ``[WARNING FLW-0051] g_bank\[5\].u_hit_bank.u_sram: SRAM clock arrives 0.496 ns later than planned``, 7 of 16 late
   * - aimed 0.3 ns early, up to six sg13g2_dlygate4sd1_1
     - 1.07 to 2.19 ns
     - five SRAMs still too early after six rounds
   * - aimed 0.3 ns early, delay cell sized to the shortfall
     - 1.050 to 1.245 ns
     - all 16 within tolerance

``report_clock_skew`` ran for more than ten minutes inside
``sta::Sta::reportClkSkew`` on the 18,000 sinks and was taken out of the
stage. ``report_clock_latency`` gives the spread instead.

Timing repair
-------------

Setup repair found 35,217 violating endpoints (WNS -26.923 ns) and had not
finished its first pass after four minutes. It was skipped in this run by a
development harness outside the repository, which leaves
``flow/cts.tcl`` unchanged. Hold repair then ran at both corners:

::

  [INFO RSZ-0046] Found 730 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 1013 hold buffers.
  worst slack min 0.004

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (r02)
     - After the tree and hold repair
   * - setup WNS, slow (ns)
     - -26.689
     - -26.814
   * - hold WNS, both corners (ns)
     - -0.481
     - 0.004
   * - cell and macro area (um2)
     - 3,924,164
     - 4,210,025
   * - stage time
     - 
     - 16 min 55 s

The func report of ``flow/backend_timing.tcl`` on that database (case
analysis held, 2 min 30 s) reads WNS -26.814 ns at the slow corner and
-6.480 ns at the fast one, and hold 0.035 ns slow and -0.005 ns fast. Its
slew check lists the SRAM enables, for example
``g_bank[4].u_cal_ram.u_sram/A_MEN 0.60 0.66 -0.06 (VIOLATED)``.

Routing and finishing
---------------------

Global routing left overflow after its first pass and went into its
congestion iterations at about 40 s each. It was stopped after five of
them to keep within the time for this run, so antenna repair, detailed
routing and the routed timing reports were not run on this database.

The finishing stage was run on the clock-tree database instead. It placed
336,561 fill cells, wrote the database, DEF and netlist, and streamed a
46.8 MB GDS of 348 cells in 41 s. The slow-corner views gave the LEF and
Liberty in 68 s. With no routing the extraction found nothing and
``write_spef`` only printed ``[INFO RCX-0134] Can't execute write_spef
command``, so ``flow/views.tcl`` now stops with
``[ERROR FLW-0070] no parasitics for build/backend_dev/views/marsica_hx_slow.spef``,
which was seen on that database.

Not checked
-----------

- The global-route overflow stop (FLW-0060) has not yet been seen to fail.
- Detailed routing, antenna repair, extraction, the SPEF and the typical and
  fast views wait for a routable database.
- The GDS has not been through DRC or LVS.
