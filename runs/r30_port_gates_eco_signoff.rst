r30: the ECO on r29's routed database with port gates moved up the tree
========================================================================

Run r30 repeats only r29's ECO and what follows it: the RTL, synthesis,
placement, tree and routing are r29's (their content stamps held). It was
made for two failures of r29's sign-off: the ECO's hold repair put a delay
cell ahead of ``link3_valid``'s whole fanout (setup -1.704 ns), and the port
registers of links 2 and 3 were clocked up to 0.716 ns after the mean
against the 0.5 ns limit.

Commands: trial t34, ``flow/eco.tcl`` by hand on r29's routed database
with ``ECO_STOP=legalized`` at 8 threads (two starts, the first stopped by
hand, see below); then, with ``build`` a copy of r29's build folder up to
routing, ``make signoff THREADS=14 SIGNOFF_CORES=13 SIGNOFF_FLAGS=--record``
at d9ee58e from 22:20, which began at the ECO.

What r29 showed
---------------

Read on r29's final database and views (slow corner, its extraction):

- Port skew. The latest port registers sat below the link 3 and link 2 port
  gates (``g_link[3].u_port_clock_gate.u_cell``, 26 registers at 0.700 to
  0.716 ns after the mean; link 2's at 0.670 to 0.676 ns). Those gate
  copies hang one or two repeaters (``max_length*``, ``wire*``, about
  0.12 ns each) below a level-3 buffer of the spread tree, where the other
  gates of that buffer hang on it directly. Their drive and leaf buffers
  were already at full drive. The ECO's old step (full drive below the gate)
  moved the latest register from 0.702 to 0.701 ns.
- The ECO's port steps counted port registers with the test ports free, so
  ``scan_en`` made nearly every scan register a port register: the step
  sized 102 clock buffers to ``sg13g2_buf_16``, most of them under the
  crossing bridge's and the candidate port's gate copies, whose registers
  sign-off does not count as port registers.
- ``u_road_gen.s1_centre_carry_q`` to ``s2_centre_q``: the ECO's setup
  repair had strung 45 ``sg13g2_buf_2`` (``rebuffer36601`` to
  ``rebuffer36665``), each driving only the next, all within 20 um, into
  that path. Before the ECO the same path read -0.185 ns; after it,
  -1.122 ns at sign-off. The ``s2_centre_q`` registers themselves lie about
  770 um south of the logic that feeds them.
- ``_096109_/X`` (317 fF): an ``or3_1`` driving 0.292 pF of wire to a wire
  repeater 500 um away, below the limit when the ECO read it and over it
  once the ECO routed the net again (0.309 pF).

The ECO's changes
-----------------

- A late family's clock gate takes its clock from the input net of a buffer
  above it (``flow/eco_port_clock.tcl``), with port registers counted in
  the functional mode. The full-drive step is gone.
- Nets within 8% of a slew or capacitance limit on the extraction are
  buffered as the violators are.
- Rebuffer cells that the ECO's own setup repair strings one behind another
  (each driving only the next within 50 um) are removed before routing.
- The hold repair keeps the 0.3 ns setup margin, is kept off the nets of
  each input port and of the buffers that repeat it (where they have two
  loads or more), and a sizing-only pass follows its legalization.

Trial t34
---------

The first start moved 30 gates, most of them the crossing bridge's: it still
counted port registers with the test ports free. It was stopped, and the
port steps now set the test ports to 0 while they count. The second start,
to legalization:

- five gates moved: link 3's (four buffers skipped, 0.530 ns earlier by the
  arrivals before the move), link 2's and its copy 2 (three), link 3's
  copy 1 and ``core_clk_balance_gate_copy_1`` (two); latest port register
  0.677 to 0.392 ns estimated; 170 registers' clock arrival changed,
- 39 pins within 8% of a limit, 50 nets buffered for slew and capacitance,
  76 slow stages,
- setup repair to -0.074 ns estimated; 38 chain cells removed (-0.069 ns),
- hold repair: 120 buffers, none on an input port net, but the scan input
  of one chain, marked too, kept a hold miss of 0.007 ns at its first
  register. Single-load nets are now left free, and the marked nets follow
  the buffers that repeat each input.
- setup +0.132 ns estimated after the last sizing.

Run r30: the ECO
----------------

The same steps as the trial up to the hold repair. The hold repair kept 3,431
input fanout nets off (the buffered trees of ``scan_en``, ``test_mode`` and
the resets among them) and inserted 122 hold buffers; the check after it
counted one cell of the ECO on such a net. Legalization moved 37 hold cells
20 um or more (up to 57 um); setup stayed at +0.062 ns estimated and hold
read +0.012 ns, so no sizing pass followed. 1,210 nets were routed again:
detailed routing ended with 0 violations, and the antenna rounds took 22
nets (38 diodes) to 1 and 0. The extraction after the ECO read setup
-0.821 ns (-8.1 ns in all), hold +0.009 ns, no capacitance pin, and 110 pins
over the slew limit.

Run r30: sign-off
-----------------

``SIGNOFF FAIL`` (1,821 s): 26 passed; failed slack, clocks and electrical.

=============================  ==================================  ==================================
Item                           r29                                 r30
=============================  ==================================  ==================================
Setup, slow, func and bist     -1.704 ns, 196 endpoints, -54.17    -0.821 ns, 40 endpoints, -8.29
Hold, fast                     +0.005 ns                           -0.020 ns, 2 endpoints
Port skew, core_clk            0.716 ns                            0.493 ns (passed)
Capacitance, slow              2 pins                              none
Slew                           met                                 110 pins, 4.18 ns (limit 2.51)
Utilization                    53.27%                              53.20%
Virus power                    121.32 mW                           120.86 mW
=============================  ==================================  ==================================

- Setup: the worst endpoints are ``u_road_gen.s2_centre_q``, down to
  -0.821 ns, whose paths carry the routed wires between the ``s1`` logic
  and the ``s2`` registers 770 um away (a ``buf_8`` driving 0.429 pF, an
  ``a21oi_2`` driving 0.148 pF with a 0.97 ns slew). The ECO's own
  extraction after routing, which read the same worst slack, lists 13
  ``s2_centre_q`` endpoints; its other failing endpoints are above
  -0.17 ns, in lane 3's and lane 5's walks, two RAM ``B_MEN`` pins and three
  lane gate enables. Sign-off's report lists five paths a group, so the
  rest were read from the flow's report only.
- Hold: ``g_bank[6].u_cal_stage.c3_fields_q[1]`` to
  ``u_cdc_bridge.cap_addr[4]`` ``SCD``, a shift path, -0.020 ns at the fast
  corner in every mode.
- Slew: all 110 pins are on ``core_clk_balance_enable``, the tie-high enable
  of the 22 clock balance gate copies. One tie cell drove all of them
  across the core; the ECO buffered the net for slew, and its routing and
  antenna rounds put 116 diodes on it. The ECO now gives each load cell of
  such a constant net a tie cell of its own and removes the rest.
- The pending rows for capacitance and port skew matched nothing and failed
  as "remove the row".

These figures are r30's and were not kept: run r31 followed with the
constant-net step and a second ECO pass.
