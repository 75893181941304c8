Release run of the repaired RTL
===============================

Every run below was made in a clean clone of ``main`` beside the lock
folder, with its build under ``/var/cache`` and nothing carried over
from an earlier build: the machine was new, so every level was built
again from the committed files. Each level's whole sign-off ran with
``make signoff-LEVEL SIGNOFF_FLAGS=--release``, one at a time,
partitions first, so that the top's IR check read both partitions'
power and its levels check found their runs in the same build folder.
Runs with ``--only`` went beside them where this record says so. The sign-off refuses
``--release`` and ``--record`` together ("CI and releases compare
figures with the record; write it in a run of your own"), so the
figures that had moved were recorded first in a run of their own.


Builds, commit b8a4ee9
----------------------

``make -j2 finish-dcc_slice finish-dcc_writeback handoff-dcc_slice
handoff-dcc_writeback`` took 4 minutes 12 seconds and ``make
finish-kelson_dcc`` on the partitions' final views 7 minutes 12 seconds,
at the pinned 8 threads. The top's final report reads a worst setup
slack of 4.69 ps, as the layout of 0124891 did, and the picture of its
merged GDS (``make gds-picture-kelson_dcc``) is byte-identical to the
committed one of that layout, so this build reproduced it.


The top's moved figures, recorded
---------------------------------

``signoff run signoff/kelson_dcc.toml --only
placement,routing,exceptions --record -j 4`` on that build (83
minutes, the single-thread timing audit most of it, beside the
partitions' release runs) wrote two figures
that the layout of 0124891 had moved, and found the exception figures
unchanged (commit f4a1dd3; its message calls the count of timed
endpoints an exception figure, which it is not, see the top's release
run below)::

  PASS  placement    4 of 4 items passed, 65 s
  PASS  routing      6 of 6 items passed, 1218 s
  PASS  exceptions   3 of 3 items passed, 4983 s
  N/A   record       6 figures were written to runs/signoff.csv, not compared

============================ ============== ==============
Figure (kelson_dcc)          1e17a9d        0124891
============================ ============== ==============
Cell area                    15,946.1 um2   17,319.1 um2
Wire length, signal nets     2.229 m        2.356 m
Excepted endpoints           0              0
Exceptions                   2              2
============================ ============== ==============

Commit 8bc3ea3 then gave the slice's starting utilization row of
``signoff/pending`` its present figures (64.6%, from ``make
check-targets`` on this build).


Partitions, commit b8a4ee9
--------------------------

Both partitions were signed off on the build above, with
``SIGNOFF_JOBS=10``. Their files at the release commit differ from those
of b8a4ee9 only in the top's rows of ``runs/signoff.csv``, the wording
of the slice's utilization row in ``signoff/pending``, and the top's
route stage, none of which a partition's run or layout reads: their
layouts were not built again, and their checksums of every stage are
unchanged.

================= ========================================================= =========
Level             Verdict                                                   Time
================= ========================================================= =========
``dcc_slice``     ``SIGNOFF PASS dcc_slice: 29 passed; not applicable:      54.6 min
                  frozen, antenna, rebuilt, levels, faults``
``dcc_writeback`` ``SIGNOFF PASS dcc_writeback: 29 passed; not applicable:  74.4 min
                  frozen, antenna, rebuilt, levels, faults``
================= ========================================================= =========

The slice's single-thread timing audit ended at 3,264 s and the writeback
partition's at 4,456 s, against time-outs of 360 minutes at ``patience =
6``.

=========== ======================================= =======================================
Check       ``dcc_slice``                           ``dcc_writeback``
=========== ======================================= =======================================
slack       setup/func/SS +18.172 ps,               setup/func/SS +11.999 ps,
            ``dc_req_ready`` to ``dc_req_q[1]``;    ``slice0_rsp_ready`` to
            hold/func/FF +16.077 ps                 ``g_link_out[0].u_skid.in_ready``;
                                                    hold/func/FF +12.558 ps
clocks      slew/func/TT 42.91 ps (at most 60);     slew/func/TT 46.018 ps; port_skew
            port_skew/func/SS 12.06 ps (at most     15.25 ps
            41.65)
electrical  0 pins over; worst slew at SS 0.257 ns  0 pins over; worst slew at SS 0.2751 ns
            (at most 0.32)
ir          drop/VDD 0.62157 %, drop/VSS 0.46743 %  drop/VDD 0.61243 %, drop/VSS 0.59186 %
            (at most 1)
power       70.14 mW, ``test=workload``, TT         78.34 mW
size        56,958 cells, buffers and ties aside    60,515 cells
mutants     96.667 % (29 of 30), control 90 % (18   90 %, control 90 %
            of 20)
coverage    lines 97.301 %, branches 95.869 %       lines 100 %, branches 100 %
drc         258 rules on 60 of 297 windows, no      258 rules on 49 of 243 windows, no
            marker of a judged rule                 marker of a judged rule
goals       die 26,646 um2 (at most 26,650)         die 23,485 um2 (at most 23,490)
record      33 of 33 items within 2%                every figure within 2% of the record
=========== ======================================= =======================================

The slice's figures equal those of its layout of 6d1a4d9 (the run in
``read_limit.rst``), and the writeback partition's those of its
layout of 1e17a9d.


The project's checks, commit b8a4ee9
------------------------------------

``make xcheck scan flat-timing check-targets`` on the same build passed
in 2 minutes 14 seconds: the four-state reset check in 517 cycles at each
level, 84 scan chains in 3,717 shift cycles (longest 3,205 flops),
flat setup +9.8, +12.4, +16.1 and +7.1 ps at ``u_slice0`` to ``u_slice3``
and +17.2 ps in the writeback partition, flat hold +15.1 ps or more,
channels of 10.800 to 10.824 um, SLVT 2.6%, 2.9% and 4.3% of the cells.
Placed cells: 69,959 a slice, 76,607 in the writeback partition and
94,790 in the top, 451,233 in all.


The top, first release run, commit 8bc3ea3
------------------------------------------

The top's run failed one check, which no earlier run of this layout had
made (the runs of 0124891 were ``--only size,slack,power,ir``)::

  FAIL  electrical   11 of 13 items passed, 905 s
        fail slew/func/SS: 1 pins over; worst u_slice2/wb_rsp_data[61] 0.2485 ns (at most 0.2475)
        fail slew/shift/SS: 1 pins over; worst u_slice2/wb_rsp_data[61] 0.2485 ns (at most 0.2475)

The limit is the one that the slice's timing view gives the pin: inside
the slice of c1d9cb2 and later, ``wb_rsp_data[61]`` reaches its port
buffer over a long route, 23.4 fF, and its view allows 247.5 ps there
against 317 to 320 ps at most pins. The net runs from the writeback
partition's output straight across the 10.8 um channel to the slice,
with no cell of the top on it, so the top's repair could neither size
its driver nor buffer it: the router read 250.6 ps against 247.5 and
left it (``scan-enable tree: 1 pins over after repair`` in its log).
Every other check that ended before the run did passed (lock, size,
structure, placement, design, equiv, crossings, rtl, parasitics,
slack, corners, grid, bench, coverage, macros, power, gatesim). The
run ended after 50 minutes, when the machine ran out of memory: the
sign-off's own process had grown to 33 GB, and a second sign-off run,
``--only electrical,slack`` on the layout with the repeater below, ran
beside it. The kernel ended the first. The top's run needs the machine
to itself.


Link repeaters
--------------

The top's repair after detailed routing now ends with
``tools/link_repeaters.tcl`` (commits 89801c3 and 127262b): each input
pin of a partition whose slew is over its limit in the router's timing,
on a net from another partition's output with no cell of the top, gets
a ``BUFx6f`` (LVT) in the rows south of the partitions, midway between
the two pins, and only the changed nets are placed and routed again.
On this layout it gave one repeater::

  link repeaters: 1 of 1 pins over their slew limit: {u_slice2/wb_rsp_data[61]}
  link repeaters placed and routed: overflow 0.0 edges 0 violations 0 setup 6.429924011230469 hold 17.211181640625 tns 0.0
  link repeaters: 0 pins over their slew limit after

The pin reads 83.8 ps with the repeater. Only the top's global route,
route and finish stages ran again (8 minutes); the final report's worst
setup slack stayed at 4.69 ps. ``signoff run --only electrical,slack``
on that layout, in the main checkout beside the lock folder, 14 minutes::

  PASS  electrical   13 of 13 items passed, 861 s
  PASS  slack        36 of 36 items passed, 863 s
  figures: period_ns=0.833 setup_slack_ns=0.000111 hold_slack_ns=0.012569

The worst slew at SS is now 301.5 ps at ``load_slew25050/A`` against
320, and setup and hold are those of the layout without the repeater.

The release clone was then brought to 127262b, where ``make
finish-kelson_dcc`` ran the top's global route, route and finish stages
again (5 minutes 52 seconds) and gave a ``final.def`` identical to the
one above. ``make xcheck scan flat-timing check-targets`` passed on it
again with the figures above (the top now 94,791 placed cells, 451,234
in all; flat setup +9.5 and +12.1 ps at ``u_slice0`` and ``u_slice1``,
the rest unchanged), and ``make handoff`` collected ``handoff: 30 files
of 3 levels``, commit 127262b, before the top's run started.


The top, release run, commit 127262b
------------------------------------

``make signoff-kelson_dcc SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release``,
alone on the machine, took 100.0 minutes::

  PASS  electrical   13 of 13 items passed, 778 s
  PASS  slack        36 of 36 items passed, 794 s
  PASS  power        3 of 3 items passed, 1703 s
  PASS  ir           2 of 2 items passed, 3524 s
  PASS  mutants      2 of 2 items passed, 3779 s
  PASS  routing      6 of 6 items passed, 4517 s
  PASS  clocks       10 of 10 items passed, 5950 s
  PASS  drc          3 of 3 items passed, 5980 s
  PASS  levels       2 of 2 items passed, 0 s
  FAIL  record       32 of 33 items passed, 0 s
          fail timed_endpoints: 1.1982e+05, recorded as 1.1081e+05 (within 2.22e+03)
  SIGNOFF FAIL kelson_dcc (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The count of timed endpoints is the constrained check's figure, and the
record held that of the layout of 1e17a9d: the recording run above
renewed the exceptions check's figures, not this one. Every other
recorded figure lies within 2%. Release 1.1 therefore still needs
``--only constrained --record`` (the single-thread timing audits, about
95 minutes) and one more whole ``--release`` run of the top.

=========== ==================================================================
Check       Lines of the top's report
=========== ==================================================================
slack       setup/func/SS +0.111 ps, ``u_slice3/rsp_valid`` to the clock gate
            enable of ``g_response[3].g_port[1].u_buffer.g_entry[0].g_group[7]``;
            hold/func/FF +12.569 ps, ``scan_in[82]`` to
            ``u_port0.u_w_input.skid_data[163]``
electrical  0 pins over; worst slew at SS 0.3015 ns (at most 0.32)
clocks      slew/func/TT 36.574 ps (at most 60), 0 of 25,637 pins over;
            port_skew/func/SS 12.337 ps (at most 41.65), 0 of 3,730 port
            registers over
ir          drop/VDD 1.9897 % (at most 2) at ``u_writeback``; drop/VSS
            1.9247 % at ``u_slice3``; each slice counted at 70.14 mW and the
            writeback partition at 78.34 mW, their own runs' power
power       404.5 mW, ``test=workload``, TT
size        59,074 cells, buffers and ties aside (at most 60,000)
mutants     90 % (27 of 30), control 95 % (19 of 20); survivors 10, 12, 13
coverage    lines 98.232 %, branches 97.422 %
drc         258 rules on 453 of 2,262 windows, no marker of a judged rule
levels      ``dcc_slice`` and ``dcc_writeback``: their own runs say PASS
goals       die 222,351 um2 (at most 222,360); mixed hits 1400 (at least 1000)
=========== ==================================================================

The static drop with both partitions' worst added is 2.61% on VDD and
2.52% on VSS against 3%.
