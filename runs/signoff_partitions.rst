Partition sign-off
==================

Both partitions were taken from the RTL at 20 MSHR entries through the
finish stage to GDS and signed off whole with ``signoff run
signoff/LEVEL.toml -j 4``. The flow was ``make finish-LEVEL
handoff-LEVEL`` on 8 threads: synthesis, the flow to detailed routing,
filler cells, the final report with parasitics extracted and read into
both corners, and the GDS merge. The platform has no metal fill rules,
so the fill step only copies the routed database. The kit has no
antenna rules, and the repair after global routing found nothing to
repair. Each finish took about half a minute. A whole sign-off took 66
minutes for the slice and 69 for the writeback partition, with 8 and
8.9 GB in the largest process.

The flow's own figures after extraction, from
``reports/.../6_final_corners.rpt``:

============== ================== ================== ============= =================
Level          Setup, slow (ps)   Hold, fast (ps)    TNS (ps)      Filler cells
============== ================== ================== ============= =================
dcc_slice      -10.2 (-14.4)      3.5 (12.7)         -418 (-245)   55,535
dcc_writeback  -32.0 (-34.2)      11.7 (10.1)        -517 (-652)   42,450
============== ================== ================== ============= =================

Figures in brackets are from the rebuild with the SRAM clock fix below,
which is the layout of the writeback partition's whole run. On the
slice's first layout sign-off found -3.1 ps at SS where the flow gave
-10.2 ps.


Slice
-----

The whole run ended in ``SIGNOFF FAIL dcc_slice (not signed off): 17
passed; failed: mutants, gatesim, equiv, rtl, power, ir, clocks,
electrical, record; open: slack``::

    FAIL  equiv   fail macros: 2 of 1086 macro inputs differ from the synthesised netlist:
                  u_tags.g_bank[1].g_way[0].u_sram.u_macro/clk, u_tags.g_bank[0].g_way[1].u_sram.u_macro/clk
    FAIL  rtl     error registers: 353 of 16176 registers' next states are undecided, with differences elsewhere
                  fail macros: 2 of 1086 macro inputs differ from the RTL
    FAIL  gatesim fail final/test=workload: fails from seed1, seed2, seed3: BENCH FAIL cycle 6400: port 0
                  read id 8 ... has had no response for 6023 cycles (11 of 22 items, every final-netlist test)
    ERROR power   error run: the workload test=workload fails on the final netlist
    FAIL  electrical  fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[11],
                  scan_out[2], scan_out[3], scan_out[4], scan_out[5] and 1 more
    OPEN  slack   fail setup/func/SS: -0.00311 ns, wb_req_ready to wb_req_q[9]$_DFFE_PP_/D;
                  19 of 33432 endpoints miss, by 0.01424 ns in all
    FAIL  clocks  fail slew/func/TT: 72.103 ps (at most 60), u_lookup.g_queue[11].line_q[7]$_DFF_P_/CLK;
                  8 of 16174 pins over
    FAIL  mutants fail all: 73.333 % (at least 85), 22 of 30 caught
    ERROR record  runs/signoff.csv has no row for dcc_slice

Placement, grid, routing (no router violation), DRC, LVS, macros,
parasitics, corners, sdc, constrained, exceptions, bench and coverage
passed. Hold is met at every corner (3.5 ps at FF).

SRAM clocks
~~~~~~~~~~~

The SRAMs' clock pins are taken off the clock net before the tree is
built and each is joined to the leaf net of its nearest flop afterwards.
The nearest flop was sometimes behind a clock gate: two tag SRAMs in the
slice and three of the six SRAMs in the writeback partition were clocked
from gated leaves (``clknet_leaf_0__017268_`` and the like). Such an
SRAM misses every clock edge while that gate is closed, and every
gate-level test of the final netlist stalled. The equivalence and RTL checks show the two clock
pins, and the power and drop checks fail because their workload runs on
the final netlist.

The clock stage now takes only flops whose leaf net is fed from ``clk``
through the tree's buffers alone (``flow/common/post_cts.tcl``; the
equivalence check in CI had found the same fault on the routed
netlists). The sign-off reruns below were made with a version of the
fix that also traced each SRAM's own clock net, which gives the same
nets on this design. After the rebuild every SRAM in both partitions
hangs on a ``clknet_leaf_N_clk`` net. ``signoff run signoff/dcc_slice.toml
--only equiv,gatesim,power,ir --out $(BUILD)/signoff/dcc_slice_sram_clock``
gave::

    PASS  equiv        6 of 6 items passed, 1140 s
    PASS  power        3 of 3 items passed, 2313 s
    PASS  ir           2 of 2 items passed, 2646 s
    PASS  gatesim      22 of 22 items passed, 2689 s

