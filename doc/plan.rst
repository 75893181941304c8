Kelson-DCC implementation plan
==============================

Kelson-DCC is the fill and bypass controller of one stacked-DRAM cache
in a server SoC that carries eight of them, one for each DRAM-cache
stack. It is implemented in ASAP7 at 1.2 GHz (period 833 ps) at the
slow corner (SS, 0.63 V, 100 C), with about 310,000 placed cells and 30
SRAM macros in three levels. What is seen at the ports and registers
is specified in the interface specification. This document gives the
structure, the clocking, the floorplan and the sizes and margins that
follow from them.


Levels
------

================= ======================== ============== ====================================
Level             Instances in the top     Planned cells  SRAM macros
================= ======================== ============== ====================================
``dcc_slice``     ``u_slice0`` to          60,000 each    4 ``fakeram_256x128`` (tag cache),
                  ``u_slice3``                            2 ``fakeram7_64x256`` (fill data)
``dcc_writeback`` ``u_writeback``          40,000         4 ``fakeram_256x64`` (region
                                                          tracker), 2 ``fakeram7_64x256``
                                                          (writeback buffer)
``kelson_dcc``    top                      30,000 own     none
================= ======================== ============== ====================================

All four slices are one hardened block with one abstract. Every SRAM
is instantiated through a wrapper (``dcc_sram_256x128``,
``dcc_sram_64x256``, ``dcc_sram_256x64``) and every clock gate through
``dcc_clock_gate`` (the kit's ``ICGx1`` with its test enable on
``scan_en``). The kit ships no simulation model of
``fakeram7_64x256``, so the project keeps its own model of each macro
in ``macros/``. The macros have only a typical timing view, so they are
timed with a 10% derate, and every figure that rests on them is an
estimate.

The sizing parameter is ``MSHR_ENTRIES`` in ``rtl/dcc_pkg.sv``, one
value for every slice, between 8 and 56 with 48 planned.
``MSHR_ENTRIES`` is 20. Outstanding misses are four times the MSHR
count, because each MSHR takes up to four read targets, so a slice
holds up to 20 lines and 80 misses outstanding.


Clocking and reset
------------------

There is one clock, ``clk``, and no asynchronous input.

====== =========== ======== ===========================================
Mode   ``scan_en`` Period   Timed
====== =========== ======== ===========================================
func   0           833 ps   setup and hold at the slow and fast corners
shift  1           5.0 ns   scan shift and every other path at 200 MHz
====== =========== ======== ===========================================

Setup uncertainty is 25 ps and hold uncertainty 10 ps in both modes,
with 5% on-chip variation on cells and nets. Each partition has its own
clock tree from its ``clk`` pin. The top's tree is balanced to the
clock-pin latencies that the partitions' timing views give, so that a
path between two partitions sees the same skew at every slice
placement.

``rst_n`` is synchronous and active low. The top captures it in a
register and drives a registered copy to each partition, which
registers it once more. Every flip-flop has a synchronous reset or
none, because no ASAP7 scan flop has an asynchronous one. The reset
rules and the minimum reset length are in the interface specification
(section Reset).


Slice
-----

A slice serves the lines that hash to it. Its units are the input
stage with the replay queue, the write data buffer, the tag pipeline on
the four tag SRAMs, the MSHR file, the fill data buffer, the set-dueling
sampler, the DRAM-cache link, the writeback link and its ring node.

Hit path
~~~~~~~~

The hit path is counted in clock edges from the top's upstream input
register. At most 8 are allowed, and all 8 are used.

==== ================================== =============================================================
Edge Register loaded                    Work in the cycle before it
==== ================================== =============================================================
0    top upstream input register
1    top order register                 hash, AXI ID order check
2    top crossbar register              per-slice port arbitration, crossbar multiplexer
3    slice input register               wire from the north strip, no logic
4    tag SRAM address, MSHR match bits  arbitration of new, replayed and internal requests; set-index
                                        and line-address compare in every MSHR entry
5    tag SRAM output, match summary     SRAM read (218 ps typical), reduction of the match bits
6    compare register                   tag compare on the raw word beside the SEC-DED check,
                                        forwarding of newer entries
