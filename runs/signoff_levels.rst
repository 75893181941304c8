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
  wb_req_mask[22]``, and eqcheck gave NOT-EQUIVALENT on the same
  database. The netlist of the placement was equal and that of the
  clock tree stage was not. Its repair, at high effort, had rebuilt the
  cone of ``wb_req_q[34]`` from a nearby net of ``wb_req_q[279]``
  (``remap11788`` and ``remap11789``). The partitions' repairs now keep
  the netlist's logic (``tools/session.tcl``), and both partitions are
  proved equal by eqcheck and by the sign-off. Without rebuilt cones the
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
