Marsica-HX design review
========================

The plan was checked by working concrete cases through it. The table lists
every fault shown that way, with the fix now in the specification or the
interface and the test or run that covers it. Rows 1 to 11 come from the
design review of the plan, rows R1 to R6 from a second reading of the fixed
plan, row R7 from a reading of the registered duplicate test, rows G1
to G5 from a reading of the specification's clock gating section against
the RTL that implements it, and rows P1 to P3 from simulations of the RTL
at its ports.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - In both SRAM LEFs every signal pin is on the bottom edge in R0. With
       row A placed MX and row B R0, row A faced the north core edge, rows B
       and C faced each other with no channel between them, and row D faced
       the south edge.
     - high
     - Rows A and C are placed R0 and rows B and D MX, so every pin edge faces
       a channel. The floorplan script reads each macro's pin side from its
       LEF.
     - orientation check of the floorplan script and of ``make check-layout``,
       which fails on a row B bank turned to R0 (r03), floorplan and scan
       target check in CI (``make check-targets``), placed layout picture
   * - 2
     - With pre = post = 1 and link 0 at crossing 10, a candidate for
       crossing 10 waits for crossing 12, while the link writer refuses to
       open 11 because it lies in a queued window, so station 0 stops for
       good. With a link five crossings behind, (10 - 18) mod 32 = 24 reads
       as the past, and slots 15 to 17 still hold crossings 32 earlier.
     - high
     - Eight-bit crossing counts in the link writers, candidates extended
       against each link over -16 to +15, a link held only while the crossing
       that it would discard is still needed, and the stale test on the
       window start.
     - ``review``: a candidate one and two crossings before its window
       closes, link lags of 0, 1, W and 5 crossings. ``backpressure``: hold
       rounds at the discard crossing with counts past 128 and 256
   * - 3
     - Link 2 stops after the marker for crossing 17. Station 2's lanes and
       road queue fill, dispatch stops, ``cand_ready`` falls and the other
       links stop on their own held crossings, while stations 0, 1 and 3 have
       sent road ends that station 2 never matches.
     - high
     - A road not closed within ``TIMEOUT`` cycles is read as it stands and
       ends with a time-out end word. The link's status bit is set, and its
       late hits are dropped and counted in ``LATE``.
     - ``stall``: link 2 paused with two roads waiting, late hits of link 2,
       the other links running on, and a time-out in every lane
   * - 4
     - A road at 40 hits per bank reads 80 words in 40 cycles, but its stream
       carries one word a cycle. With more than 46 passing hits per road the
       48-cycle rate fails, and a stalled stream keeps the virus from reading
       every bank each cycle.
     - high
     - The rate is derived from both the read time and the stream time, and
       the workloads state their passing fraction (about a quarter).
     - ``virus``, figure ``cycles_per_candidate`` 45 against 48
   * - 5
     - With all 48 output bits in use, a road marked its end on its last hit,
       which a lane cannot know until both walks end. A single early hit then
       left at about cycle 53.
     - high
     - Every road ends with its own end word, the walk starts at the
       candidate's own crossing, and the 16-cycle case is defined with a
       closed window, no other traffic and the first word of the walk
       passing.
     - ``latency``, figure ``first_hit_cycles`` 15 against 16, with an empty
       history (see R7)
   * - 6
     - The configuration returns 8 to 11 core cycles after ``core_rst_n``
       rises, but a candidate accepted in the first cycle after the release is
       dispatched 4 cycles later with reset values of t0 and the windows. A
       calibration write waiting when the core enters reset leaves
       ``hreadyout`` low, or is performed after the reset although it got
       ERROR.
     - medium
     - Configuration crosses as copies of the written registers with a
       register mask, and the whole of it is resent after a core reset, with ``linkS_ready`` and ``cand_ready`` low until the resend
       ends. A waiting access ends with ERROR and the handshake realigns. A
       lone ``hresetn`` leaves the core's copy alone.
     - ``reset_core``: a candidate and an AHB access in the first cycle after
       the reset, and delayed resets that meet a waiting status read and a
       waiting calibration write. ``reset_hclk``
   * - 7
     - The spine gap through rows B and C is 180 x 440 um, while the
       candidate FIFO, the last road stage and the road queues planned in it
       are about 1,120 scan flip-flops (71,100 um2, 90% of the gap) before any
       logic or the clock root.
     - medium
     - Logic blocks sit in the channels beside the spine, and the spine gaps
       carry routing, repeaters and the clock root.
     - floorplan and scan target check in CI (``make check-targets``), the
       placed density map by 100 um bin, placed layout picture
   * - 8
     - With both rails' edge buses and straps on TopMetal1, the straps of one
       rail cross the other rail's bus on the same layer, which is a short.
     - medium
     - The outer rail's straps pass under the inner bus on wide Metal5 with
       full TopVia1 arrays. The jog costs about 2 mV of the 17.3 mV allowed
       (estimate) and is counted in that rail's budget.
     - power grid check of the floorplan, which fails when the TopVia1 arrays
       of the jogs are removed (r03). The ``signoff`` IR check and the IR map
       of the virus run have not run yet
   * - 9
     - A virus that complements whole words makes candidate n + 2 equal to
       candidate n, so the duplicate filter drops nearly all of them, and a
       complemented hit word has the marker flag set. The run would print a
       good rate for a block that processes almost nothing.
     - medium
     - Only payload fields alternate, markers and crossing numbers stay in
       sequence, and candidate positions step past the duplicate history.
     - ``virus``, with ``DUP``, ``STALE`` and ``STATUS`` read at the end
   * - 10
     - Candidate A reads from cycle 101 to 220 and a new chamber t0 arrives in
       cycle 150. One read shared by A and a later candidate B gets one t0 and
       one radius, so a rule per candidate cannot hold.
     - medium
     - ``T0`` and calibration words apply to every read granted after they
       arrive. ``ROAD`` and ``WIDTH`` apply to candidates that leave the
       candidate FIFO after they arrive.
     - ``review``: a t0 change and a calibration write during traffic, and a
       calibration address walk in every RAM
   * - 11
     - The requirement drops a candidate whose roads mostly repeat an earlier
       candidate's hits, but the overlap was measured as a share of the
       earlier road, so a wide earlier road swallowed narrow new ones.
     - medium
     - A candidate is a duplicate when, in at least 3 of 4 stations, more than
       half of its own road (tube span by crossing window) lies inside the
       earlier road.
     - ``review``: duplicates and near-duplicates on both sides of the
       threshold, three of four stations alike against two of four, a wide
       road that swallows a narrow one but not the reverse, and
       near-duplicates against every entry of a full history in every
       station
   * - R1
     - With ``seg0_ready`` low for 90 cycles, markers every 3 cycles and
       pre = 2, the candidate FIFO fills and a candidate waits at the port
       while its links advance. Once they are 16 crossings past it, its
       five-bit crossing extends to the crossing 32 later, and its roads read
       the wrong hits.
     - high
     - The crossing is extended against the links' counts of the cycle in
       which the candidate is first offered, and the absolute count is
       carried with the candidate, so a waiting candidate stays right however
       far its links advance. A source must not first offer a candidate more
       than 16 crossings behind a link. The hold of the links for a waiting
       candidate that first fixed this made row P2's cycle and is gone.
     - ``backpressure``: 40 candidates with ``seg0_ready`` low for 90 cycles,
       the last waiting until the links are 16 crossings ahead
   * - R2
     - A road that times out and is read as it stands would read crossings
       that its link has never opened, whose slots still hold hits 32
       crossings old, and could read a crossing while its link writes it.
     - high
     - At a time-out the crossings after the link's newest are taken as empty
       and not read, and the link's later hits up to the road's window end
       are dropped as late.
     - ``stall``: time-outs with window ends of both parities and a late hit
       at each, and later roads over the timed-out crossings
   * - R3
     - An asynchronous core reset changes SRAM enables and addresses between
       clock edges, which can corrupt calibration words that software does not
       rewrite after a core reset.
     - high
     - Reset assertion is synchronized in each domain, so no SRAM pin changes
       between clock edges, and the calibration contents survive a core
       reset.
     - ``reset_core``: radii still right after the reset. The BIST fault
       test (7 of 7) for the RAMs themselves
   * - R4
     - ``hresetn`` asserted while the configuration is being resent after a
       core reset stops the resend, so the core never receives the rest and
       ``linkS_ready`` and ``cand_ready`` stay low for good.
     - high
     - The core holds a configuration-needed level until a complete resend
       has arrived, and the ``hclk`` side restarts the resend whenever it sees
       that level.
     - ``reset_hclk``: ``hresetn`` during the resend after a core reset
   * - R5
     - Candidates A (tubes 0 to 20), B (8 to 28) and C (16 to 36) have equal
       windows. B duplicates A, and C duplicates B but not A, so whether C is
       kept depends on whether the dropped B entered the history, which the
       plan did not state.
     - medium
     - Only dispatched candidates enter the history, so B is dropped and C is
       kept.
     - ``review``: the three-candidate chain
   * - R6
     - The idle run sent no crossing markers, although the links send one per
       crossing when there is no beam, so the idle figure left out the link
       writers and the fill counts that a marker clears.
     - medium
     - The idle run sends one marker per crossing on every link, and the fill
       counts are clocked per entry.
     - ``idle``, about 4,000 cycles of markers. The idle power check against
       the virus run has not run yet
   * - R7
     - Eight candidates are dispatched within 64 crossings of link 0, so the
       history is full. A ninth candidate with its window closed, no other
       traffic and a passing first word waits while the registered duplicate
       test reads two entries a cycle in four cycles, one more for the
       overlap stage and one for the registered verdict. Its first hit is
       taken in cycle 19, against the requirement of 16.
     - medium
     - Fixed. The duplicate test compares all eight entries at once in two
       registered stages, so any history costs two cycles and the first hit
       is taken in cycle 16.
     - ``latency_full``, figure ``first_hit_full_cycles`` 16 against 16
   * - G1
     - The register file's root gate takes ``hsel``, ``htrans``, ``hready``
       and ``hwrite`` in its ``next_enable``, so its enable register
       (``u_ahb_regs.u_config_root_gate.enable_q``) lies on AHB port paths.
       The specification says that the candidate and link takes are the only
       pin terms of any ``next_enable``, and the flow change that moves
       enable registers on port paths to the mean clock arrival covers only
       the link writers' and the road generator's. This one stays at the
       ``hclk`` root, ahead of the ``hclk`` mean by the depth of that tree
       (not yet measured), where sign-off bounds every register on a port
       path.
     - medium
     - The tree stage's step for registers on port paths measures every
       register that the functional mode's port paths reach, this one
       included: in run r27's tree it lay 0.674 ns before the ``hclk`` mean
       at the slow corner and got one ``sg13g2_dlygate4sd3_1``, after which
       the ``hclk`` port registers lay within 0.125 ns of the mean. The
       specification names the AHB term (section Enable timing).
     - port skew check of run r27's sign-off
   * - G2
     - Candidates are dispatched and then link 0 sends no markers, as link 2
       does in the ``stall`` run. A history entry expires only once link 0's
       crossing count is 64 past it, so ``history_valid_q`` stays set and
       holds ``u_road_root_gate`` open in every cycle with no candidate. That
       group had 4,530 registers in t30. In the ``review`` run, where link
       0's root gate opens in only 1.4% of cycles, the road gate was open in
       97.9% of 78,624 cycles and in 96.0% for the history alone. The
       ``idle`` run starts with an empty history and does not show it.
     - medium
     - Open. Ageing the history against a crossing count that runs without
       the links would let the gate close.
     - none
   * - G3
     - ``hresetn`` rises and the master starts a write to ``TIMEOUT`` in the
       next ``hclk`` cycle, as AHB-Lite allows. The reset synchronizer keeps
       the register file in reset for three more cycles with ``hreadyout``
       high and ``hresp`` OKAY, so the write completes and is lost. An RTL
       simulation read ``TIMEOUT`` back as 0x400 after address phases in the
       first three cycles and as the written value from the fourth. The
       bench's AHB reset waits out these cycles, and the interface gives the
       delay but not that transfers in it are dropped.
     - medium
     - The register file keeps the address phase of a transfer that
       arrives while it is still in reset, in registers without reset, holds
       ``hreadyout`` low and carries the transfer out once released. A
       transfer in the first, second or third cycle gets three, two or one
       wait states.
     - ``ahb_after_reset``: the first transfer in each of the first four
       cycles after the release, at several release points and reset
       lengths
   * - G4
     - The ``misorder`` term of the link writer's ``next_enable`` is covered
       by no test. With it removed, all 12 bench runs pass, because each
       link error in the ``review`` run has another word taken right behind
       it, and that take opens the gate.
     - low
     - Open. A test needs a misordered marker as a link's last word before a
       pause.
     - none
   * - G5
     - The list of registers on no gate leaves out the register file's bus
       and transfer registers (about 110, among them ``hrdata_q``,
       ``dirty``, ``addr_q`` and ``wdata_q``) and the ``hclk`` reset
       synchronizer, which all run on the ungated ``hclk`` in idle.
     - low
     - The list names them (section Registers on no gate).
     - none
   * - P1
     - A candidate K reaches the dispatch with an empty history in the cycle
       in which link 3 takes the marker that discards K's station-3 window
       start. The link's ready was formed a cycle earlier, before K's hold,
       and the stale test sees the count before the marker, so K is
       dispatched and reads the next crossing's hits in place of the
       discarded ones. With pre = 0 port A and port B meet on one address.
     - high
     - The dispatch decides only on a road whose hold was in force in the
       previous cycle, so the stale test counts every marker that got past
       the hold. The first hit with an empty history leaves in 15 cycles.
     - ``dispatch_race``: the marker swept over the cycles around K's
       arrival, with pre = 1 and pre = 0 in station 3; an RTL assertion that
       no dispatched road is stale
   * - P2
     - Lanes and station queues hold roads for crossing 22 that wait for
       crossing 23, and a candidate for crossing 6 waits at the port (or a
       road 31 crossings older than the lanes' window ends waits in a
       queue). Its hold stops every link before crossing 23 opens, so
       nothing moves until the lane roads time out, and the hits sent after
       that are dropped as late.
     - high
     - No link is held for a waiting candidate (row R1). A road at the
       dispatch is not dispatched, and holds no link, while as many roads
       ahead of it in a station as the station has lanes end 31 or more
       crossings after its window start. It is read once one of them ends,
       or dropped as stale.
     - ``hold_cycle``: both forms, no time-out and no late hit, the old
       candidate read in the first and stale in the second; an RTL assertion
       that the flag only falls while a road waits
   * - P3
     - ``bist_mode`` falls while a link offers a marker. The pin reached the
       link writers' and candidate port's ready registers and the SRAM
       enables through logic alone, so the link and the block could disagree
       on a take, and SRAM pins changed between clock edges.
     - medium
     - Every functional use takes the synchronized mode ORed with the BIST
       sequencer's active flag. The SRAM enables take a copy of that hold
       registered beside each RAM, since the flag itself reached all 16 RAMs
       in the cycle of an enable and was the worst path left by r28's ECO.
       ``bist_mode`` is a synchronized crossing in the sign-off
       configuration, no longer a static one.
     - sign-off's crossing check on the final netlist (not yet run on this
       RTL); ``bist`` and the BIST fault test

