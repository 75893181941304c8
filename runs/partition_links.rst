Slews between partitions
========================

The whole sign-off of the top on the layout of commit ``53f3571`` found
150 pins over the slew limit at the slow corner, all on nets that leave
a partition. This round found three causes, moved and strengthened the
partitions' port cells, let the top repeat its ring hops, and fixed two
faults of the flow that the trials showed. The routed top now has no pin
over a slew or load limit. Figures are at the slow corner for setup and
the fast corner for hold, on wires extracted by the router.

Whole sign-off of the top before
--------------------------------

``signoff run signoff/kelson_dcc.toml`` on the main build of commit
``53f3571`` took 114 minutes at ``-j 6``::

    SIGNOFF FAIL kelson_dcc (not signed off): 25 passed; failed: drc, slack,
      levels, record; open: electrical
    OPEN  electrical  slew/func/SS: 150 pins over; worst u_slice2/cfg_in_data[0]
                      0.5212 ns (at most 0.3197)
    FAIL  slack       pending/setup/*: nothing fails under the pending row
    FAIL  drc         rule/M4.S.2: 30 of 'Min. horizontal spacing between M4 : 40nm'
                      rule/V5.S.1-2-3: 6 of 'Min. spacing between V5 : 33nm'
                      rule/V6.S.1-2-3: 91030 of 'Min. spacing between V6 : 45nm'
                      (the deck ran on 453 of the die's 2262 windows)
    FAIL  levels      dcc_slice: no run of its own has judged this GDS;
                      dcc_writeback: its report says FAIL
    PASS  bench, coverage, mutants, gatesim, equiv, lvs, ir (1.66%), routing, clocks

Setup was +4.9 ps and hold +20.9 ps. The slack check failed only on the
pending row of the CI top, which read the partitions' global-route views.

Causes
------

Every over-limit pin was the far end of a net that a partition's port
buffer drives:

============================================== ====== ==========================================
Net group                                      Pins   Cause
============================================== ====== ==========================================
Ring hops ``u_slice1`` to ``u_slice2`` and     81     180 to 210 um along the row's north edge,
``u_slice3`` to ``u_writeback``                       unrepeated: the top marked every net between
                                                      partitions don't-touch
Links of ``u_slice0`` and ``u_slice3`` over    35     BUFx3 port buffers, which the repairs had sized
the next slice                                        down from the strong BUFx12f set before the
                                                      tree, 20 to 38 um inside the partition
Six DRAM-cache request outputs of each slice   42     port buffers 132 um inside the slice, so the
                                                      top's buffer saw the slice's wire
============================================== ====== ==========================================

Global placement can put an output's port buffer anywhere on the line
from its driver to its pin at the same wire length. In the slice 450
output buffers stood more than 40 um inside, 57 of them over 100 um.
The slice's own timing never judged the slew at its pins, and in the
top's timing view that wire became 32 fF of pin capacitance on the
output. Replacing the driver of a ring hop by a BUFx16f in flat timing
still left 453 ps at the far end of the 210 um hop, so the hops need
repeaters.

Changes
-------

========================================================== ===================================================
Change                                                     Where
========================================================== ===================================================
Port buffers of the DRAM-cache request, writeback link     ``flow/common/port_cells.tcl``, after global
and ring outputs that stand over 20 um from their pins go  placement (commit ``50b5d87``)
8 um inside the edge in front of them, unless under an
SRAM
Link and ring outputs get an LVT ``BUFx12f`` that the      same
repairs may not resize
A port without a buffer gets one at its pin, after global  ``flow/common/port_restore.tcl``
placement and after the repair that follows the tree
A 40% blockage in the slice's corner beside each fill      ``flow/dcc_slice/macros.tcl``
SRAM's pin face
Ring hops left to the top's repair, which repeats them in  ``flow/kelson_dcc/macros.tcl``
the north strip
Writeback clock-tree leaf slew aim 45 ps                   ``flow/dcc_writeback/config.mk``
The repair after detailed routing extracts before it reads ``tools/routed_repair.tcl`` (``82649b2``)
the constraints, and aims 10 ps above zero
Stacked grid vias from M2 to M7 at a 78 nm cut pitch       ``flow/kelson_dcc/pdn.tcl`` (``ce56b7a``)
Section headers with a comma or colon count in the stage   ``flow/stage_sum.sh``
checksums
========================================================== ===================================================

Trials
------

Each trial reran a copy of the build at 4 threads (partitions) and 7
(top).

==================================================== ==========================================================
Trial                                                Outcome
==================================================== ==========================================================
Every output's buffer at the edge row                slice: 65 router violations at the south edge, beside the
                                                     fill SRAMs
Every output's buffer 8 um inside                    slice routes clean; -12.1 ps on crossbar response outputs
                                                     (``rsp_data``), whose buffers had stood nearer their drivers
Link, ring and DRAM-cache outputs only, inputs       slice: 36 shorts at the fill SRAM's corner, where buffers of
restored                                             pins under the SRAM were legalized
Not under an SRAM                                    slice: 75 violations in the same corner
Corner blockage                                      slice routes clean, but -18.0 ps: the repair stopped at
                                                     +0.6 ps on budgets read before extraction, with
                                                     ``BUFx12f`` RVT on the kept outputs
Extraction before the constraints                    slice -2.9 ps (the repair's last round +0.5 ps)
Setup margin of 10 ps                                slice +8.1 ps; the kept buffers were still RVT, because
                                                     ``stage_sum.sh`` missed the placement section's settings
LVT kept buffers, checksums fixed                    slice +11.4, writeback +12.7, top +7.8 ps; no pin over a
                                                     limit at any level
Top grid cut pitch                                   top +12.0 ps
V5 closed in the abstracts                           top +9.7 ps, no router violation
Port buffers restored after the tree, east tag       slice +10.6, top +10.7 ps
column off the strap
Writeback leaves of at most 32 registers and 20 um   writeback +12.9 ps, largest register slew 30.9 ps on
                                                     estimated wires (45.8 ps before); top +11.1 ps
Top slew margin of 10%                               top +9.3 ps
Slice leaves of at most 32 registers and 20 um       slice +13.7 ps, largest register slew 28.5 ps on estimated
                                                     wires; top +5.3 ps
==================================================== ==========================================================

An earlier top on the views of the ``-18.0 ps`` slice already showed no
pin over a limit (-2.8 ps setup, before the repair's fix).

Results
-------

==================================== ==================== ====================
Figure                               Before (``53f3571``) After (``4aff7fa``)
==================================== ==================== ====================
Slice setup / hold (ps)              +27.2 / +15.1        +13.7 / +15.5
Writeback setup / hold (ps)          +14.8 / +15.1        +12.9 / +15.1
Top setup / hold (ps)                +3.0 / +25.0         +5.3 / +26.8
Top pins over a slew or load limit   158                  0
(router's final report)
Router violations, every level       0, 0, 0              0, 0, 0
Flat timing setup, slices /          +30.6 / +32.2        +18.5 / +17.7
writeback (ps)
==================================== ==================== ====================

The partitions lost setup slack because their link and ring outputs now
carry the wire from the register to the pin inside the partition, and
their strong buffers may not be resized.

Sign-off on the new layouts
---------------------------

The writeback partition's whole sign-off on the layout of commit
``ce56b7a`` (62 minutes at ``-j 4``)::

    SIGNOFF OPEN dcc_writeback (not signed off): 25 passed; open: mutants, clocks, record
    OPEN  mutants  all: 83.333 % (at least 85), 25 of 30 caught; control: 80 %, 16 of 20
    OPEN  clocks   slew/func/TT: 72.812 ps (at most 60), g_link_in[3].u_skid.skid_data[173]$_DFFE_PP_/CLK;
                   6 of 16766 pins over
    PASS  slack, electrical, drc, lvs, ir, routing, bench, coverage, gatesim, equiv

The leaf aim of 45 ps had taken the clock pins over the limit from 58 to
6. The leaves of at most 32 registers and 20 um then followed (commit
``0a626f0``). On that layout the sign-off's clock, slack and electrical
checks pass (``--only clocks,slack,electrical``, 89 minutes at
``-j 2``), with setup +13.7 ps and hold +14.6 ps.

The slice's whole sign-off on the layout of commit ``042afe2`` (70
minutes at ``-j 4``, with ``--record``)::

    SIGNOFF FAIL dcc_slice (not signed off): 25 passed; failed: clocks, electrical, record
    FAIL  clocks      slew/func/TT: 67.458 ps (at most 60), dc_skid_q[209]$_DFFE_PP_/CLK; 27 of 16174 pins over
    FAIL  electrical  pending/port_buffers: nothing fails under the pending row: remove the row
    FAIL  record      pending/*: nothing fails under the pending row dcc_slice:record: remove the row
                      (18 figures were written to runs/signoff.csv)
    PASS  slack, drc, lvs, ir, routing, bench, coverage, mutants, gatesim, equiv

The port buffers and the record are closed. The clock slew took the
writeback partition's smaller leaves (commit ``4aff7fa``), which the
sign-off has not judged.

The top's checks on the layout of commit ``0a626f0`` (``--only
slack,electrical,clocks,ir,power,drc,routing``): slack, power, routing
and ir pass, and electrical fails on 33 scan-enable pins of the response
buffers::

    fail slew/func/SS: 33 pins over; worst g_response[3].g_port[0].u_buffer.g_entry[2].stored[97]$_DFF_P_/SE
         0.3302 ns (at most 0.32)

The router's own report of that layout showed no pin over a limit, so
the top's repairs now keep 10% of each slew limit in hand (commit
``aad8d5f``). On the last layout (commit ``4aff7fa``) the top's slack
and electrical checks pass, the electrical check failing only on the
pending row that it reports as stale. IR drop with the supply fed at the assumed bumps read
0.98% on VDD and 1.12% on VSS (6.9 and 7.9 mV at the typical corner's
0.7 V). That run found no sign-off report of the slice, whose sign-off
was running, so the slice's own power was not counted, and the figure is
low. The whole run of the earlier layout, fed over every M9 strap and
with both partitions' power, read 1.66%. The drc check of that run, the
first to judge the fixes of the V6, V5 and M4 markers, had covered 144
windows after 75 minutes and was stopped unfinished, so those fixes are
not judged.

Not done
--------

The sign-off has not judged the last layouts (commit ``4aff7fa``) whole.
The drc markers of the top's whole run each have a fix in the flow: a
78 nm cut pitch on the grid's stacked vias (V6), V5 closed in the
partitions' abstracts, and the slice's east tag column moved off the M5
strap whose grid vias stood 25 nm from the signal wires at the SRAM's
pins (M4). The slice's smaller clock-tree leaves are judged only by the
router's own report.
