# Kelson-DCC

Kelson-DCC is the fill and bypass controller of one stacked-DRAM cache.
It takes 64-byte line requests from two upstream AXI4 ports, keeps the
DRAM cache's tags in an on-chip tag cache, sends hits to the DRAM-cache
channel of its slice, and fetches misses from DDR5 far memory, deciding
by set dueling whether each miss is installed or only returned. Dirty
lines are tracked by 2 KB region so that writebacks reach far memory in
batches. It is implemented in ASAP7 at 1.2 GHz as four slices, one
writeback partition and a top: 451,234 placed cells on the layouts of
`127262b`, and 30 SRAMs.

![The routed design of commit 127262b from its merged GDS: the north strip with the top's cells above the five partitions, whose cells (grey), SRAMs (orange) and supply straps show under the top's M7 wires](doc/kelson_dcc_layout.png)

## Status

Release 1.0 (commit `1ffd699`) remains the last release. The release
run of the repaired RTL has been made at every level, in a clean clone
beside the lock folder on a build made from the committed files on a
new machine, one level at a time, partitions first, with `make
signoff-LEVEL SIGNOFF_FLAGS=--release`. Both partitions passed. The top
passed every check but record:

| Level | Verdict | Commit | Time |
|---|---|---|---|
| `dcc_slice` | SIGNOFF PASS dcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults | `b8a4ee9` | 54.6 min |
| `dcc_writeback` | SIGNOFF PASS dcc_writeback: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults | `b8a4ee9` | 74.4 min |
| `kelson_dcc` | SIGNOFF FAIL kelson_dcc (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults | `127262b` | 100.0 min |

The top's record check read `timed_endpoints 1.1982e+05, recorded as
1.1081e+05 (within 2.22e+03)`: its count of timed endpoints in
`runs/signoff.csv` is that of the layout of `1e17a9d`, before the
six-beat response buffers. The run that recorded the top's moved
figures before the release (`--only placement,routing,exceptions
--record`, commit `f4a1dd3`) renewed its cell area and wire length but
not this count, which the constrained check gives. Every other figure
of the top lies within 2% of the record, its levels check found both
partitions' release runs on this GDS and RTL, `make xcheck scan
flat-timing check-targets` passed on the same build at `127262b`, and
`make handoff` collected its views there (`runs/release_1_1.rst`). So release 1.1 still needs the
count recorded (`--only constrained --record`, about 95 minutes) and
one more whole `--release` run of the top (100 minutes), which did not
fit after this one.

Between `b8a4ee9` and `127262b` only the top's route stage, two of the
top's figures in `runs/signoff.csv`, the wording of one row of
`signoff/pending` and the notes in `tools/README.rst` changed; no
partition's stage checksum, layout or GDS did.

The layouts of these runs carry the repairs of every fault that release
1.0 showed at its ports, and of those found after it. Each has a bench
test that fails on the RTL before its repair and passes on this one, in
the bench check of every release run above:

- Serious: a failed fill was installed and later reads hit it with
  OKAY; a write acknowledged with OKAY could be lost after a double tag
  error or a failed far-memory write (`runs/repairs.rst`).
- A read hit's pseudo-LRU change could be lost, a slice never used its
  last MSHR, the writeback buffer held at most 16 lines with a strobe
  clear, and a cleaned region's writes could be split by another line
  (`runs/repairs.rst`).
- A region that reached `THRESHOLD` while the partition cleaned another
  was never cleaned (`runs/threshold_and_read_hits.rst`).
- Read hits alone and write hits alone fell short of one line per cycle,
  with lines drawn at random, beside misses that wait for far memory,
  and with a DRAM cache slower than 12 cycles (`runs/repairs.rst`,
  `runs/threshold_and_read_hits.rst`, `runs/read_limit.rst`).

The top's first release run, at `8bc3ea3`, failed its electrical check on one pin: the
slice's input `wb_rsp_data[61]` of `u_slice2`, driven straight from the
writeback partition across a channel with no cell of the top, read
248.5 ps of slew against the 247.5 ps that the slice's timing view
allows there. The top's repair after detailed routing now gives such a
link a repeater in the rows south of the partitions (commits `89801c3`
and `127262b`, 83.8 ps at the pin in the router), and the second run
passed that check (`runs/release_1_1.rst`).

## Targets and results

Figures of the layouts and of the sign-off come from the release runs
above (the top's failed record alone), and the project's own checks from
`make xcheck scan flat-timing check-targets` on the same build. Layout
slack rests on the SRAMs' typical-only timing views, and IR drop and
power on the specification's SRAM power, so those are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput, read hits alone, both ports | 1000 lines per 1000 cycles | 1000 on shuffled lines, on lines drawn at random with replacement, beside 8 or 16 misses a port waiting for far memory, and with a DRAM cache of 24, 32 and 48 cycles | bench `test=read_hits`, `read_hits_random`, `read_hits_misses`, `read_hits_slow_cache`; sign-off bench |
| Hit throughput, write hits alone, both ports | 1000 lines per 1000 cycles | 1000 (999 on 2 of 20 random patterns) | bench `test=write_hits` |
| Hit throughput, reads and writes mixed, both ports | 1000 lines per 1000 cycles | 1400 | bench `test=workload` |
| Hit latency, input register to DRAM-cache port | at most 8 edges | 8 | bench `test=latency` |
| MSHR entries per slice (`MSHR_ENTRIES`) | 48 planned, 8 to 56 accepted | 20 delivered: a slice holds 20 lines and 80 misses outstanding (20 far-memory reads open) | bench `test=order`, `mshr_all` and `mshr_merged` |
| Placed cells, without fill and taps | about 310,000 | 451,234: 4 x 69,959 + 76,607 + 94,791 (synthesis, buffers and ties aside: 347,421 = 4 x 56,958 + 60,515 + 59,074) | `make check-targets`, sign-off size |
| Die area against its goal, slice, writeback, top | 26,650, 23,490 and 222,360 um2 | 26,646, 23,485 and 222,351 um2 | sign-off goals |
| Setup at 833 ps, SS, slice, writeback, top | no negative slack | +18.2, +12.0 and +0.1 ps | sign-off slack |
| Hold, FF, slice, writeback, top | no negative slack | +16.1, +12.6 and +12.6 ps | sign-off slack |
| Flat timing, every slice instance, both modes, SS and FF, one slice constraint set | no negative slack | setup +9.5, +12.1, +16.1 and +7.1 ps at `u_slice0` to `u_slice3`, +17.2 ps in the writeback partition; hold +15.1 ps or more | `make flat-timing` |
| Static IR drop, slice, writeback, top (VDD and VSS) | 1%, 1% and 2%, 3% in all | 0.62% and 0.47%; 0.61% and 0.59%; 1.990% and 1.925%, with every partition counted at the power of its own run | sign-off ir |
| Clock slew at TT, slice, writeback, top | at most 60 ps | 42.9, 46.0 and 36.6 ps | sign-off clocks |
| Slew at SS, every pin | at most 320 ps, less at partition pins | 0 pins over at every level | sign-off electrical |
| SLVT share, slice, writeback, top | at most 25% of cells | 2.6%, 2.9% and 4.3% | `make check-targets` |
| Starting utilization, slice and writeback | 62% and 63% | 64.6% and 71.3%, missed (`signoff/pending`) | `make check-targets` |
| Channels between partitions | at most 12 um | 10.8 to 10.824 um | `make check-targets` |
| Scan chains per slice, writeback, top | 16, 12, 8 | 16, 12, 8; all 84 shift on the final netlists, 3,717 shift cycles | `make scan` |
| Mutants caught, all and control, slice, writeback, top | 85% and 70% | 96.7% and 90.0%; 90.0% and 90.0%; 90.0% and 95.0% | sign-off mutants |
| Line and branch coverage, slice, writeback, top | 90% | 97.3% and 95.9%; 100% and 100%; 98.2% and 97.4% | sign-off coverage |
| Power at TT, `test=workload` | | 70.14 mW a slice, 78.34 mW writeback, 404.5 mW at the top with its partitions | sign-off power |
| Rule deck | no judged marker | no marker of a judged rule at any level (slice 60, writeback 49, top 453 windows) | sign-off drc |
| Die aspect ratio | about 1.5:1 | 1.46:1 (570.1 x 390.0 um) | `doc/floorplan.rst` |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at the slice and the writeback partition with `--release`; the top's release run passed 29 checks and failed record (timed endpoints not recorded) | the release runs above |

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`) with the
repaired behaviour, the review table with the reviews of the changes
after release 1.0, of the two later repairs and of the read limit
(`doc/design_review.rst`), the protocol models (`make model`), the RTL
of every level with the repairs above, a bench test for each that fails
on the RTL before its repair, sign-off patience 6 at every level, the
release sign-offs of the slice and the writeback partition (SIGNOFF
PASS), every check of the top's release run but record, the equivalence
of every level's routed netlist with its RTL (sign-off equiv and rtl),
flat timing, scan, the four-state check and check-targets on the release
build, `make handoff` of that build, the slice's mutants 27 and 107, the
top's control mutants 109 and 110, and CI in three groups.

