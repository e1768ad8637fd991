Marsica-HX integration
======================

Marsica-HX is delivered to the sector trigger chip as one flat hard block,
``marsica_hx``, with its 16 SRAMs inside. The chip places it with its
TopMetal2 grid over it, connects its ports at the edges given below and
drives its two clocks and resets. Port behaviour is specified in the
Marsica-HX interface, and the implementation in the Marsica-HX
specification.

The layout is not signed off. Every figure below names the run it comes
from. Run r31 is the latest ``make signoff`` and gave ``SIGNOFF OPEN`` with
setup at the slow corner open (-0.254 ns on 13 endpoints). The chip should
expect the timing views to change once a run closes setup. The outline and
the taps are fixed.

Hand-off views
--------------

``make views`` builds every view from the final database into
``build/views/``. None is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``marsica_hx.gds``
     - final layout with fill, copied from the finish
   * - netlist
     - ``marsica_hx.v``
     - final Verilog netlist, copied from the finish, with the scan chains
       stitched and the SRAMs as instances
   * - LEF
     - ``marsica_hx.lef``
     - outline, signal pins on their edges, supply pins at the taps,
       obstructions from Metal1 to TopMetal1
   * - Liberty
     - ``marsica_hx_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the ``func`` mode at ``slow_1p08V_125C``,
       ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - SPEF
     - ``marsica_hx_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the final layout, capacitance scaled by 1.12 at the
       slow corner and 0.88 at the fast one, as sign-off scales them
   * - SDC
     - ``marsica_hx_func.sdc``, ``_shift.sdc``, ``_bist.sdc``,
       ``_ports.sdc``
     - the constraints of each mode as signed off, with the port
       constraints that each mode's file reads

Each Liberty model is written in an OpenROAD session with that corner's
libraries alone, because with several corners loaded the fast model takes
the slow clock-to-output and hides hold at chip level.

The signed-off constraints drive every input from ``sg13g2_buf_4``, the
clock ports included. ``write_timing_model`` counts a clock port's driver
into every arc of the model, so the view sessions read a copy of the port
constraints in which only the data inputs are driven. The signed-off files
are not changed. On r26's final database this moved every arc on a rising
``core_clk`` by 70 ps and every arc on a rising ``hclk`` by 86 ps in the
slow model: setup arcs grew by that much, and hold and clock-to-output arcs
shrank. The setup arc of ``link0_data[31]`` against a rising ``core_clk``
went from -1.488 to -1.418 ns, and its hold arc from 2.509 to 2.438 ns. At
the typical and fast corners the arcs moved by 40 to 48 ps and 22 to 27 ps.
The LEF and the SPEF did not change.

The SDC files source the sign-off command's SDC helper
(``/opt/signoff/sdc.tcl``), which measures the mean clock arrival on the
loaded layout. They serve to time the block alone. At chip level the block
is timed through its Liberty model.

Pins and timing budgets
-----------------------

Each port lies on the edge that faces its neighbour. The external delay below
is the part of the clock period that the chip may use outside the block. It
applies to inputs and outputs alike, ready signals included, and counts from
the mean clock arrival at the block's registers. Minimum delays are 0 ns. The
block's timing assumes that every input is driven by ``sg13g2_buf_4`` and
every output is loaded with 10 fF, so a longer wire at chip level needs its
own buffer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Clock
     - External delay
     - Left inside the block
   * - West
     - ``link0`` to ``link3``
     - 136
     - ``core_clk``
     - 3.3 ns
     - 4.77 ns
   * - North
     - ``cand_valid``, ``cand_data``, ``cand_ready``
     - 42
     - ``core_clk``
     - 4.5 ns
     - 3.57 ns
   * - East
     - ``seg0`` to ``seg3``
     - 200
     - ``core_clk``
     - 3.7 ns
     - 4.37 ns
   * - South
     - AHB-Lite
     - 90
     - ``hclk``
     - 10 ns
     - 9.75 ns
   * - South
     - ``test_mode``, ``scan_en``, ``bist_mode``, ``bist_start``,
       ``bist_done``, ``bist_fail``, ``core_rst_n``, ``scan_in[6:0]``,
       ``scan_out[6:0]``
     - 21
     - ``core_clk``
     - 4.158 ns
     - 3.908 ns
   * - South
     - ``hresetn``, ``scan_in[7]``, ``scan_out[7]``
     - 3
     - ``hclk``
     - 10 ns
     - 9.75 ns
   * - South
     - ``core_clk``, ``hclk``
     - 2
     - 
     - 
     - 

