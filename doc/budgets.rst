Kelson-DCC port budgets
=======================

Every partition port is driven from a register and every partition
input is captured in one, so each link between two levels is one cycle
from a register in the driving level to a register in the receiving
level. The port budgets share that cycle out between the driving
partition, the top's wire and the receiving partition. The slice has
one constraint set, which holds at all four placements, and the
writeback partition has its own. The top's budgets are the
specification's and are listed at the end.

All figures are in ps at the slow corner (SS, 0.63 V, 100 C) with the
5% late derate.


Shares of the cycle
-------------------

The usable cycle is the period less the setup uncertainty,
833 - 25 = 808 ps. A link takes four shares of it:

======== ===================================================================
Share    Covers
======== ===================================================================
``D``    driving level, from the clock edge to its output pin
``W``    the top's wire between the two pins, with the top's repeaters
``R``    receiving level, from its input pin to the register, setup included
``M``    30 ps for the clock skew between the registers of two levels
======== ===================================================================

``D + W + R + M`` must not exceed 808 ps. The driver's output delay is
``W + R + M = 808 - D`` and the receiver's input delay is
``D + W + M = 808 - R``, so a pair of budgets on one link never claims
more than one cycle, and a link whose two ends each meet their budget
meets timing flat with 30 ps of skew between them. ``M`` equals the
limit on how far a port register may be clocked from the mean.

Registered outputs get ``D = 240``. Valid and ready outputs get
``D = 310``, because the interface specification (Partition ports)
also forces them low while the partition's ``rst_n`` pin is low. That
makes a path from ``rst_n`` through one AND gate to the output within
the cycle. ``rst_n`` has an input budget of 100 ps, since the top
drives each partition from its own reset register placed beside the
pin, so the feed-through keeps 210 ps. The receiver takes what
remains.


Wire delay
----------

The wire delay per length comes from a placed trial. A flop drives a
line of repeaters over 1 mm to a second flop, with every cell placed by
hand, the platform's per-layer resistance and capacitance, parasitics
estimated from the placement and the slow-corner Liberty. BUFx12f at
about 170 um spacing was the fastest of BUFx4, BUFx6f, BUFx8, BUFx12f
and BUFx16f at 4 to 20 stages.

===== ============ ============
Layer RVT (ps/mm)  LVT (ps/mm)
===== ============ ============
M4    680          560
M6    520          430
===== ============ ============

An unrepeated stretch on M6 from a BUFx12f to a BUFx4, both buffers
included, took 116 ps (RVT) and 90 ps (LVT) at 122 um, and 160 ps and
128 ps at 200 um. Of the 116 ps, 75 ps are the two buffers.

The distances follow from the first floorplan: die 520 x 350 um, north
strip 80 um tall, slice row 261 um tall with the partitions at about
x = 7 to 105 (``u_slice0``), 117 to 215 (``u_slice1``), 227 to 293
(``u_writeback``), 305 to 403 (``u_slice2``) and 415 to 513 um
(``u_slice3``), and channels of 12 um.

========== ============================================================= ====== =====
Case       Run                                                           Length ``W``
========== ============================================================= ====== =====
near link  ``u_slice1`` or ``u_slice2`` to ``u_writeback``, across one   75 um  40
           channel with up to 60 um between the two pin rows
far link   ``u_slice0`` or ``u_slice3`` to ``u_writeback``, over the     190 um 130
           neighbouring slice on the top's M6 tracks, LVT repeaters only
           in the channels
crossbar   the top's crossbar or response register in the north strip    130 um 120
           above the slice, to the slice's north pins
ring hop   longest hop, ``u_slice3`` to ``u_writeback`` along the        210 um 170
           north edges
far memory ``u_writeback`` north pins to the register stage at the       350 um 170
           north part of the east edge, repeated in the strip with LVT
DRAM-cache slice south pins to the die's south pins through the top's    20 um  40
           port buffers, on top of the top's 292 ps budget
scan       die's north pins to a partition's north pins, on top of the   100 um 100
           top's 292 ps budget
========== ============================================================= ====== =====

Far links are unrepeated over the neighbouring slice, because the top
can place no cell inside a partition.

The north strip is now 120 um tall (R19 of the design review), so the
runs from the die's north pins to the partitions' north pins are 40 um
longer. The scan case becomes about 140 um, with ``W`` of about 130 ps
against the 100 ps above. The partitions' scan budgets were not
changed for it, and flat timing in shift mode tells whether they hold.
The crossbar case is unchanged where the crossbar and response
registers stand in the lower part of the strip, above their slice, and
becomes about 160 um and 137 ps where they stand at mid-strip.


Paths inside a level
--------------------

The estimates below hold each share against the logic that the RTL
puts behind the pins. They come from the first synthesis of the slice
under these budgets, with the synthesis estimate of wires, and from
the wire trial for the runs inside the partition.

