Equivalence of the top's routed netlist
=======================================

A CI dry run on a clean clone of commit ef5c75f passed five of its six
steps and failed ``equiv-ci`` on the top: the equivalence checker used
up its budget after 2,512 s without finding a relation between the
registers, so the proof was undecided.

Both partitions' routed netlists were proved equal to the RTL in under
30 s each in the same step, and release 1.0's top in under a minute. The
run was at ``nice 19`` beside a sign-off, so each netlist of the top's
flow was then proved on its own (``tools/equiv/prove.sh``, four threads
unless named). Each row is one run of the equivalence checker.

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

and the equivalence checker found a difference at ``u_slice1.req_strb[25]``
after 476 s. Two more builds failed the same way: one from commit
0f5cf06, whose repairs rebuild cones from their own leaves alone
(difference at ``u_slice1.req_valid``, 328 s), and one from the same
commit with the top's logic kept as synthesized (``REBUILD_CONES`` 0,
difference at ``u_slice0.req_valid``). So the rebuilding of logic was
not the cause.

The netlists written from the placed and clock-tree databases of the
last build show it. Each of the top's eight chains ends at a
``scan_out`` port buffer, and placement's repair had put load buffers
between the last flop of a chain and that port buffer, which also feed
the flop's functional loads. After the tree the chains are stitched
again by clock leaf (``flow/common/scan_leaves.tcl``), and the restitch
joined the new last flop at the input of the first buffer it found
whose input came from the old last flop. That moved the functional
loads with it:

========== ================== =========================================== ============================================
Chain port Buffer             Input after placement                       Input after the tree
========== ================== =========================================== ============================================
76         ``load_slew23821`` ``u_port1.u_read_table.g_group[0].bits[9]`` ``u_port1.u_read_table.g_group[3].bits[13]``
83         ``load_slew23557`` ``u_port1.u_w_input.skid_data[25]``         ``u_far_memory.u_w.payload[1][6]``
========== ================== =========================================== ============================================

These are the registers that the sign-off's check named. The restitch
now joins the new end of each chain at the port buffer's own input
(commit ea23fa2), and buffers that only served the old end are removed
as before. The slice's layout changed with it, and the writeback
partition's did not.

=========================================== ============ ===========================================
Netlist (build of commit 404d857), against  Time         Verdict
=========================================== ============ ===========================================
top, routed, RTL                            22 s         equivalent
slice, routed, RTL                          22 s         equivalent
=========================================== ============ ===========================================

Both runs are ``make equiv-kelson_dcc equiv-dcc_slice EQUIV_THREADS=7``.
The top's router report of that build reads setup +5.7 ps at SS and
hold +14.5 ps at FF.
