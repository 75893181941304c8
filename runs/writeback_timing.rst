Writeback partition timing
==========================

The writeback partition routed with a worst setup slack of -136.4 ps and
a global route overflow of 1,993 tracks. Its worst paths ran from the two
buffer SRAMs on the east edge into the two queues that take their read
data, the fill copy queue of the buffer and the write data queue of the
write engine. Each queue was fed by a push multiplexer whose select was a
single register (``copy_valid`` for 265 bits, ``read_beat`` for 289
bits). The multiplexers were placed at the SRAMs' pin edge, and one
AO32x1 gate a bit drove the wire to the queue, about 90 um long for the
write data::

    u_buffer.u_hit_queue.g_entry[0].stored[148]$_DFF_P_/D   1079.47 1215.85 -136.37 (VIOLATED)
    u_engine.u_data_queue.g_entry[0].stored[185]$_DFF_P_/D  1085.47 1200.75 -115.29 (VIOLATED)
    g_link_in[2].u_skid.out_data[212]$_DFFE_PP_/D           1105.36 1212.04 -106.68 (VIOLATED)

The queue's shift multiplexer also took its select from ``out_ready``, so
``fm_wready`` reached 289 data selects. Behind these came the SRAM write
data, where one 256-bit register fed both SRAMs (-45 ps), and the
cleaner's region compare on ``head_line`` (-26 ps), whose bits also fan
out to the 64-entry line lookup. Once the SRAM paths were fixed, the
tracker's combining-entry clock gates (-48 ps) and the cleaner's line
count (-47 ps) came next.


Changes
-------

The partition's ports and their cycle timing are unchanged.

=================== ==================================================================
Module              Change
=================== ==================================================================
dcc_wb_buffer       A fill copy starts only after both beats of the last one have
                    left, so the two-entry copy queue is replaced by one register
                    for each beat, loaded straight from its SRAM. The beat is
                    picked after the registers, on a registered select. The copy's
                    link and MSHR are held once.
dcc_wb_buffer       The decision stage has one data register for each beat, and
                    each feeds only its own SRAM (256 flops more).
dcc_wb_queue        The data select of an entry follows ``count`` alone, so
                    ``out_ready`` reaches only the entries' clock gates.
dcc_wb_link_arbiter A copy of the head's region (``head_region``), loaded on first
                    transfers, feeds the cleaner's four region compares.
dcc_wb_cleaner      The lines of a waiting region are counted by their index pairs
                    and the hash only permutes the four counts. The hash is taken
                    from ``wait_region`` and no longer from the tracker's
                    ``start_region``.
dcc_wb_tracker      A free combining entry loads every event's region, so the
                    region gate's enable is ``~combine_valid``.
=================== ==================================================================

The region copy is loaded only on first transfers because only their
lookup is used, both for the clean answer and for the owner of an
allocated line. A clean skip is a single transfer.

The testbench passes all eleven runs in Verilator, and its figures are
unchanged (1,358 hit lines per 1000 cycles, a hit latency of 8 cycles).


Results
-------

Every run used the committed skid buffer and the flow to detailed
routing, and the route has no DRC errors. Slack is at the slow corner
from the parasitics estimated on the global route, the same way for
every row. Hold slack stays positive (+8.5 ps, from +13.2 ps).

=========================================== ======== ========= ============== ======= ======
Netlist                                     WNS (ps) TNS (ps)  Overflow       Cells   Flops
=========================================== ======== ========= ============== ======= ======
before                                      -136.4   -4,536    1,993 (11.4%)  55,605  16,502
copy registers, SRAM data, queue select     -78.2    -7,238    640 (6.1%)     55,511  16,731
the same with cleaner and tracker, old      -88.3    -10,236   547 (7.5%)     55,344  16,731
queue select
all changes                                 -72.9    -2,534    1,204 (8.3%)   54,978  16,766
=========================================== ======== ========= ============== ======= ======

With all changes every path between registers meets the clock. Each
remaining violation starts or ends at a port::

    fm_wdata[147] (output)                                  568.82  641.73  -72.91 (VIOLATED)
    slice3_rsp_valid (output)                               595.18  661.03  -65.86 (VIOLATED)
    init_done (output)                                      542.28  601.87  -59.59 (VIOLATED)
    u_engine.u_data_queue.g_entry[0].u_gate.u_icg/ENA       905.85  956.98  -51.13 (VIOLATED)
    slice0_rsp_data[140] (output)                           542.28  592.37  -50.09 (VIOLATED)

The write data queue drives ``fm_wdata`` from its first entry, which has
to stand at the north edge to meet the port budget. Before the changes
that entry stood at 253 um on average. In the runs after them the placer
moved it toward the SRAMs, to between 207 and 241 um, and 28 to 142
``fm_wdata`` bits failed (-4,241 ps and -5,818 ps of the TNS of the middle
two rows). A placement region for the queue in the north band would hold
it there. The rest fail on the port budgets: ``rst_n`` to the handshake
outputs, the response skid registers to ``rsp_data``, the tracker's
``init_done`` register, and ``fm_wready`` and ``fm_rdata`` into the write
data queue and the R skid buffer. The first two failed before the
changes too.

The overflow swung between 547 and 1,204 tracks over RTL changes that
barely moved the cell count, so the partition is still close to its
routing limit.


Not checked
-----------

Slack was not taken from detailed-route parasitics. The testbench was
not run in the simulator, and equivalence was not run.
