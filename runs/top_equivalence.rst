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

The routed netlist of a top built from commit 568aaa7 (write order and
crossbar data registers behind clock gates, ``runs/top_size.rst``) was
proved equal to the RTL by ``make equiv-kelson_dcc`` at eight threads
(9,657 points compared, no difference, 25.2 s).

The next build, from commit 4082000 and the same flow, failed the
sign-off's own equivalence check::

  FAIL  equiv        5 of 6 items passed, 1247 s
        fail registers: 3 of 23389 registers' next states differ from the
        synthesised netlist: u_port1.u_read_table.g_group[0].bits[9],
        u_port1.u_w_input.payload_q[25], u_port1.u_w_input.skid_data[25]

and eqcheck on the same netlist gave ``NOT-EQUIVALENT (exit 1)`` at
``u_slice1.req_strb[25]`` after 476 s. The netlists that the router wrote
after each stage show where it happened. After placement the inverter
of the hold path of ``u_port1.u_w_input.skid_data[25]`` is fed through
the buffer ``load_slew23557`` from that register's own output
(``_008215_``). After the clock tree stage the same buffer is fed from
``u_far_memory.u_w.payload[1][6]`` (``_020835_``), and
``load_slew23821`` likewise moved from ``bits[9]`` to another register.
That stage's repair reported ``Rebuilt 5375 cones of logic``, with the
rewrite of logic from nearby nets turned on (``REBUILD_CONES``). The
same mode once fed ``wb_req_q[34]`` from ``wb_req_q[279]`` in the slice,
and the difference at ``u_slice1.req_strb[17]`` that the hint-free
comparison above reported lies on the same path (the W input register
of port 1 feeds the strobes of the slices' requests), so that difference
was most likely real as well.

The layout sessions now rebuild cones from their own leaves alone
(commit 0f5cf06). The repair still rebuilds logic, but by the router's
own description of the setting each cone is built from its own leaves,
not from nearby nets.
