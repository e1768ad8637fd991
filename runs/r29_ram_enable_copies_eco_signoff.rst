r29: local copies of the BIST hold at the RAMs, the ECO routed again
====================================================================

Run r29 took the RTL of 9d0a884 through the whole flow. Against r28 it
changes two things, both for r28's worst paths after its ECO. Each SRAM's
functional enables are held off by a copy of ``bist_hold`` registered beside
the RAM (16 registers on ``core_clk``), not by the sequencer's flag, which
reached all 16 RAMs in the cycle of an enable. The calibration RAM is read
for every valid word, so the drift range test (a 16-bit subtraction from
``t0``) no longer drives its enable. In r28's sign-off these paths missed by
up to 1.07 ns (``u_cdc_bridge.t0_q[4]`` to ``g_bank[0].u_cal_ram`` ``A_MEN``)
and 0.67 ns (``u_mbist_ctrl.active_q`` to ``g_bank[7].u_hit_bank``
``B_MEN``). The RTL bench passed 16 of 16 on the change.

Commands, in the checkout at ``/work/wt/r29`` with an empty build folder:
``make route THREADS=10`` at 9d0a884 from 15:12; the route stage again
from its saved global database, by hand, at 54786a9
(``ROUTE_FROM=global``, 14 threads) from 17:41; then
``make signoff THREADS=14 SIGNOFF_CORES=13 SIGNOFF_FLAGS=--record`` at
26fb36c from 18:56, which began at the ECO. The commits between 9d0a884 and
54786a9 change only the ECO, the route stage's detailed part, documents and
records, so every stage up to global routing held its content stamp.

Stages
------

=======================================  ==================  ==================
Slow corner, func                        r28                 r29
=======================================  ==================  ==================
Placement setup                          -0.984 ns           -1.087 ns
After the tree, setup / hold             -0.937 / +0.040 ns  -0.335 / +0.039 ns
Tree hold buffers                        1,121               1,193
Global route overflow, wire length       0, 13.03 m          0, 13.12 m
Global-route repair, setup               -1.740 to -0.614    -2.052 to -1.593
After the antenna step, setup / TNS      -1.375 / -57.7 ns   -3.767 / -22.8 ns
After the antenna step, hold             -0.192 ns           -0.226 ns
Detailed route                           0 violations        0 violations, 10.18 m
=======================================  ==================  ==================

Global routing needed 53 extra iterations. After its repair only three
endpoints missed, all in the duplicate test. The worst path after the
antenna step ran from ``u_read_sched.size_q[37]`` to ``dup_found_q[3]``
through a ``nand2b_1`` that drove 0.631 pF with a 5.9 ns slew, so the
placement put that history entry's coverage logic far from its verdict
register. The total fell to -22.8 ns against r28's -57.7 ns.

The first route stage stopped in its first antenna round after detailed
routing. ``repair_antennas`` put in 250 diodes on 136 nets, and the next
``detailed_route`` refused the database with DRT-0352 (input guides marked
congested). The stage wrote nothing after global routing, so its 50 minutes
of detailed routing were lost. The stage now saves the detailed database
before the antenna rounds, can restart from its global database, and drops
congested marks from guides before each detailed routing after a repair
(``flow/guides.tcl``). In the restart the same round (250 diodes on 136 nets)
left no guide marked, and three rounds took the antenna nets from 136 to 12,
2 and 2. The two left go to the ECO's rounds.

The ECO
-------

