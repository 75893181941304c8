Region cleaning at THRESHOLD and random read hits
=================================================

Two faults of the RTL of 90892e4 were found at the top-level ports after
the repairs of release 1.0: a region whose mask reached ``THRESHOLD``
while the cleaner was busy was never cleaned, and read hits alone fell
short of one line per cycle on random patterns drawn with replacement.
Both were mended in the RTL (writeback partition and top), and every
level was built again from commit 1e17a9d. The slice's RTL did not
change, and its ``6_final.def`` was identical to that of 404d857.


Region cleaning
---------------

The tracker's write stage started the cleaning of a region that had
reached ``THRESHOLD`` only when the cleaner took it in the same cycle.
When the cleaner was busy, the next branch stored the region with its
full mask, and nothing cleaned it until a dirty victim, a later notice
or its eviction. A dirty victim's trigger that found the cleaner busy
was lost in the same way. The write stage now fails such a notice back
into its combining entry, which waits blocked until the cleaner is free
and then looks the region up again, and a victim's trigger stays pending
until its write stage succeeds (commit c1357ea). The ``region_order``
case no longer writes an extra line when a region is not cleaned.

The writeback partition's own bench passes all eleven of its runs in
the simulator on the mended RTL.


Read hits of random lines
-------------------------

A slice returns the answers for both ports in order on one link. In
the traces of the worst patterns, one port's R channel was saturated,
all four of its response buffers were full, and the slices that held
its answers at the head of their links also held the other port's
answers behind them. Both of the other port's read order registers then
waited for such a slice, ``arready`` fell, and its R channel idled. A
cycle of the trace of the worst pattern, with each slice's link as
valid, ready, port and request ready::

  cycle  rvalid  arready  slices 0 to 3            buffer beats, port 0/1
  2423   1 0     0 0      1101 1000 1001 1101      4/0 5/0 5/0 3/0

The trials below ran a case of the same form as the bench's
``read_hits_random`` (256 hit lines, 32 IDs a port, fewer than four
reads waiting to be offered, lines drawn with replacement, 2,000 cycles
after 600 of warm-up) in the simulator, on 36 or 48 patterns each. The
figure is lines per 1000 cycles.

=============================================================== ============ =====================
Top RTL                                                         DRAM cache   Patterns at 1000,
                                                                latency      worst figure
=============================================================== ============ =====================
90892e4                                                         8            8 of 48, 986
90892e4                                                         6            4 of 48, 980
90892e4                                                         16           11 of 48, 994
at most 8 reads open for each slice and port                    8            0 of 12, 959
at most 16 reads open a port, counted from the AR transfer      8            30 of 36, 999
at most 16 reads open a port, counted from the crossbar grant   8            34 of 36, 999
grant count at 16, and buffers with 3 beats or more served      8            132 of 132, 1000
first
the same, with the limit lifted while no answer waits (1e17a9d) 8            48 of 48, 1000
1e17a9d                                                         10 and 12    48 of 48 each, 1000
1e17a9d                                                         6            47 of 48, 999
1e17a9d                                                         16           0 of 48, 994
grant count at 20 instead of 16                                 8            39 of 48, 998
admission while a port's buffers hold fewer than 8 beats        8            0 of 48, 820
=============================================================== ============ =====================

A limit for each slice and port held reads in both order registers,
and so stopped the port's AR channel, far more often than the shared
links did. A limit for the port keeps its backlog at its own AR channel,
where it holds up nobody else. The first such limit also counted reads
that wait for far memory, and the ``order`` and ``hazard`` runs failed
with it::

  BENCH FAIL cycle 6199: slice 2 with 64 lines held and 1 reads of each: 16 far-memory reads outstanding, expected 20
  BENCH FAIL cycle 66276: slice 0: read of an uncorrectable tag word with 8 misses held not answered

The limit is therefore lifted while the port has no read answer ready,
so misses never wait for it. A larger limit lets more backlog into the
links, and a smaller one starves the R channel when the round trip
grows, so 16 covers a DRAM cache that answers in up to 12 cycles. At 16
cycles the figures are no worse than before the change. Admission by the
buffers' fill reacts a round trip late and lost 14 to 18%.

Every bench run passed in the simulator on 1e17a9d with unchanged
figures (read hits of the shuffled patterns 1000, write hits 1000, the
mixed workload 1400, hit latency 8 cycles).


Layouts and sign-off
--------------------

