Flat timing of the routed partitions
====================================

The first flat run of the top with its five partition instances. The
netlists are those of commit 5c10f42, with the flow rerun from
synthesis in a build folder of its own: both partitions routed in
detail, their views written from the global route, and the top taken
to its clock tree. The partitions' parasitics were extracted from
``5_2_route`` with the platform's rules. The top has no routed
database, so its parasitics were estimated from a global route of
``4_cts`` that was let overflow (the router warned that 18% of the die
asks for more than detailed routing can fill), and every figure below
is an estimate::

    make flat-timing FLAT_ESTIMATE=1 PNR_THREADS=4

The four sessions took 60 to 80 s in all, 1.9 GB each. The check failed, as
it must while no row of ``signoff/pending`` lists these items: 94
failures in func at the slow corner, 11 at the fast one, and 2 and 9 in
shift. All figures are in ps.

Ends inside each partition
--------------------------

=============== ============================ ================== ================
Instance        Setup, func, slow            Hold, func, slow   Hold, func, fast
                WNS (TNS, failing ends)      WNS                WNS (TNS)
=============== ============================ ================== ================
``u_slice0``    -416.6 (-111,324, 862)       16.9               3.5
``u_slice1``    -421.4 (-110,404, 834)       16.9               3.5
``u_slice2``    -211.9 (-8,557, 140)         16.9               -23.4 (-2,035)
``u_slice3``    -357.4 (-74,610, 847)        16.9               0.1
``u_writeback`` -514.1 (-237,309, 2,182)     28.7               11.7
=============== ============================ ================== ================

Setup at the fast corner is met in every instance (20.5 ps at
``u_writeback``, 78.5 ps or more in the slices), and in shift every
instance keeps more than 2 ns of setup slack. Hold in shift equals hold
in func at both corners: no worst hold end depends on ``scan_en``, and
the scan inputs keep their hold check with ``scan_en`` held low.

The worst setup end of each slice is its request input register, from
the top's crossbar arbiter (``g_request[N].u_arbiter``). The top's part
of that path is a string of ``BUFx2`` repeaters at 170 to 250 ps of
slew, the state of the top's repair at the clock tree, whose own slack
is already listed at -422.7 ps. The writeback partition's worst end is
``u_r.out_data`` from the top's far-memory read stage. Neither says much
about the partitions until the top is repaired and routed.

Partition ports
---------------

Worst slack through any port group of each instance, and its group.

=============== =========================== =========================== ==========================
Instance        Setup, func, slow           Hold, func, fast            Hold, func, slow
=============== =========================== =========================== ==========================
``u_slice0``    -416.6 ``req.in``           3.5 ``dc_req_ready.in``     57.1
``u_slice1``    -421.4 ``req.in``           -40.0 ``rsp.out``           -23.1 ``rsp.out``
``u_slice2``    -308.2 ``req_ready.out``    -23.4 ``wb_rsp.in``         21.9
``u_slice3``    -476.0 ``req_ready.out``    0.1 ``dc_rsp.in``           70.8
``u_writeback`` -514.1 ``fm.in``            -81.0 ``cfg_out.out``       -80.8 ``cfg_out.out``
=============== =========================== =========================== ==========================

The ready outputs of the slices' crossbar ports fail by the same amount
as their ``rst_n`` inputs, since the valid and ready outputs are forced
low from ``rst_n`` within the cycle.

Hold across partition edges
---------------------------

The three hold misses come from clock arrival, not from short logic.
At the fast corner the writeback partition's link register that drives
``u_slice2`` is clocked at 231.9 ps and the slice's skid register at
381.7 ps, 150 ps apart, where the port budgets allow 30 ps between the
registers of two levels::

    231.9 ^ u_writeback/g_link_out[2].u_skid.out_data[198]$_DFFE_PP_/CLK
    381.7 ^ u_slice2/u_wb_response.skid_data[198]$_DFFE_PP_/CLK
    -23.4   slack (VIOLATED)

