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
station in three stages. The read scheduler then drops stale candidates and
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
parameter is 2 (8 lanes), the fewest lanes that keep the candidate rate
(section Candidate rate), and each further lane a station costs about
21,500 cells (section Sizes). Three lanes a station gave about 115,000
logic cells (r04, with the flow scripts' area script in ABC, since
replaced). The flow now maps with ABC's own
delay-driven script, which gave 77,780 logic cells for two lanes (r08) and
81,511 after the timing fixes (r11). Each lane has a 10-entry output FIFO.

.. list-table::
   :header-rows: 1
   :widths: 16 8 46 15 15

   * - Module
     - Count
     - Function
     - Planned cells
     - Cells built
   * - ``link_writer``
     - 4
     - link receive, crossing count, fill counts (32 x 5 bits per bank), port A writes
     - 600 each
     - 1,890 each
   * - ``hit_bank``
     - 8
     - wrapper of ``RM_IHPSG13_2P_512x32_c2_bm_bist``, address {crossing, slot}
     -
     -
   * - ``cal_ram``
     - 8
     - wrapper of ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     -
     -
   * - ``road_gen``
     - 1
     - candidate FIFO (16 x 44 bits), road arithmetic for four stations in
       three stages, window start and end
     - 2,500
     - 11,400
   * - ``read_sched``
     - 1
     - stale test, duplicate test and history, road queues per station,
       one arbiter per bank, calibration write slots, link holds and time-outs
     - 3,500
     - 15,600
   * - ``cal_stage``
     - 8
     - t0 subtraction, drift range check, calibration lookup, word assembly
     - 200 each
     - 260 each
   * - ``hit_xbar``
     - 1
     - broadcast of each bank's result to the lanes in the grant's lane mask,
       and one copy per bank for the residual stage
     - 1,000
     - 1,200
   * - ``road_lane``
     - 8
     - road registers, window walk over both banks, two residual units,
       10-entry output FIFO
     - 1,500 each
     - 4,330 each
   * - ``seg_merge``
     - 4
     - round-robin merge of a station's lanes, output register driving the
       stream, skid register behind it
     - 300 each
     - 260 each
   * - ``ahb_regs``, ``cdc_bridge``
     - 1 each
     - AHB-Lite slave and register file on ``hclk``, handshakes to and from ``core_clk``
     - 1,500
     - 3,440
   * - ``mbist_ctrl``, ``mbist_collar``
     - 1, 16
     - March C- sequencer, and pattern, registered read data, compare and
       fail flag at each RAM
     - 2,500
     - 1,560
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - 25, 3, 2
     - wrappers of ``sg13g2_slgcp_1`` and of synchronizer flip-flops
     -
     - 50

The size is counted as synthesized standard cells without buffers and ties,
plus the 16 SRAMs. The cells built are those of a synthesis of each module
with plain ABC mapping at commit db60807, which totals 78,960. The merge
unit's count at that commit has no skid register, which adds 49 flip-flops
to each unit. The flow's synthesis of the flat design at commit afd4b76
gives 81,511 logic cells (r11).

The plan's estimates total about 28,200 cells for two lanes a station, about
a third of what was built. The estimates left out most of the storage and the
wide arithmetic:

- each lane's residual units (a 24-bit distance and a two-sided width test
  for each bank), its four predicted positions and its output FIFO (about 690
  flip-flops a lane),
- the duplicate test, which compares the new road with every history entry
  in four stations at once, with an adder for each overlap, and the history
  of eight 160-bit entries,
- the candidate FIFO (704 flip-flops) and the eight gain multipliers of the
  road generator,
- the flip-flops as a whole, which take about half of the synthesized cell
  area and grow again when they are replaced by scan flip-flops.

Read pipeline
-------------

A candidate passes through the road generator and the dispatch before its
lanes read. The road generator takes it through an input register and three
stages: the gain products, then the centre, width and span offsets, then
the tube span and the window start and end. The dispatch decision (stale
test and duplicate verdict) is registered, and the lanes are loaded in the
next cycle. From then on each word read goes through the pipeline below.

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
       registered beside the SRAM without an enable.
   * - C2
     - Drift = time - t0. Its low nine bits address the calibration RAM,
       which is read for every valid word, and a hit whose drift is not from
       0 to 511 is dropped as out of time at C3. The range test stays off the
       RAM enable, which would otherwise follow the 16-bit subtraction.
   * - C3
     - Calibration read (6.31 ns at the slow corner), radius registered beside
       the SRAM.
   * - C4
     - Broadcast to the lanes in the lane mask, through one register per
       bank in the crossbar.
   * - C5
     - Distance from the predicted position for the layer to the wire.
   * - C6
     - Difference to the radius and the width test on both signs in one
       adder, lane output FIFO write.
   * - C7
     - Round robin over the station's lanes, lane word into the merge unit's
       output register, which offers it on the stream in the next cycle. Only
       when the stream is stopped does the word go to the skid register
       instead (section Station merge).

A calibration write from AHB takes the cycle of a withheld grant of its bank,
so it never meets a read in C3.

Road generator stages
~~~~~~~~~~~~~~~~~~~~~

The head register of the candidate FIFO loads straight from ``cand_data``
when the FIFO is empty, so it is a port register, clocked by the candidate
port's gate. The first stage therefore holds no carry chain longer than ten
bits. It forms each gain product as the rows of a signed 8 x 8
multiplication (modified Baugh-Wooley, with the correction 2^8 - 2^15 in
free bits of the first and last row) and reduces them to a sum row and a
carry row in four levels of 3:2 compressors, with the position as the ninth
row of the centre. It adds only the low byte of the centre, whose columns
hold few rows, and the quality term into the low nine bits of the width
base, which stays below 512, and it registers the sign of each slope product
from the signs of bend and gain. The second stage adds the rows, limits the
width to 4095, and forms each span offset from the slope, twice the slope
and sixteen times the width in one compressor and one adder, with the slope
counted only on the side of its sign. Road values and their cycles are those
of the plain products.

Station merge
~~~~~~~~~~~~~

Each merge unit has an output register, which drives ``segS_valid`` and
``segS_data``, and a skid register behind it. The round robin pops a lane
word in every cycle in which the skid register is empty. ``segS_ready``
decides only where that word goes: into the output register when that
register is empty or its word is taken in the same cycle, or else into the
skid register. A freed output register takes the word in the skid register
first. With ``segS_ready`` high the skid register stays empty, one word is
sent each cycle, and a word popped into an empty output register is offered
in the next cycle, as with a single register. A stopped stream holds two
words in the unit. The ready input, which arrives 3.7 ns into the cycle from
the east pins, reaches only the output register and the two valid bits, not
the lane FIFOs.

Duplicate test
~~~~~~~~~~~~~~

The duplicate test compares the new road with all eight history entries at
once, in two registered stages. The first stage registers, for every entry
and station, the tubes and crossings that the new road shares with the
entry, together with the new road's size and which entries are valid. The
second stage tests each overlap against the size and registers one verdict
for each entry, and the dispatch decision takes the OR of the eight
verdicts. An empty history, or a disabled test, costs no cycle, and any
other history costs two.

