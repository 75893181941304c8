Floorplan
=========

The die is 570.1 x 390.0 um (1.46:1). The top's logic lies in a strip 120 um tall
along the north edge, under the two upstream ports. Below it the five
partitions stand side by side, ``u_slice0``, ``u_slice1``,
``u_writeback``, ``u_slice2`` and ``u_slice3`` from west to east, each
261.36 um tall, with plain channels of 10.8 um between them. A south
strip of 8.64 um holds the port buffers of the DRAM-cache links, and an
east strip of 23.9 um beside the north strip holds the far-memory
register stage. The slices on the east side are mirrored (MY), so every
slice's writeback link faces the writeback partition.

.. image:: kelson_dcc_placed.png

The scripts that build this floorplan are in ``flow/``, one folder a
level with its settings (``config.mk``) and hooks, and the common hooks
in ``flow/common``. ``make floorplan-LEVEL`` and ``make place-LEVEL``
run them, and ``make check-LEVEL`` holds the result to the figures
below (``scripts/check_floorplan.tcl``).


Partition sizes
---------------

Each partition's core is its standard-cell area over its utilization,
plus its SRAMs with 2 um halos. The cell area is counted after the
flip-flops are swapped for scan flops, without taps, and the halo area
is the union of the halos inside the core, since SRAMs that stand
against the core edge or against each other share or lose part of
their halos. The figures are measured on the floorplanned database
from the synthesis of the RTL at commit 7624f23, with ``MSHR_ENTRIES``
at 20.

==================== ======= ======== =========== ========== ========== =========== ================
Partition            Cells   Cell     Utilization Free core  SRAMs with Core        Die
                             area                            halos
                             (um2)                (um2)      (um2)      (um)        (um)
==================== ======= ======== =========== ========== ========== =========== ================
``dcc_slice``        53,734  9,978    62.3%       16,018     9,848      99.79 x     101.952 x 261.36
                                                                        259.20
``dcc_writeback``    56,649  10,058   62.9%       15,999     6,734      87.70 x     89.856 x 261.36
                                                                        259.20
==================== ======= ======== =========== ========== ========== =========== ================

The core is inset 1.08 um from the die on every side. Widths are whole
multiples of 0.432 um, the common pitch of the placement site (54 nm)
and of M5 (48 nm), so that the pins of a partition keep their tracks in
either orientation. The height, 968 rows of 0.27 um, is the first size
of the implementation plan. The check reports the die width that would
give the target exactly, so a new synthesis that moves the utilization
by more than a point is followed by a one-line change of ``DIE_AREA``
and ``CORE_AREA`` in the level's ``config.mk``.

The writeback partition came out at 56,649 cells, 42% over its planned
40,000, so it is 90 um wide where the plan had 66. With the slices at
102 um the die was 1.63:1 at the planned height and the plan's 80 um
north strip; the strip is now 120 um (R19) and the die 1.46:1. Taller partitions,
which would bring the die to 1.5:1, were tried at 293.76 um and lost
58 ps of slack in the slice at global route, because the slice's data
runs from north to south (``runs/partition_height.rst``).


Die and strips
--------------

============= ====================================== ===================
Region        Place                                  Size (um)
============= ====================================== ===================
die                                                  570.132 x 390.0
north strip   full width, y from 270.0 to 390.0      120.0 tall
slice row     y from 8.64 to 270.0                   261.36 tall
west margin   west of ``u_slice0``                   5.376
channels      between neighbouring partitions        10.8 (10.824 east
                                                     of the writeback)
south strip   under the partitions                   8.64 tall
east strip    east of ``u_slice3``                   23.9 wide
============= ====================================== ===================

The row starts at y = 8.64 um, a whole multiple of 0.192 um, which is
the common pitch of the M4 tracks (48 nm), the M6 tracks (64 nm) and
every third M6 track. The partitions' M4 and M6 pins and the M6 tracks
that they keep for the top therefore fall on the top's own tracks.

=============== =========== ========== ============ ==================
Instance        Orientation x (um)     Right edge   Right edge modulo
                                       (um)         48 nm
=============== =========== ========== ============ ==================
``u_slice0``    R0          5.376      107.328      0
``u_slice1``    R0          118.128    220.080      0
``u_writeback`` R0          230.880    320.736      0
``u_slice2``    MY          331.560    433.512      24 nm
``u_slice3``    MY          444.312    546.264      24 nm
=============== =========== ========== ============ ==================

