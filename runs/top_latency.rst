Top timing and the clock latency
================================

After the previous round the top missed setup by 58.2 ps after detailed
routing and the repair on extracted wires (``runs/top_closing.rst``).
This round read the routed top with the router's report of failing
paths, changed the far-memory stage and the response buffers' clock
gates in the RTL, and moved every clock tree to SLVT buffers. The top
now meets setup and hold after routing. Figures are at the slow corner
for setup and the fast corner for hold, on wires extracted by the
router, from the main build unless a trial is named.

What the paths showed
---------------------

The worst ends of the routed top of commit ``ef45c8c``, by register::

    -58.2   288  u_far_memory.u_w.payload_q     from fm_wready
    -51.9    96  u_far_memory.u_r.payload_q     from fm_rdata
    -47.2    56  u_far_memory.u_ar.payload_q    from fm_arready
    -19.6         u_port0.u_aw_input.payload_q  from slice_rst_n[3]
    -15.3         u_port1.u_read_return.u_output.payload_q

Every input port path carried a skew of -66 to -86 ps. The port budgets
count from a reference pin at the registers' mean clock arrival, and
with no reconvergence credit between that pin and a capturing register
the 5% OCV acts on the whole latency, which was about 540 ps at the
slow corner. The same spread at the fast corner made the hold repair
pad every input with 150 to 290 ps of slow-corner delay::

    clock network delay (propagated)    537.6   reference pin, late
    fm_wready input external delay      460.0
    hold buffers (four)                 111.4
    OR2, INV, two BUFx12f, AO32          144.2  enable of 288 flops
    capture clock, early                 461.8

``fm_wready`` and ``fm_arready`` also drove the 288-bit and 56-bit
enables of the skid registers.

The tree's latency was set by the writeback partition: its own tree
took 313 to 334 ps (405 ps in its timing view), and its clock pin was
reached after 125 ps, three levels from the port. The top's own
gated registers sat behind one clock gate for each 270-bit response
entry, with a subtree four levels deep, reached 235 ps before the last
register.

Changes
-------

================================================ =========================================================
Change                                           Reason
================================================ =========================================================
Two-entry buffer on the far-memory write,        the wide enables come from each entry's valid bit, so
write-address and read-address channels          the port's ready reaches a few flops (commit ``4778354``)
One clock gate for each 34 flops of a            a gate drives a small cluster, and the gated branches
response entry                                   of the tree stay shallow (commit ``4778354``)
Clock trees of ``BUFx12f`` and ``BUFx16f`` SLVT  the partitions' trees fall from about 330 to 250 ps, the
at every level                                   top's latest register from 545 to 420 ps (``5f138e7``)
Port buffers kept through the repairs           sign-off asks for a buffer at every port; the slice's
                                                 ``dc_req_ready`` still has none (``8b11f63``, run record
                                                 Partition sign-off)
================================================ =========================================================

Results
-------

============================================= ========== ========= ========== ========= ====== =========
Run                                           Slice      Writeback Top setup  Top TNS   Top    Top pins
                                              setup (ps) setup     (ps)       (ps)      hold   over a
                                                         (ps)                           (ps)   limit
============================================= ========== ========= ========== ========= ====== =========
CI, commit ``989d3e8``                        +0.4       +0.7      -58.2      -23,450   +6.2   146
RTL change, LVT trees                                              -19.5      -190      +11.0  190
RTL change, SLVT trees (trial X1)             +0.5       +0.4      +0.9       0         +16.1  243
RTL change, SLVT trees, port buffers kept     +27.2      +14.8     +3.0       0         +25.0  168
(main build, hand-off views, ``5f138e7``)
============================================= ========== ========= ========== ========= ====== =========

Hold at the partitions is +15.1 ps in the last row. Every level routes
with no router violation. The clock trees at the tree stage::

    dcc_writeback  LVT  Latency 313.3 - 333.6 ps, 8 levels
    dcc_writeback  SLVT Latency 229.5 - 253.2 ps, 7 levels
    dcc_slice      SLVT Latency 232.6 - 257.6 ps
    kelson_dcc     LVT  Latency 125.8 - 545.4 ps
    kelson_dcc     SLVT Latency 124.0 - 419.7 ps

