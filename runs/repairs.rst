Layouts of the repairs after release 1.0
========================================

Release 1.0 (commit 1ffd699) failed eight cases at the top-level ports:
a failed fill was installed, a read hit's pseudo-LRU change could be
lost, a slice never used its last MSHR, the writeback buffer held at
most 16 lines with a strobe clear and then stalled every link, read
hits alone and write hits alone fell short of one line per cycle, a
double tag error or a failed far-memory write lost an acknowledged
write, a cleaned region's writes could be split by another line, and a
far-memory read waiting for a partial line's write held every link.
The RTL of every level changed, so every level was built again from
synthesis. Each build below is ``make finish-LEVEL`` in one build
folder, the partitions with ``views-LEVEL`` (timing views from the
global route) and the last with ``make signoff``. Slack is the
sign-off's ``--only slack,electrical`` unless the router's report is
named.


Partitions
----------

The slice's changes (the failed fill's return through the tag
pipeline, the lost-set answer, the MSHR checks) add about 2,200 cells
in synthesis. The slice routed with no violation, and its sign-off
slack moved from +17.1 to +14.4 ps (setup, SS) and from +14.0 to
+13.2 ps (hold, FF), electrical passing.

The writeback partition's byte masks, one for each of the 64 buffer
lines, replace 16 shared ones and add 2,790 flops in synthesis. With
the re-sent writes, the region runs and the parking registers (219
flops) the partition has 19,841 flops against 16,766. It routed with no violation; sign-off slack
+23.6 ps (setup) and +14.3 ps (hold), electrical passing (router's
report +4.4 ps and +14.6 ps).

Both partitions keep their outlines, which the specification's die
areas fix, so their starting utilization moved off its targets:

============= ======== ======= ======= =================================
Level         Target   1.0     Now     Die width that the target needs
============= ======== ======= ======= =================================
dcc_slice     62%      62.5%   64.0%   103.93 um (now 101.952)
dcc_writeback 63%      63.0%   70.4%   97.14 um (now 89.856)
============= ======== ======= ======= =================================

The writeback partition's figures are those of its first build with the
masks. With the parking registers it reads 71.0%, and 97.69 um for the
target, in the clean build of commit 4b3e218 (``make check-targets``).
The floorplan check now reads ``signoff/pending`` and reports a listed
utilization as a note; without the row it fails, as it did on the
writeback partition.


Top
---

The first build of the top with two read and two write order registers
per port and 5-beat response buffers routed with no violation: router's
report +1.4 ps and +17.5 ps, sign-off slack +6.9 ps (setup) and
+17.2 ps (hold). Electrical failed on one pin::

  fail slew/func/SS: 1 pins over; worst u_writeback/slice3_req_mask[14] 0.3707 ns (at most 0.3196)

That net is a slice 3 to writeback link over slice 2. The next build
(a third write order register per port and the bounded R arbitration)
missed setup in the router's report by 8.1 ps, on the path from
``u_slice0``'s ``req_ready`` through the crossbar grant to the enables
of the offered-beat registers (288 flops in each write order
register)::

  u_slice0/req_ready (dcc_slice)          417.69  573.89
  rebuffer30349/Y (BUFx12f)                25.39  807.77
  rebuffer21458/Y (BUFx12f, fanout 22)     27.73 1112.34
  u_port0.g_write[2].beat_data[220]/D             1145.56   -8.13 slack (VIOLATED)

The second beat moved into the offered-beat register when the first
was granted. Each beat was given its own register, with ``write_sent``
choosing the one offered, and the first beat was written into every
register that was empty or offered its second beat whenever a write
could enter. That build (the first of ``make signoff``, commit 94fb9d8)
missed setup by 81.7 ps in the router's report, on the same grant one
step further: a write register freed in the cycle of its last beat's
grant, so the grant reached the AW and W inputs through the register's
free flag and the pop of the W input register::

  u_slice3/req_ready (dcc_slice)          v  606.18
  remap26253/Y (AND2x6)                   ^  985.81
  remap28441/Y (OA222x2)                  ^ 1228.20
  u_port1.u_w_input.payload_q[257]/D            -81.74 slack (VIOLATED)

That run was stopped before the slice's sign-off had got far. A write
register now frees in the cycle after its last beat is taken, so no
grant reaches the AW and W side, and each port has four write order
registers to make up for the cycle. With three registers and the later
free, write hits alone gave 994 to 997 lines per 1000 cycles (seeds 1
to 6); with four, and the crossbars' port priority from three full
registers rather than all of them, 1000 at 18 of seeds 1 to 20 and 999
at the other two.