======== ===== ===================================================================================
Estimate Share Path
======== ===== ===================================================================================
200      240   register to pin: clock to Q, inverter, 60 um, port buffer
210      210   ``rst_n`` pin to a valid or ready output: port buffer, 40 um, AND gate, port buffer
320      346   ``rst_n`` pin to a DRAM-cache valid or ready output, across the 261 um of the slice
110      ``R`` pin to register without logic: port buffer, 20 um, setup
230      ``R`` pin to register, payload: port buffer, 50 um, two multiplexers, setup
330      ``R`` pin to register, handshake: the skid buffer's enable tree over about 600 registers
======== ===== ===================================================================================


Slice
-----

One set serves all four slices. The first set took the far case of the
writeback link and the longest ring hop, so that no placement was worse
than the one that the set described. The budgets below are those of the
rebudget (see Rebudget from flat timing), which keeps that rule with
measured figures: each budget covers the worst of the four placements.

================================================= === ====== ======
Ports                                             Dir First  Budget
================================================= === ====== ======
``rst_n``, ``node_id``                            in  100    100
``req_valid``                                     in  390    450
``req_last`` to ``req_strb``                      in  390    410
``rsp_ready``                                     in  390    375
``req_ready``                                     out 498    530
``rsp_valid``                                     out 498    505
``rsp_last`` to ``rsp_data``                      out 568    550
``dc_req_ready``                                  in  362    425
``dc_rsp_valid``                                  in  362    395
``dc_rsp_id``, ``dc_rsp_data``, ``dc_rsp_last``   in  362    400
``dc_req_valid``                                  out 362    380
``dc_rsp_ready``                                  out 362    375
``dc_req_cmd`` to ``dc_req_last``                 out 362    385
``wb_req_ready``                                  in  470    385
``wb_rsp_valid``                                  in  470    380
``wb_rsp_kind`` to ``wb_rsp_err``                 in  400    330
``wb_fm_util``                                    in  400    340
``wb_req_valid``                                  out 498    410
``wb_rsp_ready``                                  out 498    445
``wb_req_kind`` to ``wb_req_last``                out 568    520
``cfg_in_valid``                                  in  510    470
other ``cfg_in_*``                                in  440    485
``cfg_out_valid``                                 out 498    530
other ``cfg_out_*``                               out 568    575
``init_done``                                     out 568    545
``scan_en``, ``scan_in``                          in  422    510
``scan_out``                                      out 422    540
================================================= === ====== ======


Writeback partition
-------------------

The writeback partition sees each slice on ports of its own, so each
link has its own budgets.

===================================================== === ====== ======
Ports                                                 Dir First  Budget
===================================================== === ====== ======
``rst_n``, ``node_id``                                in  100    100
``slice0_req_valid``, ``slice0_rsp_ready``            in  470    425
``slice0_req_kind`` to ``slice0_req_last``            in  400    340
``slice0_req_ready``, ``slice0_rsp_valid``            out 498    420
``slice0_rsp_kind`` to ``slice0_fm_util``             out 568    460
``slice1_req_valid``, ``slice1_rsp_ready``            in  380    395
``slice1_req_kind`` to ``slice1_req_last``            in  310    305
``slice1_req_ready``, ``slice1_rsp_valid``            out 408    385
``slice1_rsp_kind`` to ``slice1_fm_util``             out 478    400
``slice2_req_valid``, ``slice2_rsp_ready``            in  380    380
``slice2_req_kind`` to ``slice2_req_last``            in  310    300
``slice2_req_ready``, ``slice2_rsp_valid``            out 408    370
``slice2_rsp_kind`` to ``slice2_fm_util``             out 478    405
``slice3_req_valid``, ``slice3_rsp_ready``            in  470    435
``slice3_req_kind`` to ``slice3_req_last``            in  400    355
``slice3_req_ready``, ``slice3_rsp_valid``            out 498    415
``slice3_rsp_kind`` to ``slice3_fm_util``             out 568    470
``fm_arready``                                        in  440    450
``fm_awready``                                        in  440    465
``fm_wready``                                         in  440    420
``fm_bvalid``                                         in  440    505
``fm_rvalid``                                         in  440    380
other ``fm_`` inputs                                  in  440    415
``fm_awvalid``                                        out 498    510
``fm_wvalid``                                         out 498    470
``fm_arvalid``, ``fm_bready``                         out 498    500
``fm_rready``                                         out 498    495
other ``fm_`` outputs                                 out 568    590
``cfg_in_valid``                                      in  510    465
other ``cfg_in_*``                                    in  440    490
``cfg_out_valid``                                     out 498    410
other ``cfg_out_*``                                   out 568    445
``init_done``                                         out 568    490
``scan_en``, ``scan_in``                              in  422    500
``scan_out``                                          out 422    525
===================================================== === ====== ======


Shift mode
----------

In the shift mode (5 ns) every partition port has a budget of 2600 ps,
but ``rst_n`` and ``node_id``, which keep 100 ps because they are
still driven from the register beside the pin. Two partition ports on
one link then claim 5200 ps, which covers the usable 4975 ps with the
longest wire between two partitions and the skew (200 ps). A partition
port that reaches a top port, as the DRAM-cache and scan ports do,
needs the top's 2250 ps plus at most 130 ps.