The time left inside the block is the period less the external delay and the
250 ps setup uncertainty. In the ``shift`` mode every port has half of the
40 ns period outside the block. ``core_rst_n``, ``hresetn`` and
``bist_start`` enter through synchronizers and have no hold check. Each is
bounded to one period of its clock, input delay included, to keep the reset
tree short.

The hit link receivers abut the west edge. The candidate source lies across
the die, so its 4.5 ns must include the chip's repeaters. In r26's LEF the
pins lie at these places (pin centres, from the die's lower left corner):

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
   * - ``link0``, ``link1``
     - west
     - y = 2,124.78 to 2,181.06 um
   * - ``link2``, ``link3``
     - west
     - y = 1,610.70 to 1,666.98 um
   * - ``seg0``, ``seg1``
     - east
     - y = 2,124.78 to 2,207.94 um
   * - ``seg2``, ``seg3``
     - east
     - y = 1,582.98 to 1,666.14 um
   * - candidate port
     - north
     - x = 1,006.56 to 1,096.80 um
   * - AHB-Lite, clocks, resets, test and BIST
     - south
     - x = 948.00 to 1,061.28 um

The die is 2,044.80 x 3,791.34 um. Signal pins are on Metal2 on the north and
south edges and on Metal3 on the west and east edges. The floorplan stage
places them within the channel height (west and east) or the spine width
(north and south), so they move only with the netlist or the pin settings.
The LEF of the delivered run is the reference.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Requirement
   * - ``core_clk``
     - 120.24 MHz (8.316 ns period)
     - enters at the south pin, three times the bunch-crossing clock
   * - ``hclk``
     - 50 MHz
     - asynchronous to ``core_clk``
   * - both, in scan shift
     - 25 MHz
     - driven by the tester with ``test_mode`` and ``scan_en`` high

The block's timing allows 250 ps of setup and 50 ps of hold uncertainty,
within which the chip's clock jitter must fit. The external delays count from
the block's mean clock arrival, so the chip's skew between its own registers
and that arrival is part of them.

The clock latencies below are from r31's sign-off report (its clocks check
and the figures ``clock_arrival_*``), the same in every mode. The mean
arrival is the mean over every register of that clock, midway between early
and late, from the clock port. The port skew is the largest distance of a
port register's clock arrival from that mean, on either side. Its limit is
0.5 ns for ``core_clk`` and 0.6 ns for ``hclk``.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` mean arrival
     - ``core_clk`` port skew
     - ``hclk`` mean arrival
     - ``hclk`` port skew
   * - ``slow_1p08V_125C``
     - 4.417 ns
     - 0.402 ns
     - 2.131 ns
     - 0.134 ns
   * - ``typ_1p20V_25C``
     - 2.803 ns
     - 0.308 ns
     - 1.342 ns
     - 0.082 ns
   * - ``fast_1p32V_m40C``
     - 1.893 ns
     - 0.248 ns
     - 0.897 ns
     - 0.053 ns

At every corner the ``core_clk`` port register farthest from the mean is
``g_link[2].u_link_writer.newest_q[0]``, late (4.820 ns at the slow
corner). The ``hclk`` one is ``u_ahb_regs.wdata_q[0]`` at the slow corner,
early (1.997 ns), and ``u_ahb_regs.u_config_root_gate.enable_q``, early, at
the other two. These arrivals
are taken with the clock ports driven by ``sg13g2_buf_4``, as the signed-off
constraints set them, so they include that driver (70 ps on ``core_clk`` and
86 ps on ``hclk`` at the slow corner, rising, measured on r26). The Liberty models give the
insertion delay of each clock from the port itself, without a driver, as
``min_clock_tree_path`` and ``max_clock_tree_path``. In the views that
``make views`` wrote from r31's final database:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` min / max, rising
     - ``hclk`` min / max, rising
   * - ``slow_1p08V_125C``
     - 2.745 / 5.009 ns
     - 1.893 / 2.126 ns
   * - ``typ_1p20V_25C``
     - 1.724 / 3.234 ns
     - 1.202 / 1.343 ns
   * - ``fast_1p32V_m40C``
     - 1.165 / 2.229 ns
     - 0.813 / 0.902 ns