An R0 partition starts on a multiple of 48 nm, so its M5 pins at
12 nm plus 48 nm steps meet the top's M5 tracks. A mirrored slice has
its right edge at 24 nm modulo 48 nm for the same reason (R17 of the
design review). ``flow/kelson_dcc/macros.tcl`` computes these places
from the partitions' sizes, and the check rejects any other.

The north strip is sized by the wires that cross it from east to west:
the request and response buses of both ports and the far-memory bus.
M4 and M6 give 36.5 tracks per um of strip height, of which 75% carry
long wires, and the top's own cells and the vertical runs to the
slices' north pins add a ninth. The plan's estimate of about 1,940
wires gave 80 um. The global route of the top counted 2,959 nets across
a cut in the middle of the strip, which by the same rule need 108 um of
tracks and 120 um in all (R19 of the design review,
``runs/top_routing.rst``). The top's cells are placed at a density of
0.18 to spread the crossbar and response logic over the strip.


Slice floorplan
---------------

.. image:: dcc_slice_placed.png

The four tag SRAMs stand in two columns of two against the west and
east edges at the north, mirrored on the west so that both columns
face the tag pipeline and the MSHR file between them. The two fill data
SRAMs stand in the south corners, again with their pins facing inward,
above the DRAM-cache link logic. The SRAMs' pins are all on one long
edge (M4), so each SRAM turns that edge to the logic, and the check
requires 5 um of rows in front of every pin edge.

=================== ======== ========================= ===========
SRAM                Count    Place                     Orientation
=================== ======== ========================= ===========
``fakeram_256x128`` 4        north, against the west   MY west,
                             and east edges, stacked   R0 east
``fakeram7_64x256`` 2        south corners             MY west,
                                                       R0 east
=================== ======== ========================= ===========

The east column stands 0.216 um off the core's east edge, so that its
pin edge is clear of an M5 strap: against the edge, the grid's M4 to M5
vias on the SRAMs' supply pins stood 25 nm from the signal wires at the
pins, an M4 spacing fault that only the sign-off's rule deck sees.
Rows are cut 2 um around every SRAM (``MACRO_ROWS_HALO_X`` and
``_Y``). The stacked tag SRAMs stand 0.96 um apart: abutted, the pin at
the corner of one could not be reached without an M4 spacing fault
against the other. Putting the fill data SRAMs under the tag columns instead, so
that their channel opened both ways, raised the overflow at global
route from 65 to 282 on the stand-in netlist, and a partial blockage in
front of the pin edges cost 19 ps (``runs/slice_macros.rst``).

Slice pins
~~~~~~~~~~

======= ======== ======================== =====================================
Edge    Layers   Spacing                  Ports
======= ======== ======================== =====================================
north   M5       one M5 track (48 nm), in ``req_*``, ``rsp_*``, ``cfg_*``, ``clk``,
                 the span between the tag ``rst_n``, ``node_id``, ``init_done``,
                 columns                  ``scan_*``
south   M5       two tracks or more       ``dc_req_*``, ``dc_rsp_*``
east    M4, M6   two tracks or more; M4   ``wb_req_*``, ``wb_rsp_*``,
                 only clear of the SRAMs  ``wb_fm_util``
======= ======== ======================== =====================================

The 735 north ports take one pin on every free M5 track of the span
between the tag columns, which has 1,205 free tracks at this width.
Each chain's ``scan_in`` and ``scan_out`` stand side by side, spread
over the north edge in the order of the chains, so that every chain
starts and ends in its own stretch. No pin lies on a supply strap or on
an M6 track that the top keeps.

Port cells
~~~~~~~~~~

Global placement can put an output's port buffer anywhere on the line
from its driver to its pin at the same wire length, and in the slice 450
of them stood 40 to 150 um inside. The top then drove that wire as part
of its own net. After global placement ``flow/common/port_cells.tcl``
therefore moves the port buffer of every DRAM-cache request, writeback
link and ring output that stands over 20 um from its pin to a spot 8 um
inside the edge in front of the pin (``MOVED_OUTPUTS``), unless that spot
lies under an SRAM. At the edge itself the buffers crowded the pins'
access. The writeback link and ring outputs drive a long wire at the top,
so their buffers become LVT ``BUFx12f`` cells that the repairs may not
resize (``STRONG_OUTPUTS``). Before that, and again after the repair
that follows the clock tree, ``flow/common/port_restore.tcl`` gives a
buffer at its pin to every input whose only load is not a buffer and
every output that no buffer drives. Timing-driven global placement had
rebuilt the buffer of ``dc_req_ready`` as an inverter pair, and that
repair had folded the buffer of ``rsp_valid`` into the AND gate ahead of
it, despite the router's setting that keeps port buffers.