Top
---

The top's budgets are the specification's limits. Every input and
output has a minimum delay of 0.

================================================= ========== =====
Ports                                             Functional Shift
================================================= ========== =====
``up0_*``, ``up1_*``                              375        2250
``dc0_*`` to ``dc3_*``                            292        2250
``fm_*``                                          460        2250
``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` 292        2250
================================================= ========== =====

The top's own valid and ready outputs were first forced low by its
``rst_n`` port within the cycle. Between the 292 ps of ``rst_n`` and the
460 ps of ``fm_*`` that path kept 56 ps, and toward the DRAM-cache
outputs 224 ps for about 600 um. The top's outputs now follow the reset
registers of the logic behind them (R18 of the design review): the
upstream outputs the top's reset register, with 433 ps from it, and the
far-memory outputs a reset register of their own beside the east edge,
which has 516 ps from the ``rst_n`` pin.


Floorplan conditions
--------------------

The budgets hold on these conditions, which the floorplan must keep:

- The top places each partition's reset register beside that
  partition's ``rst_n`` pin.
- Each partition has its ``rst_n`` pin within 40 um of its valid and
  ready pins on the crossbar, writeback and far-memory links. In the
  slice it stands at the end of the north edge next to the writeback
  pins, which a mirrored slice keeps next to the writeback partition.
- The writeback partition places the pins of each slice link at the
  heights of the slice's writeback pins, within 60 um.
- The top's crossbar and response registers of a slice stand above
  that slice.
- The top's repeaters on the far links, in the channels, and on the
  far-memory bus, in the north strip, are LVT.


Rebudget from flat timing
-------------------------

The first budgets rest on the first floorplan and on estimated wires.
They were set once more from flat timing of the routed levels, with
parasitics extracted at both levels, in the functional mode at the slow
corner (``make rebudget``, on the layouts of commit 4aff7fa). Flat
timing cuts the worst path through each port group where it crosses a
partition's edge and reports the four shares: the driving level's part
from its register's clock pin to its last pin (``D``), the top's part
between the two levels (``W``), the receiving level's part from its
first pin with setup (``R``), and the skew between the launching and
capturing registers after reconvergence. The same groups are timed in
each partition alone against its own budgets (``scripts/port_slack.tcl``).

Each group's budget then moves by the partition's own slack less half
of the slack that flat timing finds at the worst placement, rounded up
to 5 ps:

    new budget = budget + slack alone - (worst flat slack) / 2

After the rebudget the partition meets each port group with about half
of the real spare of the link, and the top keeps the other half. On the
links between a slice and the writeback partition both ends are
partitions and each keeps half, so the two budgets together keep the
whole spare that flat timing measured, and the top keeps only the wire
and skew measured on the layouts of 4aff7fa. On ``wb_rsp_valid`` into
``u_slice3``, for example, 231.0 ps of flat slack became 114.1 ps in
hand at the slice (24.1 ps alone, budget 470 to 380 ps) and 112.2 ps at
the writeback partition (24.2 ps alone, budget 498 to 410 ps), and flat
timing of the release layouts shows +4.9 ps on that link. A budget that
moves up was optimistic about the top, and one that moves
down gives back time that the top never used. ``rst_n`` and ``node_id``
keep 100 ps, because the worst paths through them run on to the valid
and ready outputs, whose budgets already take the reset feed-through's
spare; counting it on both ports would claim it twice.

The shares show where the first floorplan's figures were wrong:

=============== ============================================ =================== ========================================================
Link            Measured (worst placement)                   First derivation    Budgets moved
=============== ============================================ =================== ========================================================
writeback, near ``W`` 1 to 5 ps, skew 15 to 70 ps            ``W`` 40, ``M`` 30  down by up to 88 ps
writeback, far  ``W`` 61 to 81 ps, skew 15 to 74 ps          ``W`` 130, ``M`` 30 down by up to 108 ps
ring hop        ``W`` 95 to 326 ps                           ``W`` 170           up by 7 to 50 ps, or down by up to 123 ps toward the top
DRAM-cache      the top's part 72 to 103 ps past its 292 ps  ``W`` 40            up by 13 to 63 ps
scan            the top's part 167 to 300 ps past its 292 ps ``W`` 100           up by 78 to 118 ps
far memory      the top's part to its register stage, 612 ps ``W`` 170           down by 60 ps to up by 65 ps
=============== ============================================ =================== ========================================================

The slices' registers are clocked about 80 ps later than the writeback
partition's, since the top balances its tree to each partition's own
insertion delay, so a link from a slice to the writeback partition
loses 68 to 74 ps to skew where the first derivation allowed 30, and
the links back gain it. The scan outputs reach the die's north pins
over the 120 um strip (R19 of the design review), 40 um more than the
first floorplan's. The run, the shares of every group and the slack
before and after are in ``runs/rebudget.rst``.