The ECO's detailed routing ran with the gcell grid moved by half a gcell
(trial t33) and ended with 0 violations, and its single antenna round left
no antenna net (``build/eco/eco.log``)::

  eco extracted: setup wns -4.632 tns -299.8, hold wns -0.231 (ns)
  eco extracted: pins over the slew limit 95, over the capacitance limit 29
  port registers late: 282, clock buffers sized up: 102
  port registers of core_clk: latest 0.701 ns after the mean at the slow corner
  port register leaf buffers moved up their chain of repeaters: 0
  eco after the electrical repair: setup wns -0.889 tns -153.0, hold wns -0.239 (ns)
  eco after the electrical repair: pins over the slew limit 30, over the capacitance limit 0
  eco repaired: setup wns -0.074 tns -0.1, hold wns -0.239 (ns)
  eco clock-changed registers' hold margin set: setup wns -0.074 tns -0.1, hold wns -0.319 (ns)
  [INFO RSZ-0032] Inserted 114 hold buffers.
  eco legalized after hold repair: 872 cells legalized, 94 moved 20 um or more
  eco legalized after hold repair: hold36936 moved 72.1 um
  eco legalized after hold repair: setup wns -1.143 tns -8.5, hold wns 0.030 (ns)
  nets routed again in full after the ECO: 1434
  detailed route violations after the ECO: 0
  eco extracted after the ECO: setup wns -1.538 tns -46.8, hold wns 0.023 (ns)
  eco extracted after the ECO: pins over the slew limit 0, over the capacitance limit 2

The repairs took setup to -0.074 ns on estimates (the 0.3 ns margin was not
reached). The hold repair then undid it. Its 114 buffers landed in crowded
rows, and legalization moved 94 cells 20 um or more, the farthest 72 um.
One of them, ``hold36805`` (``sg13g2_dlygate4sd3_1``), sits on the
``link3_valid`` input ahead of its fanout, so every path from that input
now carries a 2.1 ns delay cell driving 312.8 fF. The port steps sized
102 clock buffers of the 282 late port registers and moved no leaf, so the
latest port register stayed 0.701 ns after the mean.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/marsica_hx.toml -j 13 --record``
(1,826 s) with the pending list of before the run::

    SIGNOFF FAIL marsica_hx (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Two of the failures are the stale hold and slew rows ("nothing fails under
the pending row"), which were removed. The items that fail on their own:

- setup, func and bist, slow corner: -1.704 ns, 196 of 36,617 endpoints,
  -54.17 ns in all. 41 endpoints (down to -1.704 ns) start at
  ``link3_valid`` through ``hold36805``, 13 (down to -1.122 ns) run from
  ``u_road_gen.s1_centre_sum_q`` to ``s2_centre_q``, and the rest are
  above -0.41 ns (the candidate gate copies from ``cand_valid``, the lanes
  from ``u_read_sched.act_dispatch_q``). Typical corner +0.775 ns.
- port skew of ``core_clk``: 0.716 ns at the slow corner (58 of 465 port
  registers over 0.5 ns) and 0.520 ns at typical (26 over), latest
  ``g_link[3].u_link_writer.word_q[28]``.
- capacitance at the slow corner: 2 pins, ``_096109_/X`` at 317 fF and
  ``hold36805/X`` at 312.8 fF.

Hold passed in every mode and corner (+0.005 ns at the fast corner, r28
-0.130 ns), slew passed, and so did DRC, LVS, routing (0 violations, 0 opens
or shorts), antennas, IR drop, power (121.32 mW at the virus workload),
crossings (12 of 12), the bench (16 of 16), gate simulation (24 of 24),
equivalence, coverage and mutants. Utilization is 53.27% (cells 31.96%,
SRAMs 21.32%) with 127,139 placed cells; synthesis gave 96,287 logic cells.

The project's own checks after it passed: the scan shift simulation on the
final netlist (eight chains), the four-state reset simulation, and the idle
ratio at 10.92% (9.22 mW idle against 84.45 mW of standard cells at the
virus workload, limit 15%; r28 10.15%).

With the new pending rows, ``signoff run signoff/marsica_hx.toml --only
slack,electrical,clocks -j 6`` on the same build read all three OPEN
(slack 58 of 60, electrical 25 of 28 and clocks 20 of 24 items passed,
nothing failing outside the rows)::

    SIGNOFF PARTIAL marsica_hx (not signed off): 0 passed; open: slack, clocks, electrical; ...

Cause and next step
-------------------

r28's worst paths, the RAM enables, are gone: no SRAM pin is among the
failing endpoints. What fails now is the ECO's own hold repair and the port
clock skew. The hold repair needs a setup guard on the extraction after its
legalization, or a hold margin that keeps it off input fanouts, and the
port skew needs the leaf moves that found nothing to move this time. Neither
was tried in this run.
