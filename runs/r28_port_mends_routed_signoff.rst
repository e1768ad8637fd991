r28: the port mends through routing, sign-off without the ECO
==============================================================

Run r28 was ``make signoff THREADS=10 SIGNOFF_CORES=13 SIGNOFF_FLAGS=--record``
at commit 5510ea8 in a fresh checkout with an empty build folder, started at
06:04. It carries the four port mends (dispatch race, block-made link stalls,
synchronized ``bist_mode``, AHB transfers after ``hresetn``) and the route
stage without hold repair on the global routes and with diodes only in the
global-route antenna repair. Synthesis to placement took 6 minutes at
5 threads (a separate ``make place``), the tree 8 minutes, global routing
and its repair 80 minutes, detailed routing 45 minutes and its three antenna
rounds 25 minutes. The ECO stage then stopped in its detailed routing (below).

The routed database went through the finish and the sign-off with
``ECO=0`` in a copy of the build. The sign-off verdict below is from
``signoff run signoff/marsica_hx.toml -j 13 --record`` at commit ca30604,
whose constraints differ from 5510ea8's only in ``bist_mode`` (no case
analysis in the func and bist modes, and the bounds of an asynchronous
input), which the layout stages do not time. The hand-off views in that
build were written with 5510ea8's constraints and were not made again.

Stages
------

=======================================  ==================  ==================
Slow corner, func                        r27                 r28
=======================================  ==================  ==================
Placement setup                          -0.845 ns (t30)     -0.984 ns
After the tree, setup / hold             -0.468 / +0.009 ns  -0.937 / +0.040 ns
Tree hold buffers                        1,046               1,121
Global route overflow, wire length       0, 12.73 m          0, 13.03 m
Global-route repair, setup               -2.329 to -1.077    -1.740 to -0.614
After the antenna step, setup / TNS      -2.305 / -222.5 ns  -1.375 / -57.7 ns
After the antenna step, hold             -1.034 ns           -0.192 ns
Detailed route                           stopped             0 violations, 10.09 m
Extracted after routing, setup / TNS     not reached         -1.912 / -288.9 ns
Extracted after routing, hold            not reached         -0.114 ns
=======================================  ==================  ==================

Global routing needed 74 extra iterations, then dropped the non-default rule
of the spread net's root (GRT-0273) and needed about 40 more. The
global-route antenna repair put in 1,191 diodes for 510 violations and
converged in five rounds. After detailed routing the antenna rounds found
121, 9 and 2 nets.

The worst setup paths at global routing, read from the saved global
database with ideal clocks, were the duplicate test's second stage
(``u_read_sched.shared_q[381]`` to ``dup_found_q[5]``, a ``nor2b_2`` driving
0.334 pF with 2.15 ns slew) and the calibration RAMs' ``A_MEN``, which the
synchronized ``bist_hold`` from ``mbist_ctrl`` now reaches across the die.

The ECO
-------

The ECO's repairs ran as in earlier runs and estimated, after legalization,
setup -0.431 ns with -0.4 ns in all and hold +0.030 ns, with no pin over the
slew or capacitance limit (``build/eco/eco.log``)::

  eco extracted: setup wns -1.912 tns -288.9, hold wns -0.114 (ns)
  eco after the electrical repair: setup wns -1.060 tns -96.6, hold wns -0.114 (ns)
  eco repaired: setup wns -0.435 tns -0.4, hold wns -0.114 (ns)
  eco legalized after hold repair: setup wns -0.431 tns -0.4, hold wns 0.030 (ns)

Its detailed routing then stopped::

  [ERROR DRT-1231] Pin g_bank\[7\].u_hit_bank.u_sram/A_DIN[5] does not have access point

The net on that pin (``net27741``) and the cells within 20 um of it are the
same before and after the ECO's repairs (a copy of the ECO stopped after
legalization, compared with the routed database). ``detailed_route`` run on
the routed database itself in a new session, with nothing changed, stops
with the same error, so the cause is in reading the routed design back into
the detailed router, not in the ECO's changes. It was not found in this run.

Sign-off of the routed database (no ECO)
----------------------------------------

The verdict line::

    SIGNOFF FAIL marsica_hx (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The checkout it ran in held the pending list of before this run, whose rows
do not cover hold or the electrical misses. Those rows are now in
``signoff/pending``, so the same results would read OPEN.

- slack: setup -1.864 ns in func and bist at the slow corner, 1,135 of
  36,551 endpoints and -283.7 ns in all, worst from
  ``g_link[1].u_link_writer.newest_q[0]`` to ``g_link[1].u_root_gate.enable_q``;
  hold -0.130 ns at the fast corner (54 endpoints), -0.111 ns at typical,
  -0.059 ns at slow, in every mode, worst into a merge skid register's scan
  input.
- electrical: 56 pins over the slew limit and 19 over 300 fF at the slow
  corner, the pins that the ECO's electrical repair would have buffered.
- Passed: design, bench (16 of 16), coverage, mutants, gate simulation
  (24 of 24), size, equivalence, structure, crossings (12 of 12, with
  ``bist_mode`` now a synchronized crossing), placement, macros, grid,
  routing, antenna, power, IR drop, DRC, LVS, corners, parasitics, clocks,
  constraints, exceptions and goals (45 cycles per candidate, first hit 15
  and 16 cycles).
- The figures went to ``runs/signoff.csv`` with ``--record``.

The own checks on this build: scan shift through every chain passed, the
four-state reset simulation passed, and the idle ratio passed at 10.15%
(8.41 mW of standard-cell power in the idle run against 82.82 mW in the
virus run, slow corner), against r26's 24.02%. The routed utilization,
counted from the final database as standard cells without fill and decap
plus the SRAMs over the core, is 52.94% (31.63% cells, 21.32% SRAMs).

Not run or not checked
----------------------

- The ECO's routing, so the ECO's estimated -0.431 ns and +0.030 ns hold are
  not routed or signed-off figures.
- The hand-off views with ca30604's constraints.
- The hot-spot images were not drawn again.
