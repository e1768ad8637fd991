Marsica-HX specification
========================

Marsica-HX is the hit extractor of a muon sector trigger. For each
first-stage candidate it finds the drift-tube hits that lie inside the
candidate's road in each of the four stations of one sector, and sends them
to the segment finder. There is one extractor in each of the 64 sector chips.
The block is one flat level, ``marsica_hx``, in the IHP SG13G2 process with
16 SRAMs from the PDK. It runs at 120.24 MHz, three times the bunch-crossing
clock.

Port and register behaviour, with every ordering rule, is specified in the
Marsica-HX interface and is not repeated here.

Data flow
---------

Four chamber links, one per station, enter at the west edge. Each link writer
receives its link, counts crossings from the markers and writes each hit
through port A of one of its chamber's two banks, chosen by tube group. A bank
holds 16 hit slots for each of 32 crossings.

Candidates enter at the north edge into the candidate FIFO of the road
generator, which computes a centre, slope, width and crossing window for each
station in two stages. The read scheduler then drops stale candidates and
duplicates, and gives the four roads of every other candidate to the lanes of
their stations.

Each lane walks its road's window in both of its station's banks and requests
one word at a time. The bank arbiters grant the requests, and a granted
address is read on port B. Each word has its chamber t0 subtracted and is
turned into a drift radius by the bank's own calibration RAM. The crossbar
broadcasts the result to every lane of the station that asked for that
address. The lanes test the residual, and each station's merge unit sends the
passing hits and each road's end word on the station's 48-bit stream at the
east edge.

The registers sit behind an AHB-Lite slave on ``hclk`` at the south edge, and
reach the core through a clock-domain bridge.

Units
-----

Lanes are bound to stations, ``LANES_PER_STATION`` of them each. This keeps
each station's banks, lanes and stream in one channel of the floorplan, and
makes the crossbar a broadcast from a bank to its station's lanes. The
parameter is 3 (12 lanes). Values 2 and 4 are accepted, and the value is the
one that brings the first synthesis nearest 32,000 instances.

.. list-table::
   :header-rows: 1
   :widths: 16 8 56 20

   * - Module
     - Count
     - Function
     - Cells (estimate)
   * - ``link_writer``
     - 4
     - link receive, crossing count, fill counts (32 x 5 bits per bank), port A writes
     - 600 each
   * - ``hit_bank``
     - 8
     - wrapper of ``RM_IHPSG13_2P_512x32_c2_bm_bist``, address {crossing, slot}
     -
   * - ``cal_ram``
     - 8
     - wrapper of ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     -
   * - ``road_gen``
     - 1
     - candidate FIFO (16 entries), road arithmetic for four stations in two stages
     - 2,500
   * - ``read_sched``
     - 1
     - stale test, duplicate filter and history, road queues per station,
       one arbiter per bank, calibration write slots, link holds and time-outs
     - 3,500
   * - ``cal_stage``
     - 8
     - t0 subtraction, drift range check, calibration lookup, word assembly
     - 200 each
   * - ``hit_xbar``
     - 1
     - broadcast of each bank's result to the lanes in the grant's lane mask
     - 1,000
   * - ``road_lane``
     - 12
     - road registers, window walk over both banks, two residual units, output FIFO
     - 1,500 each
   * - ``seg_merge``
     - 4
     - round-robin merge of a station's lanes onto its stream
     - 300 each
   * - ``ahb_regs``, ``cdc_bridge``
     - 1 each
     - AHB-Lite slave and register file on ``hclk``, handshakes to and from ``core_clk``
     - 1,500
   * - ``mbist_ctrl``, ``mbist_collar``
     - 1, 16
     - March C- sequencer, and pattern, compare and fail flag at each RAM
     - 2,500
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - many
     - wrappers of ``sg13g2_slgcp_1`` and of synchronizer flip-flops
     -

The size is counted as synthesized standard cells without buffers and ties,
plus the 16 SRAMs. The table totals about 34,200 with three lanes per station
and about 28,200 with two, so three is the planned value (estimate until the
first synthesis).