The second stage forms 2 x ot x ox + 2^17 - 1 - nt x nx in one adder, from
the three partial products of the shared tubes by the shared crossings and
the complemented size, and keeps only bit 17, which is set exactly when the
overlap covers more than half of the new road. No comparator follows the
product, and the OR over the entries waits for the decision, because the
second stage was the worst setup path after global routing in trial t22.
Against the earlier test of two entries a cycle, the eight-entry test adds
75 registers and about 11,600 logic cells (93,423 against 81,808 in the
flow's synthesis).

First-hit latency
~~~~~~~~~~~~~~~~~

A lane starts its walk at the candidate's own crossing, so in the case that
the latency requirement covers (Marsica-HX interface, section Latency and
rate) the first word read is the passing hit. Counting from acceptance in
cycle 0:

=================================  =============  =======================
Step                               Empty history  One to eight entries
=================================  =============  =======================
candidate input register           1              1
road generator stages              3              3
duplicate test or hold in force    1              2
registered dispatch decision       1              1
lane load                          1              1
read pipeline C0 to C7             8              8
total                              15             16
=================================  =============  =======================

The road is valid at the dispatch in cycle 4. With an empty history the
decision waits one cycle for the road's link hold to be in force (section
Crossings and holds), the lane requests in cycle 7 (C0), and the merge
unit's output register offers the hit in cycle 15, where it is taken. The skid register stays empty while the
stream is ready, so it adds no cycle. With at least one valid history entry
the duplicate test takes cycles 4 and 5, and the hit is taken in cycle 16,
which meets the requirement with a full history. The ``latency`` run measures 15 cycles with
an empty history and the ``latency_full`` run 16 cycles with all eight
entries valid, against the limit of 16.

Candidate rate
~~~~~~~~~~~~~~

The eight banks deliver eight words a cycle, two for each station. A road at
40 hits per bank reads 80 words, which its station's two banks deliver in 40
cycles while the station's lanes keep both banks busy. The station's stream
carries the road's passing hits and its end word, one word a cycle. A
candidate therefore takes the larger of 40 cycles and the busiest station's
passing hits plus one, plus the lane turnaround.

A lane requests only while its output FIFO has a slot for every word in
flight to it: the words in the FIFO, the words granted and not yet tested,
this cycle's requests and two more must fit in its 10 entries. A word that
fails the test frees its slot when it is tested.

The 48-cycle rate holds up to 46 passing hits per road (47 stream cycles and
one of turnaround). The workloads pass about a quarter of the words read
(20 per road), so the read time governs. The ``virus`` run measures 45
cycles per candidate with two lanes a station, against the limit of 48. At
120.24 MHz, 48 cycles is 2.5 MHz.

Crossings and holds
~~~~~~~~~~~~~~~~~~~

Every crossing test in the block uses the link writers' eight-bit crossing
counts (Marsica-HX interface, section Crossings). For each station the
scheduler compares the crossing that the link's next marker would discard
with every crossing that a road still needs: the window start of the road at
the dispatch and of each queued road, and the current crossing of each walk.
A match holds the link. These are the only holds of a link besides reset,
resend and BIST (Marsica-HX interface, section Hold of a link), so a road
that waits for its own window to close never blocks its link.

``linkS_ready`` is registered, so a hold formed in one cycle stops a marker
from the next. The road at the dispatch enters the compare in the cycle it
arrives, and a marker taken in that cycle can still discard its window
start. The dispatch therefore decides only on a road whose hold was in force
in the cycle before (``in_force_q``). The stale test then sees every marker
that the hold did not stop, and a marker in the decision cycle is stopped by
the hold. A dispatched road stays at the dispatch in the cycle of the
decision's action, and its queue entry or lane need is valid from the next
cycle, so the need has no gap on its way to the lane. With an empty history
this costs one cycle of latency. With a history the duplicate test already
takes two cycles.