Trials not taken
----------------

Each trial reran stages of a copy of a build.

================================================ ===============================================================
Trial                                            Outcome
================================================ ===============================================================
Hold margin of 10 ps in place of 25 (top, LVT)   -35.3 ps: the input paths kept 150 to 290 ps of hold buffers,
                                                 since most of that padding is the OCV spread, not the margin
Tree builder's gate copies (``-clone_clock_gates``) the same tree as without: no gate was copied
Tree builder's useful skew of 40 ps              the same tree as without, under the 30 ps skew bound
Ring repeaters in the strip, LVT trees (X2)      -9.3 ps, hold +1.5 ps, 40 pins over a limit (190 without)
Ring repeaters in the strip, SLVT trees          detailed routing did not converge twice: 782 violations at
                                                 its end, and 1,963 after six rounds with the repeaters 10 um
                                                 higher (stopped); the cause was not found
Ring nets held to their length (R1)              +0.8 ps, 147 pins over a limit against 168: too little
================================================ ===============================================================

Open
----

The top still ends with 168 pins at or over a limit of slew or load, of
which 158 are past it (the router's count after the repair). A timing
report of the routed top lists 158 slews over the limit, up to 573 ps
against 320 ps: 81 on the ring hops from ``u_slice1`` to ``u_slice2``
and from ``u_slice3`` to ``u_writeback``, 35 on links of ``u_slice0``
and ``u_slice3`` that the router led round the slice they cross, and 42
on six DRAM-cache request outputs of every slice (``dc_req_set[0]``,
``[4]``, ``dc_req_way[0]``, ``dc_req_id[1]``, ``[3]``, ``[5]``), whose
BUFx3 port buffers in the slice read up to 343 ps at the pin and at the
buffer that the top put after it. That last group was 3 pins before the
SLVT trees and the kept port buffers; its cause was not read. The repeaters that
mend the ring hops do so only with the LVT trees, where setup then
misses. The input ports' hold padding still costs their paths 150 ps or
more.

Sign-off checks of the top
--------------------------

On the main build of commit ``53f3571`` the sign-off command ran every
check of the top but drc, bench, coverage, mutants and gatesim
(``signoff run signoff/kelson_dcc.toml --only ... -j 4``, 52 minutes;
CI runs the bench, coverage and mutants of the same RTL and bench). It
ended in ``SIGNOFF FAIL kelson_dcc (not signed off): 20 passed; failed:
slack, levels, goals; open: electrical``::

    setup_slack_ns=0.004883 hold_slack_ns=0.020872 timed_endpoints=76728
    FAIL  slack   fail pending/setup/*: nothing fails under the pending row kelson_dcc:slack:setup/*
    OPEN  electrical  fail slew/func/SS: 150 pins over; worst u_slice2/cfg_in_data[0] 0.5212 ns (at most 0.3197)
                      (70 pins at TT, 55 at FF, the same in shift mode)
    FAIL  levels  dcc_slice, dcc_writeback: no run of its own has judged this GDS
    ERROR goals   this run measured no figure bench_hit_lines_per_1000_cycles (the bench was left out)

Setup (+4.9 ps) and hold (+20.9 ps) are met in both modes at every
corner; the slack check fails only on the pending row, which CI still
needs for its top on global-route views. Lock, size, structure, design,
placement, crossings, equiv, rtl, grid, parasitics, corners, macros,
power, ir, lvs, routing, exceptions, clocks, constrained and sdc pass.
Static IR drop is 0.91% on VDD and 0.88% on VSS at TT, fed at the
top's 23 M9 supply pins, against the top's share of 2%; it rests on the
partitions' Liberty power and the SRAMs' stated power, so it is an
estimate. The drc check and a whole run were not made in this round.
