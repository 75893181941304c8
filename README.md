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
and routed with no router violation. Both partitions meet setup and
hold after detailed routing on extracted wires. The top, built on the
partitions' hand-off views, meets setup and hold and passes the
sign-off's slack checks; in CI, whose top reads the partitions' views
from their global route, it misses setup by 1.6 ps. The open checks are
listed below.

## Targets and results

Layout and verification figures come from `make ci` on a clean
checkout of commit `53f3571` (8 of 8 steps passed) unless the run
column names another. The top on hand-off views and its sign-off
checks are the main build of the same commit (`runs/top_latency.rst`).
Layout slack rests on parasitics extracted by the router with the
platform's rules and on the SRAMs' typical-only timing views, so it is
an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput, both ports | 1000 lines per 1000 cycles | 1358 | bench `test=workload` |
| Hit latency, input register to DRAM-cache port | at most 8 edges | 8 | bench `test=latency` |
| Design size | about 310,000 cells | 315,309 (4 x 53,969 + 56,501 + 42,932) | synthesis in CI |
| MSHR entries per slice | 8 to 56 | 20 | `runs/synthesis.rst` |
| Setup at 833 ps, SS, slice and writeback partition | no negative slack | +27.2 and +14.8 ps after detailed route | `make ci` |
| Setup at 833 ps, SS, top | no negative slack | -1.6 ps in CI (TNS -3 ps); +3.0 ps on hand-off views, and the sign-off's setup items pass | `make ci`, `runs/top_latency.rst` |
| Hold, FF, slice, writeback, top | no negative slack | +15.1, +15.1 and +3.9 ps (+25.0 on hand-off views) | `make ci` |
| Flat timing, every slice instance, both modes, SS and FF | no negative slack, one slice constraint set | setup +30.6, +30.6, +30.6, +23.5 ps, writeback +32.2 ps; hold +15.1 ps or more | `make flat-timing`, `doc/checks.rst` |
| Router violations, every level | none | 0, 0 and 0 | `make ci` |
| Starting utilization, slice and writeback | 62% and 63% | 62.3% and 62.9% | floorplan check |
| Channels between partitions | at most 12 um | 10.8 to 10.824 um | floorplan check |
| Scan chains per slice, writeback, top | 16, 12, 8 | 16, 12, 8, all shifting on the final netlists of commit `ef45c8c` | scan shift simulation, `doc/scan.rst` |
| SLVT share | at most 25% of cells | 2.8%, 0.8% and 2.2% (clock-tree buffers) | `make check-targets` |
| Die aspect ratio | about 1.5:1 | 1.46:1 (570.1 x 390.0 um) | `doc/floorplan.rst` |
| Static IR drop | at most 3% per rail (2% at the top, 1% in a partition) | top 0.91% (VDD) and 0.88% (VSS) from its M9 supply pins; ir passes on both partitions | `runs/top_latency.rst`, `runs/signoff_partitions.rst` |
| Mutants caught, all and control (top) | 85% and 70% | 93.3% and 100% | `make ci` |
| Mutants caught, slice's own draw | 85% and 70% | 93.3% and 90% | `signoff run --only mutants`, `doc/verification.rst` |
| Line and branch coverage | 90% | 98.6% and 97.8% | `make ci` |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS at every level | slice FAIL on the layout of `ef45c8c` (24 checks pass); writeback FAIL on `53f3571` (23 checks pass, setup +28.4 ps; clock slew, mutants and record open); top on `53f3571`: 20 checks pass with setup +4.9 and hold +20.9 ps, slack fails on the pending row that CI needs, electrical (150 slews) open, drc, bench, mutants and gatesim not run in that run | `runs/signoff_partitions.rst`, `runs/top_latency.rst` |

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
with no router violation, setup and hold at every level on the
hand-off views, flat timing on all four slice instances, the partitions'
finish stage to GDS with their hand-off views, the target checks
(`doc/checks.rst`) and the integration notes (`doc/integration.rst`).

Open, each with its figure in `signoff/pending`: the top's slews (150
pins at SS, on the ring hops and links between partitions and on six
DRAM-cache request outputs of each slice), the top's setup in CI by
1.6 ps, the slice's `dc_req_ready` without a port buffer, the
writeback partition's clock slew at TT (72.6 ps on 58 pins) and the
mutants of its own draw (76.7%), and the sign-off records. No level has
been signed off. The slice's whole sign-off has not been rerun on its
SLVT clock tree, the top's drc check has not run to its end, and IR drop at the top with
bump sources and the rebudget are not done.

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
