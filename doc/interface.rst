Marsica-HX interface
====================

This is what the chip sees of ``marsica_hx`` at its ports and registers.
The testbench and the reference model are written from it, so every number
that they need is given here. Bit positions are fixed. Where two requests
can meet on one address or resource, the outcome is stated, or the order is
stated to be free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 120.24 MHz (8.316 ns), three times the bunch-crossing clock.
       Clocks the datapath, all SRAMs and the memory BIST.
   * - ``hclk``
     - in
     - AHB-Lite clock, 50 MHz, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous to both clocks.
   * - ``hresetn``
     - in
     - AHB reset, active low, asynchronous to both clocks.

Both clocks must run while their reset is asserted. At other times, except
during a resend, ``hclk`` may stop. The core runs on its copy of the
configuration, and copies and AHB accesses wait until ``hclk`` runs again.
Each reset is taken
into its own domain through a synchronizer that delays both its assertion and
its release by three cycles of that domain's clock, so that no register and
no SRAM pin changes between clock edges. A reset must be held low for at
least eight cycles of its clock. With ``test_mode`` high the synchronizers are
bypassed and the reset pins act directly.

Hit links (west edge)
---------------------

Four links, ``link0`` to ``link3``, one per station. Link *s* carries the hits
of chamber *s*.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``linkS_valid``
     - in
     - A word is offered.
   * - ``linkS_data[31:0]``
     - in
     - Link word.
   * - ``linkS_ready``
     - out
     - The word is taken in this cycle if ``linkS_valid`` is high. Registered.

A transfer happens on a rising edge of ``core_clk`` where valid and ready are
both high. Ready does not depend on valid or data in the same cycle. Valid
may fall before the word is taken.

Link word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Marker (bit 31 = 1)
     - Hit (bit 31 = 0)
   * - 31
     - 1
     - 0
   * - 30
     - 0
     - tube group
   * - 29:28
     - 0
     - layer
   * - 27:16
     - 0
     - tube
   * - 15:0
     - bits 4:0 crossing number, others 0
     - drift time in TDC counts

Crossings
~~~~~~~~~

Each link writer keeps an eight-bit crossing count, the newest crossing of
its link. The first marker after reset opens the crossing whose count is the
marker's five-bit number. Every later marker opens the next crossing (count
plus one). A later marker whose number is not the next count modulo 32 still
opens the next crossing, and the link's error counter (``LINKERR``) counts
it. Hits before the first marker are dropped and counted in ``LINKERR``.

A crossing is open while its link writes it, and closed once its link has
opened the next one. Opening crossing *N* discards crossing *N* - 32, whose
bank locations it reuses.

All crossing comparisons in the block are made on the eight-bit counts,
modulo 256, as signed differences. Every pair of counts that is compared lies
within 100 crossings of each other.

Storage
~~~~~~~

A hit of link *s* with tube group *g* is written to bank 2\ *s* + *g* at
address {crossing count[4:0], slot}, where slot is the number of hits of that
group already stored for the crossing (0 to 15). A 17th and later hit of one
group in one crossing is dropped and counted in ``OVERFLOW``. The stored word
is the link word unchanged.

Candidates (north edge)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cand_valid``
     - in
     - A candidate is offered.
   * - ``cand_data[39:0]``
     - in
     - Candidate word.
   * - ``cand_ready``
     - out
     - The candidate is taken in this cycle if ``cand_valid`` is high. Registered.

Valid may fall before the candidate is taken.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:35
     - crossing number (5 bits)
   * - 34:21
     - position, in quarters of the tube pitch (unsigned)
   * - 20:13
     - bend (signed)
   * - 12:8
     - quality
   * - 7:0
     - source id (not used by the block)

Each accepted candidate gets a tag, the number of candidates accepted since
reset modulo 256, starting at 0. Dropped candidates use up their tag too.
Tags repeat every 256 candidates, so a road still in flight 256 candidates
later shares its tag with a newer one.