Resets
------

``core_rst_n`` and ``hresetn`` are active low and may come from any source
that is asynchronous to the clocks. The block synchronizes both the assertion
and the release in each domain. The rules are:

- each clock must run while its reset is asserted,
- each reset must be held low for at least 8 cycles of its clock,
- a reset takes effect three cycles of its clock after it is asserted,
- after a core reset ``hclk`` must run with ``hresetn`` high until the
  configuration has been resent, at most 512 ``core_clk`` cycles after
  ``core_rst_n`` rises.

Each synchronizer is a chain of three flip-flops with no reset of its own.
The links and the candidate port stay closed until the configuration has
been resent after a core reset. The core may be released while ``hresetn``
is still low, and the ports then stay closed until ``hresetn`` rises and the
resend has finished. With ``test_mode`` high the synchronizers are bypassed
and the reset pins act directly, so the tester must hold both resets high
while it shifts. What each reset does alone is given in the Marsica-HX
interface, section Resets of one domain.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``. Its grid uses Metal1 to
TopMetal1, with TopMetal1 buses 24 um wide along the north and south edges,
and no TopMetal2 inside the block, so the chip's TopMetal2 grid may cross
it. The north edge has ``VDD`` outside and ``VSS`` inside, the south edge the
reverse.

The chip's grid must feed each rail at six taps, at one sixth, one half and
five sixths of the core's width on the north edge and on the south edge.
The taps are the supply pins of the LEF, 24 x 24 um on TopMetal1, centred
at:

.. list-table::
   :header-rows: 1

   * - Rail
     - x (um)
     - y, north (um)
     - y, south (um)
   * - ``VDD``
     - 347.52, 1,022.40, 1,697.28
     - 3,775.34
     - 46.00
   * - ``VSS``
     - 347.52, 1,022.40, 1,697.28
     - 3,745.34
     - 16.00

Drop budget
~~~~~~~~~~~

The block's limit is a static drop of 2% per rail at 1.25 times the virus
power, measured from the taps. Static drop is linear in current, so sign-off
checks 1.6% at the virus power (17.3 mV of 1.08 V). The block's analysis
takes the six taps of each rail as ideal sources at one voltage. The drop in
the chip's grid from its supply pads to the taps adds to the block's own,
so the block's 2% is its share of the chip's budget, not all of it. For a
chip budget of *B* per rail at the cells, the chip's grid must hold every
tap within *B* - 2% of the supply at 1.25 times the block's virus current.
The block's measured drop leaves margin within its share:

.. list-table::
   :header-rows: 1

   * - Rail
     - r31, virus power
     - at 1.25 times the virus power (scaled)
     - Limit at 1.25 times
   * - ``VDD``
     - 4.90 mV (0.454%)
     - 6.12 mV (0.567%)
     - 21.6 mV (2%)
   * - ``VSS``
     - 4.96 mV (0.459%)
     - 6.20 mV (0.574%)
     - 21.6 mV (2%)

The budget should be held against the limit rather than the measured figure,
since later ECOs may add straps or cells. At 120.86 mW (r31, virus) each rail
carries about 112 mA, and 140 mA at 1.25 times. How that current divides
between the six taps was not read from the analysis. An even split gives
about 23 mA a tap at 1.25 times (estimate). A chip grid that feeds the taps
at unequal voltages changes the split, which only a chip-level analysis
with the block's grid shows.

Power by mode
~~~~~~~~~~~~~

