Kelson-DCC checks
=================

Beside the sign-off, the project checks the netlists and layouts of
every level on its own: each netlist is proved equivalent to the RTL,
each synthesized netlist is simulated in four states through reset,
the top is timed flat with its partitions, and the targets of the
implementation plan that the sign-off does not measure are held to
their limits. The commands and options of the tools are in ``tools/``
(``equiv.mk``, ``equiv/prove.sh`` and ``xcheck.mk``). The make rules of
the layout checks are in ``flow/checks.mk``.

============================== ==========================================
Target                         Check
============================== ==========================================
``make equiv``                 equivalence of each level's last netlist
``make equiv-ci``              the same, on the databases that CI reaches
``make xcheck-LEVEL``          four-state reset simulation
``make flat-timing``           flat timing, both corners and both modes
``make check-targets``         the plan's targets at every level
``make check-targets-LEVEL``   the plan's targets at one level
============================== ==========================================

The two layout checks exit non-zero with a ``FAIL`` line when a target
is missed, and also when an input, a report or a figure is missing.


Equivalence with the RTL
------------------------

The equivalence checker proves that a netlist computes the same port
values as the RTL in every cycle after a reset, for every sequence of
inputs. Each level is proved alone. The SRAM macros are compared at
their pins, and at the top the four slices and the writeback partition
are black boxes, also compared at their pins, so the top's proof covers
the top's own logic and its wiring to the partitions.

=========================== =================================== ====================================
Target                      Netlist                             Folder
=========================== =================================== ====================================
``make equiv-synth-LEVEL``  ``build/LEVEL/synth.v``             ``build/LEVEL/equiv/synth/``
``make equiv-LEVEL``        the flow's last netlist             ``build/LEVEL/equiv/final/``
``make equiv``              ``equiv-LEVEL`` of all three levels
``make equiv-fault-LEVEL``  ``synth.v`` with one gate changed   ``build/LEVEL/equiv/fault/``
=========================== =================================== ====================================

The flow's last netlist is ``EQUIV_NETLIST_LEVEL``. Until the flow
writes one, it is written from the last database of the flow
(``EQUIV_DB_LEVEL``, the routed one by default) into
``build/LEVEL/equiv/final.v``.

A job compares the netlist with a reference that synthesis writes from
the files of ``rtl/files.f`` without optimizing them. The stages that
synthesis writes beside ``synth.v`` guide the search. The checker
trusts nothing in them, so the same stages serve for the netlists of
the layout. The claim of a pass is as follows.

- ``rst_n`` is held low for 16 cycles, the minimum reset length of the
  interface specification (Reset). The comparison starts after that,
  so the behaviour during the first reset is not compared.
- Registers are matched freely, so a register that layout duplicates
  or that synthesis encodes differently still passes. Every power-up
  state of the netlist must behave as some power-up state of the RTL.
- An ``x`` of the RTL must be matched whatever value it takes, except
  where the reference reports values that the RTL leaves open (a read
  past the end of an array, a case without default). Such an ``x`` is
  then a don't-care that synthesis may fill, and the reported lines are
  kept in ``open_values.txt`` beside the job.
- Once the scan chains are stitched, ``scan_en`` is held low and
  ``scan_out`` is left out on both sides, because the RTL ties it low.
  A netlist counts as stitched when it holds scan flops.
- Cells without pins (taps and fill) are dropped from the copy of the
  netlist that is proved.

Only exit status 0 passes. Status 2 means that the search found no
answer within its budget (``EQUIV_BUDGET_S``, 3600 s), which can hide
a real difference, so it fails the target.

What the check leaves out:

- timing, hold and the clock tree's skew
- the shift path under ``scan_en`` high, and the order of the chains
- the contents of the SRAM macros and, at the top, of the partitions
- glitches on the gated clocks, which are guarded on a best-effort
  basis only

Results
~~~~~~~

The netlists below are those of commit 6f56fca, which the first full
run of the flow took. ``synth.v`` of every level was also proved at
commit f478b44, in 9 to 14 s. Times include writing the reference, on
four threads.

================= ==================== ============ ====== =======
Level             Netlist              Instances    Result Time
================= ==================== ============ ====== =======
``dcc_slice``     ``synth.v``          54,561       pass   17 s
``dcc_slice``     routed, stitched     73,866       pass   18 s
``dcc_writeback`` ``synth.v``          55,605       pass   13 s
``dcc_writeback`` routed, stitched     76,371       pass   13 s
``kelson_dcc``    ``synth.v``          38,932       pass   11 s
``kelson_dcc``    clock tree, stitched 64,880       pass   11 s
================= ==================== ============ ====== =======

