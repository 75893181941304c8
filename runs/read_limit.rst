Read hits beside waiting misses and with a slow DRAM cache
===========================================================

The port's limit on open reads of commit 1e17a9d counted every read from
the crossbar to its last R beat, misses waiting for far memory included,
and passed no read to the slices once 16 were open while a complete
answer waited. With 16 misses a port waiting, a port could keep only a
few hits in flight, passed reads only after its backlog had drained,
and then idled for a round trip: read hits gave 747 to 751 lines per
1000 cycles on the RTL of 528a7da. With a DRAM cache of 24 cycles the
round trip is 40 cycles and needs 20 reads in flight a port, more than
the 16, and the patterns gave 795 to 811 (32 cycles 762, 48 cycles 706).

Each port now moves its limit so that 3 to 6 complete read answers wait
for its R channel: up by one while reads wait for the limit and at most
2 such answers wait, down to one below the open count while 7 or more
wait, between 16 and 256, at most once in 25 cycles, or in 9 while no
read answer waits (commits 8ffbc55 and 6d1a4d9).
The response buffers hold 6 beats instead of 5. A second cause showed
with slower DRAM caches: a slice's DRAM-cache link held at most 16 read
hits waiting for their answer, which caps the four slices at about
64 / (latency + 14) lines a cycle, 914 at 56 cycles and 814 at 64 in
the trials. It now holds 32 (commit c1d9cb2).


Trials
------

The trials ran the bench's ``read_hits_misses``, ``read_hits_slow_cache``
and ``read_hits_random`` in the simulator on copies of the RTL. Figures
are lines per 1000 cycles, worst of the patterns of seed 1 unless
stated. "Misses" is read_hits_misses (five patterns), "24/32/48" the
patterns of read_hits_slow_cache at those latencies, "random"
read_hits_random at 8 cycles (five patterns).

============================================================ ======== ================= ========
Rule tried                                                   Misses   24 / 32 / 48      Random
============================================================ ======== ================= ========
528a7da: fixed 16, lifted while no answer waits              747      795 / 762 / 706   1000
limit up on an idle R channel at the limit, down on a slice  996      996 / 993 / 968   1000
held by this port's full buffer, 4 and 16 cycles apart
the same without the down step                               996      974 / 985 / 981   983
the same, down only while the other port has no answer       999      988 / 989 / 978   992
complete answers held between 2 and 7, 16 cycles apart       1000     1000 / 999 / 976  1000
the same, 8 cycles apart                                     999      996 / 993 / 965   1000
the same, between 3 and 8                                    998      998 / 998 / 981   998
mean of the held answers over 32 cycles kept at 3 to 5       999      1000 / 998 / 982  1000
============================================================ ======== ================= ========

The rule of complete answers held between 2 and 7 was kept, and the
rest were judged on seeds 1 to 4 (20 patterns of misses, 16 at 24
cycles, 4 each at 32 and 48, 20 random). Patterns below 1000:

============================================================ ========================================
Variant                                                      Patterns below 1000, seeds 1 to 4
============================================================ ========================================
5 beats, 16 waiting hits a slice, 16 cycles apart            misses 1 (999); 32: 3 (999); 48: all four
                                                             (973 to 990)
6 beats                                                      32: 2 (999); 48: all four (974 to 991)
6 beats, 32 waiting hits a slice                             32: 1 (998); 48: 2 (999)
5 beats, 32 waiting hits a slice                             misses 1 (999); 32: 1; 48: 4 (997 to 999)
6 beats, 32 waiting hits, 8 cycles apart                     misses 1 (999); 24: 11 (994 to 999); 32 and
                                                             48: all
6 beats, 32 waiting hits, 24 cycles apart                    none
6 beats, 32 waiting hits, 24 cycles apart, between 3 and 8   32: 1 (999)
6 beats, 32 waiting hits, 31 cycles apart, between 3 and 8   32: 1 (999)
============================================================ ========================================

On seeds 5 to 8 that variant gave 1000 on 63 of 64 patterns and 999 on
one at 48 cycles. With 1,500 cycles of warm-up instead of 600 it gave
1000 at 40, 48 and 56 cycles and 999 at 64.

