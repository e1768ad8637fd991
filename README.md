# Marsica-HX

Marsica-HX is the road-based drift-tube hit extractor of a muon sector
trigger ASIC. Four chamber links write their hits by crossing into eight
two-port SRAM banks. For each first-stage candidate a road generator forms one
road per station, road lanes read the station's banks through a read
scheduler, each word becomes a drift radius through its bank's calibration
RAM, and the hits inside the road leave on four 48-bit streams to the segment
finder. The block is one flat level, `marsica_hx`, in IHP SG13G2 with 16
SRAMs, clocked at 120.24 MHz, with AHB-Lite registers on a 50 MHz fabric
clock, full scan and memory BIST.

![Finished layout, run r26 (make image-final on its finished DEF)](runs/marsica_hx_final.png)

## Status

**The design is not signed off.** The latest `make signoff`, run r26,
ended

    SIGNOFF OPEN marsica_hx (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Its sign-off passed hold in every mode and corner, port skew, slew,
capacitance and fanout, DRC, LVS, antennas, the grid, static IR drop, power,
gate simulation with memory BIST, equivalence, clock-domain crossings, the
testbench, coverage, mutants, size and the rate and latency goals. Of the
project's own checks, the scan shift simulation and the four-state reset
simulation passed.

These misses stand in `signoff/pending`, or are open without a listed row:

| Item | Figure in r26 | Limit |
|---|---|---|
| Setup at the slow corner, func and bist | -0.437 ns, 14 endpoints in func, 11 in bist | 0 |
| Idle standard-cell power (own check) | 24.02% of full load | 15% |
| Utilization, routed | 53.2% routed (r26) | 52% routed |

**The figures above and in the table below are r26's, whose RTL and tree
are no longer the committed ones.** Since r26 every gated group has a root
clock gate with a registered enable, the link writers and the bridge have
finer gates, the road generator's first stage and the merge units changed
for timing, tie cells are shared and the tree balances the gated groups
(RTL freeze, below). Run r27 (`runs/r27_port_registers_global_route.rst`)
took this design to global routing and was stopped there: after the tree,
setup -0.468 ns in func and bist and hold +0.009 ns, with every register on
a port path within 0.23 ns of the mean clock arrival; after global routing,
its repair and the antenna step, setup -2.305 ns and hold -1.034 ns. The
cause found is routes that go round the SRAM rows, among them the feed of a
clock buffer that the tree had put across row C, which the tree stage now
keeps in the spine gap. Trial t32 with that fix read -2.108 ns setup and
-0.226 ns hold at global routing before any repair (-3.023 and -0.420 ns
without it). Neither the idle ratio nor the routed utilization of this
design has been measured.

The Marsica-HX run history in `runs/` gives the course of the runs, and
each run that decided something has its own record there.

## Targets and results

Figures are run r26's unless a row says otherwise: the routed database of
r25 (a clean clone of commit 60db40b), the ECO at commit a1cf3dd and the
sign-off at commit a46ec5f. They are read from its sign-off report and its
own checks (`runs/runs.csv`, `runs/signoff.csv`).

| Target (from the requirements) | Limit | Result | Source |
|---|---|---|---|
| Sustained rate, virus workload | one candidate per 48 cycles | 45 cycles | bench `test=virus` in r26's sign-off |
| First accepted hit, no contention | 16 cycles | 14 with an empty duplicate history, 16 with a full one | bench `test=latency` and `test=latency_full` in r26's sign-off; Marsica-HX interface, section Latency and rate |
| Size | about 100,000 cells, the plan corrected after trial synthesis (the requirements' estimate: about 32,000 instances); sign-off ceiling 150,000 logic cells | 94,558 logic cells and 16 SRAMs; 137,813 placed cells in the routed layout with the tree, repair buffers and antenna diodes | r26 sign-off; Marsica-HX specification, section Sizes |
| Setup, slow corner, func and bist | met | -0.437 ns in func and bist; 14 of 35,540 endpoints and -1.443 ns in func, 11 and -1.266 ns in bist (open, listed; r25: -0.529 ns, 30 endpoints) | r26 sign-off |
| Setup, typical corner and shift mode | met | met (+1.380 ns at typical in func and bist; shift +11.757 ns at the slow corner) | r26 sign-off |
| Hold, every mode and corner | met | met: +0.021 ns at the fast corner, +0.096 ns at typical, +0.213 ns at slow, in every mode (r25: -0.018 ns at the fast corner) | r26 sign-off |
| Clock-pin slew, typical corner | 150 ps | 92.6 ps | r26 sign-off |
| Port skew | 0.5 ns | 0.466 ns at the slow corner (r25: 0.472 ns) | r26 sign-off |
| Slew and capacitance | Liberty limits | met at every corner (electrical 28 of 28) | r26 sign-off |
| Utilization | 52% routed | 53.2% routed on the derived outline (core 2,024.64 x 3,632.58 um); 50.7% placed, above the window for a routed 52% (open) | r26 sign-off; CI's check of the placed design |
| Static IR drop per rail | 1.6% at virus power | 0.457% (4.93 mV of 1.08 V) worst rail | r26 sign-off |
| Virus-run hot spots | cleared by straps, vias and spread clock buffers, timing still closed | no hot spot: the drop peaks near 5 mV in the middle of each channel (`runs/marsica_hx_ir_vdd.png`, `runs/marsica_hx_ir_vss.png`, drawn from r22's voltage tables, whose worst drop r26 repeats); no strap added; timing not closed | r22 and r26 sign-off |
| Idle standard-cell power | 15% of full load | 24.02% (20.49 mW idle against 85.31 mW virus), open: the tree above the 515 gate copies runs in idle (r22: 12.84 mW of clock power in idle) | `tests/idle_ratio/run.py` in r26's `make signoff` |
| Memory BIST on all 16 SRAMs | passes in final-netlist simulation | passes on the synthesized and final netlists | r26 sign-off, gate simulation (22 of 22) |
| Testbench, mutants | sign-off bars | bench 15 of 15; mutants 93.3% over all modules and 85.0% in control logic (bars 85% and 70%), and the specification gives why its five survivors are invisible at the ports; coverage 98.6% of lines and 97.1% of branches | r26 sign-off |
| DRC and LVS | clean | both clean (the kit's extra DRC rules left out and density not checked, see Marsica-HX integration, section What sign-off did not check) | r26 sign-off |
| Antennas | none | none, after the flow's rounds after detailed routing (routing: 103, then 15, then 3, then 0 nets; the ECO: two rounds, 25 and 2 diodes) | r26 sign-off |

## Building and testing

Tools needed on the machine: the sign-off command `signoff`, which is the
project's sign-off and whose verdict `SIGNOFF PASS` alone means signed off,
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog,
KLayout with its Python module, Python 3 with NumPy, `jq`, the IHP SG13G2
PDK under `$PDK_ROOT` and the OpenROAD-flow-scripts platform files under
`$FLOW_HOME`.

The test command, which CI calls, is

    .ci/run

It installs `make`, `python3` and `jq`, runs `make ci` and prints
`N passed, N failed` last. The six steps are the sign-off's lock, design,
bench, coverage and mutants checks, synthesis and the flow through global
placement (which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, the check of the placed design against the
floorplan and scan targets, the same check on a database with a planted
fault, which must fail, and the memory BIST fault test.

The whole sign-off, from a clean checkout, takes hours:

    make signoff

It builds every stage from the RTL to the GDS and the hand-off views, runs
`signoff run signoff/marsica_hx.toml` and then the own checks (scan shift
simulation, four-state reset simulation, idle ratio). The stages can be run
one at a time with `make synth`, `floorplan`, `gplace`, `place`, `cts`,
`route`, `eco` (one pass, or two with `ECO=2` for trials) and `finish`.
`make image-final` draws the finished layout, `make detours` lists the
global routes that go round the SRAM rows, and `make idle-power` splits the
idle run's power by register group. Every result goes under `build/`, and a stage reruns when
the content of its inputs or settings changes. `python3 model/gen_cases.py`
regenerates the test cases, and with `--check` compares them with the
committed ones.

`make views` builds the hand-off views from the final database into
`build/views/`:

| File | View |
|---|---|
| `marsica_hx.gds` | layout with fill, as streamed by the finish |
| `marsica_hx.v` | final netlist, chains stitched, SRAMs as instances |
| `marsica_hx.lef` | abstract |
| `marsica_hx_slow.lib`, `_typ.lib`, `_fast.lib` | timing model of the func mode, one corner each |
| `marsica_hx_slow.spef`, `_typ.spef`, `_fast.spef` | parasitics of the final layout, one corner each |
| `marsica_hx_func.sdc`, `_shift.sdc`, `_bist.sdc`, `_ports.sdc` | constraints of each mode, as signed off |

## RTL freeze

The RTL is frozen at commit 350a676 (the RTL that r15 and r17 built). A later RTL
change needs a reason from a report, a review or a failing test, and names it
in its commit message.

Changes since the freeze: the road generator's candidate port on a gate of
its own, and the link writers' cutoff registers on the free clock (reason:
run r19's timing report after global routing, where the gating checks of the
road and link gate copies missed by up to 1.53 and 2.09 ns).
The lane's next predicted position is added from a running register of its
own instead of from the position array read through the preparation count
(reason: the global-route timing of run r20's tree database, where 440 of
484 failing endpoints were lane predictions, down to -0.80 ns).
The link writers' ready register runs on the free clock, and the link gates'
enables leave out the idle ready test (reason: the global-route timing of
run r21, where the link gate copies' gating checks missed by up to 1.58 ns
on the path from a link's crossing count through the read scheduler's hold
test).
The duplicate test compares the new road with all eight history entries at
once, in two registered stages (reason: the design review row R7 and the
testbench run `latency_full`, in which the first hit with a full history
left in cycle 19 against the requirement of 16). It costs about 11,600 logic
cells and raises the routed utilization on the fixed outline by about one
point.
Every gated group has a root gate near the clock root with a registered
enable formed a cycle ahead, the link writers' and candidate port's pin
registers sit on gates of their own on the ungated clock, the link writers'
fill table, open counts and error counters have gates of their own, and the
bridge's transfer registers are gated on both clocks (reason: the idle ratio
of run r26, 24.02% against 15%, with 12.84 mW of the idle power in the clock
tree above 515 gate copies, 4.57 mW in the link writers' registers and
1.63 mW in the bridge's).
The road generator's first stage leaves its gain products as sum and carry
rows, added in the second stage (reason: run r26's sign-off timing report,
whose worst setup paths ran from the head register through the products,
22 logic levels, -0.437 ns).
Each station merge has a skid register behind its output register, so that
`segS_ready` reaches no lane FIFO (reason: the same report, whose paths from
`seg3_ready` ran into the merge and the lanes' FIFO counts).
Four faults at the ports were mended (reason: simulations of the RTL at
commit e9182ef, now the testbench runs `dispatch_race`, `hold_cycle` and
`ahb_after_reset`, which failed on it). The dispatch decides only on a road
whose link hold was in force in the cycle before, so a marker taken in the
cycle of the road's arrival can no longer discard its window unseen, and
the first hit with an empty history leaves in 15 cycles. No link is held for
a candidate waiting at the port, whose crossing is extended against the
counts of the cycle in which it was first offered, and a road at the
dispatch that the roads ahead of it could never let into a lane neither
holds a link nor is dispatched, so the block's own holds no longer stop
every link until the roads time out. Every functional use of `bist_mode`
takes the synchronized mode. A transfer that starts in the three `hclk`
cycles after `hresetn` rises gets wait states and completes.
