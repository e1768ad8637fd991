r23: the ECO stage on r22's routed database, then the whole sign-off
=====================================================================

Command: ``make signoff THREADS=8 SIGNOFF_CORES=12`` in a clone of commit
414feb7, whose build folder held copies of r22's stages from synthesis to
routing (r22: ``make signoff`` from a clean clone of 160859b). The content
stamps matched, so make began at the ECO stage and went on through the
finish, the views, the sign-off and the own checks.

The build folder was lost when the machine was shut down after the
sign-off had ended and while the own checks were running. The figures below
were read from the ECO's log, the sign-off's verdict and report, and the
check of the floorplan targets, when each ended; the report files and the
layout picture are not kept. Items not read before the loss say so.

ECO stage (04:37 to 06:35, 8 threads)
-------------------------------------

The ECO's log, in order (the same steps as trial t26):

- extraction read in: setup -0.687 ns / -72.9 ns, hold +0.039 ns; 13 pins
  over the slew limit, 6 over the capacitance limit;
- port registers of core_clk at most 0.538 ns after the mean at the slow
  corner; 10 late registers, 7 clock buffers on their paths below the
  candidate-port gate copy sized to sg13g2_buf_16; 0.474 ns after;
- 8 nets buffered after their drivers for slew and capacitance; after
  repair_design: 0 slew and 0 capacitance pins;
- setup repair (margin 0.1 ns, no buffer removal): 67 buffers, 82 cells
  resized, -0.242 ns / -0.5 ns on the estimates; no hold buffer;
- 367 nets routed again; detailed routing 0 violations; antenna rounds of
  6, 2, 1 and 0 nets (17 diodes);
- the flow's extraction after it: setup -0.458 ns / -3.2 ns, hold
  +0.019 ns, 0 slew and 0 capacitance pins.

Sign-off (3,418 s at -j 12)
---------------------------

The verdict line::

    SIGNOFF FAIL marsica_hx (not signed off): 26 passed; failed: electrical, record; open: slack, clocks; not applicable: frozen, rebuilt, levels, faults

- electrical: failed because the pending rows for slew and capacitance,
  written for r22, had nothing under them (the sign-off fails such a row).
  Slew, capacitance and fanout were met. The rows were removed afterwards;
  no run has yet read the check with the new list.
- slack (open, listed): setup -0.458 ns in func and bist at the slow
  corner; func 27 of 35,540 endpoints and -3.008 ns in all, bist 18 and
  -2.343 ns. The worst path runs from u_road_gen.head_word_q[12] to
  s1_slope_q[12] through _132166_ (sg13g2_nand3_1), which drives 127.4 fF
  after the ECO's rerouting, 1.41 ns on that stage. The ECO had judged that
  net on a placement estimate.
- clocks (open, listed): port skew 0.519 ns; u_road_gen.in_word_q[31]
  clocked at 4.575 ns against a mean of 4.056 ns, 2 of 541 port registers.
  Its arrival is the same as in r22: the sized buffers are three repeaters
  of 0.11 to 0.12 ns each on lightly loaded nets (0.044 pF), whose delay is
  nearly all intrinsic, so full drive did not shorten them.
- record: 17 of 18 figures outside 2% of r22's ``runs/signoff.csv``.
- passed: bench (15 of 15), size, coverage, antenna, equiv, crossings,
  grid, mutants, gatesim (22 of 22), macros, parasitics, power, corners,
  exceptions, constrained, sdc, ir, rtl, routing, lvs, drc, goals and the
  rest of the 26. Their figures (power, IR drop, clock-pin slew, hold
  slack) were not copied before the loss.

Other checks
------------

- ``make check-targets`` on the ECO's database: utilization 53.2% (open,
  listed as utilization_52); spine_keepout failed on the same four cells as
  in r22 (_137190_, _161364_, _161502_, _161533_), which legalization puts
  in the clock spine's gap; the other targets passed.
- Own checks (scan flush, four-state reset simulation, idle ratio): running
  when the machine was shut down; no result read.
- The record run (``--only bench,size,placement,routing,power,slack,
  exceptions,constrained --record``) was started after the sign-off and did
  not end.

What it decided
---------------

The ECO as committed at 414feb7 closes slew and capacitance and takes setup
from -0.687 to -0.458 ns on the extracted wires. Setup and port skew stay
open. The clock buffers' sizing for port skew does not work on this path;
what would is fewer repeaters between the gate copy and its far leaf
(placing the gate copy nearer its registers, or hanging the far leaf on an
earlier repeater's net).