Crossing extension
~~~~~~~~~~~~~~~~~~

At acceptance the candidate's five-bit crossing *c5* is extended against
each station's newest crossing *n* in the cycle in which the candidate was
first offered, which counts every marker taken before that cycle: the difference *d* = (*c5* - *n*) modulo 32 is read as a
signed number from -16 to +15, and the candidate's crossing in station *s*
is *x* = *n* + *d*. A link that has not yet received its first marker has
*n* = 0.

A candidate is first offered in a cycle in which ``cand_valid`` is high and
either was low in the cycle before or the previous candidate was taken in
the cycle before. A candidate offered again after valid fell counts as first
offered in that cycle. A candidate must be first offered no more than 16
crossings behind and 15 ahead of the newest crossing of each link. Its links
are not held while it waits, so its window start can be discarded before it
is taken, and it is then dropped as stale at dispatch. The links also run on
while ``cand_ready`` is low, so candidates that queue at the source age, and
one that would be first offered more than 16 crossings behind is extended
into a wrong crossing. The source must drop it instead.

Roads
~~~~~

Each accepted candidate gives one road per station *s*, from the station's
configuration registers (``ROAD``, ``WIDTH``). With position *p*, bend *b*,
quality *q*, centre gain *cg*, slope gain *sg*, base width *wb* and quality
gain *wq*:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Unit
   * - centre
     - clamp(*p* x 256 + *b* x *cg*, 0, 2\ :sup:`22` - 1)
     - 1/1024 tube pitch
   * - slope
     - *b* x *sg* (16-bit signed)
     - 1/1024 tube pitch per layer
   * - width
     - min(4095, *wb* + *q* x *wq*)
     - 1/64 tube pitch
   * - window
     - crossings *x* - pre to *x* + post
     -
   * - tube span
     - lo = clamp(floor((min(centre, centre + 3 x slope) - 16 x width) / 1024), 0, 4095),
       hi = clamp(floor((max(centre, centre + 3 x slope) + 16 x width) / 1024), 0, 4095)
     - tubes

Dispatch, stale and duplicate candidates
----------------------------------------

Candidates are dispatched in the order of acceptance. At dispatch, in this
order:

1. If in any station the window start has been discarded (the station's
   newest crossing minus the window start is 32 or more), the candidate is
   dropped as stale and counted in ``STALE``. A link that takes a marker in
   the cycle of the decision is counted with that marker.
2. If ``CTRL.dup_enable`` is set and the candidate duplicates an entry of the
   history (below), it is dropped and counted in ``DUP``.
3. Otherwise its four roads go to their stations' lanes, and the candidate
   enters the history.

The history holds the eight candidates most recently dispatched to the lanes.
Candidates dropped as stale or duplicate never enter it. An entry is removed
once link 0's newest crossing is 64 or more past the entry's station-0 window
start.

In one station, a new road *R* lies mostly inside a history road *H* when
2 x ot x ox > nt x nx, where nt = hi - lo + 1 and nx = pre + post + 1 are the
sizes of *R*, ot is the number of tubes that both spans share, and ox the
number of crossings that both windows share. The candidate is a duplicate if,
for one history entry, this holds in at least three of the four stations.

A road of a duplicate is therefore measured against its own size, never the
earlier road's: a wide earlier road can swallow a narrow new one, never the
reverse.

Road walk and read order
------------------------

A road reads both banks of its station, each bank on its own. In each bank it
reads the crossings in the order *x*, *x* - 1, ..., *x* - pre, *x* + 1, ...,
*x* + post, and in each crossing the slots from 0 up to the number of hits
stored. A road reads a crossing only once it is closed, so a road whose
window reaches past its link's newest crossing waits for the link.