The top's own registers stand as far behind. Its ring register
``u_ring.return_data[14]`` is clocked at 388.1 ps against 236.5 ps for
the writeback partition's ``u_node.cfg_out_data[14]`` (-81.0 ps), and
its response buffer of port 1 behind ``u_slice1`` at 407.2 ps against
277.1 ps (-40.0 ps). The top's tree is balanced to the insertion delays
of the partitions' views, so these arrivals were not seen before. The
top's tree and its hold repair are the place to mend them, once the top
routes. No row has been added to ``signoff/pending`` for them.

With the top routed
-------------------

``make flat-timing`` was run again once every level routed, on the main
build of commit ``e573f13``: the partitions' and the top's parasitics
extracted from their detailed routes (``5_2_route``), the top built on
the partitions' hand-off views. Each corner and mode took about 20 s.

=============== ============ ============ ============= ============
Instance        Setup, func, Ends failing Hold, func,   Hold, shift,
                slow (ps)                 fast (ps)     fast (ps)
=============== ============ ============ ============= ============
``u_slice0``    -40.8        18           +10.4         +10.4
``u_slice1``    -7.6         6            +10.4         +10.4
``u_slice2``    -67.4        12           +10.4         +10.4
``u_slice3``    -82.2        54           +10.4         +10.4
``u_writeback`` -115.1       35           +9.0          +9.0
=============== ============ ============ ============= ============

Shift mode meets setup by more than 2.1 ns at every instance. The worst
paths at the slow corner, one for each instance::

    scan_in[11] -> u_slice0/u_regs.u_node.in_data[27]                    -40.8
    dc1_rsp_id[6] -> u_slice1/u_dc_response.payload_q[263]               -7.6
    g_request[2].u_arbiter.req_line[25] -> u_slice2/u_request_in...      -67.4
    g_request[3].u_arbiter.req_line[30] -> u_slice3/u_request_in...      -82.2
    u_slice3/u_regs.u_node.cfg_out_reg[1] -> u_writeback/u_node.in_reg[1] -115.1

The worst is the ring hop from ``u_slice3`` to ``u_writeback`` along
the north edges, then the crossbar registers to the east slices. The
path from ``scan_in[11]`` runs through the scan input of the chain's
first flop, which case analysis on ``scan_en`` does not turn off in
these cell views, so it stands in functional mode too. The hold misses
of the run on estimated wires are gone. The misses are listed in
``signoff/pending`` under ``flat_timing/setup/*/func/slow``.

Not checked
-----------

In the first run the top's wires were estimated from a global route
that overflowed, and both partitions clocked some SRAMs through clock
gates, since fixed. Crosstalk is not modelled, and the port slack
before and after a rebudget has not been taken.

Run on the SLVT clock trees
---------------------------

``make flat-timing`` on the main build of commit ``53f3571`` (every level
routed and extracted, the top on the partitions' hand-off views) passed
in both modes at both corners. Worst slack of the ends inside each
instance, in ps:

=============== ============ ============ ============= ============
Instance        Setup, SS    Hold, SS     Setup, FF     Hold, FF
                (func)       (func)       (func)        (func)
=============== ============ ============ ============= ============
``u_slice0``    +30.6        +21.9        +252.8        +15.1
``u_slice1``    +30.6        +21.9        +258.0        +15.1
``u_slice2``    +30.6        +21.9        +253.0        +15.1
``u_slice3``    +23.5        +21.9        +252.6        +15.1
``u_writeback`` +32.2        +40.2        +292.7        +15.1
=============== ============ ============ ============= ============

Shift mode meets setup by more than 2.2 ns and hold by 15.1 ps. The
tightest port groups at SS are the DRAM-cache request outputs of
``u_slice3`` (+5.3 ps), ``u_slice2`` (+11.7 ps) and ``u_slice1``
(+15.2 ps), and ``u_slice3``'s ``scan_out`` (+10.3 ps). The ring hop and
the crossbar paths that failed in the first run now meet. The
``flat_timing`` row is removed from ``signoff/pending``. Crosstalk is
still not modelled, and the rebudget has not been done.
