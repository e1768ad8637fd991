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

**The design is not signed off.** Run r26 (`runs/r26_eco_signoff.rst`) is
the latest `make signoff`, on a copy of r25's build folder: the content
stamps held every stage through routing (r25's, from a clean clone of
60db40b), so make ran the ECO at a1cf3dd and the finish, the views, the
whole sign-off with `--record` and the own checks, at 12 threads. Its first
sign-off was killed by the out-of-memory handler while a trial ran beside it;
the same `make signoff`, run again alone at a46ec5f (the pending hold row
removed), ended
`SIGNOFF OPEN marsica_hx (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record`.

- Hold is met in every mode and corner (+0.021 ns at the fast corner;
  r25: -0.018 ns on one input port path). The ECO's hold repair now keeps a
  margin 0.08 ns larger on the registers whose clock its port steps changed.
- Setup at the slow corner in func and bist (listed): -0.437 ns, 14
  endpoints and -1.4 ns in func (r25: -0.529 ns, 30 endpoints). The worst
  stage is a one-drive OR-AND-invert driving 55.6 fF into a repair buffer
  (0.75 ns), below the load at which the ECO buffers slow stages.
- Port skew 0.466 ns against 0.5 ns. DRC, LVS, antennas, electrical (28 of
  28), IR, power, gate simulation (22 of 22), equivalence, crossings,
  mutants and the rest pass.

r25 (`runs/r25_clean_signoff.rst`) and r24 (`runs/r24_clean_signoff.rst`)
were `make signoff` runs from clean clones; r24 was the first sign-off with
nothing failed off the pending list (`SIGNOFF OPEN`: setup -0.458 ns and
port skew 0.519 ns, both listed). Their stages through routing repeated
r22's and r23's exactly.

The misses that stand: setup (-0.437 ns), the idle ratio (own check) and
utilization (53.2% routed on the derived outline against 52%). The planned
size is now about 100,000 cells (doc/specification.rst, section Sizes), and
r26's 94,558 logic cells are within it.

The ECO as committed after r26 runs a second pass (`make eco2`, the finish's
default) on the first pass's database and its extraction after routing,
with slow stages taken from 0.04 pF and a setup repair that sizes, swaps
pins and splits loads but does not rebuffer. No `make signoff` has used it
yet. Trial t29 ran that pass on r26's ECO database with a copy of the
scripts: the flow's extraction after it read setup -0.139 ns (-0.5 ns in
all) and hold +0.039 ns, against -0.437 ns before it; a trial sign-off of
its finished database (not `make signoff`, no `--record`) read setup
-0.076 ns on 6 endpoints, hold +0.023 ns, and every other check passing but
the record check, against r25's figures (`runs/t29_second_eco_pass.rst`).

Earlier runs: r22 (`runs/r22_clean_signoff.rst`, setup -0.687 ns, slew and
capacitance over on 13 and 6 pins) and r23 (the first ECO, its build lost).
The commits named in the records of r20 and r21 are not in this history;
`runs/commit_map.rst` says which commits carry their changes. r17
(`runs/r17_clean_signoff.rst`, commit dd3654c) was the first clean
`make signoff`, with setup at -2.21 ns and hold at -1.27 ns; r18 and r19
rebuilt the clock-gate tree, r20 (`runs/r20_clean_signoff.rst`) showed that
timing-driven global routing did not converge in detailed routing at the
middle SRAM rows, so the flow routes with the stock costs; r21
(`runs/r21_clean_signoff.rst`) ended at -3.067 ns.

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

## Targets and results

Figures come from the runs named in `runs/runs.csv`; unless a row says
otherwise they are run r26's (r25's routed database from a clean clone of
60db40b, the ECO at a1cf3dd, the sign-off at a46ec5f), read from its sign-off
report (`runs/r26_eco_signoff.rst`, `runs/signoff.csv`).