Bank reads that two lanes of one station need at the same address in the
same cycle are served by one read. Which lane is granted a bank first is free
(round robin among the station's lanes).

Time-out
~~~~~~~~

A road that has not finished waiting for its window to close ``TIMEOUT``
cycles after it was given to its lane is read as it stands: the crossings up
to the link's newest crossing are read (the newest one with the hits stored
at that moment), later crossings of the window are taken as empty and are not
read, and the road ends with a time-out end word. At the same moment the
link's time-out flag (``STATUS.link_timeout``) is set, and from then on every
hit that its link sends for a crossing up to that road's window end is
dropped and counted in ``LATE``. A late hit is counted in ``LATE`` only,
even when its group already holds 16 hits. A later road that reads such a crossing sees
only the hits stored before the time-out.

Hold of a link
~~~~~~~~~~~~~~

A link writer holds ``linkS_ready`` low while opening the next crossing would
discard a crossing that a road of its station still needs: a road at the
dispatch, queued for a lane or loaded in a lane needs every crossing of its
window that it has not yet read in both banks. It is also held low while the
core is in reset, while the configuration is being resent after a core
reset, and in BIST mode. A road waiting for its own window to close never
blocks its own link.

A road queued for or loaded in a lane ahead of the road at the dispatch, in
the same station, whose window end is 31 or more crossings after the
dispatch road's window start, cannot end while the dispatch road holds the
link. While there are as many such roads ahead as the station has lanes or
more (the queue counts too), the road at the dispatch is not dispatched and
holds no link. If its window start is discarded in the meantime, it is dropped
as stale. A link is therefore held only for as long as the roads ahead take
to read.

Calibration
-----------

Each bank word that is read has its chamber's t0 subtracted: drift =
time - ``T0`` of the chamber (as a signed 17-bit number). A hit with drift
below 0 or above 511 is dropped and counted in ``OUTTIME`` of the station.
Otherwise radius = word *drift* of the bank's own calibration RAM (16 bits,
in 1/1024 tube pitch).

Residual test
-------------

For a hit of layer *L*, tube *t* and radius *r* in a road with centre *c0*,
slope *m* and width *w*:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - predicted
     - *c0* + *m* x *L*
   * - wire
     - *t* x 1024 + 512 if *L* is odd, else *t* x 1024
   * - residual
     - \| \|predicted - wire\| - *r* \|
   * - passes
     - residual <= 16 x *w*
   * - class
     - min(7, floor(residual / 64))

