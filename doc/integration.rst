Integration notes
=================

Kelson-DCC is delivered as one top, ``kelson_dcc``, built on two
hardened partitions: ``dcc_slice``, placed four times from one abstract,
and ``dcc_writeback``. The SoC sees only the top. Its ports, registers
and link protocols are given in the interface specification, and the
partitions' port budgets in the budget description. The figures below
come from the layouts of the build of the release runs of commit
127262b (``runs/release_1_1.rst``) unless a table names another run;
the top's release run there failed its record check alone. Figures that rest on the SRAMs'
typical-only timing views or on the specification's SRAM power are
estimates.


Hand-off views
--------------

``make handoff`` rebuilds what is out of date and collects the views of
every level under ``build/handoff/LEVEL`` with a generated
``MANIFEST.tsv``, which lists each file's size, SHA-256, the commit at which it
was collected, and the make target that wrote it. Nothing in it is
committed.

============= =================================== ==================================================
View          Files                               Written by
============= =================================== ==================================================
GDS           ``LEVEL.gds``; the top's holds the  ``make finish-LEVEL``, from the final database
              partitions' layouts merged
LEF abstract  ``dcc_slice.lef``,                  ``make handoff-LEVEL`` (``flow/common/views.tcl``)
              ``dcc_writeback.lef``
Liberty       ``LEVEL_SS.lib``, ``_TT``, ``_FF``  ``make handoff-LEVEL``, one router session a
              for each partition                  corner with only that corner loaded
Netlist       ``LEVEL.v``                         ``make finish-LEVEL``
SPEF          ``LEVEL_SS.spef``, ``_TT``, ``_FF`` ``make finish-LEVEL``; the kit's extraction
                                                  rules have one corner, so the three files
                                                  hold the same extraction
SDC           ``LEVEL.func.sdc``,                 committed in ``constraints/``; a partition's
              ``LEVEL.shift.sdc``                 SDC files are its budget files
Clock figures ``clock/clock_insertion.tsv``       ``make clock-insertion``
============= =================================== ==================================================

The Liberty views are written from the final database with extracted
parasitics and from constraints without port drivers, since a driving
cell on ``clk`` would count into every arc. The one slice abstract and
the one set of slice views serve all four instances. Each corner's view is
written in a session of its own, because with several corners loaded
the fast view takes the slow corner's clock-to-output and hides hold
misses at the top. The views of the release build keep the corners
apart, for example the rising ``init_done`` at the smallest clock slew
and load of its table:

================= ========= ========= =========
Clock to output   SS (ps)   TT (ps)   FF (ps)
================= ========= ========= =========
``dcc_slice``     362.6     275.2     227.2
``dcc_writeback`` 376.4     283.2     233.3
================= ========= ========= =========


Placement
---------

=============== =========== ============ ============ ===================
Instance        Orientation x (um)       y (um)       Size (um)
=============== =========== ============ ============ ===================
``u_slice0``    R0          5.376        8.64         101.952 x 261.36
``u_slice1``    R0          118.128      8.64         101.952 x 261.36
``u_writeback`` R0          230.880      8.64         89.856 x 261.36
``u_slice2``    MY          331.560      8.64         101.952 x 261.36
``u_slice3``    MY          444.312      8.64         101.952 x 261.36
=============== =========== ============ ============ ===================

The die is 570.132 x 390.0 um. The top's own logic stands in the north
strip (y from 270.0 to 390.0 um) and in the east strip beside it. An R0
partition starts on a multiple of 48 nm and a mirrored slice ends at
24 nm modulo 48 nm, so that every partition's M5 pins fall on the top's
M5 tracks (Floorplan, Die and strips). The top cuts its rows 6 um east
and west of each partition and 2 um north and south of it, so the 10.8 um
channels hold no cells.


Pins and layers
---------------

================= ===== ====== =====================================================
Partition         Edge  Layers Ports
================= ===== ====== =====================================================
``dcc_slice``     north M5     ``req_*``, ``rsp_*``, ``cfg_*``, ``clk``, ``rst_n``,
                               ``node_id``, ``init_done``, ``scan_*``
``dcc_slice``     south M5     ``dc_req_*``, ``dc_rsp_*``
``dcc_slice``     east  M4, M6 ``wb_req_*``, ``wb_rsp_*``, ``wb_fm_util`` (west in
                               the mirrored ``u_slice2`` and ``u_slice3``)