A road at the dispatch holds its links for as long as it waits, and the
roads ahead of it in a station (the station's queue and lanes) can wait on
the same link for their windows to close. One with a window end *E* at
least 31 crossings after the dispatch road's window start *S* needs the
count *E* + 1, which the hold at *S* + 31 never lets the link reach, so it
keeps its lane. The scheduler counts those roads for each station and
registers whether, in some station, they are as many as the lanes
(``unsafe_q``). While that holds, the dispatch road's hold is masked and the
road is not dispatched, though it can still be dropped as stale. Nothing
joins the roads ahead of a waiting road, so the flag can only fall while the
road waits, and an RTL assertion checks this. A dispatched road therefore
finds a lane once the roads ahead that do not block it have ended. Every road
ahead that blocks a later holder also blocks the holder with the earliest
window start, so the oldest holder always reaches a lane and releases its
hold after reading its window. The time-out is left for a link that stops
sending.

The candidate port holds no link. The extension takes *d* against the newest
counts of the cycle in which the candidate was first offered, kept in
``offer_base_q`` beside the north pins while the candidate waits, so it
stays right however long the candidate waits.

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
     - ``test_mode`` 0, ``scan_en`` 0 (``bist_mode`` free, asynchronous)
     - ``core_clk`` 8.316 ns, ``hclk`` 20 ns
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, ``bist_mode`` 0
     - both 40 ns (25 MHz)
   * - ``bist``
     - ``test_mode`` 0, ``scan_en`` 0 (``bist_mode`` free, asynchronous)
     - ``core_clk`` 8.316 ns (BIST at speed), ``hclk`` 20 ns

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Synchronizer
     - Flip-flops reset
     - Kept over the reset
   * - ``core_rst_n``
     - ``core_clk``
     - ``reset_sync``, three flip-flops
     - 1,016
     - calibration RAM contents
   * - ``hresetn``
     - ``hclk``
     - ``reset_sync``, three flip-flops
     - 329
     - the core's copy of the configuration

Each synchronizer is a plain chain of three flip-flops, so the assertion of
a reset is delayed as much as its release. No register and no SRAM pin then
changes between clock edges. An asynchronous assertion would move SRAM
inputs inside their setup and hold window and could corrupt a calibration
word, which must survive a core reset. ``test_mode`` bypasses both
synchronizers. A transfer that an AHB master starts while the ``hclk``
synchronizer still holds the register file in reset has its address phase
kept in registers without reset, gets wait states and is carried out after
the release. Three age bits without reset drop a kept transfer after three
cycles, which only a transfer started while ``hresetn`` is low again
reaches, and they clear from the idle bus within three edges of power-up.
What each reset does alone is given in the Marsica-HX interface, section
Resets of one domain.

Only the control state is reset: valid flags, pointers, counts, state
machines and counters, 1,345 of the 14,893 flip-flops in the synthesized
netlist. Datapath and storage registers have no reset, among them the
pipeline data, the FIFO entries, the history entries, the configuration
copy in the core, the lane timers and sent counts, the late-hit cutoffs and
the fill counts. A fill count is read only once a marker has opened its row
since reset, so the row is masked until then. The configuration copy is used
only after a whole image has arrived, and a timer or sent count is loaded
with its road.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - configuration copy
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
   * - ``bist_start``, ``bist_mode``
     - pin to ``core_clk``
     - ``sync_2ff`` in ``mbist_ctrl``

Every functional use of ``bist_mode`` takes the synchronized mode, ORed with
the BIST sequencer's active flag (``bist_hold``), both registers in
``mbist_ctrl``. The link and candidate ready registers take ``bist_hold``
directly. The SRAM enables take a copy of it registered beside each RAM on
``core_clk`` (16 registers), so the hold does not cross the die in the cycle
of an enable. No register samples the pin and no SRAM pin follows it between
clock edges. On entry the functional enables are low a cycle before the
collars take the SRAMs, and on exit the collars release them before the
functional side starts again.

A configuration copy carries every register written since the last copy in
one handshake, with a mask of the registers that it carries. One register
per four-phase round trip took about 160 ns each, so a burst of posted
writes now reaches the core within two round trips. A resend after a core
reset is one copy with the full mask. The core raises the
configuration-needed level when it enters reset and holds it until a copy
with the full mask has arrived. The ``hclk`` side restarts the resend
whenever it sees the level, so a resend cut short by ``hresetn`` is repeated
and the ports reopen.

After a core reset the core takes a request only once the request has been
low for 15 cycles. A request raised on ``hclk`` before it saw the reset then
reaches the core while it is still not ready, ends with ERROR and is never
carried out. This holds while the reset (8 cycles) and the 15 cycles outlast
four ``hclk`` periods, that is for ``hclk`` above 24 MHz.

Clock gating
~~~~~~~~~~~~

Idle (clocks running, one marker per crossing on every link, no hits and no
candidates) must draw at most 15% of the standard-cell power of the virus run.
Every gate is an ``sg13g2_slgcp_1`` with ``scan_en`` on its test enable, so
that every register is clocked in scan shift.

Each gated group has two gates in series. The root gate
(``root_clock_gate``) is placed near the clock root, with its enable held in
a register beside it, and stops the whole tree of its group. The leaf gate
below it carries the group's exact enable and is copied at the registers by
the flow (section Gate copies).

.. list-table::
   :header-rows: 1

   * - Group
     - Root gate
     - Leaf gates
     - Clock
   * - road lane (8)
     - ``g_lane[i].u_root_gate``
     - ``g_lane[i].u_clock_gate``
     - ``core_clk``
   * - bank read pipeline, arbiter share, calibration stage, crossbar slice (8)
     - ``g_bank[i].u_root_gate``
     - ``g_bank[i].u_clock_gate``
     - ``core_clk``
   * - road generator and dispatch
     - ``u_road_root_gate``
     - ``u_road_clock_gate``
     - ``core_clk``
   * - station merge (4)
     - ``g_station[i].u_root_gate``
     - ``g_station[i].u_clock_gate``
     - ``core_clk``
   * - link writer (4)
     - ``g_link[i].u_root_gate``
     - ``g_link[i].u_clock_gate``, one per fill-table row (32), open counts,
       error counters
     - ``core_clk``
   * - BIST controller
     - ``u_bist_root_gate``
     - ``u_bist_clock_gate``
     - ``core_clk``
   * - BIST collars
     - ``u_collar_root_gate``
     - ``u_collar_clock_gate``
     - ``core_clk``
   * - register file configuration
     - ``u_ahb_regs.u_config_root_gate``
     - ``u_config_clock_gate``
     - ``hclk``
   * - candidate port
     - none
     - ``u_cand_clock_gate``
     - ``core_clk``
   * - link port registers (4)
     - none
     - ``g_link[i].u_port_clock_gate``
     - ``core_clk``
   * - bridge transfer registers
     - none
     - ``u_cdc_bridge.u_core_clock_gate``, ``u_cdc_bridge.u_hclk_clock_gate``
     - ``core_clk``, ``hclk``

Enable timing
^^^^^^^^^^^^^

The root enable register is set while its domain's reset is asserted, so
every clock runs in reset. Otherwise it loads the group's ``next_enable`` on
every edge of the ungated clock. The edge that ends cycle *t* reaches a
register behind both gates only when ``next_enable`` was high in cycle *t*-1
and the leaf enable is high in cycle *t*. The gating is therefore correct
when, in every cycle, the leaf enable implies the root enable register, and
``next_enable`` must be the leaf enable of the next cycle, or a superset of
it, formed in the present cycle.

A register behind a leaf gate changes only in a cycle that its gate opens,
so the present leaf enable covers activity that continues. Activity that
starts is covered by the next state of the registers outside the group that
start it:

.. list-table::
   :header-rows: 1

   * - Group
     - ``next_enable`` beside the present leaf enable
     - Levels
   * - road lane
     - the road of stage 3 waiting for its decision, a dispatch, or a
       queued road of the lane's station; words in the crossbar registers
     - 4
   * - bank
     - the station's lanes still walking this tube group, the lane wake-up
       above, and a calibration write of the bridge to this RAM
     - 5
   * - road generator and dispatch
     - the take of a candidate (``cand_valid`` and ``cand_ready``)
     - 4, 2 from the pin
   * - station merge
     - each lane's result valid, or a lane busy with both walks done
     - 4
   * - link writer
     - exactly the take of a link word, a hit word, or a misordered marker
     - 5, 2 from the pin
   * - BIST controller, collars
     - the synchronized mode and start edge, a run in progress
     - 2
   * - register file configuration
     - a pending write, or an AHB write in its address phase
     - 2

Registers that take an input pin in the cycle it arrives cannot be behind a
root gate, because their wake-up would need the pin a cycle early. The
candidate port and the link writers' port registers (crossing count, started
flag and word, 42 registers a link) therefore sit on leaf gates directly on
``core_clk``, and the root-gated part of those units acts from the cycle
after the take. The take of a candidate or of a link word is then the only
pin term of any ``next_enable`` on ``core_clk``. On ``hclk`` the register
file's takes an AHB write in its address phase (``hsel``, ``htrans``,
``hready`` and ``hwrite``). The BIST pins are synchronized on the free
clock and pass one more register, so the root gate opens a cycle before the
sequencer sees the mode, and a BIST run takes 10,254 cycles.

The root enable register sits beside its gate on the trunk above the gates
and is brought by a chain of delay cells at its clock pin to the mean clock
arrival of all registers (about 1.7 ns of delay at the slow corner on
``core_clk``, 0.67 ns on ``hclk``). Where ``next_enable`` takes the take of
a link word or of a candidate (the link writers and the road generator) or
an AHB write (the register file), the enable register sits on a port path,
and sign-off holds every such register within 0.5 ns of the mean. The others
would have their ``next_enable`` paths, which start at leaf registers and
can cross 2 mm of the die, shortened by the same 1.7 ns on the trunk. At the
mean the register launches about 4 ns into the cycle, and its gate, clocked
about 1.8 ns into the next one, keeps about 5 ns for the enable's wire and
setup. No ``next_enable`` is deeper than five gate levels. The same step
delays every other register on a port path clocked more than 0.2 ns before
the mean, to 0.05 ns before it (``flow/clock_balance.tcl``).
An RTL assertion for each group checks, on the ungated clock in
every cycle out of reset, that the leaf enable implies the root enable
register. In the ``virus`` run the root gates are open in 62 to 69% of
cycles, within about 0.5% of their leaf gates' edges (the merges' within
20%). In the ``idle`` run only the link writers' root gates open, in 25.6%
of cycles; every other root gate opens only in the first cycle after reset.

Finer gates
^^^^^^^^^^^

