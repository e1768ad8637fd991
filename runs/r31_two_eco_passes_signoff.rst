r31: two ECO passes on r29's routed database, with local ties
==============================================================

Run r31 repeats r30 with the constant-net step added to the ECO and a
second ECO pass. As in r30, the RTL, synthesis, placement, tree and routing
are r29's (their content stamps held); the present RTL is r29's.

Commands, in the checkout at ``/work/wt/r31`` with ``build`` a copy of
r29's build folder up to routing: ``make signoff ECO=2 THREADS=10
SIGNOFF_CORES=13 SIGNOFF_FLAGS=--record`` at 3861c22 from 23:22. A
``make image-final`` run without ``ECO=2`` then finished the first pass's
database over the second's while the project's own checks ran, so those
checks were stopped and the finish, sign-off and own checks were run again
with ``make signoff THREADS=10 SIGNOFF_CORES=13 SIGNOFF_FLAGS=--record``
at 9055a42 (``ECO ?= 2`` is now the default), from 01:26, with the pending
list holding only the setup row. The figures below are that second run's.
The first sign-off, which had run on the second pass's database before the
finish was overwritten and with r29's pending rows, read setup -0.254 ns
(13 endpoints, -2.00 ns in all), passed hold, slew, capacitance and port
skew, and failed clocks and electrical only on the stale port-skew and
capacitance rows, which matched nothing.

First ECO pass
--------------

The steps of r30, plus the constant-net step:

- five port gates moved up the spread tree, latest port register 0.677 to
  0.392 ns estimated (170 registers' clock arrival changed),
- ``core_clk_balance_enable``: 23 cells each given a tie cell of their own,
  116 diodes removed; ``hclk_balance_enable``: 6 cells,
- 31 pins within 8% of a limit, 49 nets buffered for slew and capacitance,
  76 slow stages,
- setup repair to -0.074 ns estimated, 38 rebuffer chain cells removed
  (-0.069 ns), sizing to +0.062 ns,
- hold repair: 3,431 input fanout nets kept off, 122 hold buffers, one cell
  of the ECO counted on such a net afterwards; legalization moved 36 hold
  cells 20 um or more (up to 57 um); setup +0.062 ns and hold +0.012 ns
  estimated,
- 1,209 nets routed again; antenna rounds 28, 3 and 0 nets (54 diodes).

The extraction after it read setup -0.443 ns (-12.4 ns in all), hold
+0.010 ns, no slew or capacitance pin. r30's first pass, which differs from
this one by the constant-net step only, read -0.821 ns at the same point:
the worst paths (``u_road_gen.s2_centre_q``) carry long routed wires, and
their slack moved with the routing around them.

Second ECO pass
---------------

On the first pass's database and its extraction after routing:

- latest port register 0.463 ns after the mean on the routed wires; two
  more gates moved (``core_clk_balance_gate_copy_6`` and link 2's copy 1,
  two buffers each), 0.397 ns estimated,
- one pin within 8% of a limit, 18 slow stages buffered (-0.443 to
  -0.290 ns before any repair),
- setup repair (sizing, pin swaps, one load split) to +0.098 ns estimated,
- hold repair: 6 buffers, none on an input fanout net, none moved 20 um;
  hold +0.030 ns estimated,
- 408 nets routed again, 0 violations; one antenna round (5 nets, 9
  diodes) to 0.

The extraction after it read setup -0.254 ns (-2.0 ns in all), hold
+0.031 ns, no slew or capacitance pin.

Sign-off
--------

``SIGNOFF OPEN marsica_hx (not signed off): 27 passed; open: slack; not
applicable: lock, frozen, rebuilt, levels, faults, record`` (1,831 s). The
lock check reads not applicable in this separate checkout, which has no copy
of the limits beside it.

=============================  ==============================  ==============================
Item                           r29                             r31
=============================  ==============================  ==============================
Setup, slow, func and bist     -1.704 ns, 196 endpoints        -0.254 ns, 13 endpoints, -2.00
Hold, fast / typ / slow        +0.005 / +0.049 / +0.090 ns     +0.014 / +0.058 / +0.107 ns
Port skew, core_clk, slow      0.716 ns                        0.402 ns
Capacitance, slow              2 pins                          none
Slew                           met                             met
Utilization                    53.27%                          53.21%
Virus power                    121.32 mW                       120.86 mW
=============================  ==============================  ==============================

The 13 setup endpoints, read with the flow's own timing of the final
database and the sign-off views' slow extraction: 12 ``u_road_gen.s2_centre_q``
bits (-0.254 to -0.04 ns) and ``u_read_sched.dup_found_q[6]`` (-0.02 ns).
The worst path runs from ``s1_centre_carry_q[48]`` through the centre adder
to a ``buf_8`` driving 0.398 pF and a ``buf_16`` whose input wire costs
0.77 ns, then an ``a21o_2`` driving 0.201 pF: the ``s2_centre_q`` registers
lie about 770 um south of the logic that feeds them. This needs placement
or RTL work (the registers near their logic, or the sum split across the
stage), which no ECO pass here attempts.

Utilization is 53.21% (53.214%: cells 31.90%, SRAMs 21.32%), above the
52% target. r26, whose figure the pending list gave as 53.2% before the port
mends, read 53.216% (cell area 2,346,160 um2 against r31's 2,346,028 um2 on
the same outline and SRAMs); r29 read 53.27%. Against r29 the ECO no
longer sizes clock buffers to full drive or leaves rebuffer chains, but its
slow-stage, electrical and hold buffers stay, and the second pass adds its
own. No step of this run recovers area.

Own checks (``make signoff``'s tail): scan shift simulation passed (181 s),
four-state reset simulation passed, idle ratio 10.71% (8.996 mW idle
against 83.994 mW virus, standard cells, slow corner) against at most 15%.