The DRAM-cache pins under a fill SRAM reach their logic through the
corner beside the SRAM's pin face, where the response link's skid
buffers also stand. A soft blockage 12 um wide and 15 um tall in that
corner, filled to 40% at most, keeps room for their wires.


Writeback partition floorplan
-----------------------------

.. image:: dcc_writeback_placed.png

Both long edges belong to the slice links, 654 ports each for two
slices, so the SRAMs are kept off the west edge. Both writeback buffer
SRAMs hold data from all four links, one beat each, so they stand one
above the other against the east edge below a 24 um band for the
far-memory logic, with their pins to the west. The four tracker SRAMs
stand as two back-to-back pairs at the south, pins facing out, and a
full-width band between them and the buffer lets wires cross. The
back-to-back pairs abut exactly, since the 20 nm gap that the site grid
left between them was itself an M4 spacing fault.

=================== ======== ============================ ===========
SRAM                Count    Place                        Orientation
=================== ======== ============================ ===========
``fakeram7_64x256`` 2        east edge, below the north   R0
                             band, stacked
``fakeram_256x64``  4        south, two back-to-back      R0 west,
                             pairs                        MY east
=================== ======== ============================ ===========

Every SRAM of the writeback partition has a soft partial blockage in
front of its pin edge, 8 um deep and starting 3 um out, where global
placement fills the rows to 50% at most. It took the overflow at
global route from 1,711 to 964 and the worst slack from -157 ps to
-34 ps (``runs/writeback_macros.rst``). The first arrangement, a
column of SRAMs down the middle, overflowed 4,257 times.

======= ======== ================== ==========================================
Edge    Layers   Order              Ports
======= ======== ================== ==========================================
west    M4, M6   the two links      ``slice0_*``, ``slice1_*``
                 interleaved
east    M4, M6   the two links      ``slice2_*``, ``slice3_*``
                 interleaved
north   M5       one track or more  ``fm_*``, ``cfg_*``, ``clk``, ``rst_n``,
                 apart              ``node_id``, ``init_done``, ``scan_*``
======= ======== ================== ==========================================

Each edge interleaves its two links in the order of the slices' own
east pins (response, utilization, request), so a wire from either
slice crosses its channel at about the height where it left the slice.
On the north edge the far-memory payload comes first, from west to east,
and the five far-memory valid and ready outputs stand next to ``rst_n``,
which forces them low.

The same placement hook moves and strengthens the port buffers of the
links to ``u_slice0`` and ``u_slice3``, which cross a slice at the top,
and of the ring output (``slice*`` and ``cfg_out_*``).

Two placement regions keep port registers under their pins. The head
entry of the write data queue, with the queue's three clock gates and
its count, is placed in a band 12 um deep under the ``fm_wdata``,
``fm_wstrb`` and ``fm_wready`` pins, and the ``init_done`` register in
8 x 6 um under its pin. Both are inclusive, so other cells may share
them. The entries behind the head and the read skid buffer are not
fenced: a deeper region for them overflowed the north band (Writeback
partition timing, Port registers).


Top floorplan
-------------

The partitions are hardened blocks: placed FIRM by
``flow/kelson_dcc/macros.tcl``, with their LEF abstracts and one timing
view per corner from their own runs. Rows are cut 6 um east and west of
each partition, so the channels hold no cells, and 2 um north and south.
The 2,616 nets from partition to partition that run between the
partitions' side edges are marked don't-touch and driven by the
partitions' own port cells: they cross at most one slice on the kept M6
tracks, where no repeater can stand, and repeaters legalized into the
strips had made nets of 1,000 um. The 164 ring hops have both pins on
the partitions' north edges and run through the north strip. The hops
from ``u_slice1`` to ``u_slice2`` and from ``u_slice3`` to
``u_writeback`` are 180 to 210 um long, and unrepeated they read up to
573 ps of slew at the slow corner, so the ring hops are left to repair,
which repeats them in the strip. Global placement puts no cells in the
east strip beside the slice row.

======= ======== ============================================ ===================
Edge    Layers   Place                                        Ports
======= ======== ============================================ ===================
north   M5       west half, to 24 um short of the middle      ``up0_*``
north   M5       44 um span in the middle                     ``clk``, ``rst_n``,
                                                              ``scan_*``