Power is sign-off's analysis at ``slow_1p08V_125C`` in the ``func`` mode,
with activity from the final-netlist simulation of each testbench run and
parasitics from the final layout. Glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Workload
     - Run
     - Total
     - Standard cells
     - SRAMs
     - Clock
     - Leakage
   * - virus (all links at full rate, every bank read each cycle)
     - r31 sign-off
     - 120.86 mW
     - 83.99 mW
     - 36.87 mW
     - 32.72 mW
     - 0.17 mW
   * - idle (clocks running, no hits or candidates)
     - r31, ``tests/idle_ratio``
     - 10.26 mW
     - 9.00 mW
     - 1.26 mW
     - 6.26 mW
     - 0.16 mW

In r31 idle standard-cell power is 10.71% of the virus run's against a
ceiling of 15%. No hot-spot fix was made (the virus run's drop shows
none), so there is one set of figures, before and after alike. The idle
run's drop, and the power in the ``shift`` and ``bist`` modes, were not
analyzed.

Scan and BIST
-------------

.. list-table::
   :header-rows: 1

   * - Function
     - Hookup
   * - scan shift
     - ``test_mode`` and ``scan_en`` high, both clocks at 25 MHz
   * - scan chains
     - ``scan_in[6:0]`` to ``scan_out[6:0]`` on ``core_clk``,
       ``scan_in[7]`` to ``scan_out[7]`` on ``hclk``
   * - memory BIST
     - ``bist_mode`` high for the whole test, a rising edge of ``bist_start``
       with ``core_rst_n`` high, then wait for ``bist_done``
   * - BIST result
     - ``bist_fail`` at the pin, and a fail flag for each RAM in ``BISTFAIL``

The chains of r31 hold 17,117 flip-flops:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0, 2, 4, 6
     - ``core_clk``
     - 2,355 each
   * - 1, 3, 5
     - ``core_clk``
     - 2,354 each
   * - 7
     - ``hclk``
     - 635

The order of each chain is written to ``scan_chains.txt`` beside the placed
database, and the scan shift simulation of r31 passed through all eight
chains of the final netlist. The chains are stitched by placement, so their
lengths and order change with each layout.

BIST runs at the functional ``core_clk`` frequency and holds the links and
the candidate port not ready. A run takes 10,254 ``core_clk`` cycles from
the ``bist_start`` edge to ``bist_done`` (Marsica-HX specification, section
Test), and the testbench fails a run outside 10,240 to 11,016 cycles. It
overwrites every SRAM, so software must rewrite the calibration RAMs before
functional traffic resumes. The BIST passed in r31's gate-level simulation of the final
netlist.

What sign-off did not check
---------------------------

These were left out of r31's sign-off or lie outside it. The chip's DRC on
its own GDS can cover the first two.

- The kit's extra DRC rules. The configuration sets
  ``[decks] extra_rules = false``, as a release of over 10,000 cells does,
  and the sign-off notes on every run that they were not run. In r17 they
  marked nothing.
- The kit's density rules. The configuration does not set
  ``[decks] density``, so density was not checked after fill.
- Inside the SRAMs. They are the kit's black boxes in DRC and LVS, checked
  at their pins, spacing and shorts only.
- The SRAMs at the fast corner's temperature. The kit has no fast view of
  the two SRAMs at -40 C, so the flow and sign-off time them with their
  ``fast_1p32V_m55C`` views in the ``fast_1p32V_m40C`` corner (sign-off's
  timing sessions read those files), with the standard cells at -40 C. The
  sign-off reports no note on it. Hold at the SRAM pins at -40 C is
  therefore not confirmed by a matching view.
- The hand-off views. Sign-off holds neither the Liberty models nor the LEF
  to the layout, and the models carry scalar constraints. The LEF carries no antenna values, so the chip's
  antenna check cannot see the block's gates on nets that cross its edge.
  The chip should put an antenna diode (``sg13g2_antennanp``) beside each
  of the block's inputs.
- Current density. The drop analysis is static, with ideal sources at the
  taps, and judges the drop alone.
- A full equivalence proof. Equivalence was compared with ``scan_en`` and
  ``test_mode`` at 0, and 17 of 54,425 compare points rest on 20,000 random
  cycles rather than a proof. The crossing check did not search the
  ``shift`` mode.