The build of 1e17a9d took 13 minutes (``make -j3 finish-kelson_dcc``).
The router's final report gave the top +7.0 ps of setup and +17.6 ps of
hold, and the writeback partition +9.7 ps and +13.9 ps. The routed
netlist of every level was proved equal to its RTL (``make equiv``).
The partitions' views were written one corner a session, and the fast
view's clock-to-output is the fast corner's (``rsp_valid`` of the slice
at 256 to 368 ps fast, 413 to 653 ps slow). The project's checks
passed on this build::

  XCHECK PASS kelson_dcc 517 cycles
  SCAN PASS kelson_dcc 84 chains, 3440 shift cycles, longest chain 2928
  flat_timing/setup/u_slice0/func/slow         WNS     11.3 ps  TNS        0.0 ps       0 of 33792 ends failing
  flat_timing/setup/u_writeback/func/slow      WNS     21.2 ps  TNS        0.0 ps       0 of 40680 ends failing
  flat_timing/hold/u_writeback/func/fast       WNS     15.1 ps  TNS        0.0 ps       0 of 40680 ends failing
  check_targets kelson_dcc at 5_2_route: passed

The writeback partition's whole sign-off, ``make signoff-dcc_writeback
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in the main checkout beside the
lock folder, took 105 minutes beside a CI dry run and two bench
analyses, most of it the single-thread timing audit of the functional
mode (6,285 s)::

  PASS  mutants      2 of 2 items passed, 1650 s
  PASS  clocks       10 of 10 items passed, 6287 s
  SIGNOFF PASS dcc_writeback: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================== =============== ===============
Figure (dcc_writeback)         4b3e218         1e17a9d
============================== =============== ===============
Synthesized cells, buffers     60,131          60,515
and ties aside
Placed cells                   76,799          76,607
Starting utilization           71.0%           71.3%
Setup slack, func, SS          +16.9 ps        +12.0 ps
Hold slack, func, FF           +14.2 ps        +12.6 ps
Static IR drop (VDD, VSS)      0.66%, 0.59%    0.61%, 0.59%
Clock slew at TT               42.9 ps         46.0 ps
Power at TT, workload          78.59 mW        78.34 mW
Mutants, all and control       86.7%, 85.0%    90.0%, 90.0%
Line and branch coverage       100%, 100%      100%, 100%
============================== =============== ===============

The top's whole sign-off, ``make signoff-kelson_dcc SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` on the same build at commit 2c5e744 (the bench
with ``busy_cleaner``, ``read_hits_random`` and ``four_cleans``), took
158 minutes. The two single-thread timing audits ended at 7,657 s and
the rule deck, on 453 windows, at 9,469 s::

  PASS  slack        36 of 36 items passed, 1155 s
  PASS  ir           2 of 2 items passed, 5241 s
  PASS  clocks       10 of 10 items passed, 7656 s
  PASS  mutants      2 of 2 items passed, 8015 s
  PASS  drc          3 of 3 items passed, 9469 s
  FAIL  levels       1 of 2 items passed, 0 s
        fail dcc_slice: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL kelson_dcc (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The writeback partition's run in the same build folder passed its
levels item. The slice's layout equals the one that its whole sign-off
passed at 404d857, but in another build folder, so its item failed.

============================== =============== ===============
Figure (kelson_dcc)            404d857         1e17a9d
============================== =============== ===============
Synthesized cells, buffers     56,623          56,792
and ties aside
Placed cells                   88,562          89,187
Setup slack, func, SS          +5.6 ps         +8.9 ps
Hold slack, func, FF           +15.2 ps        +14.9 ps
Static IR drop (VDD, VSS)      0.85%, 0.93%    1.97%, 1.66%
Power at TT, workload          40.60 mW        120.1 mW
Clock slew at TT               45.7 ps         34.8 ps
Mutants, all and control       90.0%, 100%     90.0%, 95.0%
Line and branch coverage       98.1%, 97.1%    98.2%, 97.4%
============================== =============== ===============

The IR drop and power of the two runs are not alike. The sign-off counts
a partition at the power of its own run when that run is in the build
folder, and otherwise at its SRAMs' power alone. At 404d857 neither
partition had a run in the folder. Here the writeback partition counts
with its 78.34 mW, and the worst drop of both rails lies on it
(13.8 mV on VDD at 275.8, 138.7 um). The release run of 1ffd699, with
every partition counted so, read 1.94% and 1.89% with the writeback
partition at 76.32 mW. The writeback partition now draws 78.34 mW, and
the slices will add their own power in the release run, so the top's
drop may then pass 2%. That was not run here: it needs the slice's own
run in the same folder before the top's.