north   M5       east half, from 24 um past the middle        ``up1_*``
south   M5       straight under the same-named pin of         ``dcN_*``
                 ``u_sliceN``, on its M5 track
east    M4, M6   beside the north strip, y from 271 to 348 um ``fm_*``
======= ======== ============================================ ===================

Routing layers
--------------

Partitions route signals on M2 to M6 (``MAX_ROUTING_LAYER`` M6) and the
top on M2 to M7. A partition keeps every third M6 track free for the
top: the tracks whose index from the die origin is a multiple of three,
at y = 0.016 um plus 0.192 um steps. Where no M6 strap lies, each such
track carries a routing blockage across the partition, which the
partition's router avoids. The abstract LEF closes M1 to M5 over the
whole partition and M6 everywhere but on these tracks, with the
obstruction stopping 48 nm short of each one, so the top's router sees
1,122 free M6 tracks over every partition. It also closes V5, because
the top's router put vias on the partitions' M5 pins 10 nm from the
partitions' own vias on the same pins, which an abstract does not show.
The top reaches those pins on M5 from outside.


Power grid
----------

=========== ============== ======= ======= ========= ==========================
Level       Layer          Width   Pitch   Direction Purpose
                           (um)    (um)
=========== ============== ======= ======= ========= ==========================
partitions  M1, M2         0.018   0.54    east-west rails of the rows
partitions  M5             0.12    4.32    north     VDD and VSS straps, 0.072
                                                     apart; cross the SRAMs'
                                                     M4 rails
partitions  M6             0.288   4.32    east-west VDD and VSS straps, 0.096
                                                     apart; the partition's
                                                     supply pins
top         M1, M2         0.018   0.54    east-west rails of the strips
top         M7             0.544   10.8    north     over the whole die
top         M8             2.0     12.5    east-west
top         M9             2.0     12.5    north     the top's supply pins
=========== ============== ======= ======= ========= ==========================

The SRAMs' supplies are M4 rails across their width, joined by vias from
every M5 strap that crosses them. The top joins the partitions' M6
straps from its M7 straps with a cut pitch of 0.078 um, and its strip
rails to M7 with via stacks. M8 and M9 get the resistance of the
extraction rules (8.4 and 8.9 mOhm per square) in the flow, since the
platform gives them none. The sign-off takes M7 to M9 at 0.4 ohm a
square, so M8 and M9 carry 2 um straps, the widest that the layers allow,
every 12.5 um: at 1.6 um every 25 um the top dropped 3.78% at the
writeback partition, and at 2 um every 12.5 um 1.94% (run record Whole
sign-off of every level).


Scan
----

After the floorplan every ``DFFHQNx1`` to ``x3`` is replaced by the
``SDFHx1`` to ``x3`` of the same threshold voltage, with ``SE`` on
``scan_en`` (``flow/common/scan_swap.tcl``). The synthesis script bars
``DFFHQx4``, which has no scan twin, and the flow passes it to the
router's don't-use list on the make command line, since the platform
overwrites ``DONT_USE_CELLS``. After global placement
``flow/common/scan_stitch.tcl`` sorts the scan flops from west to east,
cuts them into equal groups, one a chain, and runs each group south
along its western half and back north along its eastern half, from
``scan_in`` to ``scan_out``. ``SDFH`` has only ``QN``, so every link
inverts. A chain never ends on a flop whose ``D`` comes from ``rst_n``
through buffers alone. The placement's buffer repair then builds the
``scan_en`` tree.

============== ====== ============ ===============
Level          Chains Scan flops   Flops a chain
============== ====== ============ ===============
dcc_slice      16     16,174       1,010 or 1,011
dcc_writeback  12     16,766       1,397 or 1,398
kelson_dcc     8      15,053       1,881 or 1,882
============== ====== ============ ===============

The top's chains use ``scan_in[83:76]`` and ``scan_out[83:76]``.

A shift link from ``QN`` to ``SI`` must hold at the fast corner against
10 ps of hold uncertainty, the repair's margin of 15 ps and the hold time
of the ``SI`` pin (4 to 5 ps). ``SDFHx1`` gives about 40 ps from its
clock pin to ``SI``, which covers a link within one clock leaf, where
the two clock arrivals differ by 0.2 ps on average. Between two leaves
the capture clock came 12 ps later on average and up to 33 ps, of which
about 5 ps is skew of the tree and the rest the 5% derate of the two
branches below their common buffer. In the slice the placement's chains
had 9,929 of their 16,158 links between two leaves, and 58% of those
missed the margin before the hold repair, against 5% of the links
within a leaf.

