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

![Finished layout, run r24 (make image-final on its finished DEF)](runs/marsica_hx_final.png)

**The design is not signed off.** Run r23 (`runs/r23_eco_signoff.rst`) is
the latest `make signoff`: commit 414feb7 on copies of r22's stages from
synthesis to routing (content stamps kept them; r22 is `make signoff` from
a clean clone of 160859b), so make began at the ECO stage on r22's routed
database and went on through the finish, the views, the sign-off and the own
checks, at 8 threads. The sign-off ended
`SIGNOFF FAIL marsica_hx (not signed off): 26 passed; failed: electrical, record; open: slack, clocks; not applicable: frozen, rebuilt, levels, faults`.
electrical failed only because the slew and capacitance rows of
`signoff/pending` were r22's and nothing failed under them any more (the
sign-off fails a row with nothing under it); the rows are gone since. record
failed because `runs/signoff.csv` held r22's figures (17 of 18 moved); the
run that would renew it, with `--record`, did not end before its machine was
shut down, and `make signoff SIGNOFF_FLAGS=--record` now renews the file in
the same run as the whole sign-off. r23's build folder was lost with that
machine: its figures here are those read from its report and logs when it
ended, and its report excerpts are not in `runs/`.

The ECO stage repaired on its own extraction: slew and capacitance (13 and
6 pins in r22) are met at every corner, and setup went from -0.687 ns (327
endpoints, -72.7 ns in func) to -0.458 ns (27 endpoints, -3.0 ns). DRC,
LVS, antennas, the register comparison, equivalence, gate simulation,
crossings, IR and clock-pin slew pass. The misses that stand:

- setup at the slow corner in func and bist (-0.458 ns; 27 endpoints and
  -3.0 ns in func): worst from the road generator's head word through a
  three-input NAND whose net the ECO routed again at 0.127 pF (1.41 ns);
  the ECO's setup repair had judged that net on a placement estimate, and a
  second round, which would see it, stopped on the resizer's RSZ-0074 in
  trial t27,
- port skew of 0.519 ns on two port registers of the candidate-port gate
  against 0.5 ns (the ECO's full-drive clock buffers on that leaf did not
  move its arrival at the sign-off's slow corner),
- the idle ratio (r22: 24.02% against 15%; r23's own checks had not ended
  when its machine was shut down),
- the instance count against the plan's 32,000,
- utilization: 53.2% routed on the fixed outline against 52%, since the
  duplicate test over the whole history came after the outline was derived.

Hold is met in every mode and corner (the flow's extraction after the ECO
read +0.019 ns at the fast corner; the sign-off's slack check passed its hold
items).

r24, `make signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record` from a
clean clone of b172ee5, repeated r23's stages exactly up to the ECO (the
same figures in the ECO's log: -0.687 ns extracted before it, port
registers 0.538 ns after the mean, -0.242 ns after the setup repair, 367 nets
routed again); its sign-off had not ended when this was written.

r22 (`runs/r22_clean_signoff.rst`) was the last `make signoff` from a clean
checkout (setup -0.687 ns, slew and capacitance over on 13 and 6 pins). The
commits named in the records of r20 and r21 are not in this history;
`runs/commit_map.rst` says which commits carry their changes.

Earlier runs: r17 (`runs/r17_clean_signoff.rst`, commit dd3654c) was the
first clean `make signoff`, with setup at -2.21 ns and hold at -1.27 ns; r18
and r19 rebuilt the clock-gate tree, r20 (`runs/r20_clean_signoff.rst`)
showed that timing-driven global routing took global-route setup from -1.27
to -0.80 ns but did not converge in detailed routing at the middle SRAM
rows, so the flow routes with the stock costs; r21
(`runs/r21_clean_signoff.rst`) ended at -3.067 ns with the link gate enable
worst, which the RTL and the repair on the global routes since then removed.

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

