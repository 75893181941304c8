Kelson-DCC netlist checks
=========================

Two checks run on the netlists of every level beside the sign-off: a
formal equivalence check of each netlist against the RTL, and a
four-state simulation of each synthesized netlist through reset. The
commands and the options of the tools are in ``tools/``
(``equiv.mk``, ``equiv/prove.sh`` and ``xcheck.mk``).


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