7    command register                   decision, late MSHR match, command build
8    slice DRAM-cache port register     choice between the command and a fill's install beat; the
                                        command is first driven on the link after this edge
==== ================================== =============================================================

Every partition output is driven from a register, so the port register
at edge 8 is part of the hit path. A lookup whose entry needs a
correction is replayed with the corrected word, so the fast compare
never acts on a bad word.

MSHR match
~~~~~~~~~~

Every lookup's DRAM-cache set and line address are compared with every
MSHR in one cycle, and the per-entry match bits are registered before
they are reduced. At 48 entries the fan-out, a 42-bit compare and a
48-way OR do not fit one cycle with the derates, so the reduction takes
the next cycle. The MSHR file broadcasts each allocation and each
retire to the lookups between their match and their decision, which
closes the window that the registered match opens.


Writeback partition
-------------------

The partition sits between slices 1 and 2 so that no slice link crosses
more than one slice. It holds the dirty-region tracker, the writeback
buffer with 16 credits for each slice and a byte mask for each of its 64
lines, the region cleaning and batching logic, and the far-memory AXI4
master. A line stays in the buffer, and keeps its credit, until far
memory answers its write OKAY, so a failed write is written again from
the buffer. The far-memory port has a
register stage with skid buffers in the top beside the east-edge pins,
because the run from the partition to the east edge does not fit the
348 ps that the port budget leaves on the die.


Top
---

The top contains the two upstream AXI4 slave ports with their input
and output registers, the hash, the AXI ID ordering table and the order
register, the 2x4 request crossbar (one 256-bit beat wide), the 4x2
response crossbar with a buffer for each slice and port, the
configuration window decoder and ring master, the reset register tree,
the far-memory register stage and the port buffers. The DRAM-cache
links have no register in the top.

Each port has two read and four write order registers, each offered
to its slice's crossbar on its own, so a request that waits for a busy
slice holds only its own register, and a port can hand over more than
one beat in a cycle to win back a lost one. A write register frees in
the cycle after its last beat is taken, so no grant from the crossbars
reaches the AW and W inputs, and a slice's crossbar serves first the
writes of a port with three of its four write registers full. The
write registers and the crossbars' data registers load through clock
gates whose enables come from registers alone: an empty write register
takes the waiting W beat in every cycle, and a free crossbar register
takes whatever its multiplexer gives. Each
slice and port has a response buffer of 6 beats. A slice's answer needs
room only in the buffer of its own port once that port is known (while
the slice holds a beat, and for the second beat of a read), and each
port's R arbiter serves first the buffers whose slice waits for room in
them or that hold 3 beats or more, and an answer that has lost three
decisions, so a ready answer waits at most six decisions. Each port
limits its open reads, misses included, and moves the limit between 16
and 256 so that 3 to 6 complete read answers wait for its R channel
(Ordering in the interface specification). A port whose R channel is saturated so
keeps its backlog in the top instead of in the slices' links, which both
ports share, and still has enough hits in flight beside waiting misses
or with a slow DRAM cache. Each slice's DRAM-cache link holds 32 read
hits waiting for their answer. These sizes were found with the
testbench's hit streams. With fewer registers or shorter buffers, read
hits alone or write hits alone fall below one line per cycle. With a
fixed limit, read hits fall below it beside waiting misses or with a
slow DRAM cache, and with 16 waiting hits a slice, with a DRAM cache of
48 cycles.


Floorplan
---------

The data flow runs from the mesh at the north edge, through the top's
crossbar in the north strip, down through the slices to the stack PHY at
the south edge. Far memory is on the east edge.

Partition sizes
~~~~~~~~~~~~~~~

Each partition's area is its standard-cell area over its utilization,
plus its macros with 2 um halos, at about 0.15 um2 a cell (a quarter of
them scan flops).

==================== ======= ========== =========== ========== ============ ========
Partition            Cells   Cell area  Utilization Free core  Macros with  Area
                             (um2)                  (um2)      halos (um2)  (um2)
==================== ======= ========== =========== ========== ============ ========
slice                60,000  9,000      62%         14,520     11,080       25,600
writeback partition  40,000  6,000      63%         9,520      7,600        17,120
==================== ======= ========== =========== ========== ============ ========