Figures come from the runs named in `runs/runs.csv`. Setup, port skew,
slew, capacitance and size are those of run r23 (commit 414feb7, the ECO
stage on r22's routed database, then the whole sign-off), whose record is
`runs/r23_eco_signoff.rst`; the rest are r22's (commit 160859b, `make
signoff` from a clean clone, `runs/r22_clean_signoff.rst`), which r23 left
unchanged or whose r23 figures were lost with its build folder.

| Target (from the requirements) | Limit | Result | Source |
|---|---|---|---|
| Sustained rate, virus workload | one candidate per 48 cycles | 45 cycles | bench `test=virus` in r22's sign-off |
| First accepted hit, no contention | 16 cycles | 14 with an empty duplicate history, 16 with a full one | bench `test=latency` and `test=latency_full` in r22's sign-off; doc/interface.rst, Latency and rate |
| Size | about 32,000 instances; sign-off ceiling 96,000 logic cells | 94,558 logic cells and 16 SRAMs, 137,798 instances routed with 4,273 antenna diodes (open against the plan; the size check passes) | r22 sign-off; r23's ECO database |
| Setup, slow corner, func and bist | met | -0.458 ns in func and bist; 27 of 35,540 endpoints and -3.008 ns in func, 18 and -2.343 ns in bist (open; r22: -0.687 ns, 327 endpoints) | r23 sign-off |
| Setup, typical corner and shift mode | met | met | r23 sign-off |
| Hold, every mode and corner | met | met (r22: +0.022 ns; r23's flow extraction after the ECO: +0.019 ns) | r22 and r23 sign-off |
| Clock-pin slew, typical corner | 150 ps | 92.6 ps | r22 sign-off |
| Port skew | 0.5 ns | 0.519 ns at the slow corner, two port registers on the candidate-port gate (open; r22: 0.526 ns) | r23 sign-off |
| Slew and capacitance | Liberty limits | met at every corner (r22: 13 pins over the slew limit and 6 over 300 fF at the slow corner) | r23 sign-off |
| Utilization | 52% routed | 53.2% routed on the derived outline (core 2,024.64 x 3,632.58 um); 50.7% placed, above the window for a routed 52% (open) | r22's routed database; CI's check of the placed design |
| Static IR drop per rail | 1.6% at virus power | 0.456% on VDD, 0.449% on VSS (4.93 and 4.85 mV of 1.08 V) | r22 sign-off |
| Virus-run hot spots | cleared by straps, vias and spread clock buffers, timing still closed | no hot spot: the drop peaks near 5 mV in the middle of each channel (`runs/marsica_hx_ir_vdd.png`, `runs/marsica_hx_ir_vss.png`, drawn from r22's voltage tables); no strap added; timing not closed | r22 sign-off |
| Idle standard-cell power | 15% of full load | 24.02% (20.48 mW idle against 85.27 mW virus), open: the tree above the 515 gate copies runs in idle (12.84 mW of clock power) | `tests/idle_ratio/run.py` in r22's `make signoff` |
| Memory BIST on all 16 SRAMs | passes in final-netlist simulation | passes on the synthesized and final netlists | r22 sign-off, gate simulation (22 of 22) |
| Testbench, mutants | sign-off bars | bench 15 of 15; mutants 93.3% over all modules and 85.0% in control logic (bars 85% and 70%), and the specification gives why its five survivors are invisible at the ports; coverage 98.6% of lines and 97.1% of branches | r22 sign-off |
| DRC and LVS | clean | both clean (the extra DRC rules left out and density not checked, see below) | r22 and r23 sign-off |
| Antennas | none | none, after the flow's rounds after detailed routing (r22: 103, then 15, then 3, then 0 nets; r23's ECO: 6, 2, 1, 0) | r22 and r23 sign-off |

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
committed; the present file is r22's (commit 160859b), which r23's figures
no longer match (17 of 18 moved). A run whose figures move needs a new one.

Stages: `make synth`, `make floorplan`, `make gplace`, `make place`,
`make image`, `make cts`, `make route`, `make finish`, `make views`,
`make image-final` and `make outline` (the outline that brings the routed
design to 52%). `make eco` repairs the routed database on its own extraction (late port
registers' clock buffers, slew and capacitance, setup, hold) and routes the
changes again; the finish takes its database (`ECO=0` takes the routed one
instead). `make route`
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
