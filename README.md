# Kelson-DCC

Kelson-DCC is the fill and bypass controller of one stacked-DRAM cache.
It takes 64-byte line requests from two upstream AXI4 ports, keeps the
DRAM cache's tags in an on-chip tag cache, sends hits to the DRAM-cache
channel of its slice, and fetches misses from DDR5 far memory, deciding
by set dueling whether each miss is installed or only returned. Dirty
lines are tracked by 2 KB region so that writebacks reach far memory in
batches. It is implemented in ASAP7 at 1.2 GHz as four slices, one
writeback partition and a top, about 310,000 cells and 30 SRAMs.

![The top placed with its five partitions](doc/kelson_dcc_placed.png)

The design is **not signed off**. The RTL, the testbench and the layout
flow are complete at full size. Every level is placed, the two
partitions are routed, and the top stops at its clock tree, with the
slack and congestion listed below open.

## Targets and results

Figures come from the RTL of commit `abf7a2f`: the bench and mutation
figures and the layout slack are from a run of `make ci` on a clean
checkout of it, the rest from the runs named. Layout figures are estimates: they rest on estimated parasitics
and on the SRAMs' typical-only timing views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput, both ports | 1000 lines per 1000 cycles | 1358 | bench `test=workload` |
| Hit latency, input register to DRAM-cache port | at most 8 edges | 8 | bench `test=latency` |
| Design size | about 310,000 cells | 312,686 (4 x 54,561 + 55,605 + 38,837) | synthesis, `runs/synthesis.rst` |
| MSHR entries per slice | 8 to 56 | 20 | `runs/synthesis.rst` |
| Setup at 833 ps, SS, slice | no negative slack | -37.2 ps after detailed route | `make ci` |
| Setup at 833 ps, SS, writeback partition | no negative slack | -104.8 ps after detailed route (-72.9 ps in `runs/writeback_timing.rst`) | `make ci` |
| Setup at 833 ps, SS, top | no negative slack | -422.7 ps at the clock tree | `make ci` |
| Hold, FF, slice, writeback, top | no negative slack | +8.8, +7.4 and +2.0 ps | `make ci` |
| Top global route | no overflow | 248,881 (16.0% of the die) | `runs/top_timing.rst` |
| Starting utilization, slice and writeback | 62% and 63% | 62.1% and 63.4% | floorplan check |
| Channels between partitions | at most 12 um | 10.8 um | `doc/floorplan.rst` |
| Scan chains per slice, writeback, top | 16, 12, 8 | 16, 12, 8, all shifting | scan shift simulation, `doc/scan.rst` |
| SLVT share | at most 25% of cells | 0% | synthesis |
| Die aspect ratio | about 1.5:1 | 1.63:1 (570.1 x 350.0 um) | `doc/floorplan.rst` |
| Static IR drop | at most 3% per rail | not run | |
| Mutants caught, all and control | 85% and 70% | 93.3% and 85% | `make ci` |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS at every level | not run; lock, design, bench and mutants pass | `make ci` |

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
review table (`doc/design_review.rst`), the protocol models
(`doc/models.rst`, `make model`), the RTL of every level at full size,
the testbench with its reference model (all eleven runs pass in
Verilator and in the four-state simulator), the constraints of both
modes at every level with the partition budgets (`doc/budgets.rst`),
synthesis and the sizing decision, the floorplan of every level with
its check, and the scan shift simulation through all 84 chains.

Open: setup slack at every level, each with its figure in
`signoff/pending`, and the top's global route, which overflows. The top has not
been routed, no level has been through a whole sign-off run, and the IR
drop, flat timing, the rebudget, the hand-off views and the equivalence
of the flow's netlists in CI are not done. The equivalence check passes
on every level outside CI (`doc/checks.rst`). The four-state reset check
fails: `dc_req_cmd` is unknown for three cycles after reset and
`fm_wlast` until the first write, because their registers have no
reset. Five mutants survive (listed in the CI log), among them the ring
master's read and write alternation and the 256-cycle utilization
window.

The reset rule of the interface specification puts each level's reset
pin on its valid and ready outputs within the cycle. At the top this
runs from the `rst_n` pin on the north edge to the DRAM-cache links on
the south edge and to the far-memory port on the east edge. The
specification's budgets leave 224 ps for the first (292 ps in and 292
ps out) and 56 ps for the second (292 ps in and 460 ps out), which the
wire and gates exceed. This is the top's worst path and stays open
until the rule or the budgets are settled.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean
checkout. It runs the sign-off command's lock, design and bench checks
at every level and its mutation check at the top, the flow of every level as far as it goes at full size
(both partitions to detailed routing, the top to its clock tree), the
floorplan check and the audit of each level's last stage, and the
sign-off command's early constraint checks on each placed design. A
step fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro, an unconnected supply, an unrouted net, or a
router violation or negative slack that `signoff/pending` does not
list.

| Target | What it does |
|---|---|
| `make bench` | every testbench run in Verilator and in the four-state simulator |
| `make model` | the two protocol models (needs the `rumur` package; outside CI) |
| `make synth` | synthesis of every level into `build/LEVEL/` |
| `make ci-flow` | floorplan, placement, clock tree and routing of every level as far as CI takes them |
| `make check-LEVEL` | the floorplan and scan targets on the placed level |
| `make scan`, `make scan-LEVEL` | the scan shift simulation through every chain |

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