Read pipeline
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - C0
     - Lane request registers, bank arbiter, address multiplexer, SRAM
       ``B_ADDR``. The grant also advances every lane whose current request
       equals the granted address, and records those lanes in the lane mask.
   * - C1
     - Bank read (6.62 ns clock to data at the slow corner), ``B_DOUT``
       registered beside the SRAM.
   * - C2
     - Drift = time - t0. A drift from 0 to 511 addresses the calibration
       RAM, and any other hit is dropped as out of time.
   * - C3
     - Calibration read (6.31 ns at the slow corner), radius registered beside
       the SRAM.
   * - C4
     - Broadcast to the lanes in the lane mask.
   * - C5, C6
     - Residual: predicted position for the layer, distance to the wire,
       difference to the radius, compare with the width.
   * - C7
     - Lane output FIFO and station merge.

A calibration write from AHB takes the cycle of a withheld grant of its bank,
so it never meets a read in C3.

First-hit latency
~~~~~~~~~~~~~~~~~

A lane starts its walk at the candidate's own crossing, so in the case that
the latency requirement covers (Marsica-HX interface, section Latency and
rate) the first word read is the passing hit. Counting from acceptance in
cycle 0:

=================================  ======
Step                               Cycles
=================================  ======
candidate input register           1
road arithmetic                    2
stale test, duplicate filter       1
lane load                          1
read pipeline C0 to C7             8
seg output register                1
total                              14
=================================  ======

The hit is planned to be taken on its stream in cycle 14, two cycles inside
the budget of 16. The ``latency`` run measures it.

Candidate rate
~~~~~~~~~~~~~~

The eight banks deliver eight words a cycle, two for each station. A road at
40 hits per bank reads 80 words, which its station's two banks deliver in 40
cycles while the station's lanes keep both banks busy. The station's stream
carries the road's passing hits and its end word, one word a cycle. A
candidate therefore takes the larger of 40 cycles and the busiest station's
passing hits plus one, plus the lane turnaround.

The 48-cycle rate holds up to 46 passing hits per road (47 stream cycles and
one of turnaround). The workloads pass about a quarter of the words read
(20 per road), so the read time governs and about 42 cycles per candidate are
expected (estimate). At 120.24 MHz, 48 cycles is 2.5 MHz. The ``virus`` run
measures the rate.

Crossings and holds
~~~~~~~~~~~~~~~~~~~

Every crossing test in the block uses the link writers' eight-bit crossing
counts (Marsica-HX interface, section Crossings). The scheduler keeps, for
each station, the oldest crossing that a queued or loaded road has still to
read, and the link writer compares it with the crossing that its next marker
would discard. This is the only road-related hold of a link, so a road that
waits for its own window to close never blocks its link. The other holds
(a waiting candidate at the edge of its extension range, reset, resend and
BIST) are listed in the Marsica-HX interface, section Hold of a link.

A road that times out reads the crossings its link has opened and takes the
later ones as empty without reading them. From then on the link writer drops
its link's hits up to that road's window end as late, so no crossing that the
road reads is written again. Port A writes and port B reads therefore never
meet on one address, and an RTL assertion checks this.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Clocks
   * - ``core_clk``
     - 8.316 ns (120.25 MHz)
     - south pin
     - datapath, all SRAMs, memory BIST
   * - ``hclk``
     - 20 ns (50 MHz)
     - south pin
     - AHB-Lite slave and register file

The two clocks are asynchronous. Uncertainty is 250 ps for setup and 50 ps for
hold in every mode. Timing is signed off at the PDK's ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C`` corners with 5% OCV, and hold is
closed at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clock periods
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0
     - ``core_clk`` 8.316 ns, ``hclk`` 20 ns
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, ``bist_mode`` 0
     - both 40 ns (25 MHz)
   * - ``bist``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 1
     - ``core_clk`` 8.316 ns (BIST at speed), ``hclk`` 20 ns

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Synchronizer
     - Kept over the reset
   * - ``core_rst_n``
     - ``core_clk``
     - ``reset_sync``, both edges
     - calibration RAM contents
   * - ``hresetn``
     - ``hclk``
     - ``reset_sync``, both edges
     - the core's copy of the configuration