The instances of the layout netlists exclude the tap cells. The top's
flow had not routed when these runs were made, so its last database
was the one after the clock tree.

Every level's reference reports an open ``x``, so every job runs with
the don't-care rule. With ``x`` free, the slice's proof ran to its
budget with no answer (status 2), because ``rtl/dcc_slice_wb_link.sv``
reads ``first_err`` past the end of its 20 entries (line 341). With the
rule it passes in 17 s.

Deliberate fault
~~~~~~~~~~~~~~~~

``make equiv-fault-LEVEL`` changes, in a copy of ``synth.v``, the
first AND gate that drives a port into a NAND. The target passes only
when the checker reports a difference (status 1).

================= =============================== ========================= ======
Level             Gate changed                    Difference reported at    Time
================= =============================== ========================= ======
``dcc_slice``     ``_059317_``, AND2 to NAND2     ``dc_req_valid``          55 s
``dcc_writeback`` ``_057783_``, AND2 to NAND2     ``cfg_out_valid``         44 s
``kelson_dcc``    ``_043322_``, AND2 to NAND2     ``up1_awready``           33 s
================= =============================== ========================= ======

A first trial changed the first AND gate of the slice's file, deep in
its logic. The checker had no answer after 32 minutes and the run was
stopped. Such a run ends at its budget with status 2, which fails the
target as well, but it gives no trace, which is why the demonstration
changes a gate at a port.

In CI
~~~~~

CI runs ``make equiv-ci`` right after the flow (``flow-ci``). It proves
the netlist of the last database that the CI flow reaches at each
level, the one of ``CI_STAGE_LEVEL`` (``flow/flow.mk``): the detailed
route (``5_2_route``) of the partitions and the clock tree (``4_cts``)
of the top. The target gives ``EQUIV_DB_LEVEL`` on make's command line,
so the top's database follows its CI stage when that moves.

The first run, from the netlists of commit 5c10f42 with the flow rerun
in a build folder of its own, took 161 s for the three levels on four
threads, on a machine shared with other runs. Both partitions differed
from their RTL, and the difference was real. After the clock tree,
``flow/common/post_cts.tcl`` joined each SRAM's clock pin to the leaf
net of the nearest flop, and where that flop stood behind a clock gate,
the SRAM was clocked through the gate. In the slice the tag SRAMs
``u_tags.g_bank[0].g_way[1]`` and ``g_bank[1].g_way[0]`` hung on the
trees of ``u_lookup.g_queue[11].u_payload_gate`` and
``u_mshr.g_entry[10].u_target_gate``, and in the writeback partition
three of the six SRAMs hung on gated trees. The hook now takes the
SRAMs' clock only from flops whose clock comes from ``clk`` through
buffers alone.

================= ============= ===================== ===================
Level             Database      Before the hook's fix After (main build)
================= ============= ===================== ===================
``dcc_slice``     ``5_2_route`` differs, 87 s         equivalent
``dcc_writeback`` ``5_2_route`` differs, 62 s         equivalent
``kelson_dcc``    ``4_cts``     equivalent, 11 s      equivalent
================= ============= ===================== ===================

The run after the fix took about 40 s for the three levels together.


Four-state reset check
----------------------

The simulator runs each level's synthesized netlist from an all-``x``
start with the kit's cell models with their specify blocks off, and
the SRAMs' behavioural models of ``macros/``. ``rst_n`` is held low
for 16 cycles with every other input at 0, then released. For the
following 500 cycles every control output must be 0 or 1 at each
rising edge. The top is simulated with the netlists of its partitions.

================= ==============================================================
Level             Control outputs checked
================= ==============================================================
``dcc_slice``     ``init_done``, ``req_ready``, ``rsp_valid``, ``rsp_last``,
                  ``rsp_write``, ``dc_req_valid``, ``dc_req_cmd``,
                  ``dc_req_last``, ``dc_rsp_ready``, ``wb_req_valid``,
                  ``wb_req_kind``, ``wb_req_last``, ``wb_rsp_ready``,
                  ``cfg_out_valid``
``dcc_writeback`` ``init_done``, ``sliceN_req_ready``, ``sliceN_rsp_valid``,
                  ``sliceN_rsp_kind``, ``sliceN_rsp_last``, ``fm_awvalid``,
                  ``fm_wvalid``, ``fm_wlast``, ``fm_bready``, ``fm_arvalid``,
                  ``fm_rready``, ``cfg_out_valid``
