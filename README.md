# Kelson-DCC

Kelson-DCC is the fill and bypass controller of one stacked-DRAM cache.
It takes 64-byte line requests from two upstream AXI4 ports, keeps the
DRAM cache's tags in an on-chip tag cache, sends hits to the DRAM-cache
channel of its slice, and fetches misses from DDR5 far memory, deciding
by set dueling whether each miss is installed or only returned. Dirty
lines are tracked by 2 KB region so that writebacks reach far memory in
batches. It is implemented in ASAP7 at 1.2 GHz as four slices, one
writeback partition and a top: 442,574 placed cells on the layouts of
`1e17a9d`, and 30 SRAMs.

![The routed design from its merged GDS: the north strip with the top's cells above the five partitions, whose cells (grey), SRAMs (orange) and supply straps show under the top's M7 wires](doc/kelson_dcc_layout.png)

## Status

Release 1.0 (commit `1ffd699`) was signed off, and then failed eight
cases at its ports: a failed fill was installed, a read hit's
pseudo-LRU change could be lost, a slice never used its last MSHR, the
writeback buffer held at most 16 lines with a strobe clear, read hits
alone and write hits alone fell short of one line per cycle, a double
tag error or a failed far-memory write lost an acknowledged write, and a
cleaned region's writes could be split by another line. The RTL of every
level has been repaired, each case has a bench test that fails on the
RTL of `1ffd699`, and every sign-off configuration has `patience = 6`.

Two more faults of the repaired RTL (commit `90892e4`) were then found
at the ports and mended: a region that reached `THRESHOLD` while the
partition was cleaning another was never cleaned (commit `c1357ea`), and
read hits of lines drawn at random with replacement fell short of one
line per cycle, 983 to 997 lines per 1000 cycles on the bench's five
patterns (commit `1e17a9d`). The bench tests `busy_cleaner` and
`read_hits_random` fail on the RTL of `90892e4` and pass on the mended
RTL (`runs/threshold_and_read_hits.rst`). Every level was laid out
again from `1e17a9d`. The slice's RTL did not change, and its layout is
the one of `404d857` (the same DEF).

The port's limit on open reads that mended the second then held read
hits to about 750 lines per 1000 cycles while misses waited for far
memory, and to about 800 with a DRAM cache of 24 cycles. Each port now
moves its limit with the answers that wait in its response buffers, the
buffers hold six beats, and a slice holds 32 read hits waiting for the
DRAM cache (commits `c1d9cb2`, `8ffbc55` and `6d1a4d9`). The bench tests
`read_hits_misses` and `read_hits_slow_cache` fail on the RTL of
`528a7da` and pass on the mended RTL (`runs/read_limit.rst`).

The six-beat buffers first took the top to 61,043 synthesized cells,
buffers and ties aside, against the ceiling of 60,000, and its layout to
-25.4 ps of setup. With the ID tables' sets and clears decoded by group
and by lane (commit `0124891`, the same behaviour) the top synthesizes
to 59,074 cells, and its layout of `0124891` meets setup by 0.1 ps and
hold by 12.6 ps at sign-off, on the path from slice 3's `rsp_valid`
into the buffer of slice 3 and port 1, with a static IR drop of 1.990%
on VDD and 1.925% on VSS against 2%, every partition counted at its own
run's power (`--only size,slack,power,ir --record`, 404.5 mW). With five
beats the top would fit, but the new tests fail: read_hits_slow_cache
gives 999 at 48 cycles, and 13 of 128 patterns of seeds 1 to 8 fall to
999 (`runs/read_limit.rst`).

