t30: root clock gates and the RTL timing fixes, judged after the tree
=====================================================================

Trial t30 ran ``make synth floorplan gplace place`` (10 threads) and
``make cts`` (12 threads) on the merged RTL and flow of this commit's parent
work: root gates with registered enables above every gated group, the link
writers' and bridge's finer gates, the road generator's first stage in sum
and carry rows, the merge units' skid registers, tie cells shared by
placement, antenna diodes before routing only at the SRAM address inputs,
and the tree stage's root table and latency balancing. It stopped after the
tree; nothing was routed and no power or sign-off check ran.

Size and placement
------------------

Synthesis gives 96,110 logic cells (size 96,126 with the SRAMs; r26:
94,558). The shared tie cells take the placed design from 16,661 tie-high
cells to 3,165 (8 pins a cell at most, the farthest pin 39.3 um away) and
272 tie-low pins to 104 cells. Placement timing reads -0.845 ns, -1.74 ns in
all, on the duplicate test's second stage (``u_read_sched.size_q`` to
``dup_found_q``), whose wires across the spine carry weak gates (an
``sg13g2_a221oi_1`` into 49 fF, 1.0 ns of slew).

The tree
--------

The tree stage made 542 gate copies and 2,996 leaf buffers. The 27 root
enable registers are clocked at 2.61 to 2.68 ns at the slow corner, about
1.7 ns before the registers they gate, whose group means lie between 4.12
and 4.45 ns::

  group                                        registers     min    mean     max
  u_cand_clock_gate.u_cell (core_clk)             154   4.005   4.228   4.437
  core_clk_balance_gate (core_clk)                 82   3.959   4.327   4.554
  enable registers (core_clk)                      27   2.608   2.641   2.678
  g_lane\[5\].u_root_gate                         821   3.952   4.314   4.693
  u_road_root_gate                               4530   4.135   4.387   4.577
  u_collar_root_gate                              660   4.053   4.367   4.582

The candidate port's registers, which launched r26's worst paths 0.9 ns
after the first-stage registers, now have a mean 0.16 ns before the road
generator's. The highest register clock-pin slew is 133 ps at the slow
corner.

.. list-table::
   :header-rows: 1

   * - After the tree, slow corner (the tree stage's own estimate)
     - r25 and r26 (one tree database)
     - t30
   * - worst setup slack
     - -0.590 ns
     - -0.784 ns
   * - worst hold slack
     - +0.036 ns
     - +0.041 ns
   * - road generator head to stage 1
     - among the worst (-0.437 ns routed in r26)
     - not among the failing paths

The per-mode reports of ``make cts`` read setup -0.727 ns in func (6.1 ns
in all) and -0.513 ns in bist at the slow corner, and hold +0.021 ns at the
fast corner.

The worst path now runs from ``link0_valid`` to the link writer's
``ready_q``, a register on the ungated clock that the tree reaches at
3.61 ns, about 0.7 ns before the mean arrival from which the port budgets
count, so the input loses that much. The ungated registers of the spread net
need the same balancing as the gated groups. Next come the duplicate test's
second stage (-0.513 ns) and the crossbar's late data into lane 6
(-0.30 ns).

Global route
------------

``flow/route.tcl`` with ``ROUTE_STOP=global`` (6 threads) on the tree
database placed 432 diodes at the SRAM address inputs before routing, and
global routing ended after 16 extra iterations with no overflow on any layer
(Metal2 51.3%, Metal3 37.6%, Metal4 34.0%, Metal5 9.3%, TopMetal1 8.0%),
12.70 m of wire in 8 min 7 s. The 16 overflows of its first pass, one track
each, lay in the spine near the root table (``hclk`` and ``core_clk`` spread
nets among them). The session was stopped in the antenna and timing repair
after global routing, about 30 minutes in, so its timing after global
routing was not read.

Not checked
-----------

Detailed routing, the ECO, the sign-off, the idle ratio and the
hot-spot analysis did not run on this design. ``make clock-power`` on the
tree database, with r26's idle and virus activity, stopped (FLW-0060: no
rate for ``u_cdc_bridge.u_core_clock_gate.u_cell_copy_12``), because r26's
netlist has none of the bridge's and link writers' new gates; the estimate
needs activity from a run of this design. The idle power was not
measured, so the aim of 12% is not yet shown.

Bench, coverage and mutants
---------------------------

``signoff run --only lock,design,bench,coverage,mutants`` on the merged RTL
passed: the bench 16 of 16 items (45 cycles per candidate, first hit 14 and
16 cycles), coverage 3 of 3, mutants 2 of 2 (27 of 30 caught over all
modules, 18 of 20 in control logic). Five mutants survived:

- 11, a clock gate's test enable stuck at 1 (the report places it at the
  SCE pin of ``g_bank[4].u_clock_gate``), which only costs power,
- 17, ``A_BIST_CLK`` of a calibration RAM inverted,
- 30, ``marker`` stuck at 1 in the fill table's clear (new with the row
  gates, whose enable makes the term redundant; not proven equivalent),
- 94, ``resend_pending`` in the register file,
- 99, ``cal_issued_q`` in the read scheduler not reset.

Survivor 30 is new; the others stood before. None has a better test yet.

Later findings not yet in a run
-------------------------------

- The tree scripts that t30 ran are an intermediate state. A later version
  (flow/clock_balance.tcl, clock_power.tcl, root_gates.tcl and cts.tcl,
  kept apart and not committed here) also splits each subtree into a
  northern and a southern part at the root, and gives a delay cell to any
  copy clocked 0.15 ns or more before its group. On a provisional netlist
  with the root gates, that version estimated idle clock power at 6.91 mW
  against 11.90 mW for r26's tree, from r26's activity. Projected onto r26's
  sign-off figures, the idle ratio would be about 18%. That estimate left
  out the link writers' and bridge's finer gates, which came after it. The
  same trial needed 940 hold buffers against r26's 153, mostly on scan-shift
  paths between groups.
- Shared tie cells and diodes only at the SRAM address inputs, tried on
  r26's tree database, gave 51.55% utilization at global route (r26:
  53.16%) and 550 diodes (r26: 4,023). Setup at global route read
  -2.056 ns against r26's -0.661 ns, on bridge t0_q paths to the
  calibration RAMs' A_MEN and on a one-drive NAND driving 0.139 pF. The
  cause is not found; one net crossing an SRAM row was routed 3.5 mm where
  r26 had 1.65 mm. The global-route antenna repair now allows congestion,
  because without it an incremental route ended congested (GRT-0115) and
  estimate_parasitics stopped (EST-0005).
