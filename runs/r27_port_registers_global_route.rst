r27: port registers at the mean clock arrival, stopped after global routing
=========================================================================

Run r27 was ``make signoff THREADS=12 SIGNOFF_CORES=13 SIGNOFF_FLAGS=--record``
at commit ac861ae in the build of trial t30, whose synthesis, floorplan and
placement stamps matched the commit's content. Its tree had been built by
``make cts`` (8 threads) with the flow of 26243a4, the same content, so the
run started at routing. It was stopped by hand at 19:28, 23 minutes into detailed
routing, once the global-route timing showed that the routed database could
not close. No ECO, finish, sign-off or own check ran, so there is no power,
idle ratio, IR drop or routed utilization from it.

The tree: registers on port paths
---------------------------------

Sign-off holds every register on a port path within 0.5 ns of the mean
clock arrival of all registers, early as well as late. t30's tree broke that
at the root gates' enable registers of the links and the road generator,
whose ``next_enable`` takes the link and candidate takes (1.61 to 1.65 ns
before the mean at the slow corner), and at the register file's (0.67 ns
before the ``hclk`` mean). The link writers' ready and word registers on the
spread net's copies came 0.35 ns early, which with the link ports' 3.3 ns
budget made ``link0_valid`` to ``g_link[0].u_link_writer.ready_q`` t30's
worst path::

  link0_valid (in)                               7.614
  g_link[0].u_link_writer.ready_q/D             12.048   data arrival
  clock network delay (propagated)               3.610   capture, against 4.300 at launch
                                                -0.727   slack (VIOLATED)

The tree stage now gives each register on a functional-mode port path that
is clocked more than 0.2 ns before the mean a chain of delay cells at its
clock pin, up to 0.05 ns before the mean (``flow/clock_balance.tcl``). In
r27's tree that took 119 registers and 134 cells (the six enable registers
three ``sg13g2_dlygate4sd3_1``, an ``sg13g2_dlygate4sd2_1`` and an
``sg13g2_buf_2`` each on ``core_clk``, one ``sg13g2_dlygate4sd3_1`` on
``hclk``), and left the port registers at -0.227 to +0.313 ns of the mean on
``core_clk`` and -0.125 to +0.037 ns on ``hclk``, estimated.

=======================================  =============  =============
After the tree, slow corner               t30            r27
=======================================  =============  =============
Setup, func                               -0.727 ns      -0.468 ns
Setup, bist                               -0.513 ns      -0.468 ns
Worst path                                link0_valid    duplicate test
                                          to ready_q     (``dup_found_q[5]``)
Hold, fast corner                         +0.021 ns      +0.009 ns
Enable registers on port paths            -1.65 ns       within 0.23 ns
=======================================  =============  =============

The tree stage's hold repair, with the test ports free, found 994 endpoints
from -0.968 ns (``u_road_gen.s2_low_q[34]`` at its scan input) and put in
1,046 hold buffers, 0.4% of the cell area, nearly all on scan shift paths
between neighbours in a chain that sit under different gates. The chains are
stitched at placement, before the tree exists, so their order does not see
the gate groups.

Global routing
--------------