``kelson_dcc``    ``upN_awready``, ``upN_wready``, ``upN_bvalid``,
                  ``upN_arready``, ``upN_rvalid``, ``upN_rlast``,
                  ``dcN_req_valid``, ``dcN_req_cmd``, ``dcN_req_last``,
                  ``dcN_rsp_ready``, ``fm_awvalid``, ``fm_wvalid``,
                  ``fm_wlast``, ``fm_bready``, ``fm_arvalid``, ``fm_rready``
================= ==============================================================

``make xcheck-LEVEL`` runs the testbench ``tests/cases/xcheck_tb.sv``
(top module ``xcheck_LEVEL``) and writes ``build/xcheck/LEVEL.log``.
The run passes when the simulator exits with 0 and the log ends with
``XCHECK PASS``. Each unknown sample is reported with the output and
the clock edge, counted from the start (edges 1 to 16 are the reset).

The kit has cell models for RVT only. The LVT cells behave alike, so
their models are made at run time as copies with the names changed
(``build/xcheck/cells_lvt.v``).

The check proves that the outputs are known for this one input
sequence. It does not show that every register has a reset: a register
without reset that loads a known value during the reset becomes known
and passes. It says nothing of the data outputs, of other input
sequences or of timing. The cell models' tables can be pessimistic
about ``x`` (a multiplexer whose inputs agree) or optimistic, so a
failure is first confirmed in the RTL.

Results
~~~~~~~

The check reads each level's final netlist (``build/LEVEL/final.v``).
On the final netlists of the main build of commit ``718bf07`` every
level passes (``XCHECK PASS`` at 517 cycles for ``dcc_slice``,
``dcc_writeback`` and ``kelson_dcc``), each in 1 to 2 s. ``make
xcheck-fault-kelson_dcc`` on the same netlists failed as it must, with
``up0_awready``, ``up0_wready`` and ``up0_arready`` unknown at edge 19.

The first runs, at commits 6f56fca and f478b44 on the synthesized
netlists, failed with the unknown outputs below. Both causes were
mended in the RTL by a reset on the control fields of the output
registers.

================= ============================= ==========================================================
Level             Unknown outputs               Cause
================= ============================= ==========================================================
``dcc_slice``     ``dc_req_cmd`` at edges 17    The skid register at the DRAM-cache link output had no
                  to 19                         reset on its data and loaded the link's next command in
                                                every cycle without a transfer.
``dcc_writeback`` ``fm_wlast`` at every edge    ``w_last`` came out of the write engine's data queue,
                                                whose entries had no reset.
``kelson_dcc``    ``dcN_req_cmd`` at edges 17   The two causes above, seen through the top.
                  to 20, ``fm_wlast`` at every
                  edge
================= ============================= ==========================================================

Deliberate fault
~~~~~~~~~~~~~~~~

``make equiv-fault-LEVEL`` changes, in a copy of ``synth.v``, the
first AND gate that drives a port into a NAND. The target passes only
when the checker reports a difference (status 1).

================= =============================== ========================= ======
Level             Gate changed                    Difference reported at    Time
================= =============================== ========================= ======
``dcc_slice``     ``_059317_``, AND2 to NAND2     ``dc_req_valid``          55 s
``dcc_writeback`` ``_057783_``, AND2 to NAND2     ``cfg_out_valid``         44 s
``kelson_dcc``    ``_043322_``, AND2 to NAND2     ``up1_awready``           33 s
================= =============================== ========================= ======

A first trial changed the first AND gate of the slice's file, deep in
its logic. The checker had no answer after 32 minutes and the run was
stopped. Such a run ends at its budget with status 2, which fails the
target as well, but it gives no trace, which is why the demonstration
changes a gate at a port.

In CI
~~~~~

CI runs ``make equiv-ci`` right after the flow (``flow-ci``). It proves
the netlist of the last database that the CI flow reaches at each
level, the one of ``CI_STAGE_LEVEL`` (``flow/flow.mk``): the detailed
route (``5_2_route``) of the partitions and the clock tree (``4_cts``)
of the top. The target gives ``EQUIV_DB_LEVEL`` on make's command line,
so the top's database follows its CI stage when that moves.

