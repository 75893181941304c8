CI time
=======

``make ci`` ran its eight steps one after another and took 42 minutes
on a clean checkout of commit 34b26b4. The top's bench with coverage
and mutants alone took 15 minutes, and the partitions' benches 8.5,
because both partitions were then tested inside the top-level bench.

The steps now run in three groups side by side (``scripts/ci.sh``,
``CI_GROUPS`` in the Makefile), and the three early checks side by side
within their group. The writeback partition has its own bench, whose
runs take seconds. No check was dropped.

================================= ================= =================
Step                              Before (34b26b4)  After (53d835f)
================================= ================= =================
``signoff-ci-kelson_dcc``         902 s             953 s
``signoff-ci-dcc_slice``          236 s             204 s
``signoff-ci-dcc_writeback``      273 s             41 s
``flow-ci``                       447 s             403 s
``equiv-ci``                      41 s              39 s
``early-*``                       636 s in turn     280 s side by side
whole of ``make ci``              2,535 s           953 s
================================= ================= =================

The after column comes from ``.ci/run`` on a clean clone of commit
53d835f with an empty ``HOME``: ``ci: 6 passed, 0 failed in 953 s``,
16 minutes in all with the package step. The top's mutation check now
sets the time, and the flow's group ends after about 12 minutes.


After the repairs of release 1.0
--------------------------------

``.ci/run`` on a clean clone of commit ef5c75f, with an empty ``HOME``
and at ``nice 19`` beside a sign-off, failed ``equiv-ci``: the equivalence checker left
the top's routed netlist undecided after 2,512 s
(``top_equivalence.rst``); the other five steps passed (4,364 s in all).
With that proof listed in ``signoff/pending`` and given 1,200 s, a
clean clone of commit 0ef5965, alone on the machine, passed:
``ci: 6 passed, 0 failed in 2149 s``.

================================= =================
Step                              0ef5965
================================= =================
``signoff-ci-kelson_dcc``         1,716 s
``signoff-ci-dcc_slice``          751 s
``signoff-ci-dcc_writeback``      61 s
``flow-ci``                       766 s
``equiv-ci``                      958 s (top open)
``early-ci``                      425 s
whole of ``make ci``              2,149 s
================================= =================

The top's bench with coverage and mutants sets the time; the bench
build in Verilator is most of it.


After the restitch fix
----------------------

``.ci/run`` on a clean clone of commit 909c043, with only ``PATH`` and
an empty ``HOME`` in its environment and a slice sign-off running beside
it, passed: ``ci: 6 passed, 0 failed in 2546 s``. The equivalence step
proved the routed netlists of all three levels equal to their RTL
(three passing proofs), with no proof listed as open.
A run of commit 333a8cd before it had failed the design check of the top
and the slice (``bench/runs: 13 runs (at most 12)``), which 909c043
mended by merging two runs.

================================= ================= ================= ================= =================
Step                              909c043           d0dd1e6           07c1969           036da96
================================= ================= ================= ================= =================
``signoff-ci-kelson_dcc``         2,510 s           2,264 s           2,399 s           1,744 s
``signoff-ci-dcc_slice``          1,145 s           1,022 s           1,012 s           709 s
``signoff-ci-dcc_writeback``      114 s             74 s              111 s             51 s
``flow-ci``                       1,577 s           1,137 s           929 s             811 s
``equiv-ci``                      83 s              80 s              93 s              60 s
``early-ci``                      886 s             485 s             530 s             374 s
whole of ``make ci``              2,546 s           2,264 s           2,399 s           1,746 s
================================= ================= ================= ================= =================

Clean clones of d0dd1e6 (the repairs of region cleaning and read hits,
beside the writeback partition's sign-off) and of 07c1969 (with the case
``four_cleans``, beside the top's sign-off) passed all six steps in the
same way. The top's mutant check in both drew a new control
mutant, 109, which survives and is shown in the verification plan never
to act.

A clean clone of 036da96 (the read limit that moves with the waiting
answers, six-beat response buffers, 32 waiting read hits a slice, the
two new bench tests and the top's size and setup listed as open), run
with an empty ``HOME`` beside the slice's sign-off, passed all six steps
in 1,746 s. The top's bench took 39.3 s of simulation for its twelve
runs, against the sign-off's advice of 40 s. The audit of the top's
routed layout read setup -25.0 ps (total -148 ps), which
``signoff/pending`` lists, and hold +17.5 ps.

A clean clone of 4ecf90b (the ID tables decoded by group and lane, and
no open row for the top's size and setup) passed all six steps in
1,595 s. The audit of the top's routed layout read setup +6.6 ps and
hold +16.3 ps.

A clean clone of 8273e6f (the top's route stage with link repeaters),
run with an empty ``HOME`` and the machine to itself, passed all six
steps in 2,270 s (``ci: 6 passed, 0 failed in 2270 s``). The top's flow
gave its one link repeater as in the release build, the audit of its
routed layout passed, and the top's mutants were 27 of 30 and 19 of 20
with survivors 10, 12 and 13.