The tag SRAM with its halo takes 20.7 x 88.0 um and the fill data SRAM
37.3 x 50.8 um. A slice of 98 x 261 um and a writeback partition of
66 x 261 um hold these areas. The final outlines follow from the first
synthesis and are given in the floorplan description.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The starting utilizations give these outlines for the netlists of the
frozen RTL. The core is inset 1.08 um from the die on every side.

================= ======== ====================== ============ ====================== ============ ===========
Level             Cells    Die (um)               Die area     Core (um)              Core area    Starting
                                                  (um2)                               (um2)        utilization
================= ======== ====================== ============ ====================== ============ ===========
``dcc_slice``     53,969   101.952 x 261.36       26,646       99.792 x 259.20        25,866       62.3%
``dcc_writeback`` 56,501   89.856 x 261.36        23,485       87.696 x 259.20        22,731       62.9%
``kelson_dcc``    42,932   570.132 x 390.00       222,351      567.972 x 387.84       220,282
                  own
================= ======== ====================== ============ ====================== ============ ===========

The top's core holds the five partitions, 10.8 um channels between
them, the 120 um north strip and the south and east edge strips; it has
no utilization target.

Die
~~~

================ ====================================== ===========================
Region           Place                                  First size
================ ====================================== ===========================
die              about 1.5:1                            about 520 x 350 um
north strip      full width along the north edge        about 80 um tall
slice row        ``u_slice0``, ``u_slice1``,            261 um tall
                 ``u_writeback``, ``u_slice2``,
                 ``u_slice3`` from west to east
channels         between neighbouring partitions        at most 12 um
edge strips      south and east                         port buffers, far-memory stage
================ ====================================== ===========================

The north strip is sized by the east-west wires that cross one
vertical cut of it: both ports' request and response buses and the
far-memory bus, about 1,940 wires. M4 (48 nm pitch) and M6 (64 nm
pitch) give 36.5 tracks per um of strip height together, so at 75% of
the tracks the wires need 71 um. The top's own cells and the vertical
access to the slice pins bring this to about 80 um.

``u_slice0`` and ``u_slice1`` are placed R0, ``u_slice2`` and
``u_slice3`` MY, so that every slice's writeback pins face the
writeback partition. The slice's crossbar, ring, clock, reset and scan
pins are on its north edge, the DRAM-cache pins on its south edge and
the writeback pins on its east edge (R0). North and south pins are on
M5 only, so that a mirrored slice keeps them on the top's M5 tracks
when its right edge lies at 24 nm modulo 48 nm. East and west pins are
on M4 and M6.

Routing layers
~~~~~~~~~~~~~~

Partitions route on M1 to M6 and leave every third M6 track free for
the top. A slice is 261 um tall, which gives 4,078 M6 tracks and 1,359
free ones, about 1,090 after the partitions' own M6 power straps. The
links of ``u_slice0`` and ``u_slice3`` to the writeback partition
(about 650 wires each) run on these tracks over ``u_slice1`` and
``u_slice2``. The top routes to M7, and M8 and M9 carry power.


Power
-----

IR analysis assumes 4 mW for each ``fakeram_256x128``, 3 mW for each
``fakeram7_64x256`` and 2.5 mW for each ``fakeram_256x64``, so the
results are estimates. The 3% static drop is shared out: 2.0% for the
top grid from the bump feed points on M9 to the partition pins, and
1.0% inside each partition. Partitions have their power pins on M6.


Scan
----

Full scan with chains of balanced length: 16 in each slice, 12 in the
writeback partition and 8 in the top, each with its own top port as
the interface specification maps them. Flip-flops are swapped for scan
flops after the floorplan and the chains are stitched by placement
after the first global placement. No chain ends on a reset register.


Budgets
-------

The top's port budgets are the specification's: upstream ports 375 ps
(45% of the period), DRAM-cache links 292 ps (35%), far memory 460 ps
(55%), and the shift mode 45% of 5 ns. The partitions' port budgets,
with one constraint set for the slice that holds at all four
placements, are derived in the budget description.