The first run, from the netlists of commit 5c10f42 with the flow rerun
in a build folder of its own, took 161 s for the three levels on four
threads, on a machine shared with other runs. Both partitions differed
from their RTL, and the difference was real. After the clock tree,
``flow/common/post_cts.tcl`` joined each SRAM's clock pin to the leaf
net of the nearest flop, and where that flop stood behind a clock gate,
the SRAM was clocked through the gate. In the slice the tag SRAMs
``u_tags.g_bank[0].g_way[1]`` and ``g_bank[1].g_way[0]`` hung on the
trees of ``u_lookup.g_queue[11].u_payload_gate`` and
``u_mshr.g_entry[10].u_target_gate``, and in the writeback partition
three of the six SRAMs hung on gated trees. The hook now takes the
SRAMs' clock only from flops whose clock comes from ``clk`` through
buffers alone.

================= ============= ===================== ===================
Level             Database      Before the hook's fix After (main build)
================= ============= ===================== ===================
``dcc_slice``     ``5_2_route`` differs, 87 s         equivalent
``dcc_writeback`` ``5_2_route`` differs, 62 s         equivalent
``kelson_dcc``    ``4_cts``     equivalent, 11 s      equivalent
================= ============= ===================== ===================

The run after the fix took about 40 s for the three levels together.


Four-state reset check
----------------------

The simulator runs each level's synthesized netlist from an all-``x``
start with the kit's cell models with their specify blocks off, and
the SRAMs' behavioural models of ``macros/``. ``rst_n`` is held low
for 16 cycles with every other input at 0, then released. For the
following 500 cycles every control output must be 0 or 1 at each
rising edge. The top is simulated with the netlists of its partitions.

================= ==============================================================
Level             Control outputs checked
================= ==============================================================
``dcc_slice``     ``init_done``, ``req_ready``, ``rsp_valid``, ``rsp_last``,
                  ``rsp_write``, ``dc_req_valid``, ``dc_req_cmd``,
                  ``dc_req_last``, ``dc_rsp_ready``, ``wb_req_valid``,
                  ``wb_req_kind``, ``wb_req_last``, ``wb_rsp_ready``,
                  ``cfg_out_valid``
``dcc_writeback`` ``init_done``, ``sliceN_req_ready``, ``sliceN_rsp_valid``,
                  ``sliceN_rsp_kind``, ``sliceN_rsp_last``, ``fm_awvalid``,
                  ``fm_wvalid``, ``fm_wlast``, ``fm_bready``, ``fm_arvalid``,
                  ``fm_rready``, ``cfg_out_valid``
``kelson_dcc``    ``upN_awready``, ``upN_wready``, ``upN_bvalid``,
                  ``upN_arready``, ``upN_rvalid``, ``upN_rlast``,
                  ``dcN_req_valid``, ``dcN_req_cmd``, ``dcN_req_last``,
                  ``dcN_rsp_ready``, ``fm_awvalid``, ``fm_wvalid``,
                  ``fm_wlast``, ``fm_bready``, ``fm_arvalid``, ``fm_rready``
================= ==============================================================

``make xcheck-LEVEL`` runs the testbench ``tests/cases/xcheck_tb.sv``
(top module ``xcheck_LEVEL``) and writes ``build/xcheck/LEVEL.log``.
The run passes when the simulator exits with 0 and the log ends with
``XCHECK PASS``. Each unknown sample is reported with the output and
the clock edge, counted from the start (edges 1 to 16 are the reset).

The kit has cell models for RVT only. The LVT cells behave alike, so
their models are made at run time as copies with the names changed
(``build/xcheck/cells_lvt.v``).

The check proves that the outputs are known for this one input
sequence. It does not show that every register has a reset: a register
without reset that loads a known value during the reset becomes known
and passes. It says nothing of the data outputs, of other input
sequences or of timing. The cell models' tables can be pessimistic
about ``x`` (a multiplexer whose inputs agree) or optimistic, so a
failure is first confirmed in the RTL.

Results
~~~~~~~

No level passes yet. The results are the same at commits 6f56fca and
f478b44, and the RTL simulated alone gives the same unknowns as the
netlists. Edge 17 is the first edge after ``rst_n`` rises. Each run
takes 1 to 2 s.

================= ============================= ==========================================================
Level             Unknown outputs               Cause
================= ============================= ==========================================================
``dcc_slice``     ``dc_req_cmd`` at edges 17    The skid register at the DRAM-cache link output has no
                  to 19                         reset on its data and loads the link's next command in
                                                every cycle without a transfer. That command is unknown
                                                until the link's state, reset by ``rst_q_n`` one cycle
                                                behind the pin, settles. It is ``100`` (initialize tags)
                                                from edge 20.
