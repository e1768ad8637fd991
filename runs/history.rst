Marsica-HX run history
======================

This is the course of the back-end runs from the first full pass to the
latest sign-off. Each run has its rows in ``runs.csv``, and each run that
decided something has a record of its own in this folder, with the tools'
lines and the figures before and after.

Sign-off figures by run
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Built from
     - Verdict
     - Setup, slow corner
     - Hold, fast corner
     - Port skew
   * - r17
     - clean clone of dd3654c
     - FAIL
     - -2.212 ns
     - -1.269 ns
     -
   * - r21
     - clean clone, sign-off at 8b22f94
     - FAIL
     - -3.067 ns, 1,293 endpoints
     - -0.011 ns
     - 0.501 ns
   * - r22
     - clean clone of 160859b
     - FAIL
     - -0.687 ns, 327 endpoints
     - +0.022 ns
     - 0.526 ns
   * - r23
     - r22's routing, the ECO at 414feb7
     - FAIL
     - -0.458 ns, 27 endpoints
     - not read
     - 0.519 ns
   * - r24
     - clean clone of b172ee5
     - OPEN
     - -0.458 ns, 27 endpoints
     - +0.006 ns
     - 0.519 ns
   * - r25
     - clean clone of 60db40b, the ECO at e544b68
     - FAIL
     - -0.529 ns, 30 endpoints
     - -0.018 ns
     - 0.472 ns
   * - r26
     - r25's routing, the ECO at a1cf3dd, sign-off at a46ec5f
     - OPEN
     - -0.437 ns, 14 endpoints
     - +0.021 ns
     - 0.466 ns
   * - t29 (trial)
     - r26's ECO database, the second ECO pass of 6c46891
     - FAIL (record only)
     - -0.076 ns, 6 endpoints
     - +0.023 ns
     - 0.383 ns

The outline
-----------

