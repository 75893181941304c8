Top timing after the first GDS
==============================

The top missed setup by 135.2 ps and hold by 33.9 ps after detailed
routing (``runs/top_routing.rst``). These runs read its paths, its clock
tree and its repair logs, changed the RTL of the crossbar's write path,
the port buffers of the ring, the repair settings and the route stage,
and were judged at the clock tree and the global route. Every figure
below is at the slow corner for setup and the fast corner for hold, on
wires estimated from the global route unless it says extracted.

What the top's paths showed
---------------------------

The worst ends at global route of the routed database of commit
``19f7224``, grouped by register::

    -175.4    1  g_request[].u_arbiter.req_last       from u_port1.write_sent
    -152.7   11  u_writeback/fm_rdata[]               from the far-memory read stage
    -152.5   72  g_request[].u_arbiter.req_data[]     from u_port1.write_sent
    -151.3    1  u_port0.u_first_gate.u_icg/ENA       from slice_rst_n[3]
    -141.8    1  u_writeback/cfg_in_node[]            ring hop from u_slice3
    -106.6   56  u_port0.u_ar_input.payload_q[]       from slice_rst_n[3]

``write_sent`` selected the 290-bit beat multiplexer of the port, and
its buffer tree for that fanout left the far arbiters at the end of a
string of ``BUFx2`` and ``BUFx3`` cells (570 ps from the register to the
arbiter of ``u_slice0``, 156 um away). The port's header register and
the arbiters' write data were loaded through clock gates, which the
tree clocks 200 ps ahead of the registers (CTS-0927), while their
enables come from the grant. The paths from ``slice_rst_n[3]`` run
through the slice's ``rst_n`` to ``req_ready`` arc (134 ps in the view),
the arbiter's grant and the port's pop, across the die.

The top's tree is 15 levels deep. Its registers are clocked at 551 to
615 ps, balanced to the partitions' own trees of about 300 ps behind
their clock pins, and paths between two top registers share only about
240 ps of it, so OCV takes up to 85 ps from a path between two far top
registers (24 ps of reconvergence credit). After the tree the hold
repair met 14,713 failing ends, mostly scan inputs, and stopped at its
buffer allowance (RSZ-0508) after 12,770 buffers.

The ring hops from ``u_slice1`` and ``u_slice3`` cross a partition with
no repeater. Held to M6 and M7, the router took them round through the
north strip in M7 jogs, 305 to 366 um for pins 177 to 206 um apart, and
the sign-off read 855 ps of slew at ``u_writeback/cfg_in_data[19]``.
Of the 414 slew misses at the top, 173 are on ring pins.

Changes
-------

========================================= =====================================================
Change                                    Reason
========================================= =====================================================
Offered write beat in its own register    the beat multiplexer's select no longer crosses the
                                          strip; the second beat loads when the first is taken
Enables in place of the port's header     the grant decides the load, and the gates sat 200 ps
gate and the arbiters' data gate          early in the tree
``cfg_out_*`` on BUFx12f with 25 fF       as the far writeback links
Ring nets not held to M6 and M7           their pins stand on north edges, so they route
                                          through the strip, where the top can repeat them
Repair at high effort, area cheap, ends   RSZ-9960 (target taken as out of reach, fewer steps)
within reach closed                       and RSZ-9933 (area priced as if the core were full)
Repair on extracted wires after detailed  the partitions read 12 to 20 ps worse after routing
routing                                   than at global route
scan_out through the port buffer          the buffer that held the tie now drives the port
========================================= =====================================================

Trials
------

Each trial reran stages of a copy of a build, on 4 threads.

================================================ ============ ============ ============
Trial                                            Clock tree   Global route After repair
                                                 WNS (ps)     WNS (ps)     on extracted
                                                                           wires (ps)
================================================ ============ ============ ============
top, commit ``19f7224``, as built                -117.1       -140.8
top, same placement, high-effort repair          -100.2       -121.7
slice, commit ``19f7224``, as built                           -16.4
slice, same placement, high-effort repair        +2.4         +2.4
slice, rebuilt, routed, then repaired                                      +0.4 setup,
                                                                           +15.4 hold
writeback, rebuilt, routed, then repaired                                  +0.7 setup,
                                                                           +15.3 hold
================================================ ============ ============ ============

The rebuilt partitions came out of detailed routing at -18.0 ps (slice)
and -19.8 ps (writeback partition) on estimated wires, against -6.2 and
+1.2 ps at their global route. The repair on extracted wires took 17 s
and 14 s.

The top rebuilt with the new RTL and the high-effort repair, on the
partitions' views before the last two changes, gave at global route::

    -159.4    1  g_request[].u_arbiter.req_last
    -153.5   58  u_writeback/fm_rdata[]
    -127.4    3  u_slice3/req_id[]
    -117.2  223  u_far_memory.u_w.payload_q[]
    -114.1    6  g_response[].g_port[].u_buffer.g_entry[].u_gate.u_icg/ENA
     -77.9    2  g_request[].u_arbiter.req_data[]
     -73.8    1  u_port0.beat_data[]

The write data paths from ``write_sent`` went from -152.5 to -77.9 ps,
and the port's input and order registers from about -106 to -85 ps.
``req_last`` and the arbiters' lock still read the port's
``write_sent`` across the strip, and the far-memory stage's links to
the writeback partition are now the worst group.

Every level in CI
-----------------

The flow steps of ``make ci`` on a clean checkout of commit ``989d3e8``
(flow, equivalence and early checks; 392 s for the flow of all three
levels) gave, after detailed routing and the repair on extracted
wires::

    dcc_slice      Routed: setup slack -12.672, total -170.568, hold slack 10.725
                   Round 1 kept: setup slack 0.378, total 0.000, hold slack 15.449
    dcc_writeback  Routed: setup slack -6.570, total -49.966, hold slack 12.945
                   Round 1 kept: setup slack 0.702, total 0.000, hold slack 15.301
    kelson_dcc     Routed: setup slack -105.333, total -33243.873, hold slack 6.053, pins at or over limits 149
                   Round 2 kept: setup slack -58.251, total -23450.209, hold slack 6.169, pins at or over limits 146

================= ========== ========== =========== ============ ======
Level             Before     After      Hold (ps)   Hold (ps)    Router
                  (ps, est.) (ps, ext.) before      after        DRC
================= ========== ========== =========== ============ ======
``dcc_slice``     -17.0      +0.4       +14.6       +15.4        0
``dcc_writeback`` -6.0       +0.7       +7.9        +15.3        0
``kelson_dcc``    -135.2     -58.2      -33.9       +6.2         0
================= ========== ========== =========== ============ ======

Before is the CI run of commit ``82a032e`` on wires estimated from the
global route; after is the flow's audit on extracted wires. The two are
not read the same way, so part of the gain is the change of reading.
The top's total negative slack is -20,879 ps in the audit. Its worst
paths after routing were not read in this round.

Open
----

Left for the next
round: the top's clock structure (a common trunk ahead of the top's
register tree, so that reconvergence covers the delay that balances the
partitions), the ready path from the slices' reset through the grant,
the far-memory stage's links, and the hold repair's buffer allowance.