``dcc_writeback`` ``fm_wlast`` at every edge    ``w_last`` comes out of the write engine's data queue
                                                (``dcc_wb_write_engine.sv``), whose entries have no reset,
                                                so it stays ``x`` until the first write beat is queued.
``kelson_dcc``    ``dcN_req_cmd`` at edges 17   The two causes above, seen through the top. The top's own
                  to 20, ``fm_wlast`` at every  outputs are all known.
                  edge
================= ============================= ==========================================================

Deliberate fault
~~~~~~~~~~~~~~~~

``make xcheck-fault-LEVEL`` runs the same testbench on a copy of the
netlist in which one register's D pin is fed from its own output
through an inverter (``tests/cases/xcheck_fault.py``). The register
then holds its power-up ``x``, as a done flag or a state bit without
reset would. The target passes when the check fails. Because the
levels fail already, the table gives what the fault adds.

================= ======================== =================================== ================
Level             Register held            Outputs added to the failures       Unknown samples
================= ======================== =================================== ================
``dcc_slice``     ``init_done_q``          ``init_done``, ``req_ready``        1,001 (from 3)
``dcc_writeback`` ``u_tracker.init_done``  ``init_done``                       1,000 (from 500)
``kelson_dcc``    ``all_done``             ``upN_awready``, ``upN_arready``,   3,508 (from 520)
                                           ``upN_wready``
================= ======================== =================================== ================


Flat timing
-----------

The partitions are closed against port budgets, and the top is timed
with their Liberty views, so neither sees a path that crosses a
partition's edge as it is. The flat timing check reads the top's
netlist with the netlists of both partitions, linked hierarchically, so
that each of the five instances is its partition's own netlist. It
reads the kit's Liberty of one corner (SS for slow, FF for fast, RVT
and LVT) with the SRAMs' typical views, the top's constraints of one
mode, and the parasitics of every level: each partition's file once
for each of its instances (``read_spef -path``), and the top's own.
Each corner and mode runs in a session of its own.

======================== ==================================================
Input                    Source
======================== ==================================================
netlists                 each level's last database, written without taps
                         and fill
partitions' parasitics   extracted from the routed database
                         (``5_2_route``) with the platform's extraction
                         rules
top's parasitics         extracted from the routed database, or, with
                         ``FLAT_ESTIMATE=1``, estimated from a global route
                         of the CI stage's database that may overflow
constraints              ``constraints/kelson_dcc.MODE.sdc``
======================== ==================================================

``make flat-parasitics-LEVEL`` writes a level's netlist and SPEF to
``build/LEVEL/flat/`` (``scripts/flat_parasitics.tcl``), and again
whenever the database is newer. ``make flat-timing`` runs
``scripts/flat_timing.tcl`` for func and shift at the slow and the fast
corner, and writes ``build/flat/MODE_CORNER.log``, a table of the
figures (``.tsv``) and the worst path into each partition
(``_paths.txt``). With an estimate, every figure line says
``estimate``.

The constraints are read with the tree built, so the port delays count
from the register nearest to the mean clock arrival, which in the flat
design is taken over the partitions' registers too. Because the top's
constraints name no SRAM, the script adds the 10% derate of the SRAMs'
typical views.

Figures and limits
~~~~~~~~~~~~~~~~~~

Every figure is taken for setup and for hold. No slack may be negative
unless ``signoff/pending`` lists its item with a key without a colon,
which the sign-off leaves to the project. A key may hold ``*``.

=================================================== ==================================
Item                                                Figure
=================================================== ==================================
``flat_timing/KIND/INSTANCE/MODE/CORNER``           WNS and TNS of the ends inside the
                                                    instance (``u_slice0`` to
                                                    ``u_slice3``, ``u_writeback``)
``flat_timing/KIND/INSTANCE/GROUP.DIR/MODE/CORNER`` worst slack through a group of the
                                                    instance's ports
=================================================== ==================================

A port group holds the ports of one interface in one direction (``in``
or ``out``), such as ``wb_req.out`` or ``slice3_req.in``, and each
valid and ready port is a group of its own (``wb_req_valid.out``), since
the budgets give them their own shares. A group with no constrained
path through it is reported as a note. These are ``scan_en``, which is
held by case analysis in both modes, and ``node_id``, which the top
ties to a constant.

The check also fails when any driver of a loaded net has no
parasitics, when a partition instance is linked as a leaf cell, or when
an instance has no timed end. Drivers without a load, such as the
unused carry outputs of the adders, have no wire and are counted apart.