Output streams (east edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``segS_valid``
     - out
     - A word is offered. Registered.
   * - ``segS_data[47:0]``
     - out
     - Output word. Registered.
   * - ``segS_ready``
     - in
     - The segment finder takes the word in this cycle.

Once valid is high it stays high, with the data unchanged, until the word is
taken (or until a core reset).

Output word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Hit word (bit 47 = 0)
     - End word (bit 47 = 1)
   * - 47
     - 0
     - 1
   * - 46:39
     - candidate tag
     - candidate tag
   * - 38:34
     - crossing (the hit's, 5 bits)
     - crossing (the candidate's, 5 bits)
   * - 33
     - tube group
     - 0
   * - 32:31
     - layer
     - 0
   * - 30:19
     - tube
     - 0
   * - 18:3
     - radius
     - number of hit words sent for this road
   * - 2:0
     - residual class
     - 1 for a time-out end, 0 for a normal end

Every passing hit is sent once, on its station's stream. Each road that is
dispatched ends with exactly one end word on its station's stream, after all
of its hit words. For one road, the hits of each tube group come in that
bank's read order. The order of the two groups of one road, and of the words
of different roads on one stream, is free. A stale or duplicate candidate
sends nothing.

Latency and rate
~~~~~~~~~~~~~~~~

With the candidate's window closed in every station, no other traffic, every
``segS_ready`` high and the first word of the walk a passing hit, that hit is
taken on its stream 15 cycles after the candidate is taken (acceptance in
cycle 0, the hit's transfer in cycle 15) when the duplicate history is empty
or the duplicate test is off. With any valid history entry the hit is taken
16 cycles after the candidate, up to a full history of eight entries. Each word read ahead of the hit in its
walk adds one cycle.

With 40 hits per bank in every road window, a quarter of them passing and
the streams always ready, the block finishes one candidate per 48 cycles or
fewer, sustained.

AHB-Lite (south edge)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``
     - in
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - AHB-Lite slave outputs

Only 32-bit accesses (``hsize`` = 2) to word addresses are served. Any other
size, an unmapped address, a read of the calibration window, and any access
to a status register or calibration RAM while the core is in reset or
resending its configuration, get a two-cycle ERROR response. Writes to
read-only registers are ignored with OKAY. Configuration registers read back
their hclk copy without waiting for the core. A status read or a calibration
write waits (``hreadyout`` low) for the core, for at most 24 ``hclk`` cycles.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``CTRL``
     - RW
     - 0x1
     - [0] dup_enable
   * - 0x0004
     - ``TIMEOUT``
     - RW
     - 0x400
     - [15:0] road time-out in ``core_clk`` cycles
   * - 0x0010 + 4s
     - ``ROAD`` (station s)
     - RW
     - 0x11
     - [1:0] pre, [5:4] post, [15:8] centre gain (signed), [23:16] slope gain (signed)
   * - 0x0020 + 4s
     - ``WIDTH`` (station s)
     - RW
     - 0x40
     - [11:0] base width, [19:16] quality gain
   * - 0x0030 + 4c
     - ``T0`` (chamber c)
     - RW
     - 0x0
     - [15:0] t0
   * - 0x0100
     - ``STATUS``
     - RO, [3:0] W1C
     - 0x0
     - [3:0] link_timeout, [4] config_valid, [5] bist_done, [6] bist_fail
   * - 0x0104
     - ``DUP``
     - RO
     - 0
     - [15:0] candidates dropped as duplicate
   * - 0x0108
     - ``STALE``
     - RO
     - 0
     - [15:0] candidates dropped as stale
   * - 0x010C
     - ``CANDS``
     - RO
     - 0
     - [15:0] candidates accepted
   * - 0x0110 + 4s
     - ``OVERFLOW`` (link s)
     - RO
     - 0
     - [15:0] hits dropped for a full crossing
   * - 0x0120 + 4s
     - ``LATE`` (link s)
     - RO
     - 0
     - [15:0] hits dropped after a time-out
   * - 0x0130 + 4s
     - ``LINKERR`` (link s)
     - RO
     - 0
     - [15:0] marker sequence errors and hits before the first marker
   * - 0x0140 + 4s
     - ``OUTTIME`` (station s)
     - RO
     - 0
     - [15:0] hits dropped by the drift range check
   * - 0x0150
     - ``BISTFAIL``
     - RO
     - 0
     - [7:0] bank fail flags, [15:8] calibration RAM fail flags
   * - 0x8000 + 0x800 k + 4 a
     - ``CAL`` (RAM k, word a)
     - WO
     - kept
     - [15:0] radius for drift a in bank k

Counters wrap at 2\ :sup:`16`. The status register, the counters and
``BISTFAIL`` are kept in the core and clear on a core reset. ``OUTTIME``
counts bank reads, so a word that two roads share in one read counts once. Configuration registers and counters not
listed here read 0 only where they are mapped. Status reads return the core's
value at a moment during the wait.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The configuration registers are kept on ``hclk`` and copied to the core.
Writes are posted: the AHB transfer ends at once, and every register written
since the last copy goes to the core in one handshake, with a mask of the
registers it carries, so a burst of writes reaches the core within two
handshakes (about 0.4 us). A status read or calibration write that waits goes
ahead of copies not yet sent, so a status read just after a configuration
write can see the core still on the old value. A resend carries every
register at once, and writes made during it follow in the next copy.

``ROAD`` and ``WIDTH`` apply to candidates that leave the candidate FIFO
after the copy arrives, ``CTRL`` and ``TIMEOUT`` to candidates dispatched
after it arrives. A ``T0`` copy applies to every bank read whose drift is
formed after it arrives, which is every read granted later than two cycles
before its arrival. One candidate in flight can therefore see both the old
and the new value, but each read sees exactly one of them.

A calibration write takes one read slot of its bank: the scheduler withholds
one grant of that bank, so reads granted before the write see the old word
and reads granted after see the new one.

Resets of one domain
--------------------

Core reset alone (``core_rst_n`` low, ``hresetn`` high):

- Within three ``core_clk`` cycles ``linkS_ready``, ``cand_ready`` and
  ``segS_valid`` are low, and they stay low until the reset ends and the
  configuration has been resent.
- Everything in flight is lost: stored hits, crossing counts, queued
  candidates, roads and output words. The calibration RAMs keep their
  contents.
- A status read or calibration write waiting for the core ends with ERROR,
  and later accesses to the core's resources get ERROR until the resend has
  finished. The ``hclk`` side sees the end of the resend up to three ``hclk``
  cycles after the ports reopen, and accesses to the core's resources get
  ERROR until then. A calibration write that ends with ERROR this way may
  have been written. Configuration registers stay readable and writable.
- After the reset ends, the hclk side sends every configuration register
  again. ``linkS_ready`` and ``cand_ready`` stay low until that has finished,
  at most 512 ``core_clk`` cycles after ``core_rst_n`` rises, with ``hclk``
  running and ``hresetn`` high. The first marker after the reset opens a new
  crossing count.
- The core asks for the resend with a level that it holds from reset until a
  complete resend has arrived, so a resend cut short by ``hresetn`` starts
  again, and one asked for while ``hresetn`` is low starts when it rises.

AHB reset alone (``hresetn`` low, ``core_rst_n`` high):

- ``hreadyout`` is high and ``hresp`` OKAY while ``hresetn`` is low. The
  register file is released three ``hclk`` cycles after ``hresetn`` rises.
  A transfer started before then, from the first cycle after ``hresetn``
  rises on, is taken and held with wait states until the register file is
  released, and then completes as any later transfer does.
- The hclk copy of the configuration returns to its reset values. The core
  runs on with its own copy, which changes again only register by register
  as software rewrites it, or all at once if the core later asks for a
  resend.
- A status read or calibration write in progress is abandoned by the hclk
  side. A calibration write that reached the core is kept.

Test and BIST
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - Scan test: bypasses reset synchronizers, clock gates follow ``scan_en``.
   * - ``scan_en``
     - in
     - Scan shift enable.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Scan chains, seven on ``core_clk`` (0 to 6) and one on ``hclk`` (7).
   * - ``bist_mode``
     - in
     - Memory BIST mode, held for the whole test.
   * - ``bist_start``
     - in
     - A rising edge, sampled on ``core_clk``, starts the BIST.
   * - ``bist_done``, ``bist_fail``
     - out
     - Registered on ``core_clk``.

In BIST mode the functional side keeps every SRAM enable low, and the links
and the candidate port are held not ready. The functional side follows
``bist_mode`` through a two-stage synchronizer on ``core_clk``. The ports
close within four cycles after ``bist_mode`` rises, before the BIST takes
the SRAMs, and reopen only after the BIST has released them once
``bist_mode`` has fallen. ``bist_start`` rising (with
``core_rst_n`` high) clears ``bist_done`` and ``bist_fail`` and runs March C-
on all 16 SRAMs at once, port A and then port B of each bank. When it ends,
``bist_done`` is high and ``bist_fail`` is high if any RAM failed. Both hold
until the next start or a core reset. The per-RAM flags are in ``BISTFAIL``.
A run takes at most 11,000 ``core_clk`` cycles. Around each change of a RAM's
BIST enable, its enables are low for one cycle before and after. The stored
contents, calibration included, are lost.
