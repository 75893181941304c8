# Kelson-DCC

Kelson-DCC is the fill and bypass controller of one stacked-DRAM cache.
It takes 64-byte line requests from two upstream AXI4 ports, keeps the
DRAM cache's tags in an on-chip tag cache, sends hits to the DRAM-cache
channel of its slice, and fetches misses from DDR5 far memory, deciding
by set dueling whether each miss is installed or only returned. Dirty
lines are tracked by 2 KB region so that writebacks reach far memory in
batches. It is implemented in ASAP7 at 1.2 GHz as four slices, one
writeback partition and a top: 407,485 placed cells and 30 SRAMs.

![The routed design from its merged GDS: the north strip with the top's cells above the five partitions, whose cells (grey), SRAMs (orange) and supply straps show under the top's M7 wires](doc/kelson_dcc_layout.png)

## Release 1.0

Release 1.0 is commit `1ffd699`, and it is signed off. One `make
signoff` on a clean clone of it, with an empty build folder and
`SIGNOFF_FLAGS=--release`, rebuilt every level to GDS and ran `signoff
run signoff/LEVEL.toml --release` at every level, partitions first,
then the project's own checks (`runs/signoff_release.rst`, 161.8
minutes in all):

| Level | Verdict | Time |
|---|---|---|
| `dcc_slice` | SIGNOFF PASS, 29 checks passed | 40.9 min |
| `dcc_writeback` | SIGNOFF PASS, 29 checks passed | 40.7 min |
| `kelson_dcc` | SIGNOFF PASS, 30 checks passed, levels among them | 67.4 min |
| `make xcheck scan flat-timing check-targets` | pass (four-state reset, scan shift through all 84 chains, flat timing, check-targets) | 81 s |

`make handoff` then ran in the same clone at the same commit, rebuilt
nothing and collected the 30 hand-off files of the three levels.
`signoff/pending` is empty.

## Targets and results