The RTL check then passed as well (7 of 8 items, the eighth being the
row in ``signoff/pending`` that it made obsolete), so the 353
undecided registers followed from the two SRAM clocks. The slice's
slack at SS moved from -3.1 ps (19 endpoints, 14.2 ps in
all) to -5.5 ps (38 endpoints, 79.5 ps in all) with the new tree, in
``--only rtl,slack --out $(BUILD)/signoff/dcc_slice_sram_clock_rtl``,
still on the writeback link's ready pin (``wb_req_ready`` to
``wb_req_q[160]``).

In the writeback partition, whose whole run was made after the fix,
equiv, rtl, gatesim, power and ir passed.

Other failures
~~~~~~~~~~~~~~

The six ``scan_out`` ports are wired straight to the last scan flop of
their chain, whose ``QN`` also drives logic. The chains are stitched
after the ports are buffered, so these ports have no buffer. The
stitching step must put a buffer between the last flop and the port.

Eight clock pins behind the clock gate of ``u_lookup.g_queue[11]`` see a
72 ps slew at TT with extracted wires, against 60 ps. The tree aims at
60 ps with estimated wires.

The mutants are drawn over the slice's RTL and run on the top's bench:
22 of 30 were caught, and the control logic passed (80%). The record
check needs a row in ``runs/signoff.csv``, which is written with
``--record`` once the figures settle.


Writeback partition
-------------------

The first run stopped at its first layout check, since the final DEF
held the soft placement blockages in front of the SRAM pins::

    ERROR placement  error run: openroad exited with 1: ERROR (DEFPARS-6543): The defined BLOCKAGES
                     PLACEMENT statement has either COMPONENT, PUSHDOWN, SOFT or PARTIAL defined.

These blockages only steer the placer, so the finish stage now removes
them before the final database and DEF are written
(``flow/common/final_blockages.tcl``). The run was stopped and the
partition rebuilt. Its SRAM clocks were already fixed.

The whole run on the new GDS took 69 minutes and ended in ``SIGNOFF
FAIL dcc_writeback (not signed off): 21 passed; failed: mutants,
structure, slack, clocks, electrical, record``::

    FAIL  structure  fail constant_output: 38 constant outputs not listed under [[allow]]
                     what = "constant_output": fm_araddr[0], fm_araddr[1], fm_araddr[2], ...
    FAIL  slack      fail output_setup/func/SS: -0.017169 ns, u_engine.u_data_queue.g_entry[0].stored[108]$_DFF_P_/QN
                     to fm_wdata[75]; 10 of 1696 endpoints miss, by 0.07787 ns in all
                     fail setup/func/SS: -0.021603 ns, fm_wready to u_engine.u_data_queue.g_entry[2].u_gate.u_icg/ENA;
                     4 of 34462 endpoints miss, by 0.06793 ns in all
    FAIL  electrical fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[0],
                     scan_out[10], scan_out[2], scan_out[3], scan_out[4] and 2 more
    FAIL  mutants    fail all: 53.333 % (at least 85), 16 of 30 caught
                     fail control: 65 % (at least 70), 13 of 20 caught
    FAIL  clocks     fail slew/func/TT: 94.565 ps (at most 60), u_tracker.write_old_mask[26]$_DFFE_PP_/CLK;
                     32 of 16766 pins over
    ERROR record     runs/signoff.csv has no row for dcc_writeback

Placement, grid, routing, DRC, LVS, equiv, rtl, gatesim, power, ir,
bench and coverage passed, and hold is met at every corner (9.8 ps at
FF). The misses at the ``fm_wdata`` outputs are an item of their own
(``output_setup``), so they have a row of their own in
``signoff/pending``. The scan ports have the same cause as in the
slice.

Every far-memory transfer is one aligned 64-byte line in two 32-byte
beats, so the low six address bits and the length, size and burst fields
are constants of the design. They are listed under ``[[allow]]`` in
``signoff/dcc_writeback.toml``, and ``--only structure --out
$(BUILD)/signoff/dcc_writeback_structure`` then passed, 7 of 7 items,
38 listed constant outputs.


Top
---

``make finish-kelson_dcc TOP_VIEWS=handoff`` builds the top against the
partitions' views from their final databases, and stops at global
routing as before::

    [INFO GRT-9011] Tightest area (329.5, 164.2) (331.7, 166.4) um: 576% of what detailed
                    routing can fill; 16.2% of the die is above 100%.
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow was 245,644 tracks. The top has no GDS, so its sign-off
fails on every layout check.


Results
-------

