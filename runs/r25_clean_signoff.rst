r25: make signoff, routing from a clean clone of 60db40b, the ECO on at e544b68
==============================================================================

Command: ``make signoff THREADS=12 SIGNOFF_CORES=13 SIGNOFF_FLAGS=--record``
in a clean clone of 60db40b with an empty build folder, 18:13 to 21:09
(synthesis to routing). make was stopped as the ECO's extraction began, the
clone was brought to e544b68 (the ECO's port-clock steps and the sizing-only
pass; no input of an earlier stage changed) and the same command started
again: the content stamps held every stage through routing, so make began at
the ECO (21:09 to 22:45), then the finish, the views, the sign-off (3,343 s)
and the own checks.

Routing
-------

The same figures as r22's and r24's: repair on the global routes with 226
buffers and 514 cells resized for setup and 109 hold buffers; detailed
routing 0 violations after about 1 h at 12 threads; antenna rounds of 103,
15, 3 and 0 nets. The ECO's extraction read -0.687 ns / -72.9 ns, hold
+0.039 ns, 13 slew and 6 capacitance pins, as in r24.

ECO (the tool's lines, in order)
--------------------------------

::

    port registers of core_clk: latest 0.538 ns after the mean at the slow corner
    port registers late: 10, clock buffers sized up: 7
    port registers of core_clk: latest 0.474 ns after the mean at the slow corner
    port register clock: u_cand_clock_gate.u_cell_copy_7_leaf_0 moved from net32875 to net32876, 1 repeaters skipped
    port register clock: u_cand_clock_gate.u_cell_copy_7_leaf_1 moved from net32875 to net32876, 1 repeaters skipped
    port register clock: u_cand_clock_gate.u_cell_copy_7_leaf_3 moved from net32875 to net32876, 1 repeaters skipped
    port register clock: repeater max_length32875 removed, no load left
    port registers of core_clk: latest 0.378 ns after the mean at the slow corner
    nets buffered for slew and capacitance: 8
    eco after the electrical repair: setup wns -0.687 tns -73.0, hold wns 0.034 (ns)
    [INFO RSZ-0040] Inserted 67 buffers.
    [INFO RSZ-0051] Resized 82 instances: 81 up, 1 up match, 0 down, 0 VT
    eco repaired: setup wns -0.242 tns -0.5, hold wns 0.034 (ns)
    eco legalized: 162 cells legalized, 6 moved 20 um or more
    eco legalized: rebuffer34600 moved 55.9 um
    eco legalized: setup wns -0.242 tns -0.5, hold wns 0.034 (ns)
    [INFO RSZ-0051] Resized 13 instances: 12 up, 1 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 17 instances.
    eco legalized after sizing: setup wns -0.155 tns -0.3, hold wns 0.034 (ns)
    nets routed again in full after the ECO: 395
    detailed route violations after the ECO: 0
    eco extracted after the ECO: setup wns -0.529 tns -3.8, hold wns -0.004 (ns)
    eco extracted after the ECO: pins over the slew limit 0, over the capacitance limit 0

Antenna rounds after the ECO's detailed routing: 9, 2, 1 and 0 nets.

Sign-off
--------

The verdict line::

    SIGNOFF FAIL marsica_hx (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

The failing items::

    FAIL  slack        55 of 60 items passed, 1220 s
      fail hold/func/fast_1p32V_m40C: -0.018359 ns (at least 0), cand_data[30] to u_road_gen.head_word_q[22]$_DFFE_PP_/D; 1 of 35529 endpoints miss
      fail hold/shift/fast_1p32V_m40C: -0.018359 ns (at least 0), (the same path)
      fail hold/bist/fast_1p32V_m40C: -0.018359 ns (at least 0), (the same path); 1 of 34883 endpoints miss
      fail setup/func/slow_1p08V_125C: -0.52875 ns (at least 0), u_road_gen.head_word_q[6]$_DFFE_PP_/Q to u_road_gen.s1_slope_q[12]$_DFFE_PP_/D; 30 of 35540 endpoints miss, by 3.622 ns in all [open]
      fail setup/bist/slow_1p08V_125C: -0.52875 ns (at least 0), (the same path); 21 of 34894 endpoints miss, by 2.998 ns in all [open]
    FAIL  clocks       24 of 25 items passed, 1809 s
      fail pending/port_skew/*: nothing fails under the pending row marsica_hx:clocks:port_skew/*: remove the row

Figures from its report: port skew 0.472 ns (limit 0.5 ns); clock-pin slew
92.6 ps; hold +0.036 ns at typical and +0.140 ns at slow; setup +1.370 ns at
typical in func; power 122.16 mW at the locked corner on the virus workload
(macros 36.86 mW, clock 30.38 mW); IR drop 4.93 mV (0.457%); 137,785 placed
cells; utilization 53.2%; DRC 0, router violations 0; LVS, antennas,
electrical (28 of 28), gate simulation (22 of 22), equivalence, crossings and
mutants pass.

Worst hold path, capture clock (sign-off's report, func, fast corner)::

     2   44.4491    0.0191    0.0697    1.8632 ^ u_cand_clock_gate.u_cell_copy_7_drive/X (sg13g2_buf_16)
     3   60.4571    0.0185    0.0518    1.9151 ^ max_length32877/X (sg13g2_buf_16)
     5  132.5063    0.0238    0.0575    1.9726 ^ max_length32876/X (sg13g2_buf_16)
     3   26.8849    0.0292    0.0977    2.0703 ^ u_cand_clock_gate.u_cell_copy_7_leaf_7/X (sg13g2_buf_4)
                    0.0292    0.0007    2.0710 ^ u_road_gen.head_word_q[22]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                       -0.0184   slack (VIOLATED)

The register hangs on leaf 7 of the same gate copy whose far leaves the ECO
moved: max_length32876 now drives those three leaves as well (132.5 fF), so
leaf 7's registers are clocked later than before the move, and the input
port path into them, budgeted from the mean arrival (1.693 ns), misses.
r24's worst hold slack was +0.006 ns; which path it was on was not read.

Worst setup path (the flow's extraction after the ECO, slow corner)::

     2    0.018    0.082    0.293   10.236 v _132121_/X (sg13g2_a21o_2)
     2    0.018    0.064    0.170   10.406 v rebuffer33893/X (sg13g2_buf_2)
     1    0.005    0.084    0.085   10.491 ^ _132165_/Y (sg13g2_nand3_1)
     1    0.127    1.723    1.408   11.899 v _132166_/Y (sg13g2_nand3_1)
     1    0.004    0.263    0.324   12.223 ^ _132167_/Y (sg13g2_o21ai_1)
                                    -0.529   slack (VIOLATED)

_132166_ sits at (1080.0, 2268.0) um in the clock spine's gap and its one
sink, _132167_, at (1080.48, 2744.28) um; the net has 0.124 pF in the
extraction before the ECO too. The ECO's setup repair estimated -0.242 ns
and, after the sizing-only pass, -0.155 ns, so it timed this wire far
lighter than extracted: the repairs time on placement estimates once they
start, whatever the ECO read.

What it decided
---------------

- Moving the far leaves up the repeater chain meets port skew (0.519 to
  0.472 ns), but loads the repeater that the other leaves hang on; the hold
  repair, on placement estimates, saw +0.034 ns where the extraction after
  the ECO read -0.004 ns and the sign-off -0.018 ns. The hold repair now runs after the sizing-only pass.
- Setup is limited by weak drivers of long routed wires that the repairs do
  not see as long. The ECO now buffers (or, for buffers, sizes up) each
  driver of a stage of at least 0.6 ns and 0.06 pF on the failing paths of
  the extraction it reads, before any repair. On r25's routed database that
  step picked 62 stages, _132166_ among them (0.127 pF, 1.410 ns); the rest
  of that ECO is trial t28.
- The legalizer's moves (at most 55.9 um) are not what costs the ECO's
  setup: the worst path's wire is untouched by the ECO.

Own checks (``make signoff`` after the sign-off)
------------------------------------------------

::

    PASS bash tests/scan_flush/run.sh build/final/marsica_hx.v build/place/scan_chains.txt (248 s)
    PASS bash tests/xprop/run.sh (27 s)

    virus     85.3037 mW standard cells (122.1641 mW total, 36.8604 mW macros, mode func, corner slow_1p08V_125C, build/signoff/marsica_hx/report.json)
    idle      20.4903 mW standard cells (21.7517 mW total, 1.2614 mW macros, mode func, corner slow_1p08V_125C, build/idle_ratio/idle/report.json)
    FAIL idle ratio 24.02% against at most 15%
    FAIL /opt/eda/bin/python3 tests/idle_ratio/run.py --virus build/signoff/marsica_hx/report.json (673 s)
    2 passed, 2 failed

The idle ratio is r22's to the hundredth (24.02%): the ECOs since changed
no clock gating.