Open: release 1.1, which needs the top's count of timed endpoints
recorded and one more whole `--release` run of the top, as above; and
the partitions' starting utilizations, which `signoff/pending` lists. The outlines of the slice and of the writeback partition are
fixed by the specification's die areas, and the repairs added cells: the
slice is at 64.6% against 62% and the writeback partition at 71.3%
against 63%. Both are the project's own floorplan check, which reports a
listed item as a note.

These weaknesses are known and left as they are:

- The placed design holds 451,234 cells against the specification's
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
- The top meets setup by only 0.1 ps at sign-off, on slice 3's
  response path into the response buffers, and its static IR drop of
  1.990% on VDD leaves 0.010 points to its share of 2%.
- Inside the slice, the input `wb_rsp_data[61]` reaches its port buffer
  over a long route (23.4 fF), so its timing view allows 247.5 ps of
  slew there against about 320 ps at the other inputs. The top gives
  that link a repeater; a chip that places the slices otherwise must
  meet that limit too.
- The top's whole sign-off had grown to 33 GB in its own process when
  the machine (47 GB) ran out of memory with a second sign-off run
  beside it, which ended the top's first release run; it needs the
  machine to itself.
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
`make handoff` ran on the build of the release runs above at commit
`127262b` and collected 30 files of 3 levels (`runs/release_1_1.rst`);
the top among them is not signed off until its record passes.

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
`8273e6f`, run with an empty `HOME`, passed all six steps in 2,270 s
(38 minutes), the equivalence of every level included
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