The assertion of a reset is synchronized as well as its release, so no
register and no SRAM pin changes between clock edges. An asynchronous
assertion would move SRAM inputs inside their setup and hold window and could
corrupt a calibration word, which must survive a core reset. ``test_mode``
bypasses both synchronizers. What each reset does alone is given in the
Marsica-HX interface, section Resets of one domain.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - configuration register write
     - ``hclk`` to ``core_clk``
     - request and acknowledge through ``sync_2ff``, data held stable
   * - status read, calibration write
     - both ways
     - request and acknowledge through ``sync_2ff``, data held stable
   * - configuration needed
     - ``core_clk`` to ``hclk``
     - level through ``sync_2ff``
   * - ``core_rst_n``, ``hresetn``
     - pin to own domain
     - ``reset_sync``

Configuration registers cross one at a time. The core raises the
configuration-needed level when it enters reset and holds it until a
complete resend has arrived. The ``hclk`` side restarts the resend whenever
it sees the level, so a resend cut short by ``hresetn`` is repeated and the
ports reopen.

Clock gating
~~~~~~~~~~~~

Idle (clocks running, one marker per crossing on every link, no hits and no
candidates) must draw at most 15% of the standard-cell power of the virus run.
The gates below sit near the clock root and stop everything that idle does
not need. Each uses ``sg13g2_slgcp_1`` with ``scan_en`` on its test enable.

=============================================  =====  ==========
Gated group                                    Gates  Clock
=============================================  =====  ==========
road lane                                      12     core_clk
bank read pipeline, arbiter, crossbar share    8      core_clk
link writer                                    4      core_clk
road generator                                 1      core_clk
station merge                                  4      core_clk
BIST controller and collars                    1      core_clk
register file                                  1      hclk
=============================================  =====  ==========

An estimate with fewer gates came to 12 to 16% of the virus run, which
straddles the ceiling, so none of these gates may be left out. The link
writers' fill counts are clocked per entry as well, so a marker clocks only
the entry that it clears.

The gates and the large buffers after them are placed in the spine gaps and
along the SRAM edges. Placing them all in the channels would load the region
that the virus run already draws hardest.

SRAM clocking
~~~~~~~~~~~~~

Each SRAM has ``A_CLK`` and ``A_BIST_CLK`` (and the B pair) on one clock net,
so read data is timed in every mode. ``A_DLY`` and ``B_DLY`` are tied to 1.
Every enable is low whenever its port is not accessed.

The SRAM inputs need a hold time of 1.0 to 1.1 ns at the slow corner at normal
clock slew (up to 1.38 ns at the largest slew), and 0.40 to 0.44 ns at the fast
corner, on about 3,000 pins. The SRAM clock pins are therefore clocked about
1.1 ns before the registers around them at the slow corner, from their own
buffers so that their slew stays low. This covers most of the hold, and hold
repair covers the rest. The skew adds 1.1 ns to the read-data paths of C1 and
C3, and the paths into the SRAMs in C0 and C2 lose the same. The grant path
of C0 still keeps about 7 ns (8.316 - 1.1 - 0.25 ns) from the lane request
registers to ``B_ADDR``. The BIST pins may be driven from falling-edge
registers instead.

Floorplan
---------

Four SRAM rows run east to west, one per chamber. From west to east each row
holds the tube-group 0 bank, its calibration RAM, a spine gap 180 um wide,
the tube-group 1 calibration RAM and bank. The calibration RAMs are aligned to
the banks on their pin edge.

In both LEFs every signal pin lies on the bottom edge in orientation R0, so
each row is turned to face a channel. The floorplan script reads each macro's
pin side from its LEF and checks it against its channel.