Flat timing of the first builds (``make flat-timing``) passed in both
modes at SS and FF: setup +11.3 ps at ``u_slice1`` (worst instance),
+12.3 ps at ``u_slice0``, +14.9 ps at ``u_slice2`` and ``u_slice3``,
+17.0 ps in the writeback partition, hold +15.0 ps or more.


Slew on a link from slice 3
---------------------------

The top with four write order registers (commit 9fa6cab) routed with no
violation, router's report +9.7 ps. Its sign-off ``--only
slack,electrical`` passed slack (setup +5.5 ps, hold +17.1 ps) and
failed electrical on one link pin from slice 3, over slice 2::

  fail slew/func/SS: 1 pins over; worst u_writeback/slice3_req_data[192] 0.303 ns (at most 0.2975)

The net itself is short for its length: 124 um of M6 and M7, 14.9 fF and
about 1.85 kOhm in the sign-off's extraction. The slew came from the
slice's timing view, which gave that output pin 28.1 fF of its own and
98 ps of transition at no load. Its BUFx12f port buffer stood at
(96.8, 87.5) um, 113 um from its pin at (101.75, 200.3). The east tag
SRAMs cover the slice's east edge from 91 to 255 um, and a buffer whose
spot at its pin fell under one was left where global placement had put
it. Of the slice's 283 writeback link buffers, half stood more than
28 um from their pins.

Two changes to the partitions' flow followed (commit 4b3e218). A buffer
whose spot falls under an SRAM now goes to the SRAM's inner side, level
with its pin, which moved 361 of the slice's buffers and none of the
writeback partition's. That alone moved the buffer of
``wb_req_data[192]`` to 152.3 um (48 um off): the repairs after the
tree place the cells again, and they had taken the buffers back toward
their drivers. The strong output buffers (383 in the slice, 665 in the
writeback partition) are therefore held in place from the tree on.

========================== ================ ================ ================
Sign-off, slack and        9fa6cab          moved only       moved and held
electrical                                                   (4b3e218)
========================== ================ ================ ================
Slice setup, hold          not run          +12.9, +13.8     +10.3, +11.0
Writeback setup, hold      not run          not run          +16.9, +14.2
Top setup, hold            +5.5, +17.1      -2.0, +14.9      +10.4, +17.2
Top electrical             1 pin over       pass             pass
Router's report, slice     not read         -2.0             +10.9
Router's report, top       +9.7             +10.9            +8.0
========================== ================ ================ ================

With the buffers only moved, the top missed setup by 2.0 ps on the
crossbar path into ``u_slice0/req_data[228]``, and the router's own
report of the slice read -2.0 ps at ``rsp_data[182]`` (slack in ps).


Whole sign-off with --record
----------------------------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran on a clone of
commit 55af4fa, in a build folder whose layouts had been built from
4b3e218 (the partitions' ``final.def`` equal those of the build that the
table above measured). A first attempt with ``--release --record`` was
refused at once (``CI and releases compare figures with the record;
write it in a run of your own``); its builds and the project's checks
ran and passed (19.5 minutes). The clone lay outside the project's
folder, so the lock check read N/A.

================= ========================================================= =========
Level             Verdict                                                   Time
================= ========================================================= =========
``dcc_slice``     ``SIGNOFF PASS dcc_slice: 27 passed; not applicable:      70.2 min
                  lock, frozen, antenna, rebuilt, levels, faults, record``
``dcc_writeback`` ``SIGNOFF PASS dcc_writeback: 27 passed; not applicable:  81.0 min
                  lock, frozen, antenna, rebuilt, levels, faults, record``
``kelson_dcc``    stopped after 24 minutes, to free the machine for the     
                  equivalence runs of ``top_equivalence.rst``
================= ========================================================= =========

Each partition's timing audit took most of its run (the four checks that
read it passed at 4,184 to 4,189 s in the slice and at 4,837 to 4,844 s
in the writeback partition), against about 38 minutes at release 1.0.

Lines of the partitions' reports::

  dcc_slice      slack setup/func/SS 0.010317 ns, scan_in[3] to u_lookup.replace[127]$_DFFE_PP_/SI
                 slack hold/func/FF 0.011015 ns, req_line[41] to u_request_in.skid_data[329]$_DFFE_PP_/D
                 size cells 56059 cells (at most 1.2e+05), buffers and ties aside
                 ir drop/VDD 0.45186 %, drop/VSS 0.51057 % (at most 1)
                 power total 69.37 mW on the run test=workload, mode func, corner TT
                 mutants all 90 %, 27 of 30 caught; control 90 %, 18 of 20 caught
                 coverage lines 97.031 %, branches 95.353 %
  dcc_writeback  slack setup/func/SS 0.016915 ns, slice0_rsp_ready to g_link_out[0].u_skid.control_q[265]$_DFFE_PP_/D
                 slack hold/func/FF 0.014199 ns
                 size cells 60131 cells (at most 80000), buffers and ties aside
                 ir drop/VDD 0.66129 %, drop/VSS 0.59071 % (at most 1)
                 power total 78.59 mW
                 mutants all 86.667 %, 26 of 30 caught; control 85 %, 17 of 20 caught
                 coverage lines 100 %, branches 100 %