``dcc_writeback`` west  M4, M6 ``slice0_*``, ``slice1_*``, interleaved
``dcc_writeback`` east  M4, M6 ``slice2_*``, ``slice3_*``, interleaved
``dcc_writeback`` north M5     ``fm_*``, ``cfg_*``, ``clk``, ``rst_n``, ``node_id``,
                               ``init_done``, ``scan_*``
================= ===== ====== =====================================================

Partitions route signals on M2 to M6 and the top on M2 to M7. The
abstracts close M1 to M5 and V5 over the whole partition, so the top
reaches the M5 pins from outside, and close M6 except on the tracks that
the top owns. The top owns every third M6 track over each partition: the
tracks whose index from the die origin is a multiple of three, at
y = 0.016 um plus steps of 0.192 um, 1,122 tracks over a partition. A
partition keeps a routing blockage on each of them where no M6 strap
lies. The links from ``u_slice0`` and ``u_slice3`` to the writeback
partition cross ``u_slice1`` and ``u_slice2`` on those tracks,
unrepeated, so their drivers are LVT ``BUFx12f`` cells with a 25 fF load
in the partitions' budgets.

The top's pins are on M5 on the north and south edges and on M4 and M6
on the east edge (Floorplan, Top floorplan).


Power
-----

============ ===== ========== ========== ========= =====================================
Level        Layer Width (um) Pitch (um) Direction Use
============ ===== ========== ========== ========= =====================================
partitions   M5    0.12       4.32       north     VDD and VSS straps over the rows and
                                                   the SRAMs' M4 rails
partitions   M6    0.288      4.32       east-west VDD and VSS straps, the partitions'
                                                   supply pins
top          M7    0.544      10.8       north     over the whole die
top          M8    2.0        12.5       east-west
top          M9    2.0        12.5       north     the top's supply pins
============ ===== ========== ========== ========= =====================================

The top meets each partition's M6 straps from its own M7 straps through
vias with a cut pitch of 0.078 um, which keeps the rule deck's V6 spacing.
The SoC feeds the top's M9 straps from its bumps. The drop limit of 3%
is shared out: 1.0% to each partition and 2.0% to the top's grid, since
the drops of the levels add. The top's IR check assumes a bump map
that the chip's replaces: for each rail a 16 um pad every 50 um in x
and y on its own M9 straps, the rails in a checkerboard, each pad
feeding its strap at four points (96 VDD and 77 VSS pads,
``signoff/kelson_dcc.bumps.toml``, written by ``scripts/bump_sources.py``).
The drop on each rail, from the release sign-off of each level, in
which the top's IR check read both partitions' power (run record Release run of
the repaired RTL), is an estimate, because it rests on the
specification's SRAM power:

================= ========== ========== ========
Level             VDD        VSS        Limit
================= ========== ========== ========
``dcc_slice``     0.62%      0.47%      1%
``dcc_writeback`` 0.61%      0.59%      1%
``kelson_dcc``    1.99%      1.92%      2%
sum, worst        2.61%      2.52%      3%
================= ========== ========== ========

The sum adds the top's worst drop to the worst partition's, an upper
bound: the top's worst points lie at the centres of the writeback
partition (VDD) and of ``u_slice3`` (VSS).


Clock
-----

The block runs on one clock, ``clk``, at 833 ps, with no asynchronous
input. The top builds its tree to the partitions' clock pins and
balances it to the insertion delay that each partition's Liberty view
gives. Each partition's own tree, measured from its ``clk`` pin on its
final netlist and extracted wires (``make clock-insertion`` in ``make handoff`` of commit 127262b on that build), is:

================= ====== ========= ============ ========= ============ ===========================
Partition         Corner Registers Minimum (ps) Mean (ps) Maximum (ps) Port registers, spread (ps)
================= ====== ========= ============ ========= ============ ===========================
``dcc_slice``     SS     16,502    85.7         240.0     255.3        22.5 (230.1 to 252.6)
``dcc_slice``     FF     16,502    67.7         165.0     179.0        19.9 (157.3 to 177.2)
``dcc_writeback`` SS     20,000    126.4        268.9     290.6        25.5 (258.3 to 283.8)
``dcc_writeback`` FF     20,000    92.7         181.3     200.8        27.9 (170.2 to 198.1)
================= ====== ========= ============ ========= ============ ===========================

The shift mode gives the same figures. The minimum belongs to the
SRAMs' clock pins, which hang on the first leaves. Port registers are
those that capture an input or launch an output. The sign-off holds
them within 41.65 ps of the mean arrival (5% of the period).