In a clone beside the lock folder, on the RTL of `6d1a4d9` (the top's
ID tables as before `0124891`): the
writeback partition's whole sign-off with `--release` passed (29 checks,
71 minutes); the slice's passed 28 checks and failed only record, since
its bench figures had not been recorded (setup +18.2 ps, hold +16.1 ps,
IR 0.62%, 70.14 mW, mutants 96.7% and 90.0%, coverage 97.3% and 95.9%,
52 minutes), and the bench figures of the slice and the top were then
recorded with `--only bench --record`; the top's `--only
power,ir,size,slack` gave size and setup open as above, 404.7 mW, and a
static IR drop of 1.989% on VDD (at `u_writeback`) and 1.926% on VSS (at
`u_slice3`) against 2%, with every partition counted at the power of its
own run (`runs/read_limit.rst`).

Release 1.0 remains the last release. No release run has been made on
the mended design. The top's size, slack and power in `runs/signoff.csv` are those of
`0124891`, but its other figures (placed cells, wires) are still those
of `1e17a9d`, so a release first needs a whole run with `--record`,
and the slice's sign-off, whose bench holds the top's RTL, run again.
The runs below are of earlier commits:

| Level | Verdict | Layout | Run |
|---|---|---|---|
| `dcc_slice` | SIGNOFF PASS, 28 checks passed (77 min), on the bench before the three new cases; bench, coverage and mutants on the new bench: passed, mutants 96.7% and 90.0% | commit `404d857`, unchanged at `1e17a9d` | `make signoff-dcc_slice SIGNOFF_FLAGS=--record`, clone of `909c043` beside the lock folder; `signoff run --only bench,coverage,mutants` at `2c5e744` (`runs/repairs.rst`, `runs/threshold_and_read_hits.rst`) |
| `dcc_writeback` | SIGNOFF PASS, 28 checks passed (105 min) | commit `1e17a9d` | `make signoff-dcc_writeback SIGNOFF_FLAGS=--record` beside the lock folder (`runs/threshold_and_read_hits.rst`) |
| `kelson_dcc` | SIGNOFF FAIL: 28 checks passed, and levels failed for the slice alone, whose own run had not judged its GDS in this build folder (158 min) | commit `1e17a9d` | `make signoff-kelson_dcc SIGNOFF_FLAGS=--record` at `2c5e744` beside the lock folder (`runs/threshold_and_read_hits.rst`) |

## Targets and results

Figures of the writeback partition, the top and the project's checks
come from the build of `1e17a9d` on which their sign-offs ran (`make
xcheck scan flat-timing check-targets` passed on it). The slice's
layout figures come from its whole sign-off of `404d857`, whose layout
that build reproduced. Layout slack rests on the SRAMs' typical-only
timing views, and IR drop and power on the specification's SRAM power,
so those are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput, read hits alone, both ports | 1000 lines per 1000 cycles | 1000 on shuffled lines, and 1000 on each of five patterns of lines drawn at random with replacement | bench `test=read_hits`, `read_hits_random` |
| Hit throughput, write hits alone, both ports | 1000 lines per 1000 cycles | 1000 (999 on 2 of 20 random patterns) | bench `test=write_hits` |
| Hit throughput, reads and writes mixed, both ports | 1000 lines per 1000 cycles | 1400 | bench `test=workload` |
| Hit latency, input register to DRAM-cache port | at most 8 edges | 8 | bench `test=latency` |
| MSHR entries per slice (`MSHR_ENTRIES`) | 48 planned, 8 to 56 accepted | 20 delivered: a slice holds 20 lines and 80 misses outstanding (20 far-memory reads open) | bench `test=order`, `mshr_all` and `mshr_merged` |
| Placed cells, without fill and taps | about 310,000 | 442,574: 4 x 69,195 + 76,607 + 89,187 (synthesis, buffers and ties aside: 341,543 = 4 x 56,059 + 60,515 + 56,792) | `make check-targets`, sign-off size |
| Die area against its goal, slice, writeback, top | 26,650, 23,490 and 222,360 um2 | 26,646, 23,485 and 222,351 um2 | sign-off goals |
| Setup at 833 ps, SS, slice, writeback, top | no negative slack | +17.6, +12.0 and +8.9 ps | sign-off slack |
| Hold, FF, slice, writeback, top | no negative slack | +13.4, +12.6 and +14.9 ps | sign-off slack |
| Flat timing, every slice instance, both modes, SS and FF, one slice constraint set | no negative slack | setup +11.3 ps at `u_slice0`, +16.7, +19.2 and +13.5 ps at `u_slice1` to `u_slice3`, +21.2 ps in the writeback partition; hold +15.1 ps or more | `make flat-timing` |
| Static IR drop, slice, writeback, top (VDD and VSS) | 1%, 1% and 2%, 3% in all | 0.47% and 0.62%; 0.61% and 0.59%; 1.97% and 1.66%, with the writeback partition counted at the power of its own run and the slices at their SRAMs' power alone | sign-off ir |
| Clock slew at TT, slice, writeback, top | at most 60 ps | 42.9, 46.0 and 34.8 ps | sign-off clocks |
| Slew at SS, every pin | at most 320 ps, less at partition pins | 0 pins over at every level | sign-off electrical |
| SLVT share, slice, writeback, top | at most 25% of cells | 2.7%, 2.9% and 3.6% | `make check-targets` |
| Starting utilization, slice and writeback | 62% and 63% | 64.0% and 71.3%, missed (`signoff/pending`) | `make check-targets` |
| Channels between partitions | at most 12 um | 10.8 to 10.824 um | `make check-targets` |
| Scan chains per slice, writeback, top | 16, 12, 8 | 16, 12, 8; all 84 shift on the final netlists, 3,440 shift cycles | `make scan` |
| Mutants caught, all and control, slice, writeback, top | 85% and 70% | 96.7% and 90.0%; 90.0% and 90.0%; 90.0% and 95.0% | sign-off mutants |
| Line and branch coverage, slice, writeback, top | 90% | 97.3% and 95.9%; 100% and 100%; 98.2% and 97.4% | sign-off coverage |
| Power at TT, `test=workload` | | 69.73 mW a slice, 78.34 mW writeback, 41.7 mW in the top's own cells (120.1 mW with the writeback partition) | sign-off power |
| Rule deck | no judged marker | no marker of a judged rule at any level (slice 60, writeback 49, top 453 windows) | sign-off drc |
| Die aspect ratio | about 1.5:1 | 1.46:1 (570.1 x 390.0 um) | `doc/floorplan.rst` |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at the slice (on `404d857`) and the writeback partition; the top's own checks pass, and its levels check failed for want of the slice's own run in its build | the runs in the table above |

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`) with the
repaired behaviour, the review table with the reviews of the changes
after release 1.0, of the two later repairs and of the read limit
(`doc/design_review.rst`), the protocol models (`make model`), the RTL
of every level with the eight repairs of release 1.0's faults and the
later ones (cleaning at `THRESHOLD` while the partition cleans another
region, read hits of random lines, read hits beside waiting misses and
with a slow DRAM cache), a bench test for each that fails on the RTL
before its repair, sign-off patience 6 at every level, the writeback
partition's whole sign-off with `--release` in a clone beside the lock
folder, on its files as they stand at `ca6af80`, unchanged since
`1e17a9d` (SIGNOFF PASS, 29 checks passed, 71 minutes), the equivalence of
every level's routed netlist with its RTL at `1e17a9d`, flat timing,
scan, the four-state check and check-targets on the layouts of
`1e17a9d`, the top's size (59,074 cells), setup (+0.1 ps), power and IR drop on
the layout of `0124891` (`--only size,slack,power,ir`), the slice's mutants 27 and
107, the top's control mutants 109 and 110, and CI in three groups.

