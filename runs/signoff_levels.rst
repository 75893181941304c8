Whole sign-off of every level
=============================

Each level was run whole with ``signoff run signoff/LEVEL.toml --record
-j 4``, partitions first, on the main build. The partitions' layouts are
those of commit d99defe, built at 4 threads, and the top's was built at
8 threads on them with the flow of commit 6c2c510. The commits between
change the bench of the writeback partition, the documents and the top's
flow alone; at the commit of each run the partitions' flow gives the
same layouts. The runs went one at a time, so the top's IR check read
both partitions' power.

Three faults were found on the way and closed in the flow before these
runs:

* The equivalence check of the slice failed on an earlier build:
  ``1 of 979 outputs differ from the synthesised netlist:
  wb_req_mask[22]``, and the equivalence checker found a difference on the same
  database. The netlist of the placement was equal and that of the
  clock tree stage was not. Its repair, at high effort, had rebuilt the
  cone of ``wb_req_q[34]`` from a nearby net of ``wb_req_q[279]``
  (``remap11788`` and ``remap11789``). The partitions' repairs now keep
  the netlist's logic (``tools/session.tcl``), and both partitions are
  proved equal by the equivalence checker and by the sign-off. Without rebuilt cones the
  top missed setup by 41.2 ps after detailed routing, so the top keeps
  them and is proved like every level: cones rebuilt only from their own
  leaves left its proof undecided after 39 minutes, the full rebuild was
  proved in 10 s.
* The top's electrical check read 15 pins over the 320 ps slew limit at
  SS, the worst 350 ps behind a ``BUFx2`` of the scan-enable tree that
  drove 202 um, where the router's report read none at a 10% margin.
  The top's repairs now keep 25% in hand.
* ``make handoff-LEVEL`` had left ``final.def``, ``.v`` and ``.spef`` of
  an earlier layout beside a new GDS, and a first slice run read them.
  The target now writes them too.


Slice
-----

``SIGNOFF PASS dcc_slice: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, in 66.6 minutes. Its figures are in
``runs/signoff.csv``.

=========== ==================================================================
Check       Lines of the report
=========== ==================================================================
slack       setup/func/SS 0.017098 ns, ``wb_req_ready`` to
            ``wb_req_q[229]``; hold/func/FF 0.014 ns
clocks      slew/func/TT 42.511 ps (at most 60), 0 of 16174 pins over;
            port_skew/func/SS 0.015579 ns (at most 0.04165)
electrical  slew/func/SS 0 pins over, worst 0.3001 ns (at most 0.32)
ir          drop/VDD 0.46929 % (at most 1); drop/VSS 0.43071 %
power       68.96 mW on the run test=workload, mode func, corner TT
equiv       6 of 6 items passed
mutants     all 93.333 % (at least 85), 28 of 30 caught; control 90 %,
            18 of 20
coverage    lines 98.213 %, branches 96.846 %
drc         ran 258 rules on 60 of the die's windows, 0 violations
=========== ==================================================================


Writeback partition
-------------------

``SIGNOFF FAIL dcc_writeback (not signed off): 28 passed; failed:
record``, in 48.1 minutes. The run read ``signoff/pending`` at its
start, while it still held the row ``dcc_writeback:record``, and the
record check then reported ``nothing fails under the pending row
dcc_writeback:record: remove the row``. The row was already gone from
the list when the run ended. Every other check passed, and the figures
are in ``runs/signoff.csv``. The run was not repeated in this round, so
the partition's report does not say PASS and the top's levels check
stays open.

=========== ==================================================================
Check       Lines of the report
=========== ==================================================================
slack       setup/func/SS 0.018418 ns, ``cfg_in_data[16]`` to
            ``u_node.in_data[16]``; hold 0.014347 ns
clocks      slew/func/TT 41.593 ps (at most 60), 0 of 16766 pins over;
            port_skew/func/SS 0.013286 ns (at most 0.04165)
electrical  slew/func/SS 0 pins over, worst 0.3008 ns (at most 0.32)
ir          drop/VDD 0.71514 % (at most 1); drop/VSS 0.65957 %
power       76.32 mW on the run test=workload, mode func, corner TT
equiv       1722 of 1722 outputs and 16766 of 16766 registers proved equal
mutants     all 90 %, 27 of 30 caught, on the partition's own bench;
            control 80 %, 16 of 20
coverage    lines 100 %, 808 of 808; branches 100 %, 353 of 353
=========== ==================================================================


Top
---

``SIGNOFF FAIL kelson_dcc (not signed off): 27 passed; failed: ir;
open: levels``, in 106.8 minutes at ``-j 6``, after both partitions'
runs, so that its IR check read their power (386.3 mW in all).

=========== ==================================================================
Check       Lines of the report
=========== ==================================================================
slack       setup/func/SS 0.012729 ns, ``fm_rdata[25]`` to
            ``u_far_memory.u_r.payload_q[28]``; hold 0.017177 ns
clocks      slew/func/TT 34.793 ps, 0 of 15053 pins over; port_skew/func/SS
            0.0097897 ns
electrical  slew/func/SS 0 pins over, worst ``u_slice2/wb_rsp_data[44]``
            0.2305 ns (at most 0.2387)
drc         ran 258 rules on 453 windows, no marker of a judged rule
equiv       2292 of 2292 outputs and 15053 of 15053 registers proved equal
mutants     all 93.333 %, 28 of 30; control 100 %, 20 of 20
coverage    lines 98.633 %, branches 97.788 %
ir          fail drop/VDD: 3.783 % (at most 2), 26.5 mV at u_writeback;
            fail drop/VSS: 3.1066 % (at most 2), 21.7 mV at u_slice3
levels      dcc_slice says PASS; dcc_writeback says FAIL
=========== ==================================================================

The drc check closes the three rules that the earlier layout broke: V6
spacing in the grid's via stacks (91,030 markers before), V5 at the
partitions' M5 pins and M4 at the slice's east tag SRAMs.

The IR check was the first with both partitions' power, and the top's
drop doubled from the 0.98% read without it. The sign-off takes M7 to M9
at 0.4 ohm a square, close to M6, so the top's 1.6 um straps every 25 um
on M8 and M9 carried most of the drop from the bumps to the partitions'
centres. M8 and M9 now carry 2 um straps, the widest that the layers
allow, every 12.5 um, with the assumed bumps unchanged. A top rebuilt
on that grid read:

======== ================================ ========================================
Rail     1.6 um every 25 um (whole run)   2 um every 12.5 um (``--only grid,ir``)
======== ================================ ========================================
VDD      3.783 % at ``u_writeback``       1.9361 % at ``u_writeback``
VSS      3.1066 % at ``u_slice3``         1.8909 % at ``u_slice3``
======== ================================ ========================================

That top met setup by 10.5 ps and hold by 18.0 ps after detailed routing and
passed the grid check, but it has had no whole run, so its drc on the
denser straps is not judged. The IR item stays in ``signoff/pending``
until a whole run of the top judges it.