Below its root gate each link writer gates its storage by row. The fill
table has one gate for each row, which clocks the row's fill counts in both
banks (10 registers) with its two open-row bits and its opened bit. It opens
when a marker clears the row or leaves it, and when a hit may be written to
it, so a marker clocks two rows and a hit one. The open crossing's counts (10
registers) have a gate that opens for a hit that may be written and for a
marker while a count is not zero, and the three error counters (48 registers)
share a gate that opens on any of their events. These enables are formed from
the writer's own registers and leave out the lanes' time-out, which arrives
late from across the die: a hit dropped by a time-out in its own cycle still
clocks its row, and the data enables hold the row's contents. All of them lie
inside the writer's leaf enable (the registered word and the event
registers), so the root gate's assertion covers them, and RTL assertions
check on the ungated clock that no register of these groups loads while its
gate is closed.

The bridge has one gate on each clock. On ``hclk`` it clocks the send
registers (kind, address and data) and the returned read data when a
transfer is taken or its read data returns. On ``core_clk`` it clocks the
capture registers, the configuration copy and the status read data in the
cycle of a capture, a configuration write or a status read. The write mask
comes from ``hclk``, so it selects the configuration registers through their
data enables and is kept off the gating check.

Registers on no gate
^^^^^^^^^^^^^^^^^^^^

These registers run in idle on the ungated clocks: the 27 root enable
registers on ``core_clk`` and one on ``hclk``, the link writers' late-hit
cutoff registers (the cutoff, its valid flag, the held late test and the
time-out flag, 11 a link), their ready and word-valid registers, the
synchronizers (core reset 3, bridge request 2, BIST pins 4), the BIST pin
registers, the 16 copies of ``bist_hold`` beside the SRAMs, the bridge's handshake flags and state machines (20 registers
on ``core_clk``, 16 on ``hclk``), and on ``hclk`` the register file's bus
and transfer registers (about 110, among them ``hrdata_q``, ``addr_q`` and
``wdata_q``) with its reset synchronizer. The cutoff registers take the lanes'
time-out in the cycle it happens, which arrives late from lanes across the
die, and the ready follows the holds from the read scheduler, so neither may
wait for a gate. The held address phase of the register file (address, write,
size and three age bits) has no reset and runs on ``hclk`` as well.

Gate copies
^^^^^^^^^^^

Before the clock tree is built, each leaf gate's registers are split by
placement into clusters of at most 8 registers within 100 um, and the
clusters into groups of at most 8 within 300 um. Each group gets its own copy
of the gate at the group's centre, with an ``sg13g2_buf_8`` beside it that
drives one ``sg13g2_buf_4`` per cluster. Every copy takes the same clock,
enable and test enable, so the function is unchanged. Registers on no gate
are grouped the same way behind copies of a gate whose enable is tied high,
so every register sits behind the same three cells. A root gate is never
copied, since its copies would only repeat the trunk that it stops.

The root gates stand in a table in the spine gap through rows B and C, on
the spine's centre line, each on a row of its own with its drive buffer, its
enable logic and its enable register, fixed before the tree is built. The
groups whose gates lie furthest west take the west column, the others the
east one, and each column runs from north to south in the order of the
groups' centres, so that every subtree leaves the table on its own side.
Each clock port feeds two ``sg13g2_buf_16`` in the table's middle: one for
the root gates, and one that spreads the ungated clock to the tied-on and
candidate-port copies and to the enable registers
(``flow/root_gates.tcl``). Each root gate's subtree and the spread net split
at the root into the gates north of it and those south of it. Each part has
its own ``sg13g2_buf_16`` in the spine gap, level with the part's centre, so
that the feed from the root runs down the gap and never across an SRAM row,
where only TopMetal1 runs north to south and a global route goes round the
macros.

TritonCTS builds each given net as a tree of its own and counts a gate's
clock pin as a register's, so it balances no tree against another. The
tree stage therefore measures each group's register clock arrival at the
slow corner and puts delay cells (``sg13g2_buf_2`` and the
``sg13g2_dlygate4sd`` cells) between an early group's root gate and its
drive buffer, where they stop with the group in idle, until every group
lies within 0.05 ns of the latest (``flow/clock_balance.tcl``). The same
script bounds the clock buffers of drive 8 and 16 within 200 um of the
root to four in any 50 um bin, so that they do not gather where the virus
run loads the grid hardest.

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
holds the tube-group 0 bank, its calibration RAM, a spine gap 170.03 um
wide, the tube-group 1 calibration RAM and bank. The calibration RAMs are
aligned to the banks on their pin edge, 4.8 um from them, since the wells of
the two macros break the kit's well-spacing rules (NW.b1, NBL.c, NBL.d) when
they abut.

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
gap through rows B and C (170 x 457 um) joins the two channels with the
dispatch, configuration, BIST and clock trunk. The gap in row D brings the
AHB, clock, reset and test pins from the south.

Sizes
~~~~~

The planned size is about 100,000 cells, counted as synthesized standard
cells without buffers and ties, plus the 16 SRAMs. The requirements'
estimate of about 32,000 instances came before any RTL, and it left out most
of the storage and the wide arithmetic listed under Units. Trial synthesis
gave 102,071 cells with two lanes a station (r01) and 93,585 after the RTL
reductions of r04, against 114,935 and 136,486 with three and four lanes a
station. Eight lanes are the fewest that keep the candidate rate (section
Candidate rate), and the design neither pads nor cuts its function, so the
size of the eight-lane design sets the plan: 94,558 logic cells in the flow's
synthesis of r26, with the full duplicate history, rounded up to 100,000.
The sign-off's size check allows 1.5 times the planned size.

Until RTL freeze the floorplan script sized the core from the synthesized
cell area, so the first estimate of 2,100 x 2,200 um no longer holds. The
banks are 685.49 x 219.77 um and the calibration RAMs 236.8 x 191.34 um. The
outline follows from these steps:

- The core width is 2 x (685.49 + 236.8) + 180 = 2,024.58 um, rounded up to
  the 0.48 um site, or 2,024.64 um. With the 4.8 um gap between each bank
  and its calibration RAM, and the west group on the site grid, the spine
  gaps are 170.03 um wide (179.63 um up to run r19).
- Each SRAM row takes a slot of 219.77 um rounded up to whole 3.78 um cell
  rows, or 223.02 um, and rows B and C are 11.34 um (three cell rows) apart.
  The slots and the gap take 903.42 um of the core height.
- Before a routed design existed, the cell area was that of the synthesized
  standard cells once the buffers from ABC are removed, grown by 1.30,
  because scan adds 11 to 13% and the clock tree and repair another 15 to
  20%.
- The core area is the SRAM area (1,567,676 um2) plus the cell area,
  divided by the 52% utilization.
- Each channel takes half of the core height that this area leaves at the
  core width after the four slots and the gap, rounded up to whole cell
  rows and at least 120 um.
- The die adds 10.08 um at the west and east edges and 79.38 um at the
  north and south edges, where the power buses run.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cell area (um2)
     - Channel height (um)
     - Core (um)
   * - r02, 3 lanes a station, grown
     - 1,966,220
     - 1,508.22
     - 2,024.64 x 3,919.86
   * - r05, 3 lanes a station, grown
     - 1,751,761
     - 1,375.92
     - 2,024.64 x 3,655.26
   * - r11, 2 lanes a station, grown
     - 1,650,222
     - 1,311.66
     - 2,024.64 x 3,526.74
   * - r15, routed
     - 2,251,585
     - 1,364.58
     - 2,024.64 x 3,632.58