| Target (from the requirements) | Limit | Result | Source |
|---|---|---|---|
| Sustained rate, virus workload | one candidate per 48 cycles | 45 cycles | bench `test=virus` in r26's sign-off |
| First accepted hit, no contention | 16 cycles | 14 with an empty duplicate history, 16 with a full one | bench `test=latency` and `test=latency_full` in r26's sign-off; doc/interface.rst, Latency and rate |
| Size | about 100,000 cells, the plan corrected after trial synthesis (the requirements' estimate: about 32,000 instances); sign-off ceiling 150,000 logic cells | 94,558 logic cells and 16 SRAMs; 137,813 placed cells in the routed layout with the tree, repair buffers and antenna diodes | r26 sign-off; doc/specification.rst, Sizes |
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
| DRC and LVS | clean | both clean (the extra DRC rules left out and density not checked, see below) | r26 sign-off |
| Antennas | none | none, after the flow's rounds after detailed routing (routing: 103, then 15, then 3, then 0 nets; the ECO: two rounds, 25 and 2 diodes) | r26 sign-off |

## Using the repository

Tools needed on the machine: the sign-off command `signoff` (the project's
sign-off; only `SIGNOFF PASS` is signed off), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout with its Python module,
Python 3 with NumPy, `jq`, the IHP SG13G2 PDK under `$PDK_ROOT` and the
OpenROAD-flow-scripts platform files under `$FLOW_HOME`. `.ci/run` installs
the Debian packages it needs beyond these.

The test command, which CI runs:

    make ci

It runs `signoff run signoff/marsica_hx.toml --only lock,design,bench,coverage,mutants`,
then synthesis and the flow through global placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed database, the
check of the placed design against the floorplan and scan targets, the same
check on a database with a planted fault, which must fail, and the memory
BIST fault test. It prints `N passed, N failed` last. The check of the
placed design misses utilization at present (50.7% placed against a window
of 44.9 to 50.5% for a routed 52%), since the duplicate test over the whole
history came after the outline was fixed. `signoff/pending` lists the miss
as `utilization_52`, and the check reads that list as the sign-off does: a
listed item that fails reads OPEN and does not fail CI, and a listed item
that passes fails until its row goes. On r22's placed database with an
empty list (`PENDING=/dev/null`) the utilization item fails, and with a row
for an item that passes (`halos`) that item fails. `.ci/run` on clean
clones of 2e56e75, of d8640da (r22's records) and of b172ee5 (with the ECO
stage) passed all 6 steps (`6 passed, 0 failed`).

The whole sign-off, from a clean checkout:

    make signoff

It builds every stage from the RTL to the GDS and the hand-off views, then
runs `signoff run signoff/marsica_hx.toml` (every check, mode and corner) and
the project's own checks: the scan shift simulation through all eight chains
(`tests/scan_flush/run.sh`), the four-state reset simulation
(`tests/xprop/run.sh`) and the idle ratio (`tests/idle_ratio/run.py`, which
runs the power check again on the `idle` run). Each of the three fails on its
own planted fault (`--fault` for the first two, an unreadable report for the
third). It prints `N passed, N failed` last; the sign-off's own verdict is
its last line.

The sign-off configuration leaves out the kit's extra DRC rules
(`[decks] extra_rules = false`; the sign-off prints so on every run). A
release of over 10,000 cells leaves them out as well; in r17 they marked
nothing and took about 1.5 h of the 2.7 h drc check.

`runs/signoff.csv` holds the main figures that the sign-off's record check
compares with (within 2%). It is written by the sign-off itself, with
`signoff run signoff/marsica_hx.toml --only bench,size,placement,routing,power,slack,exceptions,constrained --record --out DIR`
on a finished build, or with `make signoff SIGNOFF_FLAGS=--record`, and
committed; the present file is r26's (its sign-off at a46ec5f). A run whose
figures move needs a new one.

Stages: `make synth`, `make floorplan`, `make gplace`, `make place`,
`make image`, `make cts`, `make route`, `make finish`, `make views`,
`make image-final` and `make outline` (the outline that brings the routed
design to 52%). `make eco` repairs the routed database on its own extraction (late port
registers' clock buffers, slew and capacitance, slow stages, setup, hold)
and routes the changes again; `make eco2` runs it a second time on the first
pass's database and extraction (the specification, ECO on the routed
database); the finish takes the second pass's database (`ECO=1` takes the
first pass's, `ECO=0` the routed one). `make route`
repairs slew, capacitance, fanout, setup and hold on the global routes before
detailed routing (`global_repair_passes` and the settings after it). Every result goes under
`build/`, which is rebuilt from the committed files. A stage reruns when the
content of its inputs or of its own settings changes. `python3
model/gen_cases.py` regenerates the test cases and `--check` compares them
with the committed ones.

The outline: run r15 was routed on the outline of r11 (core 2,024.64 x
3,526.74 um), which the routed cells fill to 53.5%. From r16 on, the
floorplan takes the channel height that `make outline` derived from r15's
routed design, 1,364.58 um (core 2,024.64 x 3,632.58 um, die 2,044.80 x
3,791.34 um, 51.93% for r15's cells). r17 was placed, routed and signed off
on it.

## Own checks and what stands in for the sign-off

The level is flat, so there is no flat-timing script across a hierarchy.
No check of the sign-off is replaced by an own check; the own checks cover
what the sign-off does not: the scan shift flush, the four-state reset
simulation, the idle ratio, and the floorplan and scan targets of the placed
design (`make check-targets`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of the test cases |
| `tests/cases/` | generated test cases |
| `tests/bist_fault/` | memory BIST fault test with faulty SRAM models |
| `tests/model_selftest.py` | hand-computed cases for the reference model |
| `constraints/` | SDC for the modes func, shift and bist |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `mk/` | make targets for CI and the back end |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records and the layout picture |