Global routing ended without overflow (12.73 m, 19 extra iterations). Its
repair and the antenna step then went as follows (``build/route/route.log``,
lines from the run's log)::

  setup repair     -2.329 ns, 1,938 endpoints  ->  -1.077 ns, 14 endpoints (dup_found_q[5])
  Found 884 endpoints with hold violations.        -0.224 ns  ->  -0.117 ns
  antenna repair   529 violations, 722 jumpers on 461 nets, 278 diodes
  worst slack max -2.305   tns max -222.501   worst slack min -1.034

The hold repair on global routes took 1 h 40 min, since each buffer that it
inserts routes the changed nets again. The antenna step took setup from
-1.077 to -2.305 ns and hold from -0.117 to -1.034 ns.

Cause
-----

Trial t31 routed r27's tree database globally with the same scripts and no
repair, and reported the hold paths at the fast corner with the clock paths
in full: setup -3.023 ns, hold -0.420 ns. The worst hold paths run from the
link ports into the writers' port registers, whose clock comes down the
spread net's southern part::

  max_length33507/X (sg13g2_buf_8)      0.344 pF   0.169
  wire33506/X (sg13g2_buf_8)                       0.536   fast corner
  ...
  g_link[2].u_link_writer.word_q[26]/CLK           2.667   against 1.827 at launch
                                                  -0.408   slack (VIOLATED)

The tree stage had put the southern part's buffer at the centre of its gate
copies, at 636 and 1,009 um, 386 um west of the spine gap, and the repeated
wire that feeds it from the root ran west in the channel and then south
across row C at x = 641 um, where only TopMetal1 runs north to south over the
SRAMs. Its global route between the repeaters at 2,139 and 1,644 um went
round them: 86 guides against a straight 495 um. A survey of the global
routes by their guide length against the half-perimeter of their pins (the
guides of all layers summed, so it overstates every net) lists 302 clock nets
more than 300 um over it, most of them copies' trunks of 250 to 450 um, and
2,887 signal nets, up to 6 mm over, among them repair buffers' nets
(``net33124``, 9 pins) and calibration stage registers
(``g_bank[2].u_cal_stage.c2_word_q[0]``). Which of them lie on the failing
setup paths was not read.

Fix, not yet run through a whole build
--------------------------------------

The tree stage now puts the buffer of every part (the northern and southern
halves of each root gate's subtree and of the spread net) into the spine gap
at the height of the part's centre, so that its feed from the root runs down
the gap (``flow/root_gates.tcl``). A first version that moved only buffers
over an SRAM row left this one where it was, since its centre lies in a
channel. Trial t32 judges the fix at global routing (below). The signal
nets' detours and the antenna step's effect on timing are not fixed.

Trial t32
---------

t32 rebuilt the tree from r27's placement with the part buffers in the spine
gap (12 threads) and routed it globally without the repair, as t31 did, with
the antenna step (``ROUTE_STOP=global``, a copy of the scripts with the
repair passes at 0):

=======================================  =============  =============
Global route, no repair                  t31 (r27 tree) t32
=======================================  =============  =============
Overflow                                 0              0
Wire length                              12.73 m        12.74 m
Antenna step                             529 nets,      502 nets,
                                         722 jumpers    646 jumpers
Setup, slow corner                       -3.023 ns      -2.108 ns
Setup TNS                                -692.2 ns      -504.4 ns
Hold, fast corner                        -0.420 ns      -0.226 ns
Clock nets over 300 um beyond HPWL       302            302
=======================================  =============  =============

The spread net's feed no longer crosses row C, and hold at the link ports'
registers recovered. The worst hold path is now from
``g_link[2].u_root_gate.enable_q`` to ``g_link[2].u_link_writer.newest_q[2]``
(-0.226 ns), whose clock passes the enable register's own delay cells. The
other 301 clock nets with detours (the SRAM clock feeds, root gate subtrees
of the stations and banks, copies' trunks) and the signal nets round the
SRAM rows remain.

The setup paths of t32's global routes were read afterwards, in a session
that took the routes back from the database (``global_route
-start_incremental``, the same -2.108 ns). The worst are data paths with
long wires, not clock skew::

  u_road_gen.s1_centre_sum_q[48] -> s2_centre_q[78]          -2.108 ns
  u_road_gen.head_word_q[1] -> s1_width_low_q[17]             -1.890 ns
  g_bank[2].u_cal_stage.c3_valid_q -> outtime_q[15]           -1.867 ns
  u_core_reset_sync.stage3_q -> g_lane[7].u_root_gate.enable_q -0.693 ns

The first runs 9.6 ns from clock to data with a repair buffer into 0.546 pF
and a repeated wire of 0.59 ns, so the road generator's stage 1 and stage 2
registers lie far apart. The last group is the synchronized core reset
reaching the enable registers that are not on port paths, which still sit
on the trunk 1.7 ns before the mean. Their gating check would keep about
5 ns at the mean, so the port-register step could take them too. These are
the next causes to take, before a whole run.

Trial t33 then rebuilt the tree with every root enable register brought to
the mean (8 threads): 142 registers and 224 delay cells, port registers at
-0.239 to +0.311 ns of the mean on ``core_clk``, setup -0.529 ns and hold
+0.041 ns after the tree as in t32 (placement estimates), 1,005 hold buffers
against 1,045. Its global routing was not run, so the gain on the reset
paths into the enable registers is not measured.