The growth factor fell short: the routed design of r15 (RTL of the freeze,
on the r11 outline) holds 2,251,585 um2 of standard cells, fill left out,
or 1.37 times the synthesized area, and with the SRAMs it covers 53.5% of that
core. The clock-gate copies, the hold buffers and the antenna diodes at the
SRAM pins make most of the difference. ``flow/outline.tcl`` (``make
outline``) takes the routed cells and SRAMs over 52% and gives channels of
1,364.58 um: a core of 2,024.64 x 3,632.58 um, a die of 2,044.80 x
3,791.34 um, and 51.93% for the r15 cells, the nearest whole cell row below
52%. The floorplan settings hold this channel height from run r16 on
(``outline_channel_height``), in place of the growth estimate, and the outline
is fixed from then on. Utilization is standard cells and macros over the
core, measured on the routed design without fill.

The width follows the SRAM rows, so a larger cell area makes the core taller,
not wider. Each channel is 1,364.58 um high against the 640 um of the
first estimate, and the gap through rows B and C is 457.38 um high. The
routed cells of r15 would fill about 40% of the two channels of this outline. This leaves room for the
straps added at hot spots, for repeaters and for hold repair.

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

Routing across the SRAM rows
----------------------------

Rows B and C stand back to back between the channels, so a signal between
the channels crosses them in the spine, at the die's edge, over a bank's
gap, or over the SRAMs, whose obstructions stop at Metal4, on TopMetal1.
With the router's stock costs TopMetal1 carried 4% of its capacity and such
nets went round the rows (run r19: a net with pins 635 um apart in y and
125 um in x ran past the die's west edge, 0.16 pF estimated at placement and
0.40 pF at global route). Timing-driven global routing, with the worst 10%
of nets routed first and put on the upper layers by their resistance, took
global-route setup on the tree database of run r20 from -1.272 ns (TNS
-446.2 ns) to -0.800 ns (-94.6 ns), with TopMetal1 at 28%. Its detailed
routing, however, stopped converging at about 320 shorts and spacing markers
between crossing nets and the SRAMs' supply pins in rows B and C, so the flow
routes with the stock costs again until a way across the rows routes clean.
Obstructions on Metal2 to Metal4 over the SRAMs left global routing exactly
as it was and made the router's pin access three times slower; their effect
on detailed routing was not seen.

In run r21, with the stock costs, 387 nets cross rows B and C, and 141 of
them run more than 200 um out of their way: through the spine, the two 10 um
margins between the core and the die's edge, and the gaps between banks and
calibration RAMs. The route stage therefore repairs setup on the global
routes before detailed routing, with the resizer routing each net that it
changes again. On r21's global routes ten passes took setup from -1.86 to
-1.48 ns and the total from -389 to -40 ns (trial t24). The same step first
repairs slew, capacitance and fanout on the global routes (20% below the
Liberty limits), before the antenna diodes. In run r22 it inserted 168
buffers for slew, capacitance and fanout and took setup from -1.196 to
-0.512 ns with 226 buffers and 514 resized cells; after the incremental
legalization global-route setup read -0.661 ns (-16.4 ns in all), and
sign-off read -0.687 ns (-72.7 ns) against r21's -3.067 ns. Most of the pins
still over the slew and capacitance limits in r22 (13 and 6) are on nets
that cross rows B and C from one-drive cells.

Hold is repaired by the tree stage on placement estimates and by the ECO on
the extraction, not on the global routes, where the resizer routes every
net it changes again (r27: 1 h 40 min for 884 endpoints, from -0.224 to
-0.117 ns). The antenna repair on the global routes inserts diodes only.
Its jumpers in r27 (722 on 461 nets) routed those nets again and took setup
from -1.077 to -2.305 ns and hold from -0.117 to -1.034 ns. The rounds after
detailed routing may still use jumpers.

The flow's extraction uses the kit's nominal OpenRCX rules and scales every
capacitance by 1.12 for the slow corner and 0.88 for the fast corner, as
sign-off does. On r21's routed design it then reads the
sign-off's setup figures exactly (-3.067 ns, -519.4 ns in all); on r22's it
read -0.687 ns and -72.9 ns in all, against the sign-off's -0.687 ns and
-72.66 ns.

ECO on the routed database
--------------------------

The ECO stage (``make eco``, ``flow/eco.tcl``) repairs the routed database on
its own extraction, scaled as sign-off's, and routes the changes again. An
OpenROAD session of its own extracts both corners; the ECO's session reads
the files (with the extraction in the same session, detailed routing later
stopped on wires that it read as non-orthogonal, DRT-1010). The repairs, in
this order:

- port registers clocked more than 0.4 ns after the mean clock arrival of
  all registers at the slow corner (sign-off's limit is 0.5 ns with macros),
  counted on the port paths of the functional mode as sign-off counts them,
  move earlier: the clock gate above each late family takes its clock from
  the input net of a buffer above it, the nearest one whose arrival before
  the move brings the family's latest port register to 0.25 ns after the
  mean or less, without taking its earliest more than 0.25 ns before the
  mean and without passing a fanout of 8; a repeater left without a load is
  removed (``flow/eco_port_clock.tcl``). The mean is the one that the port
  budgets count from. A register still late then has its leaf buffer moved
  up its chain of repeaters, one repeater per step and at most three steps,
  onto the net that feeds the repeater above it (``flow/port_clock.tcl``),
- each net over the Liberty slew or capacitance limit, or within 8% of it
  (the ECO's own routing can lengthen a net that it routes again), gets an
  ``sg13g2_buf_8`` right after its driver, and ``repair_design`` (10% below
  the limits) follows, with the nets that carry antenna diodes left out,
  since it counts the diodes as fanout and sign-off does not,
- each driver of a slow stage (at least 0.6 ns and 0.04 pF, a cell of at
  most double drive) on the worst paths of up to 200 failing endpoints of
  the extraction gets the same ``sg13g2_buf_8`` after it, or, if it is a
  buffer, is sized to it: the repairs below time on placement estimates once
  they start and took r25's worst wire (a one-drive NAND driving 476 um,
  0.124 pF, 1.41 ns) for far lighter; on r25's routed database this step
  picked 62 stages and took setup from -0.687 to -0.506 ns before any repair
  (trial t28),
- setup repair in the functional mode, with a margin of 0.3 ns for the nets
  that the repairs change, which carry placement estimates until the ECO's
  own routing (r26's ECO at 0.1 ns lost 0.265 ns between its legalized
  estimate and the extraction after its routing); no buffer is removed,
  since the global router, active for the incremental routing, then joins
  two routes and stopped where one had no segment at the buffer's pin
  (GRT-0703). The exception is the rebuffer cells that this repair strings
  one behind another, each driving only the next within 50 um: they are
  removed before any of them is routed (r29 kept 45 ``sg13g2_buf_2`` in a
  row within 20 um on one net of the road generator's centre sum, which
  sign-off read at -1.122 ns),
- hold repair with the test ports free, a margin of 0.03 ns and the setup
  margin of 0.3 ns, last, after the sizing-only pass below. Registers whose
  clock arrival the port steps changed (by more than 1 ps at the slow
  corner) carry, in this repair only, a hold uncertainty 0.08 ns above the
  SDC's, since their clock nets are timed on placement estimates. The nets
  of each input port and of the buffers that repeat it are kept from this
  repair where they have two loads or more, so that no delay cell sits
  ahead of an input's fanout (r29's did, on ``link3_valid``: 312.8 fF and a
  1.96 ns slew once legalized, -1.704 ns at sign-off). A sizing-only pass
  follows the hold cells' legalization.

