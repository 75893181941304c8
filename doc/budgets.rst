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

One set serves all four slices. The writeback link takes the far case,
and the ring takes the longest hop, so no placement is worse than the
one that the set describes. The crossbar and DRAM-cache cases are the
same under every slice, mirrored or not.

================================================= === ====== ========== ======== ======== =====
Ports                                             Dir Budget Case       Internal Estimate Spare
================================================= === ====== ========== ======== ======== =====
``rst_n``, ``node_id``                            in  100    reset      708      110      598
``req_valid``, ``rsp_ready``                      in  390    crossbar   418      330      88
``req_last`` to ``req_strb``                      in  390    crossbar   418      230      188
``req_ready``, ``rsp_valid``                      out 498    crossbar   310      310      0
``rsp_last`` to ``rsp_data``                      out 568    crossbar   240      200      40
``dc_req_ready``, ``dc_rsp_valid``                in  362    DRAM-cache 446      330      116
``dc_rsp_id``, ``dc_rsp_data``, ``dc_rsp_last``   in  362    DRAM-cache 446      230      216
``dc_req_valid``, ``dc_rsp_ready``                out 362    DRAM-cache 446      420      26
``dc_req_cmd`` to ``dc_req_last``                 out 362    DRAM-cache 446      200      246
``wb_req_ready``, ``wb_rsp_valid``                in  470    far link   338      330      8
``wb_rsp_kind`` to ``wb_rsp_err``, ``wb_fm_util`` in  400    far link   408      230      178
``wb_req_valid``, ``wb_rsp_ready``                out 498    far link   310      310      0
``wb_req_kind`` to ``wb_req_last``                out 568    far link   240      200      40
``cfg_in_valid``                                  in  510    ring hop   298      110      188
other ``cfg_in_*``                                in  440    ring hop   368      110      258
``cfg_out_valid``                                 out 498    ring hop   310      310      0
other ``cfg_out_*``, ``init_done``                out 568    ring hop   240      200      40
``scan_en``, ``scan_in``                          in  422    scan       386      110      276
``scan_out``                                      out 422    scan       386      200      186
================================================= === ====== ========== ======== ======== =====

Internal is the time that the budget leaves inside the slice. For the
valid and ready outputs it is the time from the clock edge, of which
``rst_n`` takes its 100 ps before the feed-through starts.


Writeback partition
-------------------

The writeback partition sees the near and far slices on separate ports,
so its near links keep the time that the slice's far-case set leaves
unused. Its ``rst_n`` pin stands beside the ``fm_`` valid and ready
pins on the north edge, which shortens that feed-through.

===================================================== === ====== ========== ======== ======== =====
Ports                                                 Dir Budget Case       Internal Estimate Spare
===================================================== === ====== ========== ======== ======== =====
``rst_n``, ``node_id``                                in  100    reset      708      110      598
``slice0_``, ``slice3_`` ``req_valid``, ``rsp_ready`` in  470    far link   338      330      8
``slice0_``, ``slice3_`` ``req_kind`` to ``req_last`` in  400    far link   408      230      178
``slice0_``, ``slice3_`` ``req_ready``, ``rsp_valid`` out 498    far link   310      310      0
``slice0_``, ``slice3_`` ``rsp_kind`` to ``fm_util``  out 568    far link   240      200      40
``slice1_``, ``slice2_`` ``req_valid``, ``rsp_ready`` in  380    near link  428      330      98
``slice1_``, ``slice2_`` ``req_kind`` to ``req_last`` in  310    near link  498      230      268
``slice1_``, ``slice2_`` ``req_ready``, ``rsp_valid`` out 408    near link  400      310      90
``slice1_``, ``slice2_`` ``rsp_kind`` to ``fm_util``  out 478    near link  330      200      130
``fm_`` inputs                                        in  440    far memory 368      330      38
``fm_`` valid and ready outputs                       out 498    far memory 310      295      15
other ``fm_`` outputs                                 out 568    far memory 240      200      40
``cfg_in_valid``                                      in  510    ring hop   298      110      188
other ``cfg_in_*``                                    in  440    ring hop   368      110      258
``cfg_out_valid``                                     out 498    ring hop   310      310      0
other ``cfg_out_*``, ``init_done``                    out 568    ring hop   240      200      40
``scan_en``, ``scan_in``                              in  422    scan       386      110      276
``scan_out``                                          out 422    scan       386      200      186
===================================================== === ====== ========== ======== ======== =====

The handshakes of the far links and of the far-memory link have no
spare. The top's far-memory register stage receives the partition's
valid outputs with 498 - 170 - 30 = 298 ps, 32 ps less than a skid
buffer of that width takes, and the top's crossbar receives the
slice's valid outputs with 348 ps, 18 ps more. A skid buffer that
loads its data registers whenever the output stage is free, and keeps
the valid input out of that enable, would take about 150 ps off every
valid input.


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

The budgets are checked once against flat timing of the routed levels
with extracted parasitics, and the port slack before and after the
rebudget is recorded here. The rebudget has not been run yet.