The reading of the clock gating section found these cases sound. Every
wake-up term of a root gate is needed: the candidate take, the link word
take, the bridge's calibration write, a lane load, a lane still walking its
bank, a lane's result or end word, the synchronized BIST mode, the BIST start
and an AHB write in its address phase. With any one removed from a copy of
the RTL, the root gate assertion fails in ``latency``, ``idle``, ``review``,
``bist``, ``ahb`` or ``reset_hclk``. In ``idle`` only the link writers' root
gates open, in 25.6% of cycles, and the others only in the first cycle after
reset. In ``virus`` they are open in 62.0 to 68.9% of cycles, and the first
hit leaves in 15 and 16 cycles (``latency``, ``latency_full``). The
link writer's finer gates lie inside its leaf enable, and every gate takes
``scan_en`` as its test enable. The enable register is set from its own
domain's synchronized reset, so the set follows a clock edge and the gate's
latch holds it off the gated clock until the next one. Once the link
writers' and road generator's enable registers sit at the mean clock
arrival, about 1.7 ns after their gates at the slow corner (t30), the gating
check keeps about 5.5 ns (estimate) and its hold gains 1.7 ns. Hold on
their ``next_enable`` paths and removal of the set lose the same 1.7 ns, and
sign-off times both. All 12 bench runs pass on the present RTL, built with
Verilator and a latch model of the gate cell. The scan and four-state checks
did not run.

The review also noted two risks that are not faults of the plan. SRAM input
hold with the clock skew first planned left about 50 to 90 ps at the slow
corner, so the SRAM clock pins are now about 1.1 ns early from their own
buffers. Idle power with fewer clock gates was estimated at 12 to 16% of the
virus run, so the plan gated the arbiters, crossbar, BIST collars and
register file as well. The RTL gates the arbiters and crossbar shares with
the bank read pipelines, and the BIST controller, the collars and the
register file configuration now have their own gates. BIST entry and exit
against the SRAM datasheet's rule for the cycle before and after ``BIST_EN``
changes is now stated and is covered by the ``bist`` run.