Only new and resized cells move in legalization, and the stage reports how
far each one moved; when setup misses on the legalized cells' estimates, a
sizing-only repair (``-sequence sizeup,swap``, no new cell) follows and the
resized cells are legalized again. Each net that a repair
split, joined or moved a pin of loses its wire and is routed again by
incremental global routing and detailed routing, and rounds of antenna
diodes follow. During that detailed routing the gcell grid is moved up by
half a gcell (3.6 um): the outer pin edge of every RAM of row D lies on a
gcell line (302.4 um), and detailed routing of an already routed database
stopped there at DRT-1231 (trial t33). Guides that the incremental global
routing marks congested are unmarked first, here and in the route stage's
antenna rounds, since detailed routing refuses them (DRT-0352, r29's first
route stage) and is left to judge that congestion. Reading the extraction sets the parasitics source to detailed
routing, which the resizer's rebuffering treats as global routes and stopped
on (RSZ-0074); the session therefore sets it to placement after reading.
That let one round run through (trial t26 and run r23), but a second round on
t26's result stopped on RSZ-0074 again in setup repair (trial t27), so
rebuffering while the incremental global routing is active is not safe: a
further round needs setup repair without rebuffering, or the repairs ahead of
the incremental routing.

A second pass (``make eco2``, ``ECO_PASS=2``) runs the same script on the
first pass's database and reads the first pass's extraction after its
routing, so that the nets the first pass changed, timed there on placement
estimates, are judged on their routed wires. In that pass the setup repair
only sizes, swaps pins and splits loads (``-sequence sizeup,swap,split``),
without rebuffering, for the reason above; the port steps, the slow-stage
step and the hold repair run again on the routed wires. The finish takes
the second pass's database (``ECO=2``, the default; ``ECO=1`` takes the
first pass's, ``ECO=0`` the routed one).

In run r31 the first pass took setup from -4.632 to -0.443 ns (the flow's
extraction after its routing) and the second to -0.254 ns, with hold at
+0.031 ns and no pin over the slew or capacitance limit; the figures of
each step are in that run's record.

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
level, so none of the limit is shared with a partition inside it, and no
flat-timing script across a hierarchy is needed. The chip's own drop from
its pads to the six taps adds to the block's (Marsica-HX integration).

Hot spots
~~~~~~~~~

With taps only on the north and south buses, the drop grows with the
distance from the nearest tap, and the middle of each channel is the worst
place even on a uniform load. A hot spot is a place where the drop rises
above that trend. ``flow/hotspots.py`` reads the sign-off's voltage table of
each rail (every terminal of every cell, fill left out) and takes each
instance's worst drop. The die is cut into windows of 50 x 50 um. The drop
that distance alone explains is the median worst drop of the windows at the
same distance from their nearest tap, in bins of 100 um. A window is hot
when its worst drop exceeds that median by more than 25% and by more than
1 mV.

The floor follows from timing. Between the kit's slow corners at 1.08 V and
1.35 V (both 125 C) the delay of ``sg13g2_inv_1``, ``sg13g2_nand2_1`` and
``sg13g2_buf_4`` changes by 1.7 to 1.9% per 1% of supply, so 1 mV (0.09% of
1.08 V) moves a path of a whole period by about 15 ps, under 4% of the 5%
OCV that sign-off applies to it. The share keeps windows near the taps, where the drop is
small, from counting on noise. Each hot window is reported with its worst
instance and the cells of most power inside it, so that straps and via
arrays can be added over them by query in ``flow/pdn.tcl`` and clock buffers
spread by the tree script. The drop at 1.25 times the virus power is 1.25
times the drop at the virus power, since the static solution is linear in
current.

Test
----

Full scan uses 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``), 7 on
``core_clk`` and 1 on ``hclk``, stitched by placement. In scan shift both
clocks run at 25 MHz, the clock gates follow ``scan_en`` and ``test_mode``
bypasses the reset synchronizers.

The RTL ties ``scan_out`` low and leaves ``scan_in`` unread. The floorplan
stage swaps every flip-flop for its scan twin, and the placement stage
stitches the chains after global placement. The ``core_clk`` flip-flops are
split by x into 7 strips of equal count. Each chain runs up the west half of
its strip and back down the east half in rows 30 um high, so both of its ends
lie near the test pins on the south edge. The stages of each synchronizer
follow one another in their chain, so a first stage feeds only its second
stage and no chain ends on a first stage. No chain crosses a domain. Each
chain reaches its ``scan_out`` port through an ``sg13g2_buf_4`` of its own,
placed beside the port. It is not marked do-not-touch, since placement's
design repair must be free to buffer the wire that feeds it; whether each
port is still driven by a buffer at the end is the sign-off's port-buffer
check.

Placement of the present RTL (trial t30) stitched 17,048 flip-flops into
the eight chains. The longest chains, and so the length of a scan load, are
the seven on ``core_clk`` at 2,348 flip-flops each.

==========  ==========  ============
Chains      Clock       Flip-flops
==========  ==========  ============
0 to 6      core_clk    2,348 each
7           hclk        612
==========  ==========  ============

The stage writes the order of each chain to ``scan_chains.txt`` beside its
database, which the scan shift simulation reads.

Memory BIST runs March C- on all 16 SRAMs at once at ``core_clk``, port A and
then port B of each bank, through the macros' BIST pins. March C- makes 10
accesses per word, 5,120 per port of a 512-word RAM, so a bank takes 10,240
cycles plus its entry, exit and flush. A run takes 10,254 cycles from the
start edge to ``bist_done``. Each collar registers each port's read data
beside the RAM and compares it a cycle later, so the 6.6 ns read does not
feed the compare tree. The sequencer adds a flush state before it reads the
fail flags, for the last compare. The collars keep ``MEN`` and ``BIST_MEN``
low for one cycle before and after ``BIST_EN`` changes, as the SRAM
datasheet requires. Start, result and fail flags are given in the
Marsica-HX interface, section Test and BIST.

Verification
------------

The reference model is written from the Marsica-HX interface, and the case
generator writes each case's stimulus and expected output into
``tests/cases``. The self-checking testbench compares every output word with
them, and in every case it also fails when a registered output moves between
clock edges, when a wait limit set by a case passes without the expected word
or is set while no road is in flight, when a timed candidate is taken while
words of earlier candidates or link words are still to come, and when a BIST
run ends sooner than the 10,240 accesses of March C- or later than 11,016
cycles.

The testbench's candidate source keeps each link's crossing count from the
markers that the link has taken. When a candidate would be first offered
more than 16 crossings behind a link, the source drops it, as the interface
requires of a source (Marsica-HX interface, section Crossing extension). A
case marks every candidate that it expects the source to drop, and the
testbench fails on any other drop, on a marked candidate that is offered,
and on a candidate first offered more than 15 crossings ahead of a link.