.. list-table::
   :header-rows: 1

   * - From north
     - Orientation
     - Contents
   * - Row A
     - R0
     - chamber 0 banks and calibration RAMs
   * - Channel N
     -
     - link writers 0 and 1 at the west, arbiters and ``cal_stage`` units
       along the SRAM edges, station 0 lanes near row A and station 1 lanes
       near row B, merge units 0 and 1 at the east, the road generator and
       dispatch beside the spine
   * - Row B
     - MX
     - chamber 1
   * - Row C
     - R0
     - chamber 2, back to back with row B
   * - Channel S
     -
     - as channel N for chambers and stations 2 and 3, with ``ahb_regs``,
       ``cdc_bridge`` and ``mbist_ctrl`` beside the spine
   * - Row D
     - MX
     - chamber 3

The spine gaps carry routing, repeaters and the clock root, and no logic
blocks. The gap in row A brings the candidate bus from the north pins. The
gap through rows B and C (180 x 440 um) joins the two channels with the
dispatch, configuration, BIST and clock trunk. The gap in row D brings the
AHB, clock, reset and test pins from the south.

Sizes
~~~~~

The banks are 685.49 x 219.77 um and the calibration RAMs 236.8 x 191.34 um.
A row is 2 x (685.49 + 236.8) + 180 = 2,024.58 um wide, and margins at the
west and east ends bring the width to about 2,100 um. Four rows are
4 x 219.77 = 879.08 um high, which leaves 1,320.92 um of a 2,200 um core
height for the two channels and the north and south margins, about 640 um
for each channel and 20 um at each edge (estimate).

The first estimate of the core is 2,100 x 2,200 um (4.62 mm2). The SRAMs take
1.57 mm2 (34%), and at 52% utilization the standard cells get 0.83 mm2, about
26 um2 per instance (estimate). Utilization is standard cells and macros over
the core, measured on the routed design without fill. The floorplan script
repeats this derivation with the synthesized cell area, and the outline that
it gives at RTL freeze replaces these estimates and is fixed from then on.

The channels cover about 2.6 mm2, so the standard cells fill about a third of
them (estimate). This leaves room for the straps added at hot spots, for
repeaters and for hold repair.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span
   * - West
     - hit links 0 and 1 in channel N, 2 and 3 in channel S
     - 136
     - channel height
   * - North
     - candidate port
     - 42
     - spine width
   * - East
     - streams 0 and 1 in channel N, 2 and 3 in channel S
     - 200
     - channel height
   * - South
     - AHB-Lite, clocks, resets, test and BIST
     - 116
     - spine width

Power grid
----------

Signals and the grid use Metal1 to TopMetal1. The grid consists of:

- Metal1 rails along the standard-cell rows,
- TopMetal1 straps running north to south over the whole core,
- Metal5 straps running east to west over the SRAM rows, where they cross the
  SRAMs' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, and over the
  channels,
- wide TopMetal1 buses along the north and south edges.

The chip's TopMetal2 grid feeds each rail at six taps on the edge buses, at
one sixth, one half and five sixths of the width on the north and on the
south edge. These taps are the only sources in the IR analysis, and the block
has no TopMetal2 of its own.

Both rails' straps are on TopMetal1, so the straps of the outer bus's rail
pass under the inner bus on wide Metal5 with full TopVia1 arrays. A jog is
about 0.8 ohm, or about 2 mV of drop (estimate), which is counted in that
rail's budget.

The channels, where the lanes switch hardest under only Metal5 and TopMetal1,
get the denser straps. The grid leaves room for straps added at the hot spots
that the virus run shows.

Drop budget
~~~~~~~~~~~

The limit is 2% per rail at 1.25 times the virus power. Static drop is linear
in current, so this is 2% / 1.25 = 1.6% at the virus power, or 17.3 mV of
1.08 V at the slow corner, and sign-off checks 1.6%. The block is one flat
level, so no share of the limit goes to another level, and no flat-timing
script across a hierarchy is needed.

Test
----

Full scan uses 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``), 7 on
``core_clk`` and 1 on ``hclk``, stitched by placement. No chain crosses a
domain or ends on the first stage of a synchronizer. In scan shift both
clocks run at 25 MHz, the clock gates follow ``scan_en`` and ``test_mode``
bypasses the reset synchronizers. ``scan_out`` is tied low until the chains
are stitched.

