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

![Placed design, run r11](runs/marsica_hx_place.png)

**The design is not signed off.** It has been synthesized and placed at full
size. The clock tree, routing, GDS and the whole sign-off run are the next
work. The open items are listed in `signoff/pending`.

## Targets and results

Figures come from the runs named in `runs/runs.csv` and from the testbench
as `signoff run --only design,bench` prints them.

| Target (from the requirements) | Limit | Result | Source |
|---|---|---|---|
| Sustained rate, virus workload | one candidate per 48 cycles | 45 cycles | bench `test=virus`, RTL of commit afd4b76 |
| First accepted hit, no contention | 16 cycles | 14 with an empty duplicate history; 19 with a full one (open) | bench `test=latency`; doc/interface.rst, Latency and rate |
| Size | about 32,000 instances; sign-off ceiling 96,000 logic cells | 81,511 logic cells and 16 SRAMs (open against the plan) | r11 synthesis |
| Setup, slow corner, func and bist | met; at placement WNS of -0.42 ns or better | -0.100 ns func, -0.100 ns bist, after placement and setup repair with ideal clocks | r11 |
| Setup, shift | met | +10.70 ns slack | r11 |
| Hold, every mode, slow and fast | met | not yet (clock tree not built) | |
| Utilization | 52% routed | 51% placed, before the clock tree | r11 |
| Static IR drop per rail | 1.6% at virus power | not yet run | |
| Virus-run hot spots | cleared by straps, vias and spread clock buffers, timing still closed | not yet run | |
| Idle standard-cell power | 15% of full load | not yet measured | |
| Memory BIST on all 16 SRAMs | passes in final-netlist simulation | passes on the RTL (10,253 cycles); fault test 7 of 7 | bench `test=bist`, `tests/bist_fault/run.sh` |
| Testbench, mutants | sign-off bars | 10 of 10 runs; mutants caught 27 of 30 and 15 of 20 (bars 26 and 14) | `signoff run --only lock,design,bench,mutants` |
| DRC and LVS | clean | not yet run | |

## Using the repository

Tools needed on the machine: the sign-off command `signoff` (the project's
sign-off; only `SIGNOFF PASS` is signed off), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout with its Python module,
Python 3, `jq`, the IHP SG13G2 PDK under `$PDK_ROOT` and the
OpenROAD-flow-scripts platform files under `$FLOW_HOME`. `.ci/run` installs
the Debian packages it needs beyond these.

The test command, which CI runs:

    make ci

It runs `signoff run signoff/marsica_hx.toml --only lock,design,bench,mutants`,
then synthesis and the flow through global placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed database, the
check of the placed design against the floorplan and scan targets, the same
check on a database with a planted fault, which must fail, and the memory
BIST fault test. It prints `N passed, N failed` last.

Stages: `make synth`, `make floorplan`, `make gplace`, `make place`,
`make image`, and the back-end stages `make cts`, `make route`,
`make finish` and `make views`, whose scripts have not yet run on this
netlist. Every result goes under `build/`, which is rebuilt from the
committed files. A stage reruns when the content of its inputs or of its own
settings changes. `python3 model/gen_cases.py` regenerates the test cases
and `--check` compares them with the committed ones.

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