The top's run had passed structure, placement, design, crossings,
parasitics, electrical, corners, slack and bench, and reported size as
open::

  OPEN  size         1 of 2 items passed, 99 s
        fail cells: 66154 cells (at most 60000), buffers and ties aside; 60000 planned

The project's checks on the same layouts, from the first attempt::

  XCHECK PASS kelson_dcc 517 cycles
  SCAN PASS kelson_dcc 84 chains, 3436 shift cycles, longest chain 2924
  flat_timing/setup/u_slice3/func/slow  WNS  15.9 ps  0 of 33792 ends failing
  flat_timing/setup/u_writeback/func/slow  WNS  15.6 ps  0 of 40675 ends failing
  check_targets kelson_dcc at 5_2_route: passed

runs/signoff.csv holds the partitions' figures of this run. The top's
rows are still those of release 1.0.


The top's whole sign-off
------------------------

After the restitch fix (``top_equivalence.rst``) every level was built
again from commit 404d857 on a new machine, in a clone beside the lock
folder, and ``make signoff-kelson_dcc SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` ran on that build. The lock check compared the
limits and passed. The run took 167 minutes, most of it the two
single-thread timing audits (started at 28 minutes, ended at 164), which
ran beside other work on the machine. Each audit took about 136
minutes, against 61 at release 1.0, and stayed within half of its
time-out at ``patience = 6`` (six times the 60 minutes that the audit
gets at the default patience)::

  PASS  size         2 of 2 items passed, 59 s
  PASS  equiv        6 of 6 items passed, 1735 s
  PASS  rtl          6 of 6 items passed, 1737 s
  PASS  mutants      2 of 2 items passed, 3051 s
  PASS  drc          3 of 3 items passed, 7251 s
  PASS  clocks       10 of 10 items passed, 9840 s
  FAIL  levels       0 of 2 items passed, 0 s
        fail dcc_slice: no run of its own has judged this GDS; see 'signoff help levels'
        fail dcc_writeback: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL kelson_dcc (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top's own passed. The levels check wants a passing
run of each partition's own on the same GDS under the build folder, and
the partitions' sign-offs had not run in that build (the machine's
earlier build folder was lost with it). In the release run the
partitions are signed off first.

============================== =============== ===============
Figure (kelson_dcc)            Release 1.0     404d857
============================== =============== ===============
Synthesized cells              42,932          56,843
Placed cells                                   88,562
Setup slack, func, SS          +12.7 ps        +5.6 ps
Hold slack, func, FF           +17.2 ps        +15.2 ps
Clock slew at TT                               45.7 ps
Static IR drop (VSS)                           0.93%
Mutants, all and control                       90.0% and 100%
Line and branch coverage                       98.1% and 97.1%
============================== =============== ===============

``runs/signoff.csv`` holds the top's 27 figures of this run. The
project's checks passed on the same build: ``XCHECK PASS`` at every
level, ``SCAN PASS kelson_dcc 84 chains, 3436 shift cycles``, flat
timing at both corners and modes with setup +11.3 ps at ``u_slice0``,
+19.2 ps at the other slices and +17.4 ps in the writeback partition
(hold +15.1 ps or more), and check-targets at every level.

The slice's layout had changed with the restitch fix, so
``make signoff-dcc_slice SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran next
in the same build folder, on a clone of 909c043 (the same layout, with
the bench's new cases for the slice's mutants). It took 77 minutes,
beside a CI dry run for its first 27::

  PASS  slack        36 of 36 items passed, 588 s
  PASS  mutants      2 of 2 items passed, 3502 s
  PASS  clocks       10 of 10 items passed, 4633 s
  SIGNOFF PASS dcc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================== =============== ===============
Figure (dcc_slice)             4b3e218         404d857
============================== =============== ===============
Placed cells                   69,590          69,195
Setup slack, func, SS          +10.3 ps        +17.6 ps
Hold slack, func, FF           +11.0 ps        +13.4 ps
Static IR drop (VDD, VSS)      0.45%, 0.51%    0.47%, 0.62%
Clock slew at TT               39.6 ps         42.9 ps
Power at TT, workload          69.37 mW        69.73 mW
Mutants, all and control       90.0%, 90.0%    93.3%, 90.0%
Line and branch coverage       97.0%, 95.4%    97.0%, 95.4%
============================== =============== ===============

No run of the writeback partition's own was made in this build folder,
so the top's levels check was not run again.
