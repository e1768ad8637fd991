r26: make signoff on r25's routed database, the ECO with the hold margin on changed clocks
==========================================================================================

Command: ``make signoff THREADS=12 SIGNOFF_CORES=13 SIGNOFF_FLAGS=--record``
in the checkout, at a1cf3dd, with the build folder a copy of r25's (the
content stamps held synthesis to routing, which no commit since 60db40b
touched). make began at the ECO, whose script had changed (the slow-stage
step of 48756f0 and the hold margin of a1cf3dd): the ECO's extraction and the
ECO 02:16 to 03:34, the finish, the views, then the sign-off.

The first sign-off was killed by the kernel's out-of-memory handler after
2,213 s (its Python process held 16 GB), with DRC, LVS and the routing check
still running: a trial ECO (t29, 11 GB) ran beside it. Every check that had
ended by then passed except slack, which failed on the pending hold row
(nothing failed under it) and the listed setup. The idle-ratio check then
failed at once for want of the sign-off's report, as it should. The pending
hold row was removed (a46ec5f), nothing else changed, and the same
``make signoff`` ran again alone from 04:35: every stage held its stamp, so it
went straight to the sign-off (3,158 s) and the own checks. Its peak memory
was 38.9 GB, the sign-off's Python process 17.9 GB of it.

ECO (the tool's lines, in order)
--------------------------------

The same as trial t28 up to the hold repair::

    eco extracted: setup wns -0.687 tns -72.9, hold wns 0.039 (ns)
    port registers late: 10, clock buffers sized up: 7
    port register leaf buffers moved up their chain of repeaters: 3
    port registers of core_clk: latest 0.378 ns after the mean at the slow corner
    registers whose clock arrival the port steps changed: 25
    nets buffered for slew and capacitance: 8
    nets buffered after slow stages on failing paths: 62
    eco after the electrical repair: setup wns -0.506 tns -16.5, hold wns 0.034 (ns)
    [INFO RSZ-0040] Inserted 45 buffers.
    [INFO RSZ-0051] Resized 56 instances: 56 up, 0 up match, 0 down, 0 VT
    eco repaired: setup wns -0.252 tns -0.4, hold wns 0.034 (ns)
    eco legalized: 176 cells legalized, 5 moved 20 um or more
    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    eco legalized after sizing: setup wns -0.172 tns -0.4, hold wns 0.034 (ns)
    hold uncertainty on 25 registers with a changed clock: 0.130 ns
    eco clock-changed registers' hold margin set: setup wns -0.172 tns -0.4, hold wns -0.046 (ns)
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    eco legalized after hold repair: setup wns -0.172 tns -0.4, hold wns 0.039 (ns)
    nets routed again in full after the ECO: 324
    detailed route violations after the ECO: 0
    eco extracted after the ECO: setup wns -0.437 tns -1.7, hold wns 0.038 (ns)
    eco extracted after the ECO: pins over the slew limit 0, over the capacitance limit 0

Antenna rounds after the ECO's detailed routing: two (25 and 2 diodes).

Sign-off
--------

The verdict line of the second run::

    SIGNOFF OPEN marsica_hx (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

The open items (listed in ``signoff/pending``)::

    OPEN  slack        58 of 60 items passed, 1084 s
      setup/func/slow_1p08V_125C: -0.43656 ns, u_road_gen.head_word_q[12]$_DFFE_PP_/Q to u_road_gen.s1_slope_q[14]$_DFFE_PP_/D; 14 of 35540 endpoints miss, by 1.443 ns in all
      setup/bist/slow_1p08V_125C: -0.43656 ns, (the same path); 11 of 34894 endpoints miss, by 1.266 ns in all

Figures from its report: hold +0.021 ns at the fast corner, +0.096 ns at
typical, +0.213 ns at slow (r25: -0.018 ns at the fast corner); port skew
0.466 ns (limit 0.5 ns); clock-pin slew 92.6 ps; setup +1.380 ns at typical;
power 122.17 mW at the locked corner on the virus workload (macros
36.86 mW, clock 30.38 mW); IR drop 4.93 mV (0.457%); 137,813 placed cells;
utilization 53.2%; DRC 0, router violations 0; LVS, antennas, electrical
(28 of 28), gate simulation (22 of 22), equivalence, crossings and mutants
pass. ``runs/signoff.csv`` was renewed by this run (``--record``).

Worst setup path (sign-off's report, func, slow corner), its last stages::

     2    8.5251    0.1043    0.1367   10.8773 v _132127_/Y (sg13g2_nand2_1)
     1   55.6006    0.8593    0.7502   11.6275 ^ _132160_/Y (sg13g2_o21ai_1)
     1   63.6363    0.0974    0.3848   12.0123 ^ wire32922/X (sg13g2_buf_8)
     1    5.1906    0.0997    0.1205   12.1329 v _132161_/Y (sg13g2_o21ai_1)
                                       -0.4366   slack (VIOLATED)

The launch register's clock arrives 4.573 ns after the edge and the
capture register's 3.727 ns (0.259 ns of it given back as reconvergence
pessimism). The one-drive OR-AND-invert drives 55.6 fF into a repair
buffer, a stage of 0.75 ns that the ECO's slow-stage step (at least 0.06 pF)
did not take.

What it decided
---------------

- The larger hold margin on the registers whose clock the port steps
  changed met hold: six buffers, +0.021 ns at the fast corner at sign-off.
  The pending hold row is gone.
- The slow-stage step with the setup repair took the ECO's setup from
  -0.529 ns (r25) to -0.437 ns and 14 endpoints (30 in r25). What is left
  is again weak drivers of routed wires below the step's threshold, timed
  lighter by the repairs' placement estimates (-0.172 ns estimated, -0.437 ns
  extracted).
- A second ECO pass on this ECO's database and extraction is trial t29.
- Nothing may run beside the sign-off on this machine: it peaks near 39 GB
  of 47 GB.

Own checks (``make signoff`` after the sign-off)
------------------------------------------------

::

    PASS bash tests/scan_flush/run.sh build/final/marsica_hx.v build/place/scan_chains.txt (264 s)
    PASS bash tests/xprop/run.sh (23 s)

    virus     85.3071 mW standard cells (122.1672 mW total, 36.8600 mW macros, mode func, corner slow_1p08V_125C, build/signoff/marsica_hx/report.json)
    idle      20.4905 mW standard cells (21.7519 mW total, 1.2614 mW macros, mode func, corner slow_1p08V_125C, build/idle_ratio/idle/report.json)
    FAIL idle ratio 24.02% against at most 15%
    FAIL /opt/eda/bin/python3 tests/idle_ratio/run.py --virus build/signoff/marsica_hx/report.json (500 s)
    3 passed, 1 failed

The scan flush (8 chains, 16,727 flip-flops, 0 fails) and the four-state
reset simulation pass on the final netlist. The idle ratio is r25's: the
ECO changed no clock gating.
