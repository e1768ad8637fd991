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

![Finished layout, run r31 (flow/image.py on its finished DEF, after both ECO passes)](runs/marsica_hx_final.png)

## Status

**The design is not signed off.** The latest layout, run r31
(`runs/r31_two_eco_passes_signoff.rst`), carries the present RTL through
detailed routing and two ECO passes (0 router violations, no antenna net):

    SIGNOFF OPEN marsica_hx (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

(`lock` reads not applicable in that run's separate checkout, which has no
copy of the limits beside it; it passes in this one.) Only setup at the slow
corner fails, and it is listed in `signoff/pending`. Hold, slew,
capacitance, port skew, DRC, LVS, routing, antennas, IR drop, crossings, the
bench and gate simulation passed. The bench has gained the `history_expiry`
case since r31; it passes on the RTL and the synthesized netlist
(`runs/history_expiry_function_checks.rst`) and has not been simulated on a
final netlist. Of the project's own checks, the scan
shift simulation, the four-state reset simulation and the idle ratio
(10.71% against 15%) passed.

| Item | Figure in r31 | Limit |
|---|---|---|
| Setup at the slow corner, func and bist | -0.254 ns, 13 endpoints (-2.00 ns in all): 12 `u_road_gen.s2_centre_q` bits, whose registers lie about 770 um from the logic that feeds them, and `u_read_sched.dup_found_q[6]` | 0 |
| Utilization, routed | 53.21% (31.90% cells, 21.32% SRAMs; 53.214%), from the final database; r26, listed before the port mends as 53.2%, read 53.216% | 52% routed |

## Targets and results

Figures are run r31's (`runs/r31_two_eco_passes_signoff.rst`): layout
stages up to routing from run r29 (commits 9d0a884 and 54786a9), both ECO
passes at 3861c22, finish and `signoff run` at 9055a42.

| Target (from the requirements) | Limit | Result | Source |
|---|---|---|---|
| Sustained rate, virus workload | one candidate per 48 cycles | 45 cycles | bench `test=virus` in r31's sign-off |
| First accepted hit, no contention | 16 cycles | 15 with an empty duplicate history, 16 with a full one | bench `test=latency` and `test=latency_full` in r31's sign-off; Marsica-HX interface, section Latency and rate |
| Size | about 100,000 cells, the plan corrected after trial synthesis (the requirements' estimate: about 32,000 instances); sign-off ceiling 150,000 logic cells | 96,287 logic cells and 16 SRAMs in the flow's synthesis | r31 sign-off size check; Marsica-HX specification, section Sizes |
| Setup, slow corner, func and bist | met | -0.254 ns, 13 of 36,617 endpoints (open, listed) | r31 sign-off |
| Hold, every mode and corner | met | +0.014 ns at the fast corner, +0.058 ns at typical, +0.107 ns at slow | r31 sign-off |
| Slew and capacitance | Liberty limits | met | r31 sign-off |
| Utilization | 52% routed | 53.21% routed (open) | r31 final database, sign-off placement figures |
| Static IR drop per rail | 1.6% at virus power | passed (ir 2 of 2) | r31 sign-off |
| Virus-run hot spots | cleared by straps, vias and spread clock buffers, timing still closed | not drawn again since r22; timing not closed | r22 maps in `runs/` |
| Idle standard-cell power | 15% of full load | 10.71% (9.00 mW idle against 83.99 mW virus) | `tests/idle_ratio/run.py` on r31's sign-off |
| Memory BIST on all 16 SRAMs | passes in final-netlist simulation | passes on the synthesized and final netlists | r31 sign-off, gate simulation (24 of 24) |
| Testbench, mutants, coverage | sign-off bars | bench 16 of 16, mutants and coverage passed in r31; with the `history_expiry` case added since, bench 16 of 16, coverage 98.6% of lines and 97.9% of branches, mutants 27 of 30 and 18 of 20, gate simulation of the synthesized netlist passed, final netlist not simulated with it | r31 sign-off; `runs/history_expiry_function_checks.rst` |
| Clock-domain crossings | every crossing with its scheme | 12 of 12, `bist_mode` through its synchronizer | r31 sign-off |
| DRC and LVS | clean | both clean (the kit's extra DRC rules left out and density not checked, see Marsica-HX integration, section What sign-off did not check) | r31 sign-off |
| Antennas | none | none | r31 sign-off |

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
`route`, `eco` and `eco2` (two ECO passes; `ECO=1` stops at the first, `ECO=0` skips both) and `finish`.
The route stage saves its global and detailed databases, and its script
restarts at detailed routing from the global one with `ROUTE_FROM=global`
in its environment.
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
