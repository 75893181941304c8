Equivalence of the top's routed netlist
=======================================

A CI dry run on a clean clone of commit ef5c75f passed five of its six
steps and failed ``equiv-ci`` on the top::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
  used up its share at 2512 s; no-proof no relation between the registers was found

Both partitions' routed netlists were proved equal to the RTL in under
30 s each in the same step, and release 1.0's top in under a minute. The
run was at ``nice 19`` beside a sign-off, so each netlist of the top's
flow was then proved on its own (``tools/equiv/prove.sh``, four threads
unless named). Each row is one run of eqcheck.

=========================================== ============ ===========================================
Netlist, against                            Time         Verdict
=========================================== ============ ===========================================
synthesized, RTL                            34 s         equivalent
placed (``3_place``, scan stitched), RTL     27 s         equivalent
after the tree (``4_cts``), RTL             776 s        undecided (budget 900 s)
after the tree, placed netlist (no hints)   697 s        undecided: a difference under a guessed
                                                         pairing at ``u_port1.u_w_input.payload_q[17]``
                                                         and ``skid_data[17]``, with no trace to a port
routed, synthesized netlist (no hints)      about 10 min not equivalent: 9,863 points differ with
                                                         registers paired by name or behaviour, first
                                                         at ``u_slice1.req_strb[17]``
routed, without rebuilt cones, RTL          974 s        undecided (six threads, budget 1,200 s)
=========================================== ============ ===========================================

The proof is lost in the clock tree stage, whose repair rebuilds logic
cones at the top (``REBUILD_CONES``). A top built with the repair keeping
the synthesized logic was no easier to prove, and missed setup by
157.7 ps in the router's report (total -291 ns, 5,050 endpoints), so the
layout keeps the rebuilt cones and +10.4 ps. The comparison of the
synthesized and routed netlists ran without the synthesis hints that the
other runs use, and its difference has not been traced. The sign-off's
own equivalence check of the top did not finish: that run was stopped
for these runs. Until a proof or a simulation of the bench on the final
netlist decides it, the top's layout is not known to equal its RTL, and
``kelson_dcc-equivalence`` stands in ``signoff/pending``. CI reports it
as open and gives the proof 1,200 s.

After the write path change
---------------------------

The routed netlist of the top built from commit 568aaa7 (write order
and crossbar data registers behind clock gates, ``runs/top_size.rst``)
was proved equal to the RTL by ``make equiv-kelson_dcc`` at eight
threads::

  Verdict: EQUIVALENT (exit 0)
  compare_points_compared 9657, differences_found 0, wall_s 25.2

The undecided proofs above all involved netlists in which the write
path's registers were built with hold multiplexers, and the one guessed
difference lay in a W input register of that path. Which rebuilt cone
the proof could not relate was not found, and the cause is not known.
The row ``kelson_dcc-equivalence`` has left ``signoff/pending``, and CI
gives the top the default budget again.