Open: the top's whole sign-off on the RTL of `0124891`, whose setup
margin is 0.1 ps; the top's static IR drop, at 1.990% against 2% with
every partition counted, which leaves no margin for more power; the
release run with `--release` from a clone beside the lock
folder, with `make handoff` and this README's figures from that run;
the partitions' starting utilizations.

`signoff/pending` lists both starting utilizations. The outlines
of the slice and of the writeback partition are fixed by the
specification's die areas, and the repairs added cells: the slice is at
64.0% against 62% and the writeback partition at 71.3% against 63%.
Both are the project's own floorplan check, which reports a listed item
as a note.

These weaknesses are known and left as they are:

- The placed design holds 442,574 cells against the specification's
  about 310,000. The repairs added about 7,000 flops to the top (four
  write order registers a port, response buffers of six beats) and
  3,000 to the writeback partition (a byte mask for each buffer line).
  The clock trees, port buffers, repairs and hold buffers add the rest.
- A region that waits in the tracker for the cleaner can be passed by
  regions that reach `THRESHOLD` later, for as long as such regions keep
  coming, and a dirty victim that waits for the cleaner can take a newer
  mark of its own line out of the region's mask (`doc/design_review.rst`,
  F5 and F6). Neither deadlocks or loses data.
- A fill with a dirty victim needs two free MSHRs and can wait behind a
  steady stream of misses that need one.
- After a double error in a tag word, the set answers SLVERR to every
  line of it until the next reset, clean lines included.
- When far memory fails every write of a line, that line keeps its
  buffer line and its slice's credit, and can hold up later region
  releases.
- Under heavy miss load, with every MSHR usable, more clean requests
  end in a clean skip, so regions stay dirty longer.
- Write hits alone reach 999 rather than 1000 lines per 1000 cycles on
  two of twenty random patterns (seeds 1 to 20).
- Over seeds 1 to 8, read hits of lines drawn at random give 1000 lines
  per 1000 cycles on every pattern at 8 cycles and beside 8 or 16
  waiting misses a port, and on 45 of 48 patterns with the DRAM cache
  at 24, 32 and 48 cycles. The other three, at 48 cycles, gave 999 (R
  idle in 2 to 4 of 4,000 port cycles) where one port's reads gathered
  in one slice (`runs/read_limit.rst`).
- The top's layout of `0124891` meets setup by only 0.1 ps at sign-off,
  on slice 3's response path into the response buffers.
- A read that waits at a port's limit on open reads behind misses waits
  up to 9 cycles for each step of the limit. 48 hits sent at once behind
  16 waiting misses complete within 179 cycles, against 125 on the RTL
  of `528a7da`.
- Three of the top's mutants survive, each explained in
  `doc/verification.rst`, and so do the writeback partition's 4, 9 and
  28 (and control mutants 92 and 93). The slice's survivors 14 and 106
  are explained there. The proof that the top's control mutant 109
  never acts was run once, and its script is not kept.
- Building the bench in Verilator takes 30 to 75 minutes on a loaded
  machine.

## Hand-off

`make handoff` rebuilds what is out of date and collects the views of
every level under `build/handoff/LEVEL`, with a generated
`MANIFEST.tsv` of every file, its SHA-256, its commit and the target
that wrote it (`scripts/handoff.py`). Nothing in `build/` is committed.
`make handoff` ran on the build of `1e17a9d` (30 files of 3 levels), outside a release run.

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
slack that `signoff/pending` does not list. A clean clone of commit
`4ecf90b`, run with an empty `HOME`, passed all six steps in 1,595 s
(27 minutes), the equivalence of every level included
(`runs/ci_time.rst`).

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