Run r15 was routed on the outline of r11 (core 2,024.64 x 3,526.74 um),
which its routed cells fill to 53.5%. From r16 on, the floorplan takes the
channel height that ``make outline`` derived from r15's routed design,
1,364.58 um (core 2,024.64 x 3,632.58 um, die 2,044.80 x 3,791.34 um, 51.93%
for r15's cells). r17 was placed, routed and signed off on it. The
duplicate test over the whole history came after the outline was fixed, so
the placed design now reads 50.7% against a window of 44.9 to 50.5% for a
routed 52%, and the routed one 53.2%.

Clean sign-offs before the ECO (r17 to r22)
-------------------------------------------

r17 (commit dd3654c) was the first clean ``make signoff``, with setup at
-2.21 ns and hold at -1.27 ns. r18 and r19 rebuilt the clock-gate tree. r20
showed that timing-driven global routing did not converge in detailed
routing at the middle SRAM rows, so the flow routes with the stock costs.
r21 ended at -3.067 ns. The commits named in the records of r20 and r21 are
not in this history, and ``commit_map.rst`` says which commits carry their
changes.

r22 was the first full run of the RTL with the duplicate test over the whole
history and of the repair on the global routes. Setup came to -0.687 ns,
and slew and capacitance were over on 13 and 6 pins.

The sign-off configuration has left out the kit's extra DRC rules since the
records of r21 (``[decks] extra_rules = false``), as a release of over
10,000 cells does too. In r17 they marked nothing and took about 1.5 h of
the 2.7 h drc check.

The ECO on the routed database (r23 to r26)
-------------------------------------------

r23 was the first run with the ECO, on r22's routed database. Its build
folder was lost after the sign-off. r24 and r25 were ``make signoff`` runs
from clean clones, and their stages through routing repeated r22's and
r23's exactly. r24 was the first sign-off with nothing failed off the
pending list (``SIGNOFF OPEN``: setup -0.458 ns and port skew 0.519 ns, both
listed). In r25 the ECO moved the far leaves of the candidate-port gate copy
up its repeater chain, which met port skew (0.472 ns) but left one hold
miss of -0.018 ns on an input port path at the fast corner.

r26 is the latest ``make signoff``, on a copy of r25's build folder. The
content stamps held every stage through routing (r25's, from a clean clone
of 60db40b), so make ran the ECO at a1cf3dd and the finish, the views, the
whole sign-off with ``--record`` and the own checks, at 12 threads. Its
first sign-off was killed by the out-of-memory handler while trial t29 ran
beside it. The same ``make signoff``, run again alone at a46ec5f (the
pending hold row removed), ended::

   SIGNOFF OPEN marsica_hx (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

- Hold is met in every mode and corner (+0.021 ns at the fast corner). The
  ECO's hold repair now keeps a margin 0.08 ns larger on the registers whose
  clock its port steps changed.
- Setup at the slow corner in func and bist stays open and listed:
  -0.437 ns, 14 endpoints and -1.443 ns in all in func (r25: -0.529 ns, 30
  endpoints). The worst stage is a one-drive OR-AND-invert driving 55.6 fF
  into a repair buffer (0.75 ns), below the load at which the ECO buffers
  slow stages.
- Port skew is 0.466 ns against 0.5 ns. DRC, LVS, antennas, electrical (28
  of 28), IR, power, gate simulation (22 of 22), equivalence, crossings,
  mutants and the rest pass.
- The own checks passed the scan flush and the four-state reset simulation,
  and failed the idle ratio at 24.02%, as in r22 and r25.

The second ECO pass (t29)
-------------------------

The ECO as committed after r26 runs a second pass (``make eco2``, the
finish's default) on the first pass's database and its extraction after
routing. It takes slow stages from 0.04 pF and repairs setup by sizing,
pin swaps and load splitting, without rebuffering. No ``make signoff`` has
used it yet. Trial t29 ran that pass on r26's ECO database with a copy of
the scripts. The flow's extraction after it read setup -0.139 ns (-0.5 ns in
all) and hold +0.039 ns, against -0.437 ns before it. A trial sign-off of
its finished database (not ``make signoff``, no ``--record``) read setup
-0.076 ns on 6 endpoints, hold +0.023 ns and every other check passing but
the record check, which compared with r25's figures.

CI on clean clones
------------------

``.ci/run`` on clean clones of 2e56e75, of d8640da (r22's records) and of
b172ee5 (with the ECO stage) passed all 6 steps (``6 passed, 0 failed``).
The check of the placed design reads ``signoff/pending`` as the sign-off
does. On r22's placed database with an empty list (``PENDING=/dev/null``)
its utilization item failed, and with a row for an item that passes
(``halos``) that item failed.

Hand-off views of r26 without the clock ports' driver
-----------------------------------------------------

The port constraints drive every input from ``sg13g2_buf_4``, clock ports
included, and ``write_timing_model`` counts a clock port's driver into every
arc. ``make views`` (``THREADS=4``, one session a corner, 10 min 44 s, at
most 2.0 GB) was run at dc02077 on a copy of r26's finished database, with
the finish held (``-o``). Its view sessions read a copy of the port
constraints that drives the data inputs only. The same ``flow/views.tcl``
as r26's, run by hand on that database at the slow corner, gave r26's
Liberty and LEF byte for byte. The figures with the driver are r26's views.

.. list-table::
   :header-rows: 1

   * - Arc of the model, rising ``core_clk``
     - r26's views, driver on the clock ports
     - without it
   * - ``link0_data[31]`` setup, slow
     - -1.488 ns
     - -1.418 ns
   * - ``link0_data[31]`` hold, slow
     - 2.509 ns
     - 2.438 ns
   * - ``core_clk`` latest clock pin, slow
     - 4.519 ns
     - 4.449 ns
   * - ``link0_data[31]`` setup, typical
     - -1.061 ns
     - -1.022 ns
   * - ``link0_data[31]`` setup, fast
     - -0.801 ns
     - -0.779 ns

Every arc on a rising clock moved by the driver's delay at that corner
(``core_clk`` 70, 40 and 22 ps, ``hclk`` 86, 48 and 27 ps at slow, typical
and fast). The LEF and the SPEF did not change, and the GDS, the netlist and
the SDC files are copies. Both checks of the view session stopped it on a
bad input: a port constraint file with no driving cell on all inputs
(FLW-0072), and a mode SDC that drives ``core_clk`` after the port
constraints (FLW-0073). The models were not read at chip level, since no
chip exists in this repository.

Clock gates at the leaves (r14 to r26)
--------------------------------------

Until the root gates, every gate of the RTL was copied at its registers and
hung on the tree from the clock ports, so the whole tree above the copies ran
in idle. These runs set the copies' limits and the enables as they stand.

The link writers' late-hit cutoff registers (the cutoff, its valid flag, the
held late test and the time-out flag, 11 registers a link) take the lanes'
time-out in the cycle it happens, and run on ``core_clk`` ungated, so that
the link gates' enables leave the time-out out. In run r19 the time-out ran
from a lane's register through the window comparison and across the die to
the link gate copies, and missed their gating check by 2.09 ns at global
route.

The link's ready register runs on ``core_clk`` ungated as well, and the link
gates' enables leave out the idle ready test. While the link is idle the
ready follows the duplicate and candidate holds, which come from the read
scheduler's comparisons against the crossing counts of all four links. In
run r21 that path ran from a link's crossing count across the die and back
to the link gate copies, and missed their gating check by 1.58 ns at global
route.

The road generator's candidate port (the samples of the port, the ready, the
input register, the FIFO head and the candidate count, 154 registers) has a
gate of its own, whose enable takes ``cand_valid`` from the pin. The gate of
the road generator's other registers and the dispatch forms its enable from
registers alone. With one gate for both (run r19), the enable ran from the
``cand_valid`` pin through a buffer tree to 144 gate copies across the die,
and 108 gating checks missed after the tree, by up to 1.34 ns.

In run r15 the idle run's standard cells drew 36.88 mW against 92.4 mW in
the virus run, about 40%, and 29.20 mW of the idle figure is clock power.
The gate copies of that run sat at the leaves, 2,232 of them, so the whole
tree above them toggled in idle.

The limits come from earlier runs. A single gate for the road generator
(4,514 registers) was reached 2.3 ns before its registers, because the tree
below it spanned a millimetre, and its enable missed the gating check by
2.2 ns (run r14). Copies driving seven registers with no buffer (run r15)
gave 548 ps of clock-pin slew at the typical corner against the 150 ps that
sign-off allows. Copies of 64 registers with no bound on extent put one group
across two banks, whose registers were clocked 1.3 ns after the rest (r18
trial).

With these copies run r21 had 528 gate copies and 2,841 leaf buffers, 93 ps
of clock-pin slew at the typical corner, and an idle ratio of 24.36% (20.61
mW against 84.60 mW, 12.99 mW of the idle figure in the clock tree). The
tree from the root down to the gate copies and their drivers still toggles
in idle, and the ceiling of 15% is not met.

On the placed design of run r17, the tree of the r18 trial has 501 copies and
2,793 leaf buffers. The registers' clock arrivals at the slow corner, as
estimated after the tree, span 3.75 to 4.44 ns on ``core_clk`` (5th to 95th
percentile 3.91 to 4.26 ns), against 2.63 to 5.11 ns in r17, and 1.58 to
1.91 ns on ``hclk``. The idle ratio of this tree has not been measured.

The ECO is now one pass by default, at the second pass's slow-stage
threshold of 0.04 pF (``ECO=2`` keeps the second pass for trials).

Root gates to global routing (t30 to t32, r27)
----------------------------------------------

Trial t30 took the RTL with root clock gates through the tree
(``t30_root_gates_tree.rst``). Run r27, a ``make signoff`` from t30's build
with the registers on port paths moved to the mean clock arrival, was
stopped in detailed routing after its global-route timing read -2.305 ns
setup and -1.034 ns hold, against -0.468 ns and +0.009 ns after the tree.
Trial t31 found a cause in the tree's spread net, whose southern feed
crossed row C and was routed round the SRAMs, and trial t32, with every
part buffer of the tree in the spine gap, read -2.108 ns and -0.226 ns at
global routing before any repair, against t31's -3.023 ns and -0.420 ns.
The remaining setup misses at global routing are long data wires in the
road generator and the calibration stage and the reset into the enable
registers off port paths (``r27_port_registers_global_route.rst``).

Figures for the record check
----------------------------

``signoff.csv`` holds the main figures that the sign-off's record check
compares with, within 2%. The sign-off writes it itself, with
``make signoff SIGNOFF_FLAGS=--record`` or, on a finished build, with
``signoff run signoff/marsica_hx.toml --only bench,size,placement,routing,power,slack,exceptions,constrained --record --out DIR``.
The present file is r26's (its sign-off at a46ec5f). A run whose figures
move needs a new one, as a ``make signoff`` of the second ECO pass will.

Port mends to routing (r28)
---------------------------

Run r28 took the RTL with the four port mends and the route stage without
hold repair on the global routes, with diodes only in its antenna repair,
through detailed routing. After the antenna step global-route setup read
-1.375 ns and hold -0.192 ns, against r27's -2.305 ns and -1.034 ns. The ECO
stopped in its detailed routing at DRT-1231, and the routed database signed
off without it at -1.864 ns setup and -0.130 ns hold, with the idle ratio at
10.15% (``r28_port_mends_routed_signoff.rst``).

RAM enable copies and the ECO routed again (r29)
------------------------------------------------

Run r29 gave each SRAM its own registered copy of ``bist_hold`` and took
the drift range test off the calibration RAM's enable, r28's worst paths
after its ECO. The ECO's detailed routing, with the gcell grid moved by half
a gcell (trial t33), ended with 0 violations, and sign-off met hold, slew,
DRC, LVS and antennas. It failed on setup (-1.704 ns, mostly behind one of
the ECO's hold delay cells on ``link3_valid``), on the port skew of
``core_clk`` (0.716 ns) and on two capacitance pins
(``r29_ram_enable_copies_eco_signoff.rst``).