The slew at the partitions' clock pins in the top's layout before the
change to its M8 and M9 grid (not measured again on later layouts),
read with
the top's constraints, extracted wires and the partitions' views, is
22.5 to 33.8 ps at SS and 18.3 to 29.2 ps at FF at the slices, and 26.9
and 20.2 ps at the writeback partition. The top's tree reaches those
pins 149.0 to 159.2 ps after its ``clk`` port at SS. The sign-off's limit on any clock pin is 60 ps at
the typical corner, and the partitions' trees were built to 45 ps.


Reset
-----

``rst_n`` is synchronous and active low. It must be driven from a
register on ``clk`` and held low for at least 16 cycles: two register
stages to the partitions, two more inside them, and twelve cycles for
the last configuration packet to leave the ring. The top registers
``rst_n`` once and drives a registered copy to each partition's
``rst_n`` pin from a register beside that pin.

A reset of the block is a reset of its whole clock domain. The two mesh
stops on the upstream ports, the four DRAM-cache channel controllers
and the far-memory controller must be reset on the same edge and must
hold their own valid and ready outputs low from the first cycle in
which ``rst_n`` is low. The block's own outputs go low one or two cycles
later (interface specification, Reset), so a beat that a partner still
accepts in the first cycle of a reset is lost at both ends. AXI4 allows
a partner to hold its ready signals high during reset, so the SoC must
gate them with the same reset where it does so.


Scan
----

Scan shift runs at 200 MHz with ``scan_en`` high. Each of the 84 chains
has its own pair of top ports, and the top joins a partition's local
chain ports through buffers alone.

========= ================================= =============== ====== ==============
Chains    ``scan_in`` and ``scan_out`` bits Instance        Chains Flops a chain
========= ================================= =============== ====== ==============
slice N   ``[16N+15:16N]``                  ``u_sliceN``    16     1,010 or 1,011
writeback ``[75:64]``                       ``u_writeback`` 12     1,397 or 1,398
top       ``[83:76]``                       ``kelson_dcc``  8      1,881 or 1,882
========= ================================= =============== ====== ==============

Chain ``k`` of a level uses bit ``k`` of its range. Every flop inverts
(``SDFH`` has only ``QN``), so a chain of odd length returns its input
inverted. The lengths and inversions of every chain are written by
``scripts/scan_chains.py`` when ``make scan`` runs the shift test.


Budgets
-------

The partitions' SDC files are their budget files. Each input and output
of a partition has a maximum delay from the clock's mean arrival at the
partition's registers, and a minimum of 0. They were set once from flat
timing of the routed levels, so that each partition keeps about half of
the spare of every link and the top the other half (budget description,
Rebudget from flat timing). On the links between a slice and the
writeback partition both ends are partitions and each keeps half, so
the two budgets together keep the whole spare of the link and the top
keeps only its wire and skew: on ``wb_rsp_valid`` into ``u_slice3``,
231.0 ps of flat slack became 114.1 ps in hand at the slice and
112.2 ps at the writeback partition, and flat timing of the layouts
of 127262b shows +188.2 ps. They assume of the top's wires what flat
timing measured on the layouts of commit 4aff7fa, at the worst of the
four slice placements:

=========================== ===================================== ===========
Link                        The top's part                        Skew
=========================== ===================================== ===========
slice to writeback, near    1 to 5 ps, across one channel         68 to 70 ps
slice to writeback, far     61 to 81 ps, over a slice, unrepeated 68 to 74 ps
ring hop across a partition up to 326 ps, repeated in the strip   37 to 65 ps
slice DRAM-cache outputs    72 to 103 ps past the top's 292 ps    36 to 59 ps
partitions' scan outputs    167 to 300 ps past the top's 292 ps   35 to 58 ps
=========================== ===================================== ===========

A change of the top's floorplan that lengthens one of these runs must
be checked by flat timing before the partitions are reused.


Flat timing
-----------

``make flat-timing`` times the top with the partitions' netlists in
place of their views, with each level's extracted parasitics
(``read_spef -path`` for each instance), in both modes at SS and FF,
against the top's constraints. It writes ``build/flat/MODE_CORNER.tsv``
(worst slack of each instance and of each port group), the worst paths,
and in the functional mode at SS the shares of each port group's worst
path (``func_slow_shares.tsv``). ``make rebudget`` adds each partition's
own port slack and prints the budgets that the rule gives. On the
layouts of 127262b (``runs/release_1_1.rst``) flat timing passes in
every mode and corner: setup +9.5, +12.1, +16.1 and +7.1 ps at
``u_slice0`` to ``u_slice3`` and +17.2 ps in the writeback partition,
hold +15.1 ps or more.
