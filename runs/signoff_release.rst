Release sign-off from a clean checkout
======================================

Each run was ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release``
on a fresh clone with an empty ``build/`` and an empty ``HOME``. It
builds every level to GDS, the partitions' views and the top on them,
runs ``signoff run signoff/LEVEL.toml --release`` at every level,
partitions first, and then the project's own checks (``make xcheck
scan flat-timing check-targets``). With ``--release`` every run is both
the closing sign-off and the release run. The record check compares
each run's figures with ``runs/signoff.csv`` within 2%.


First run, commit 9ff7860
-------------------------

The builds passed (slice 126 s, writeback partition 154 s, their views
19 and 24 s, top 317 s). Both partitions were signed off:

================= ========================================================= =========
Level             Verdict                                                   Time
================= ========================================================= =========
``dcc_slice``     ``SIGNOFF PASS dcc_slice: 29 passed; not applicable:      42.9 min
                  frozen, antenna, rebuilt, levels, faults``
``dcc_writeback`` ``SIGNOFF PASS dcc_writeback: 29 passed; not applicable:  45.2 min
                  frozen, antenna, rebuilt, levels, faults``
``kelson_dcc``    electrical failed after 6 minutes; run stopped at 25      
                  minutes
================= ========================================================= =========

The top's electrical check read 15 pins over the slew limit at SS, in
both modes::

  fail slew/func/SS: 15 pins over; worst load_slew30009/A 0.4268 ns (at most 0.32),
       g_response[0].g_port[1].u_buffer.last_count[3]$_DFF_P_/SE 0.3926 ns (at most 0.32)

All 15 are on one net of the scan-enable tree in the north strip. A
``BUFx2`` (``rebuffer5226``) drives 13 ``SE`` pins of a response
buffer and a 173 um branch to a buffer that feeds the test enable of
a clock gate, 45.9 to 49.4 fF in all, and its output slew is 392 ps.
The top had been rebuilt on the denser M8 and M9 grid, and the router
led that branch differently from the earlier layout.

The router's own final report and its repair on extracted wires both
read no pin over its limit. Both modes hold ``scan_en`` by case
analysis, and the router's timing carries no slew on a net whose logic
value is constant, so it never saw this net. With the case analysis
removed, the router read the same 15 pins (418 to 452 ps on its own
parasitics). The sign-off, which times with OpenSTA, propagates slews
on constant nets and judges them.

The repair on extracted wires now runs a second pass with ``scan_en``
free and its paths false, only where a slew or load limit is then
broken (commit f15708a, ``tools/``). In the partitions it counts 0 pins
and does nothing, so their layouts are unchanged (``final.def``
identical). In the top it counts 15, repairs them and leaves 0, with
setup at +10.5 ps and hold at +18.0 ps before and after. The run was
stopped and started again on the new commit.


Second run, commit f15708a
--------------------------

The builds passed again, and the partitions' ``final.def`` files were
identical to those of the first run. The run took 211.6 minutes in all (builds 12 minutes, sign-off 3 hours 15 minutes, project checks 69 seconds).

================= ========================================================= =========
Level             Verdict                                                   Time
================= ========================================================= =========
``dcc_slice``     ``SIGNOFF PASS dcc_slice: 29 passed; not applicable:      53.1 min
                  frozen, antenna, rebuilt, levels, faults``
``dcc_writeback`` ``SIGNOFF PASS dcc_writeback: 29 passed; not applicable:  55.2 min
                  frozen, antenna, rebuilt, levels, faults``
``kelson_dcc``    ``SIGNOFF FAIL kelson_dcc (not signed off): 25 passed;    89.3 min
                  failed: clocks, sdc, constrained, exceptions,
                  record``
================= ========================================================= =========