Every level's chains are therefore stitched again once the tree is built,
ahead of the tree stage's timing repair (``flow/common/scan_leaves.tcl``,
run when ``SCAN_STITCH_BY_LEAF`` is 1). The scan flops are grouped by
the net on their ``CLK`` pin. The leaves are sorted from west to east by
their centre and cut into chains of the lengths that placement gave, so
that a leaf is split only at the end of a chain. Each chain runs south
along its western half and north along its eastern half, leaf by leaf,
and within a leaf each flop is followed by the nearest one left,
starting from the ``scan_in`` pin. Each chain keeps its ports and its
port buffers, and the rule on the reset pipeline still holds. The slice
then has 1,205 links between two leaves of its 16,158, the writeback
partition 878 of 16,754 and the top 970 of 15,045. The top repairs hold
to the partitions' margin of 15 ps: a link within one leaf has about
25 ps of hold slack at FF, so the top's earlier margin of 25 ps padded
11,754 of its 15,053 ``SI`` pins.


Clock tree
----------

Every level builds its tree from SLVT ``BUFx12f`` and ``BUFx16f`` with a
leaf slew aim of 60 ps (45 ps in the writeback partition), and times
clock wires as M5. The library's own aim of 36 ps and RVT ``BUFx12``
gave nine levels and 390 to 415 ps of latency in the slice, against 279
to 302 ps with LVT buffers and a 60 ps aim on the same placement
(``runs/clock_tree.rst``), and SLVT buffers brought the partitions' trees
to about 250 ps (``runs/top_latency.rst``). In the writeback partition,
leaves of 64 registers read 72.6 ps of slew at the typical corner on the
extracted wires with a 60 ps aim, against the sign-off's 60 ps limit. The SRAMs' clock pins are taken off the
clock net before the tree is built and each joins the leaf net of its
nearest flop afterwards, so that the SRAMs are clocked with their
registers rather than on a macro tree of their own. The timing repair
of the tree stage waits for the constraints to be read again with the
tree in place, because the port budgets count from it.


Checks and open points
----------------------

``make check-LEVEL`` runs ``scripts/check_floorplan.tcl`` on the
floorplan and on the placement: flow settings (routing layers, chains,
row cuts), starting utilization within a point of the target, SRAMs
inside the core, apart and with their pins facing rows, no row or cell
within a halo, every port on its edge and layer and none on a kept M6
track, the kept tracks blocked, the top's row order, orientations,
channels and pin tracks, and the chains traced from port to port.
Chains are traced through the buffer trees that repair puts on scan
nets, which may also drive functional loads.

The check was seen to fail on two bad inputs. A copy of the slice with
one tag SRAM turned, one crossbar pin moved to the south edge on M4 and
the top routing layer set to M7 gave four failures. A copy of the
placed slice with one flop's scan input cut gave ``scan: 15 of 16
chains stitched, 15164 of 16174 flops``.

The partitions route in detail without a router violation. The top's
global route still overflows (``runs/top_placement.rst``), so the top
was not routed. No drop over the grid was analysed, and no parasitics
were extracted. Figures that rest
on the SRAMs' typical views are estimates.


Flow targets
------------

Each stage keeps its database, and reruns only when the content of the
files that it reads changes: the level's netlist and constraints, its
hook scripts, and the section of ``config.mk`` for that stage.

======================= =============================================
Target                  Result
======================= =============================================
``floorplan-LEVEL``     floorplan, SRAMs, scan flops, grid and pins
``place-LEVEL``         placement with the scan chains stitched
``cts-LEVEL``           clock tree and its timing repair
``groute-LEVEL``        global route
``route-LEVEL``         detailed route
``views-LEVEL``         abstract LEF and slow and fast Liberty views
                        of a partition, for the top
``check-LEVEL``         ``scripts/check_floorplan.tcl`` on the
                        floorplan and the placement
``audit-LEVEL``         constraints, supplies, macros, routes, router
                        violations and slack of the last stage that CI
                        reaches, against ``signoff/pending``
``picture-LEVEL``       the placement as DEF and as a picture
``ci-flow``             every level as far as CI takes it, with both
                        checks; run it with ``make -k`` so that one
                        level's fault does not stop the others
======================= =============================================

The levels write to ``$(BUILD)/LEVEL/``. CI takes the partitions to
detailed routing and the top to its clock tree, until the top's global
route fits (``CI_STAGE_LEVEL`` in ``flow/flow.mk``).