A review of that variant found that it counted B answers as waiting
answers, so a port with 3 or more B answers held stopped raising its
limit and one with 7 or more lowered it: a hit sent behind 30 misses
while port 0 held 6 B answers completed only when ``bready`` rose, 3,557
cycles later (26 on 528a7da), and with ``bready`` high one cycle in four
beside a write stream, port 0 read 103 lines per 1000 cycles (344 on
528a7da). With 40 misses a port the limit needed about 39 steps of 25
cycles and read hits gave 963, and with no read open the lowered limit
wrapped to 511. Commit 6d1a4d9 counts only read answers in buffers
whose head is not a write answer, steps once in 9 cycles while no read
answer waits, and floors the lowered limit at 16. On the reviewer's
cases it gives 37 cycles for the hit behind 30 misses, 393 lines with
the slow B channel (500 with ``bready`` high), 1000 with 40 misses a
port on two patterns, no wrap, and 179 cycles for the last of 48 hits
sent behind 16 misses (125 on 528a7da, 232 before the fix).

On the built RTL (6d1a4d9), seeds 1 to 8 give 1000 on all 40 patterns
of read_hits_misses and all 40 of read_hits_random, and on 45 of the 48
of read_hits_slow_cache, with 999 on the pattern at 48 cycles of seeds
3, 7 and 8 (R idle in 2 to 4 of 4,000 port cycles). Steady traffic with
a tenth of the reads missing (far memory at 300 cycles, 96 IDs a port,
not judged) gives 983 in the simulator (988 in Verilator), against 781
on 528a7da.

In the traces of the last misses at 32 and 48 cycles, one port's reads
had gathered in one slice (18 of its 26 open reads in slice 3 at one
point), whose link carries both ports' answers at one beat a cycle, so
that port's other slices ran dry for a cycle or two.


Cost of the six-beat buffers
----------------------------

Synthesis of the top gives 61,043 cells, buffers and ties aside, with
six-beat buffers and 57,045 with five (the limit and its counters add
about 250), against the ceiling of 60,000. Of the 4,251 cells more,
2,212 are flops and most of the rest the buffers' wider read
multiplexers. The layout of 6d1a4d9 (the clone beside the lock folder,
``make finish-kelson_dcc``) misses setup by 25.4 ps at the slow corner
in the flow's final report, total -154 ps, on the path from slice 3's
``rsp_valid`` across the top's strip to ``slice_rsp_ready[3]``; the
layout of 1e17a9d met it with 7.0 ps. Both are open items in
``signoff/pending``. Timed on the routed top of the CI dry run of
036da96, ten endpoints fail, at -25.1 to -1.8 ps:

==================================================== =========
Endpoint                                             Slack
==================================================== =========
``slice_rsp_ready[3]``                               -25.1 ps
``head_write``, ``head_complete``, ``head_last`` of  -24.8 to
the buffer of slice 3 and port 0                     -22.1 ps
``read_count[3:2]`` of that buffer                   -19.8 ps
``read_room`` of port 1 and port 0                   -5.3 and
                                                     -3.0 ps
a clock gate's enable in that buffer, ``head_last``  -3.6 and
of the buffer of slice 3 and port 1                  -1.8 ps
==================================================== =========

All but the two ``read_room`` endpoints start at slice 3's reset
register or inside slice 3 and run through its ``rsp_valid`` output
across the strip; ``read_room`` ends the read limit's backlog sum and
comparison.