The check leaves out crosstalk and the SRAMs' own change with corner
(their views are typical, derated by 10%). Until the top routes, its
wires are estimates.

It was seen to fail on two bad inputs. With ``FLAT_ESTIMATE`` unset
and no routed database of the top, the target stops with
``FAIL  parasitics: kelson_dcc has no database .../5_2_route.odb``. A
copy of the writeback partition's SPEF cut after its first 20,000 of
77,105 nets gave ``FAIL  parasitics: 53974 drivers of loaded nets
without parasitics``. A copy of ``signoff/pending`` with the row
``flat_timing/setup/*/func/slow`` turned every setup row of that run
into a note and left the two hold misses as failures. The figures of
the first run are in the run record *Flat timing of the routed partitions*.


Targets of the plan
-------------------

The sign-off does not measure the following targets of the
implementation plan. ``make check-targets-LEVEL`` runs
``scripts/check_floorplan.tcl`` on the floorplan and the placement
(as ``make check-LEVEL`` does) and ``scripts/check_targets.tcl`` on the
level's final database, ``TARGETS_STAGE_LEVEL`` (``route`` by default).

========================== ============================================ ============= ==================
Target                     Limit                                        Database      Script
========================== ============================================ ============= ==================
starting utilization       within a point of 62% (slice) or 63%         floorplan     check_floorplan
                           (writeback), cells with scan flops over the
                           core left by the SRAMs and their halos
scan chains                16 (slice), 12 (writeback), 8 (top), of      placement     check_floorplan
                           lengths within one flop, holding every scan
                           flop
channels                   at most 12 um between neighbouring           top placement check_floorplan
                           partitions
SLVT share                 at most 25% of the standard cells (taps,     final         check_targets
                           fill and decap left out)
partition signal layers    M1 to M6                                     final         check_targets
kept M6 tracks             no signal shape across the centre line of    final         check_targets
                           a kept track that no strap covers
top signal layers          M1 to M7                                     final         check_targets
top supply                 VDD and VSS straps on M8 and on M9           final         check_targets
========================== ============================================ ============= ==================

A kept track under a partition's strap is closed in the abstract, so a
short jog on it past the end of the strap, as the router puts at the
slice's east pins, is no fault. Without detailed routes the layer rules
can't run and fail.

Results
~~~~~~~

From the netlists of commit 5c10f42, with the flow rerun from synthesis
in a build folder of its own. The top has no routed database, so its
final database is missing and its check fails; with
``TARGETS_STAGE_kelson_dcc=cts`` the other figures of the top are
measured and only the layer rule fails.

================= =========== ================= ============ ============== ============
Level             Utilization Chains            SLVT         Signal layers  Kept M6
                                                                            tracks
================= =========== ================= ============ ============== ============
``dcc_slice``     62.6%       16 of 1,010 to    0 of 74,731  M1 to M6       1,122 free
                              1,011
``dcc_writeback`` 63.8%       12 of 1,397 to    0 of 74,554  M1 to M6       1,122 free
                              1,398
``kelson_dcc``                8 of 1,880 to     0 of 64,729  not routed
                              1,881             (clock tree)
================= =========== ================= ============ ============== ============

The channels at the top are 10.8, 10.8, 10.824 and 10.8 um, and M8 and
M9 carry both supplies (28 and 46 straps).

Once every level routed, ``scripts/check_targets.tcl`` was run again on
the detailed routes of the main build at commit ``e573f13``, and passed
at every level:

================= ============== ============================ ==========
Level             SLVT           Signal layers                Kept M6
                                                              tracks
================= ============== ============================ ==========
``dcc_slice``     0 of 73,878    M1 to M6                     1,122 free
``dcc_writeback`` 0 of 76,260    M1 to M6                     1,122 free
``kelson_dcc``    0 of 85,991    M1 to M7, supply on M8, M9
================= ============== ============================ ==========

A copy of the routed slice with a third of its cells swapped for their
SLVT twins, one wire on M7 and one M6 wire on the kept track at
y = 131.344 um gave three failures:
``vt: 24910 of 74731 cells SLVT (33.3%)``, ``1 nets have 1 shapes above
M6`` and ``1 nets have 1 M6 shapes on tracks kept for the top``.


Clock slew
----------

No constraint file limits the slew of the clock paths
(``set_max_transition -clock_path``), so the project has no clock slew
check of its own. The slew at the clock pins is judged by the sign-off
alone, and the tree builder aims at 60 ps at the leaves.