Sign-off allows a bench at most twelve runs, one for each ``+test`` entry of
the bench. A run can chain cases, as in ``+test=stall,timeout_edge``, and
every case after the first starts from both resets with the testbench's own
state cleared, as at power-up. The sixteen cases below take twelve runs,
with ``reset_core`` and ``reset_hclk``, ``review`` and ``backpressure``,
``stall`` and ``timeout_edge``, and ``ahb_after_reset`` and
``history_expiry`` chained. The runs take about 7 s together on
Verilator once the bench is built.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Case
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
       hits or candidates for about 4,000 cycles. Nothing may come out, and
       ``CANDS``, ``STATUS``, ``LINKERR`` and ``OVERFLOW`` stay 0.
   * - ``latency``
     - A single candidate with its window closed, an empty history, no other
       traffic and the first word of its walk a passing hit. Prints the
       latency figure.
   * - ``latency_full``
     - The ``latency`` case with a full history. Eight candidates of the
       same crossing are dispatched and drained first, none a duplicate of
       the timed one, and the oldest and newest share one tube of its span in
       every station. The case generator checks in the model that all eight
       entries are valid. Prints the full-history latency figure and fails
       when the first hit is taken more than 16 cycles after acceptance.
   * - ``bist``
     - Two BIST runs of all 16 SRAMs with ``bist_done`` and ``bist_fail``
       checked and ports held not ready in BIST mode. Each run is restarted
       by a ``bist_start`` edge in the first cycle after it ends, once on
       each parity of that cycle. Functional traffic follows with the
       calibration rewritten.
   * - ``reset_core``
     - ``core_rst_n`` alone in mid-traffic, a candidate and an AHB access in
       the first cycle after it, calibration contents kept, ports reopened
       within the resend bound. The duplicate of the first candidate after
       the reset, with that candidate alone in the history. Delayed core
       resets that meet a status read waiting for the core, and link words
       taken up to the reset with a calibration write waiting.
   * - ``reset_hclk``
     - ``hresetn`` alone in mid-traffic, an AHB access in the first cycle
       after it, ``hresetn`` during the resend, and core reset released while
       ``hresetn`` is still low.
   * - ``review``
     - The cases of the Marsica-HX design review: window edges and link lags,
       duplicates on both sides of the threshold, the three-candidate chain,
       t0 and calibration changes in traffic, link errors, overflow and out of
       time hits. Three of four stations alike, with each station in turn the
       one that differs, against the newest, the second and the third newest
       history entry. Near-duplicates against each of the eight entries of a
       full history, with each station in turn the one that decides, one
       sharing exactly half of its road (kept) and one sharing two thirds
       (dropped), both with the upper tube bound one below the entry's and
       its three low bits zero. Out-of-time words read back to back with
       passing words of the same tube in every bank. Every station on its
       own ``ROAD`` and ``WIDTH`` values, with hits in every crossing of the
       widest window. A calibration address walk in every RAM (a drift and its nine one-bit neighbours, each with
       its own radius).
       Six rounds of a gain sweep, in which every station reads one
       crossing a road and takes 16 bends, among them -128, 127, -1, 1 and
       0, against six slope gains and six centre gains of both signs, with
       the centre clamped at both ends of the position range. For every
       layer the crossing holds one hit whose residual is exactly 16 x
       width and one whose residual is one more, on both sides of the
       prediction.
   * - ``stall``
     - One link stopped and restarted: time-out end words, late hits dropped
       and counted, the status bit set and cleared, the other stations
       running on, and a candidate made stale. Three roads time out in every
       station with every link paused, so every lane's timer is used, with
       window ends of both parities and a late hit at each.
   * - ``timeout_edge``
     - A hit taken on a link in exactly the cycle in which its station's
       road times out, 127 cycles after the candidate at a ``TIMEOUT`` of
       120, because the lane holds the road from cycle 7 after the take
       (section First-hit latency, empty history). 16 rounds over every
       link, both tube groups and window ends at the newest crossing and one
       beyond. The road sends only the hits before the time-out, the
       coincident hit and the ones after it are
       counted in ``LATE``, and the ``STATUS`` time-out bit is set and
       cleared. The bench checks that the first link word after the marked
       point is taken at the stated cycle, so the coincidence cannot drift.
   * - ``ahb``
     - Reset values, every configuration register, ERROR responses (byte and
       halfword sizes among them), writes to read-only registers,
       back-to-back transfers and ``hready`` held low by another slave.
   * - ``backpressure``
     - Random ready on every stream, and link and candidate backpressure.
       A stop of ``seg0`` with pre = 2, in which 24 candidates fill the block
       exactly and every link then takes 26 crossings with ``cand_ready``
       low. A candidate first offered at *d* = -16 waits at the port through
       the last ten of them and must be read in its own crossing. Of the
       seven queued behind it, the source drops the five that are 26 or 17
       crossings behind, and the two first offered 16 and 2 crossings behind
       read their own crossings. Eight hold rounds at the discard crossing,
       two roads each, where every lane and tube group holds with a window
       start on both sides of 128, counts pass 256, the place where a full
       lane FIFO wraps moves, and each road's first word must leave within
       4 cycles once the streams run. Four rounds of one road of 12 words (11 hits and the end word)
       with every stream stopped, which fill the merge unit's output and
       skid registers and the lane's output FIFO exactly. Each follows a
       road of 9 words with the streams running, so that the full FIFO
       wraps on four successive slots. A last round with every stream
       stopped, in which two roads stall in both lanes of every station,
       two wait in the queue slots and one at the dispatch. The road in the
       second slot has the oldest window start, so every link must stop at
       its discard crossing until that road has read it.
   * - ``dispatch_race``
     - A candidate *K* that reaches the dispatch as the marker that discards
       its station 3 window start reaches link 3. Ten fillers wait for a
       later crossing in links 0 to 2, with *J* and *K* (first offered at
       *d* = -13) queued behind them, and link 3 runs ahead until *K*'s
       window start is 31 crossings behind it. Links 0 to 2 then close the
       fillers' windows, and link 3 offers the discarding marker 20 to 30
       cycles after their first marker, before, in and after the cycle of
       *K*'s decision. With pre of 1 and 0 in station 3 this makes 22
       rounds, separated by core resets. *K* is either dropped as stale,
       with none of its words and counted in ``STALE``, or dispatched with
       every hit of its window.
   * - ``hold_cycle``
     - Holds that would stop every link. First, 24 candidates fill the
       block with roads that wait for later crossings, and a candidate
       first offered at *d* = -14 waits at the port while every link brings
       six crossings. It must be read in its own crossing. Then two roads a
       station wait in both lanes for a crossing 19 ahead, and an old
       candidate behind them, whose window start lies 35 crossings before
       their window ends, must not be dispatched and goes stale while the
       links run on 24 crossings. No road may time out and no hit may be
       late.
   * - ``ahb_after_reset``
     - AHB transfers from the first cycle after ``hresetn`` rises. 32
       resets of eight lengths from 8 to 16 ``hclk`` cycles, each length
       released at its own point within an ``hclk`` cycle (1 to 19 ns after
       the edge). Each reset is followed by a ``ROAD`` write and reads of
       ``ROAD`` and ``TIMEOUT``, with the first address phase in the first,
       second, third or fourth cycle after the release. Every transfer must
       end OKAY within the wait limit, the write must be read back, and
       ``ROAD`` must still hold it 20 cycles later.
   * - ``history_expiry``
     - A history entry that leaves in the cycle of a dispatch, which the
       shift must not carry to the next place. Candidate *A* is first
       offered before link 0's first marker, so station 0 extends it against
       *n* = 0 and its station-0 window lies 32 crossings before its windows
       in stations 1 to 3; link 0 then starts on crossing 18, and *A* leaves
       when link 0 counts crossing 51. Four fillers wait in both lanes and
       both queue slots of station 1, so *B* waits at the dispatch with *C*
       behind it until link 1 closes the fillers' windows. *C*, one crossing
       after *A* on its tubes, lies mostly inside *A* in stations 1 to 3 and
       is not stale. In the first round marker 51 is counted in *B*'s
       dispatch cycle and *C* is kept; in the second a cycle later, and *C*
       is dropped as a duplicate. The bench fails unless both markers are
       taken at the stated cycles after *C*'s take. On the present RTL a
       release one cycle earlier fails the first round and one cycle later
       the second. The case runs the model at the block's four roads a
       station, since the model must hold *B* as the block does. It catches
       the shift that keeps a leaving entry (the history's expired flags
       without their driver), which every other run passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Printed by
     - Limit
     - Result
   * - ``FIGURE cycles_per_candidate N``
     - ``virus``, over the steady state
     - 48
     - 45
   * - ``FIGURE first_hit_cycles N``
     - ``latency`` only
     - 16
     - 15
   * - ``FIGURE first_hit_full_cycles N``
     - ``latency_full`` only
     - 16
     - 16