The ID tables then won the cells back (commit 0124891). Each decoded a
set and a clear into 256 one-hot bits. Decoding each by group of 16 and
by lane, with the same behaviour, takes the top from 61,043 to 59,074
synthesized cells. The top's layout of 0124891 (``make
finish-kelson_dcc`` in the same clone) meets setup with 4.7 ps in the
flow's final report, and the sign-off's ``--only size,slack`` gives
59,074 cells and setup +0.1 ps (from ``u_slice3/rsp_valid`` to a clock
gate's enable in the buffer of slice 3 and port 1), hold +12.6 ps. Both
rows left ``signoff/pending``. A room register computed from the count
and the limit alone, with the grants and pops only selecting, took the
cells to 63,040 in synthesis and was dropped.

Two trials to win the cells back did not: reading the buffers' head by
a binary index instead of the one-hot select gave 60,772 cells, and an
R output stage of one register whose ready follows ``rready`` within
the cycle, in place of the skid register, gave 61,815, since synthesis
then sized up the paths from ``rready``.

With five beats the limit's variants below were judged on seeds 1 to 8
(128 patterns: 40 of read_hits_misses, 48 of read_hits_slow_cache, 40
of read_hits_random). Every one fails some pattern of seed 1, the
bench's seed.

============================================================ ===================================
Five beats, 32 waiting hits a slice                          Patterns below 1000 (all 999 or 998)
============================================================ ===================================
between 2 and 7, 25 and 9 cycles apart (the rule as built)   13: misses 2; 24: 2; 32: 4; 48: 5
the same, 3 cycles apart while no answer waits               10: misses 4; 24: 2; 32: 4
the same, arbiter serving buffers of 4 beats first            12: misses 1; 24: 6; 32: 2; 48: 3
both                                                          15
between 2 and 8                                              13
between 3 and 8                                              seeds 1 to 4: 26
between 2 and 6, 1 and 6, 1 and 5                            seeds 1 to 4: 20, 5 and 25
============================================================ ===================================


Bench
-----

Every bench run passes in the simulator on the RTL of 6d1a4d9
(12 runs). The new tests fail on the RTL of 528a7da:

  BENCH FAIL cycle 31028: read hits beside 16 misses a port, pattern 0, gave 748 lines per 1000 cycles, below 1000
  BENCH FAIL cycle 47685: read hits beside 8 misses a port, pattern 4, gave 840 lines per 1000 cycles, below 1000
  BENCH FAIL cycle 56707: read hits, DRAM cache at 24, pattern 0, gave 811 lines per 1000 cycles, below 1000
  BENCH FAIL cycle 70532: read hits, DRAM cache at 48, pattern 0, gave 706 lines per 1000 cycles, below 1000

The bench's other figures are unchanged: hit latency 8, read hits 1000
shuffled and random, write hits 1000, mixed hits 1400, answer_starve
26, 16 and 34 cycles, stride 955. The Verilator build of the bench was
not run on this RTL outside CI.


Sign-off runs
-------------

In a clone beside the lock folder, with its build under /var/cache:

=================================== ============================================================
Run                                 Result
=================================== ============================================================
dcc_writeback, whole, ``--release`` SIGNOFF PASS, 29 checks, 4,233 s; its files are those of
                                    every commit since 1e17a9d
dcc_slice, whole, ``--release``,    28 checks passed, record failed (the bench's new figures and
RTL of 6d1a4d9                      answer_starve 26, 16 and 34 against a record of 29, 13 and
                                    33), 3,148 s: setup +18.2 ps, hold +16.1 ps, IR 0.62%,
                                    70.14 mW, mutants 96.7% and 90.0%, coverage 97.3% and 95.9%
dcc_slice and kelson_dcc,           the bench figures written to ``runs/signoff.csv``
``--only bench --record``
kelson_dcc, ``--only``              size open (61,043 cells), setup open (-25.2 ps, 9 of 57,534
``power,ir,size,slack``             endpoints, -142 ps in all), hold +16.7 ps, 404.7 mW, IR
                                    1.989% on VDD at u_writeback (275.8, 138.7) and 1.926% on
                                    VSS at u_slice3 (495.3, 138.4), every partition counted at
                                    its own run's power
kelson_dcc, ``--only size,slack``,  59,074 cells, setup +0.1 ps, hold +12.6 ps
RTL of 0124891
kelson_dcc, ``--only``              59,074 cells, setup +0.1 ps, 404.5 mW, IR 1.990% on VDD
``size,slack,power,ir --record``,   (u_writeback) and 1.925% on VSS (u_slice3), every partition
RTL of 0124891                      counted; size, slack and power written to ``runs/signoff.csv``
=================================== ============================================================

The top's IR drop passes by 0.010 points. A release needs each level's figures recorded in a run of its
own, the slice's sign-off again (its bench holds the top's RTL), and
then one whole ``--release`` run of every level.

A synthesis of the top with its hierarchy kept (66,660 cells, since
nothing is optimized across modules) shows where the cells are: the two
upstream ports about 6,100 each, the four request arbiters about 2,300
each, each of the four ID tables 1,800 to 1,970 (256 flops, their set
and clear decoders and the check's multiplexer), each response buffer
2,583, and the skid registers of the W inputs and the far-memory stage
1,620 to 1,750 each. A head multiplexer written as a case on the one-hot
select (60,706 cells) was the only trial that saved cells.

Excerpts of the reports (release clone, build of 0124891 except where
named)::

  dcc_writeback --release:  SIGNOFF PASS dcc_writeback: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  dcc_slice --release (6d1a4d9):  FAIL  record  25 of 29 items passed
          fail listed: 4 figures are not in runs/signoff.csv (--record writes them)
          fail bench_answer_starve_config_cycles: 26, recorded as 29 (within 0.58)
  kelson_dcc --only size,slack,power,ir --record:
  PASS  size   2 of 2 items passed
  PASS  slack  36 of 36 items passed
  PASS  power  3 of 3 items passed   (404.5 mW on the run test=workload)
  PASS  ir     2 of 2 items passed   (1.9897 % at u_writeback (275.808, 138.744); VSS 1.9247 % at u_slice3)
  slack setup/func/SS  0.000111 ns, u_slice3/rsp_valid to g_response[3].g_port[1].u_buffer.g_entry[0].g_group[7].u_gate.u_icg/ENA
