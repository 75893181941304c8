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

The design is **not signed off**. The RTL is frozen, the testbench and
the layout flow are complete at full size, and every level is placed
and routed to GDS with no router violation. Every level meets setup and
hold after detailed routing on extracted wires, the top being built on
the partitions' hand-off views in CI as well, and no pin at any level is
over a slew or load limit. Flat timing across the hierarchy passes on
all four slice instances. Each level has had a whole sign-off run; the
open checks are listed below.

## Targets and results

Layout figures come from the main build of commit `4aff7fa` (partitions
at 4 threads, the top at 7), verification figures from `make ci` on a
clean checkout of commit `34b26b4` (8 of 8 steps passed in 43 minutes;
later commits change only documents and `signoff/pending`), unless the run column names another. Layout
slack rests on parasitics extracted by the router with the platform's
rules and on the SRAMs' typical-only timing views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput, both ports | 1000 lines per 1000 cycles | 1358 | bench `test=workload` |
| Hit latency, input register to DRAM-cache port | at most 8 edges | 8 | bench `test=latency` |
| Design size | about 310,000 cells | 315,309 (4 x 53,969 + 56,501 + 42,932) | synthesis in CI |
| MSHR entries per slice | 8 to 56 | 20 | `runs/synthesis.rst` |
| Setup at 833 ps, SS, slice, writeback, top | no negative slack | +13.7, +12.9 and +5.3 ps after detailed route (CI: +9.1, +10.8 and +11.0 ps) | `runs/partition_links.rst`, `make ci` |
| Hold, FF, slice, writeback, top | no negative slack | +15.5, +15.1 and +26.8 ps (CI: +13.7, +15.1 and +21.9 ps) | same |
| Slew and load limits, every level | none over | 0, 0 and 0 pins (top 150 before this round) | router's final report; sign-off electrical |
| Flat timing, every slice instance, both modes, SS and FF | no negative slack, one slice constraint set | setup +18.5 ps on all four slices, writeback +17.7 ps, tightest port +14.1 ps (`u_slice0` scan outputs); hold +15.1 ps or more | `make flat-timing` |
| Router violations, every level | none | 0, 0 and 0 | `make ci` |
| Starting utilization, slice and writeback | 62% and 63% | 62.4% and 62.9% | floorplan check |
| Channels between partitions | at most 12 um | 10.8 to 10.824 um | floorplan check |
| Scan chains per slice, writeback, top | 16, 12, 8 | 16, 12, 8; all 84 shift on the final netlists | `make scan`, `doc/scan.rst` |
| SLVT share | at most 25% of cells | 2.0%, 1.6% and 2.0% | `make check-targets` |
| Die aspect ratio | about 1.5:1 | 1.46:1 (570.1 x 390.0 um) | `doc/floorplan.rst` |
| Static IR drop | at most 3% per rail (2% at the top, 1% in a partition) | top fed at assumed bumps: see `runs/partition_links.rst`; ir passes on both partitions | sign-off ir |
| Mutants caught, all and control (top) | 85% and 70% | 93.3% and 100% | `make ci` |
| Mutants caught, slice's own draw | 85% and 70% | 93.3% and 90% | `doc/verification.rst` |
| Mutants caught, writeback's own draw | 85% and 70% | 83.3% and 80% | whole sign-off, `doc/verification.rst` |
| Line and branch coverage | 90% | 98.6% and 97.8% | `make ci` |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS at every level | see Closed and open | `runs/partition_links.rst` |

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
review table with two later changes reviewed the same way (R18, the
top's reset outputs, and R19, the north strip, in
`doc/design_review.rst`), the protocol models (`doc/models.rst`,
`make model`), the RTL of every level at full size, the testbench with
its reference model (twelve runs, in Verilator and in the four-state
simulator), mutants and coverage in CI, the four-state reset check and
the scan shift simulation on the final netlists of every level,
equivalence of every level's last CI netlist with the RTL in CI, the
constraints of both modes at every level with the partition budgets
(`doc/budgets.rst`), synthesis and the sizing decision, the floorplan of
every level with its check, the flow of every level to detailed routing
with no router violation, setup and hold and the slew and load limits
at every level, the top built on the hand-off views in CI, flat timing on all four slice instances, the partitions'
finish stage to GDS with their hand-off views, the target checks
(`doc/checks.rst`) and the integration notes (`doc/integration.rst`).

Open, each with its figure in `signoff/pending`: the slice's clock slew
at TT (27 pins over 60 ps in its whole sign-off, mended in the flow by
the smaller leaves that passed the sign-off's clock check in the
writeback partition, not yet judged in the slice), the writeback
partition's own mutant draw (83.3% against 85%, with three mutants that
change nothing at the top's ports), the levels and record checks that
follow from these, and the top's drc markers below. No level has been
signed off. On the last layouts the sign-off's slack and electrical
checks pass at the top and in the writeback partition, whose clock check
passes too.

Whole sign-off runs (`runs/partition_links.rst`): the top on the
layout of commit `53f3571`, 25 checks passed, failed drc, slack (a
stale pending row), levels and record, open electrical (150 slews since
mended); the writeback partition on `ce56b7a`, 25 passed, open mutants,
clocks and record; the slice on `042afe2`, 25 passed, failed clocks and
two stale pending rows, its figures recorded in `runs/signoff.csv`. The
top's drc found V6 spacing in the grid's via stacks (91,030 markers in
its sample), V5 spacing at the partitions' M5 pins and M4 spacing at the
slice's east tag SRAMs; each has a fix in the flow (commits `ce56b7a`,
`d755ba6`, `042afe2`) that the rule deck has not judged yet. IR drop at
the top fed at assumed bumps read 0.98% and 1.12% in a run that did not
count the slice's power, and the rebudget is not done.

RTL freeze is declared at commit `4778354`, the last RTL change (the
far-memory stage's two-entry buffers and a clock gate for each 34 flops
of a response entry, `runs/top_latency.rst`). Later commits change only
the bench, the layout flow and the documents; `doc/plan.rst` gives each
level's outline at the freeze.

Two mutants of the top survive in the last CI draw, and four in the
slice's own draw, for want of a case that the specification supports
(`doc/verification.rst`). The partitions' designs list eleven bench
runs and leave out `test=ring_order`. The ring master orders
configuration accesses by their arrival at the ring, not at the port,
which no run covers yet.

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
