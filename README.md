# Kelson-DCC

Kelson-DCC is the fill and bypass controller of one stacked-DRAM cache.
It takes 64-byte line requests from two upstream AXI4 ports, keeps the
DRAM cache's tags in an on-chip tag cache, sends hits to the DRAM-cache
channel of its slice, and fetches misses from DDR5 far memory, deciding
by set dueling whether each miss is installed or only returned. Dirty
lines are tracked by 2 KB region so that writebacks reach far memory in
batches. It is implemented in ASAP7 at 1.2 GHz as four slices, one
writeback partition and a top, about 310,000 cells and 30 SRAMs.

![The routed top: the north strip, filled with its cells and fillers, above the five partitions, with the far slices' links on M6 over u_slice1 and u_slice2](doc/kelson_dcc_placed.png)

The design is **not signed off**. The RTL, the testbench and the layout
flow are complete at full size, and every level is placed and routed
with no router violation. The two partitions reach GDS and have been
through a whole sign-off run, which fails; the top's setup and hold
slack and the checks listed below are open.

## Targets and results

Layout figures come from `make ci` on a clean checkout of commit
`82a032e` (8 of 8 steps passed in 46 minutes), which gave the same
figures as the main build's run recorded in `runs/top_routing.rst`.
Bench and mutation figures come from the runs named, sign-off figures
from `runs/signoff_partitions.rst` and `runs/signoff_top.rst`. Layout slack rests on parasitics
estimated from the global route and on the SRAMs' typical-only timing
views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput, both ports | 1000 lines per 1000 cycles | 1358 | bench `test=workload` |
| Hit latency, input register to DRAM-cache port | at most 8 edges | 8 | bench `test=latency` |
| Design size | about 310,000 cells | 310,645 (4 x 53,734 + 56,649 + 39,060) | synthesis, `doc/floorplan.rst` |
| MSHR entries per slice | 8 to 56 | 20 | `runs/synthesis.rst` |
| Setup at 833 ps, SS, slice | no negative slack | -17.0 ps after detailed route | `runs/slice_timing.rst` |
| Setup at 833 ps, SS, writeback partition | no negative slack | -6.0 ps after detailed route | `runs/writeback_timing.rst` |
| Setup at 833 ps, SS, top | no negative slack | -135.2 ps after detailed route | `runs/top_routing.rst` |
| Hold, FF, slice, writeback, top | no negative slack | +14.6, +7.9 and -33.9 ps | `runs/top_routing.rst` |
| Router violations, every level | none | 0, 0 and 0 | `make ci-flow` |
| Starting utilization, slice and writeback | 62% and 63% | 62.3% and 62.9% | floorplan check |
| Channels between partitions | at most 12 um | 10.8 to 10.824 um | floorplan check |
| Scan chains per slice, writeback, top | 16, 12, 8 | 16, 12, 8, all shifting | scan shift simulation, `doc/scan.rst` |
| SLVT share | at most 25% of cells | 0% | `make check-targets` |
| Die aspect ratio | about 1.5:1 | 1.46:1 (570.1 x 390.0 um) | `doc/floorplan.rst` |
| Static IR drop | at most 3% per rail (1% in a partition) | sign-off's ir check passes on both partitions; top not run | `runs/signoff_partitions.rst` |
| Mutants caught, all and control (top) | 85% and 70% | 90.0% and 100% | `doc/verification.rst` |
| Line and branch coverage | 90% | 98.5% and 97.5% | `doc/verification.rst` |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS at every level | dcc_slice and dcc_writeback FAIL; top: 23 checks pass, electrical and slack fail, drc and mutants not finished at the time of the record | `runs/signoff_partitions.rst`, `runs/signoff_top.rst` |

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
review table with two later changes reviewed the same way (R18, the
top's reset outputs, and R19, the north strip, in
`doc/design_review.rst`), the protocol models (`doc/models.rst`,
`make model`), the RTL of every level at full size, the testbench with
its reference model (twelve runs, in Verilator and in the four-state
simulator), mutants and coverage in CI, the four-state reset check at
every level, equivalence of every level's last CI netlist with the RTL
in CI, the constraints of both modes at every level with the partition
budgets (`doc/budgets.rst`), synthesis and the sizing decision, the
floorplan of every level with its check, the scan shift simulation
through all 84 chains, the flow of every level to detailed routing with
no router violation, the partitions' finish stage to GDS with their
hand-off views, the flat timing and target checks (`doc/checks.rst`)
and the integration notes (`doc/integration.rst`).

Open, each with its figure in `signoff/pending`: setup slack at every
level and hold at the top, and the partitions' failing sign-off checks
(clock slew behind some clock gates, scan outputs without a port
buffer, mutants drawn in the partitions' own modules, the sign-off
record). The top has not been taken through a whole sign-off run, and
flat timing with the top's extracted parasitics, IR drop at the top with
bump sources, the rebudget and the RTL freeze are not done. Two mutants
of the top survive for want of a check that the specification supports,
and one more (a tracker SRAM never written) needs a run that checks
region cleaning by count. The ring master orders configuration accesses
by their arrival at the ring, not at the port, which no run covers yet
(`doc/verification.rst`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean
checkout. It runs the sign-off command's lock, design and bench checks
at every level and its coverage and mutation checks at the top, the flow
of every level at full size to detailed routing, the floorplan check
and the audit of each level's last stage, the equivalence of each
level's routed netlist with the RTL, and the sign-off command's early
constraint checks on each placed design. A step fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal
macro, an unconnected supply, an unrouted net, a netlist that differs
from the RTL, or a router violation or negative slack that
`signoff/pending` does not list.

| Target | What it does |
|---|---|
| `make bench` | every testbench run in Verilator and in the four-state simulator |
| `make model` | the two protocol models (needs the `rumur` package; outside CI) |
| `make synth` | synthesis of every level into `build/LEVEL/` |
| `make ci-flow` | floorplan, placement, clock tree and routing of every level as far as CI takes them |
| `make check-LEVEL` | the floorplan and scan targets on the placed level |
| `make scan`, `make scan-LEVEL` | the scan shift simulation through every chain |
| `make finish-LEVEL`, `make handoff-LEVEL` | a level to GDS, and a partition's LEF and Liberty views from it |
| `make signoff` | every level to GDS, the sign-off command at every level, then the project's own checks |
| `make flat-timing`, `make check-targets` | flat timing across the hierarchy, and the plan's targets that the sign-off does not measure |
| `make equiv`, `make xcheck` | equivalence with the RTL, and the four-state reset check |

The project needs the installed `signoff` command, which is its
sign-off, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Verilator, KLayout, and the team's synthesis, layout,
simulation and equivalence tools. `tools/README.rst` names those tools
with their versions and says which runs each step. `build/` holds every
result and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog of every level, one module per file; `rtl/files.f` is the order |
| `macros/` | simulation models of the SRAM macros |
| `tb/` | the top-level testbench, its reference model and its make include |
| `model/` | the Murphi protocol models |
| `constraints/` | the SDC of each level and mode |
| `flow/` | the layout flow: settings and hooks of each level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design files that the sign-off command reads, written by `scripts/gen_designs.py` |
| `scripts/` | the project's own checks |
| `tests/cases/` | test inputs and testbenches of the project's own checks |
| `tools/` | everything that names the team's tools |
| `doc/` | the specification, the plan and the reference documents of the project |
| `runs/` | the table of runs and a record of each run that decided something |