============================== ========= ============ ============ =====================
Check                          Level     Whole run    After fix    Fix
============================== ========= ============ ============ =====================
equiv                          slice     FAIL         PASS         SRAM clocks
gatesim                        slice     FAIL         PASS         SRAM clocks
power, ir                      slice     ERROR        PASS         SRAM clocks
rtl                            slice     FAIL         PASS         SRAM clocks
layout and timing (DEF read)   writeback ERROR        PASS         soft blockages removed
structure                      writeback FAIL         PASS         ``[[allow]]`` list
============================== ========= ============ ============ =====================

Open items are listed in ``signoff/pending``. After the SRAM clock fix
the slice was rerun for equiv, rtl, gatesim, power, ir and slack only.
Its clocks, electrical and DRC checks, and its whole verdict, are from
the layout before the fix.

``make signoff`` runs the same steps for all three levels: every level
to GDS, the partitions' views from their final databases, each level's
sign-off, and then the project's checks. The CI flow still gives the top
the views from the partitions' global route.

Slice on the routed repair's layout
-----------------------------------

The slice of commit ``ef45c8c`` (the repair on extracted wires after
detailed routing, LVT clock tree) was signed off whole again with
``signoff run signoff/dcc_slice.toml -j 4`` (73 minutes). It ended in
``SIGNOFF FAIL dcc_slice (not signed off): 24 passed; failed: clocks;
open: mutants, electrical, record``::

    PASS  slack       36 of 36 items; setup +7.1 ps, hold +10.6 ps
    FAIL  clocks      fail pending/slew/*: nothing fails under the pending row dcc_slice:clocks:slew/*
    OPEN  electrical  fail port_buffers: 1 ports meet logic with no buffer or pad between: dc_req_ready
    OPEN  mutants     fail all: 76.667 % (at least 85), 23 of 30 caught
    OPEN  record      runs/signoff.csv has no row for dcc_slice

Every other check passed: lvs, drc, equiv, rtl, gatesim, power, ir,
bench, coverage, routing, placement, grid, macros, parasitics, corners,
sdc, constrained and exceptions. Clock slew is now met, so its pending
row was stale and has been removed. The stitch's fix of the
``scan_out`` ports is confirmed: no scan port is left without a buffer.

``dc_req_ready`` reaches an AND3 and a NAND2 with no buffer. Its input
buffer is replaced by an inverter pair during timing-driven global
placement (``rebuffer2751``, already there in ``3_3_place_gp.odb``),
before the flow's repairs, so the router's setting that keeps port
buffers (commit ``8b11f63``) does not save it. A trial that gave every
input a buffer of its own after global placement and kept it from
repair took the slice's routed repair to +6.8 ps, but detailed routing
then ended with one violation after about 30 rounds, and the finish
stage stopped on it; it was not taken. The item stays open in
``signoff/pending``.

The mutants and the second whole run on the SLVT clock tree of commit
``5f138e7`` were not finished in this round: the second run was
stopped after 25 minutes, since it read a final DEF older than its GDS
(``make handoff-LEVEL`` refreshed only the GDS; ``make finish-LEVEL``
copies all four files).

Writeback partition on the SLVT tree
------------------------------------

The writeback partition of commit ``53f3571`` (SLVT clock tree, the
repair on extracted wires, port buffers kept) was signed off whole with
``signoff run signoff/dcc_writeback.toml -j 4`` (61 minutes). It ended in
``SIGNOFF FAIL dcc_writeback (not signed off): 23 passed; failed: slack,
electrical; open: mutants, clocks, record``::

    setup_slack_ns=0.028425 hold_slack_ns=0.012883 timed_endpoints=72316
    FAIL  slack       fail pending/output_setup/*: nothing fails under the pending row
    FAIL  electrical  fail pending/port_buffers: nothing fails under the pending row
    OPEN  clocks      fail slew/func/TT: 72.59 ps (at most 60), g_link_in[3].u_skid.skid_data[173]$_DFFE_PP_/CLK;
                      58 of 16766 pins over (the same in shift mode)
    OPEN  mutants     fail all: 76.667 % (at least 85), 23 of 30 caught
    OPEN  record      runs/signoff.csv has no row for dcc_writeback

Setup (+28.4 ps) and hold (+12.9 ps) are met, the far-memory output
setup miss is gone, and every scan_out port now has its buffer, so the
slack and electrical checks failed only on their stale pending rows,
which are removed. Lvs, drc, equiv, rtl, gatesim, bench, coverage,
power, ir, routing and the rest passed. The clock slew misses moved from
the tracker's gated registers (94.6 ps on 32 pins with the LVT tree) to
the link input skids; they are on the typical corner, while the tree
aims at 60 ps at the slow one on estimated wires. The mutants drawn in
the partition's own modules are unchanged at 23 of 30; the survivors are
listed in the run's mutants.csv and are the next bench work.