Memory BIST runs March C- on all 16 SRAMs at once at ``core_clk``, port A and
then port B of each bank, through the macros' BIST pins. March C- makes 10
accesses per word, 5,120 per port of a 512-word RAM, so a bank takes 10,240
cycles plus its entry and exit. The collars keep ``MEN`` and ``BIST_MEN`` low
for one cycle before and after ``BIST_EN`` changes, as the SRAM datasheet
requires. Start, result and fail flags are given in the Marsica-HX interface,
section Test and BIST.

Verification
------------

The reference model is written from the Marsica-HX interface, and the
self-checking testbench compares every output with it. The testbench has the
runs below, all together under 40 s on Verilator.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Covers
   * - ``virus``
     - Sustained workload and power virus: all links at full rate, every bank
       read each cycle and every link writing, lanes refilled as they free.
       Only payload fields alternate with their complement, and candidate
       positions step past the duplicate history, so every candidate is
       processed. 40 hits per bank per road window with pre = post = 1, about
       a quarter of the words read passing. Checks ``DUP``, ``STALE`` and
       ``STATUS`` at the end and prints the rate figure.
   * - ``idle``
     - Both clocks running with one marker per crossing on every link and no
       hits or candidates for about 3,000 cycles. Nothing may come out.
   * - ``latency``
     - A single candidate with its window closed, no other traffic and the
       first word of its walk a passing hit. Prints the latency figure.
   * - ``bist``
     - BIST of all 16 SRAMs with ``bist_done`` and ``bist_fail`` checked,
       ports held not ready in BIST mode, functional traffic afterwards with
       the calibration rewritten.
   * - ``reset_core``
     - ``core_rst_n`` alone in mid-traffic, a candidate and an AHB access in
       the first cycle after it, calibration contents kept, ports reopened
       within the resend bound.
   * - ``reset_hclk``
     - ``hresetn`` alone in mid-traffic, an AHB access in the first cycle
       after it, ``hresetn`` during the resend, and core reset released while
       ``hresetn`` is still low.
   * - ``review``
     - The cases of the Marsica-HX design review: window edges and link lags,
       duplicates on both sides of the threshold, the three-candidate chain,
       t0 and calibration changes in traffic, link errors, overflow, out of
       time hits.
   * - ``stall``
     - One link stopped and restarted: time-out end words, late hits dropped
       and counted, the status bit set and cleared, the other stations
       running on, and a candidate made stale.
   * - ``ahb``
     - Reset values, every configuration register, ERROR responses, writes to
       read-only registers, back-to-back transfers and ``hready`` low.
   * - ``backpressure``
     - Random ready on every stream, link and candidate backpressure, and a
       candidate held at the port until its extension would be 32 crossings
       off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Printed by
     - Limit
   * - ``FIGURE cycles_per_candidate N``
     - ``virus``, over the steady state
     - 48
   * - ``FIGURE first_hit_cycles N``
     - ``latency`` only
     - 16

Sign-off
~~~~~~~~

The installed ``signoff`` command is the project's sign-off, configured in the
``signoff`` folder with the locked limits. It checks the testbench on the RTL
and on the synthesized and final netlists, coverage and mutants,
equivalence, clock-domain crossings, timing in every mode at every corner
with extracted parasitics, port budgets, slew, capacitance and fanout,
placement, routing, antennas, the grid, power and static IR drop on the virus
run, DRC, LVS and the two figures above. CI runs its lock, design and bench
checks with mutants, its early check on the placed database, and the flow
through global placement.

The project's own scripts cover the rest:

- a scan shift simulation through every chain,
- a four-state simulation in Icarus in which no control output is unknown
  after reset,
- the idle ceiling, from the same power analysis on the ``idle`` run, less
  macro power, against the same on the ``virus`` run,
- the floorplan and scan targets (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers), held on the placed design in CI by
  ``make check-targets``.

None of these has run yet. Results are recorded in ``runs/``.