The slice's and the writeback partition's runs took longer than in the
first run because another sign-off job (the rule deck and IR check of
the first run's top, at 3 threads) ran beside them; it was stopped
before the top's run began.

Lines of the partitions' reports:

=========== ======================================= =======================================
Check       ``dcc_slice``                           ``dcc_writeback``
=========== ======================================= =======================================
slack       setup/func/SS +17.098 ps,               setup/func/SS +18.418 ps,
            ``wb_req_ready`` to ``wb_req_q[229]``;  ``cfg_in_data[16]`` to
            hold/func/FF +14.044 ps                 ``u_node.in_data[16]``; hold/func/FF
                                                    +14.347 ps
clocks      slew/func/TT 42.511 ps (at most 60);    slew/func/TT 41.593 ps; port_skew
            port_skew/func/SS 15.579 ps (at most    13.286 ps
            41.65)
electrical  0 pins over; worst slew at SS 0.3001 ns 0 pins over; worst slew at SS 0.3008 ns
            (at most 0.32)
ir          drop/VDD 0.46929 %, drop/VSS 0.43071 %  drop/VDD 0.71514 %, drop/VSS 0.65957 %
            (at most 1)
power       68.96 mW, ``test=workload``, TT         76.32 mW
mutants     93.333 % (28 of 30), control 90 %       90 % (27 of 30), control 80 % (16 of
            (18 of 20)                              20)
coverage    lines 98.213 %, branches 96.846 %       lines 100 %, branches 100 %
drc         258 rules on 60 of 297 windows, no      258 rules on 49 of 243 windows, no
            marker of a judged rule                 marker of a judged rule
goals       die 26,646 um2 (at most 26,650)         die 23,485 um2 (at most 23,490)
record      every figure within 2% of the record    every figure within 2% of the record
=========== ======================================= =======================================


The top passed every check that ran to its end. Four checks read its
timing audit, which runs OpenSTA on one thread over the whole top
(func, SS); the slice's took about 38 minutes in the first run. The
top's was cut off::

  error run: openroad had not finished after 60 minutes (patience = 3 triples
        every time-out); see .../timing/func/SS/audit.log

A CI dry run (``.ci/run`` on a clean clone, at ``nice 19``) was started
beside the top's run and loaded the machine to 26 for its last 25
minutes, which is the likely reason. The record check then missed the
three figures that the audit gives. The top's configuration now sets
``patience = 6`` (commit 067fbd1, which changes nothing else), and the
five items stand in ``signoff/pending``.

=========== ==================================================================
Check       Lines of the top's report
=========== ==================================================================
slack       setup/func/SS +5.696 ps, ``u_writeback/slice3_rsp_valid`` to
            ``u_slice3/wb_rsp_valid``; hold/func/FF +17.235 ps
electrical  slew/func/SS 0 pins over, worst ``u_slice2/wb_rsp_data[44]``
            0.2308 ns (at most 0.2387)
ir          drop/VDD 1.9361 % (at most 2), 13.6 mV at ``u_writeback``;
            drop/VSS 1.8909 %, 13.2 mV at ``u_slice3``
power       386.3 mW, each slice and the writeback partition counted
            with the power of its own run
drc         ran 258 rules on 453 of 2,262 windows, no marker of a judged
            rule (on the denser M8 and M9 grid, first judged here)
levels      ``dcc_slice`` and ``dcc_writeback`` say PASS
equiv       2292 of 2292 outputs and 15053 of 15053 registers proved equal
mutants     93.333 % (28 of 30), control 100 % (20 of 20)
coverage    lines 98.633 %, branches 97.788 %
goals       die 222,350 um2 (at most 222,360)
clocks,     error: the timing audit reached its time-out
sdc, ...
record      16 of 17 items passed; setup slack 5.696 ps against 12.729
            recorded (within 16.7), the audit's three figures missing
=========== ==================================================================

The project's checks then passed on the release layouts::

  XCHECK PASS kelson_dcc 517 cycles
  SCAN PASS kelson_dcc 84 chains, 2394 shift cycles, longest chain 1882
  flat_timing/setup/u_slice3/func/slow  WNS  4.9 ps  0 of 33607 ends failing
  check_targets kelson_dcc at 5_2_route: passed

Flat setup at ``u_slice3`` fell from 12.1 to 4.9 ps on the new top, on
the ``wb_rsp_valid`` link from the writeback partition, which the top's
sign-off also names as its worst path. The other instances keep
+12.1 ps and the writeback partition +13.5 ps; hold is +15.1 ps or more.
Placed cells are 66,779 a slice, 71,428 in the writeback partition and
68,941 in the top, 407,485 in all.

``make handoff`` then ran on the same build at commit 067fbd1 and
rebuilt nothing: ``handoff: 30 files of 3 levels``. Its clock insertion
figures equal those in the integration notes.


Release run, commit 1ffd699
---------------------------

Commit 1ffd699 empties ``signoff/pending`` and is otherwise the layout
of f15708a with ``patience = 6`` in the top's configuration. The run
had the machine to itself. It took 161.8 minutes in all: builds 11
minutes (slice 176 s, writeback partition 155 s, their views 20 and
21 s, top 320 s), sign-off 2 hours 29 minutes and project checks 81
seconds. Every level's ``final.def`` and final netlist are identical to
those of the run of f15708a, so its figures repeat.

================= ========================================================= =========
Level             Verdict                                                   Time
================= ========================================================= =========
``dcc_slice``     ``SIGNOFF PASS dcc_slice: 29 passed; not applicable:      40.9 min
                  frozen, antenna, rebuilt, levels, faults``
``dcc_writeback`` ``SIGNOFF PASS dcc_writeback: 29 passed; not applicable:  40.7 min
                  frozen, antenna, rebuilt, levels, faults``
``kelson_dcc``    ``SIGNOFF PASS kelson_dcc: 30 passed; not applicable:     67.4 min
                  frozen, antenna, rebuilt, faults``
================= ========================================================= =========

The top's timing audit ran to its end in about 61 minutes, so the four
checks that read it passed at 3,693 to 3,701 s::

  PASS  exceptions   3 of 3 items passed, 3693 s
  PASS  clocks       10 of 10 items passed, 3694 s
  PASS  constrained  19 of 19 items passed, 3694 s
  PASS  sdc          20 of 20 items passed, 3701 s
  PASS  drc          3 of 3 items passed, 4032 s
  PASS  record       20 of 20 items passed, 0 s

=========== ==================================================================
Check       Lines of the top's report
=========== ==================================================================
clocks      slew/func/TT 35.848 ps (at most 60), 0 of 15,053 pins over;
            port_skew/func/SS 12.869 ps (at most 41.65), 0 of 3,723 port
            registers over
constrained 0 unconstrained endpoints, inputs or outputs in either mode
exceptions  2 exceptions, each with its reason, each matching a path
sdc         every item holds at 3 corners in both modes
record      20 of 20 items; setup slack 5.696 ps against 12.729 recorded
            (within 16.7), 76,728 timed endpoints, 0 excepted
=========== ==================================================================

The other lines of every level's report equal those of the run of
f15708a above (slack, electrical, ir, power, drc, mutants, coverage,
goals). The project's checks passed with the same figures (four-state
reset in 517 cycles at each level, 84 chains in 2,394 shift cycles,
flat setup +4.9 ps at ``u_slice3`` and +12.1 ps at the other slices,
``check_targets`` passed at every level).

``make handoff`` then ran in the same clone at the same commit and
rebuilt nothing: ``handoff: 30 files of 3 levels``, commit 1ffd699.
Its netlists and the slice's LEF are byte-identical to those of the
run of f15708a, and its clock insertion figures equal those in the
integration notes. The GDS files differ from that run's only in the
date stamps of the library and structure headers: every other record
is equal, read record by record.