Sign-off's coverage and mutant checks
(``signoff run --only lock,design,bench,coverage,mutants``) pass on the
present RTL and bench (run record ``runs/history_expiry_function_checks.rst``).
The runs reach 98.6% of the RTL's lines (1,041 of 1,056) and 97.9% of its
branches (512 of 523), against 90%. The mutant check catches 27 of the 30
mutants over all modules and 18 of the 20 in control logic. Among them, an
offer base in the road generator that is never loaded (mutant 96) is caught
by ``review,backpressure``, and an inverted held write in the register file
(mutant 106) by ``ahb_after_reset``. The five survivors of the two draws
change nothing at the ports that the interface fixes, so the bench cannot
catch them:

- a clock gate held open by its test enable (mutant 11) costs only power,
  because the registers behind it either keep their value through their own
  load enables or are not read while the gate would be closed,
- an inverted BIST clock at a calibration RAM (mutant 17) moves its
  accesses by half a cycle, which changes a compare only on a faulty RAM,
- a fill-table clear without its marker term (mutant 31) acts only in a
  cycle in which the row's gate is open, and without a marker that gate
  opens only for a hit to the open row, when the open-row pointer selects
  the next row, so the clear never fires, although the check did not prove
  the mutant equivalent,
- a resend flag that is never set (mutant 94) makes the ``hclk`` side send
  one more full copy of the same values after a resend, which delays a
  status read at that moment by one handshake, within its 24-cycle wait,
- a lost reset on the scheduler's calibration-slot flag (mutant 100) is
  cleared in the first cycle of the reset, because the clocks run during
  reset and the flag's input is then low. A lost reset on a link writer's
  word flag, which survived an earlier draw, is cleared the same way.

With the eight-entry duplicate test, the first stage's upper-bound
comparison for entry 3 in station 3 survived, and the check caught 27 of 30
over all modules. No case made a verdict rest on the smaller of the two upper
bounds, ``latency_full`` included. The near-duplicates of the ``review`` run,
which meet every entry in every station at the threshold, catch it.

The BIST fault test (``tests/bist_fault``),
which CI runs, simulates the BIST RTL in Icarus with faulty bank and
calibration SRAM models that hold one bit stuck. It passes 7 of 7 cases: BIST passes on the PDK
models and on the faulty models with no fault set, and in five cases of a
stuck cell or output it flags exactly the faulty RAM.

Sign-off
~~~~~~~~

The installed ``signoff`` command is the project's sign-off, configured in the
``signoff`` folder with the locked limits. It checks the testbench on the RTL
and on the synthesized and final netlists, coverage and mutants,
equivalence, clock-domain crossings, timing in every mode at every corner
with extracted parasitics, port budgets, slew, capacitance and fanout,
placement, routing, antennas, the grid, power and static IR drop on the virus
run, DRC, LVS and the ``cycles_per_candidate`` and ``first_hit_cycles``
figures above. CI runs its lock, design and bench checks with mutants, its
early check on the placed database, and the flow through global placement.

The project's own scripts cover the rest:

- a scan shift simulation through every chain,
- a four-state simulation in Icarus in which no control output is unknown
  after reset,
- the idle ceiling, from the same power analysis on the ``idle`` run, less
  macro power, against the same on the ``virus`` run,
- the floorplan and scan targets (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers), held on the placed design in CI by
  ``make check-targets``.

The floorplan and scan target check runs in CI and fails on its planted
fault (``make check-targets-fault``). It reads the sign-off's pending list:
an item listed there under its key (the item's name, or ``utilization_52``
for utilization) reads OPEN while it fails and fails once it passes, so a
known miss is listed once and no row outlives its miss. ``make signoff`` runs the sign-off and
the other three after it. The scan shift simulation (``tests/scan_flush``)
shifts a pattern through all eight chains of the final netlist in Verilator
and compares every bit at ``scan_out``; on r26 it compared all 16,727
flip-flops with no failure, and with ``--fault`` (two scan inputs swapped) it
fails. The four-state simulation (``tests/xprop``) runs the synthesized
netlist in Icarus from an all-unknown state through reset and counts the
control outputs still unknown: none on r26, and 1,046 on r15 with
``--fault`` (the reset of the BIST controller's done flag tied off). The
idle ratio (``tests/idle_ratio``) takes standard-cell power (total less macros) of the
sign-off's power check on the ``idle`` and ``virus`` runs at the locked
corner, and fails when a report is missing, its power check did not pass or
a figure is absent. Results are recorded in ``runs/``.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 350a676, the RTL of run r15. A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit message.

Changes since the freeze: the road generator's candidate port on a gate of
its own, and the link writers' cutoff registers on the free clock (reason:
run r19's timing report after global routing, where the gating checks of the
road and link gate copies missed by up to 1.53 and 2.09 ns).
The lane's next predicted position is added from a running register of its
own instead of from the position array read through the preparation count
(reason: the global-route timing of run r20's tree database, where 440 of
484 failing endpoints were lane predictions, down to -0.80 ns).
The link writers' ready register runs on the free clock, and the link gates'
enables leave out the idle ready test (reason: the global-route timing of
run r21, where the link gate copies' gating checks missed by up to 1.58 ns
on the path from a link's crossing count through the read scheduler's hold
test).
The duplicate test compares the new road with all eight history entries at
once, in two registered stages (reason: the design review row R7 and the
testbench run ``latency_full``, in which the first hit with a full history
left in cycle 19 against the requirement of 16). It costs about 11,600 logic
cells and raises the routed utilization on the fixed outline by about one
point.
Every gated group has a root gate near the clock root with a registered
enable, and the link writers' storage and the bridge's transfer registers
have gates of their own (reason: the idle ratio of run r26, 24.02% against
the limit of 15%).
The road generator's first stage leaves its gain products as sum and carry
rows, added in the second stage (reason: run r26's sign-off timing report,
whose worst setup paths ran from the head register through the products,
-0.437 ns).
Each station merge has a skid register behind its output register, so that
``segS_ready`` reaches no lane FIFO (reason: the same report, whose paths
from ``seg3_ready`` ran through the merge unit's pop into the lanes' FIFO
counts).