Every figure comes from the release run of commit `1ffd699` on a
clean clone (`runs/signoff_release.rst`): the sign-off reports of each
level and the project's checks that `make signoff` ran after them,
except the three hit throughput figures, which the bench gives in the
simulator on the current RTL.
Layout slack rests on the SRAMs' typical-only timing views, and IR drop
and power on the specification's SRAM power, so those are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput, read hits alone, both ports | 1000 lines per 1000 cycles | 1000 | bench `test=read_hits`, simulator |
| Hit throughput, write hits alone, both ports | 1000 lines per 1000 cycles | 992 | bench `test=write_hits`, simulator |
| Hit throughput, reads and writes mixed, both ports | 1000 lines per 1000 cycles | 1400 | bench `test=workload`, simulator |
| Hit latency, input register to DRAM-cache port | at most 8 edges | 8 | bench `test=latency` |
| Placed cells, without fill and taps | about 310,000 | 407,485: 4 x 66,779 + 71,428 + 68,941 (synthesis 315,537) | `make check-targets` |
| Die area against its goal, slice, writeback, top | 26,650, 23,490 and 222,360 um2 | 26,646, 23,485 and 222,350 um2 | sign-off goals |
| Setup at 833 ps, SS, slice, writeback, top | no negative slack | +17.1, +18.4 and +5.7 ps | sign-off slack |
| Hold, FF, slice, writeback, top | no negative slack | +14.0, +14.3 and +17.2 ps | sign-off slack |
| Flat timing, every slice instance, both modes, SS and FF, one slice constraint set | no negative slack | setup +12.1 ps at `u_slice0` to `u_slice2`, +4.9 ps at `u_slice3` (its `wb_rsp_valid` input), +13.5 ps in the writeback partition; hold +15.1 ps or more | `make flat-timing` |
| Static IR drop, slice, writeback, top (VDD and VSS) | 1%, 1% and 2%, 3% in all | 0.47% and 0.43%; 0.72% and 0.66%; 1.94% and 1.89%; worst sum 2.66% and 2.55% | sign-off ir |
| Clock slew at TT, slice, writeback, top | at most 60 ps | 42.5, 41.6 and 35.8 ps | sign-off clocks |
| Slew at SS, every pin | at most 320 ps, less at partition pins | 300.1, 300.8 and 230.8 ps (at a partition pin, limit 238.7), 0 pins over | sign-off electrical |
| SLVT share, slice, writeback, top | at most 25% of cells | 2.6%, 1.6% and 2.4%, the clock-tree buffers alone | `make check-targets` |
| Starting utilization, slice and writeback | 62% and 63% | 62.5% and 63.0% | `make check-targets` |
| Channels between partitions | at most 12 um | 10.8 to 10.824 um | `make check-targets` |
| Scan chains per slice, writeback, top | 16, 12, 8 | 16, 12, 8; all 84 shift on the final netlists, 2,394 shift cycles | `make scan` |
| Shift links padded for hold, slice, writeback, top | | 1,687, 1,121 and 1,334 of 16,174, 16,766 and 15,053 | `make check-targets` |
| Mutants caught, all and control, slice, writeback, top | 85% and 70% | 93.3% and 90%; 90.0% and 80%; 93.3% and 100% | sign-off mutants |
| Line and branch coverage, slice, writeback, top | 90% | 98.2% and 96.8%; 100% and 100%; 98.6% and 97.8% | sign-off coverage |
| Power at TT, `test=workload` | | 68.96 mW a slice, 76.32 mW writeback, 386.3 mW in all | sign-off power |
| Rule deck | no judged marker | none at any level (60, 49 and 453 windows) | sign-off drc |
| Die aspect ratio | about 1.5:1 | 1.46:1 (570.1 x 390.0 um) | `doc/floorplan.rst` |
| Sign-off (`signoff run --release`, whole) | SIGNOFF PASS at every level | SIGNOFF PASS at all three levels | `runs/signoff_release.rst` |

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`) with the
order of configuration accesses, the review table with the findings of
closure (`doc/design_review.rst`), the protocol models (`make model`),
the RTL of every level at full size (frozen at commit `4778354`), the
top-level testbench and the writeback partition's own testbench, the
constraints of both modes with the partitions' budgets rebudgeted once
from flat timing (`doc/budgets.rst`, `runs/rebudget.rst`), the flow of
every level to GDS with its checks, the scan chains stitched by clock
leaf (`runs/scan_order.rst`), the dont-use list in every session of the
flow, the repair of the scan-enable tree's slew with `scan_en` free,
the equivalence of every level's routed netlist with the RTL, SIGNOFF
PASS at every level from one `make signoff` on a clean checkout, the
project's own checks on the release layouts (scan shift through all 84
chains, the four-state reset check, flat timing and check-targets),
the hand-off script and its manifest, the partitions' clock figures and
the integration notes (`doc/integration.rst`), and CI in three groups.

Nothing stands in `signoff/pending`. These weaknesses are known and
left as they are:

- The top's setup margin is small: +5.7 ps at sign-off and +4.9 ps in
  flat timing, both on the `wb_rsp_valid` link from the writeback
  partition to `u_slice3`.
- The top's IR drop is 1.94% on VDD against its 2% share, and it rests
  on the specification's SRAM power, so it is an estimate.
- The worst slew at SS inside a partition is 300.1 ps (slice) and
  300.8 ps (writeback) against 320 ps, on scan-enable pins.
- Two mutants survive at the top, and three in the writeback
  partition's and four in the slice's own draw, each explained in
  `doc/verification.rst`.
- The rows of `runs/signoff.csv` come from earlier passing runs, not
  from the release run; its record check compared every figure within
  2% of them.
- The slew at the partitions' clock pins in the top was last read on
  the layout before the change to the M8 and M9 grid
  (`doc/integration.rst`); the sign-off's clock check on the release
  layout reads every clock pin of the top at 35.8 ps or less.

The placed design holds 407,485 cells against the specification's about
310,000: synthesis gives 315,537, and the clock trees, port buffers,
repairs and hold buffers add the rest (`make check-targets`).

## Hand-off

`make handoff` rebuilds what is out of date and collects the views of
every level under `build/handoff/LEVEL`, with a generated
`MANIFEST.tsv` of every file, its SHA-256, its commit and the target
that wrote it (`scripts/handoff.py`). Nothing in `build/` is committed.
On the release build, `make handoff` at commit `1ffd699` rebuilt nothing
and collected 30 files of the three levels.

| View | Where | Built by |
|---|---|---|
| GDS of each level; the top's with the partitions merged | `build/handoff/LEVEL/LEVEL.gds` | `make finish-LEVEL` |
| LEF abstract of the slice (all four instances) and of the writeback partition | `build/handoff/LEVEL/LEVEL.lef` | `make handoff-LEVEL` |
| Liberty of each partition at SS, TT and FF, one router session a corner | `build/handoff/LEVEL/LEVEL_CORNER.lib` | `make handoff-LEVEL` |
| Final netlist and SPEF of each level | `build/handoff/LEVEL/LEVEL.v`, `LEVEL_CORNER.spef` | `make finish-LEVEL` |
| SDC of both modes; the partitions' SDC files are their budget files | `constraints/LEVEL.MODE.sdc` | committed |
| Clock insertion and port-register skew of each partition | `build/handoff/clock/clock_insertion.tsv` | `make clock-insertion` |

The integration notes (`doc/integration.rst`) give the placement, pins,
M6 tracks, power, clock, reset, scan map and budgets that the chip's
integration needs, and the budget description (`doc/budgets.rst`) the
derivation and the rebudget.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean
checkout. It runs three groups side by side: the sign-off command's
lock, design, bench, coverage and mutation checks at the top; its lock,
design and bench checks in each partition; and the flow of every level
at full size to detailed routing, with the floorplan check and audit of
each level, the equivalence of each level's routed netlist with the
RTL, and the sign-off command's early checks on each placed design. A
step fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro, an unconnected supply, an unrouted net, a
netlist that differs from the RTL, or a router violation or negative
slack that `signoff/pending` does not list. On a clean checkout of commit `872e63e`, alone on the machine, it passed all six steps in 16 minutes (`runs/ci_time.rst`). On a clean checkout of the release commit `f15708a` it passed all six in 27 minutes, at low priority beside the top's release sign-off. On a clean checkout of commit `e676d3a`, alone on the machine, it passed all six in 972 s (16 minutes). On a clean checkout of commit `d0d0e66`, alone on the machine, it passed all six in 868 s (14.5 minutes).

| Target | What it does |
|---|---|
| `make bench` | every testbench run in Verilator and in the four-state simulator |
| `make model` | the two protocol models (needs the `rumur` package; outside CI) |
| `make synth` | synthesis of every level into `build/LEVEL/` |
| `make ci-flow` | every level to detailed routing, with its checks |
| `make finish-LEVEL`, `make handoff-LEVEL` | a level to GDS, and a partition's LEF and Liberty views |
| `make signoff` | every level to GDS, the sign-off command at every level (partitions first), then the project's own checks |
| `make handoff` | the hand-off views of every level with their manifest |
| `make flat-timing`, `make rebudget` | flat timing across the hierarchy, and the budgets that its shares give |
| `make check-targets`, `make clock-insertion` | the targets that the sign-off does not measure, and the partitions' clock figures |
| `make scan`, `make xcheck`, `make equiv` | the scan shift simulation, the four-state reset check and the equivalence with the RTL |
| `make gds-picture-kelson_dcc` | the picture above, from the merged GDS |

The project's sign-off is the installed `signoff` command, configured in
`signoff/` for each level; only its SIGNOFF PASS counts as signed off.
The project also needs OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Verilator, KLayout, and the team's synthesis, layout,
simulation and equivalence tools, which `tools/README.rst` names with
their versions and the steps that each one runs.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog of every level, one module per file; `rtl/files.f` is the order |
| `macros/` | simulation models of the SRAM macros |
| `tb/` | the top-level testbench and its reference model; `tb/writeback/` the writeback partition's own |
| `model/` | the Murphi protocol models |
| `constraints/` | the SDC of each level and mode |
| `flow/` | the layout flow: settings and hooks of each level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design files that the sign-off command reads, written by `scripts/gen_designs.py` |
| `scripts/` | the project's own checks and the hand-off |
| `tests/cases/` | test inputs and testbenches of the project's own checks |
| `tools/` | everything that names the team's tools |
| `doc/` | the specification, the plan and the reference documents of the project |
| `runs/` | the table of runs and a record of each run that decided something |
