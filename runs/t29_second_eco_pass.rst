t29: a second ECO pass on r26's ECO database, with a trial sign-off
===================================================================

A trial, not a ``make signoff``. The second pass ran from a copy of the
scripts at a1cf3dd with the second pass's two changes by hand (slow stages
from 0.04 pF, setup repair with ``-sequence sizeup,swap,split``), the steps
and settings that 6c46891 then committed for ``ECO_PASS=2``::

    THREADS=6 DB=build/eco/marsica_hx.odb OUT=<trial folder> SDC=constraints/marsica_hx_func.sdc \
      ECO_SPEF=build/eco/marsica_hx_after openroad -exit -no_init -log <trial folder>/eco.log flow/eco.tcl

on r26's build folder, 03:43 to 04:35, beside r26's first sign-off (which
the out-of-memory handler then killed). Its database was finished
(``flow/finish.tcl`` at 12 threads, fill and GDS) in a worktree at a46ec5f
with the second pass's changes, whose build folder held r26's stages and
the trial's database as ``build/eco2``; the views were not written. The
sign-off then ran alone in that worktree::

    signoff run signoff/marsica_hx.toml -j 13 --out <trial sign-off folder>

with no ``--record``. There is no lock beside the worktree, so its lock
check did not compare (N/A).

ECO (the tool's lines, in order)
--------------------------------

::

    eco extracted: setup wns -0.437 tns -1.7, hold wns 0.038 (ns)
    port registers of core_clk: latest 0.466 ns after the mean at the slow corner
    port register clock buffer u_cand_clock_gate.u_cell_copy_7_leaf_4: sg13g2_buf_4 to sg13g2_buf_16
    port register clock buffer u_cand_clock_gate.u_cell_copy_7_leaf_7: sg13g2_buf_4 to sg13g2_buf_16
    port registers of core_clk: latest 0.443 ns after the mean at the slow corner
    port register clock: u_cand_clock_gate.u_cell_copy_7_leaf_0 moved from net32876 to net32877, 1 repeaters skipped
      (and leaves 1, 3, 4 and 7 the same)
    port register clock: repeater max_length32876 removed, no load left
    port registers of core_clk: latest 0.311 ns after the mean at the slow corner
    registers whose clock arrival the port steps changed: 21
    slow stage _132160_/Y (sg13g2_o21ai_1, 0.056 pF, 0.750 ns): sg13g2_buf_8 after it
    slow stage _135413_/Y (sg13g2_a221oi_1, 0.048 pF, 0.894 ns): sg13g2_buf_8 after it
    slow stage u_cdc_bridge.t0_q[18]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1, 0.101 pF, 0.783 ns): sg13g2_buf_8 after it
    eco after the electrical repair: setup wns -0.178 tns -0.7, hold wns 0.038 (ns)
    [INFO RSZ-0051] Resized 23 instances: 22 up, 1 up match, 0 down, 0 VT
    eco repaired: setup wns -0.132 tns -0.3, hold wns 0.038 (ns)
    eco legalized: 28 cells legalized, 1 moved 20 um or more
    eco legalized after sizing: setup wns -0.132 tns -0.3, hold wns 0.038 (ns)
    [INFO RSZ-0032] Inserted 1 hold buffers.
    nets routed again in full after the ECO: 92
    detailed route violations after the ECO: 0
    eco extracted after the ECO: setup wns -0.139 tns -0.5, hold wns 0.039 (ns)

No antenna round was needed. The setup repair without rebuffering ran
through (no RSZ-0074), and the estimate after the repairs (-0.132 ns) and
the extraction after routing (-0.139 ns) agree within 0.01 ns, where the
first pass's differed by 0.27 ns.

Sign-off
--------

The verdict line (06:31, 2,990 s at -j 13)::

    SIGNOFF FAIL marsica_hx (not signed off): 27 passed; failed: record; open: slack; not applicable: lock, frozen, rebuilt, levels, faults

The failing and open items::

    FAIL  record       17 of 18 items passed, 0 s
      fail setup_slack_ns: -0.076252, recorded as -0.52875 (within 0.166)
    OPEN  slack        58 of 60 items passed, 858 s
      setup/func/slow_1p08V_125C: -0.076252 ns, u_road_gen.head_word_q[12]$_DFFE_PP_/Q to u_road_gen.s1_slope_q[14]$_DFFE_PP_/D; 6 of 35540 endpoints miss, by 0.316 ns in all
      setup/bist/slow_1p08V_125C: -0.076252 ns, (the same path); 6 of 34894 endpoints miss, by 0.316 ns in all

The record check compared with the worktree's ``runs/signoff.csv`` (r25's,
at a46ec5f): setup moved by more than its tolerance, as it would against
r26's too, so a ``make signoff`` of the second pass must renew the file.

Figures from its report: setup -0.076 ns at the slow corner in func and bist
(r26: -0.437 ns, 14 endpoints), +1.467 ns at typical; hold +0.023 ns at the
fast corner, +0.097 ns at typical, +0.177 ns at slow; port skew 0.383 ns;
clock-pin slew 92.6 ps; power 122.17 mW (macros 36.86 mW, clock 30.38 mW);
IR drop 4.93 mV (0.457%); 137,816 placed cells; utilization 53.2%; DRC 0,
router violations 0; LVS, antennas, electrical, gate simulation and the rest
pass. The own checks were not run on it.

The worst paths, sign-off's report, func, slow corner::

    u_road_gen.head_word_q[12] to u_road_gen.s1_slope_q[14]          -0.0763
    u_road_gen.head_word_q[12] to u_road_gen.s1_slope_q[46]          -0.0689
    seg3_ready (input port) to g_station[3].u_seg_merge.data_q[31]    -0.0521
    seg3_ready (input port) to g_lane[6].u_road_lane.count_q[3]       -0.0491
    u_road_gen.head_word_q[12] to u_road_gen.s1_bend_centre_q[47]    -0.0401

The road generator's paths from the head word run through about 22 logic
levels, and their launch register is clocked 0.9 ns after their capture
register (4.657 ns against about 3.73 ns from the edge at the slow corner).
The head word register drives a strong buffer at 221 fF (0.59 ns).

What it decided
---------------

- The second pass is worth its place in the flow: it took sign-off's setup
  from -0.437 to -0.076 ns and 14 to 6 endpoints, with hold and every other
  check unchanged, and its estimates matched its extraction. It is the
  finish's default from 6c46891; no ``make signoff`` has run it yet.
- What is left is logic depth and clock skew on the road generator's first
  stage, and two input-port paths from ``seg3_ready``; a third pass or a
  pipeline stage in the road generator (an RTL change, for which this
  report would be the reason) are the candidates.
