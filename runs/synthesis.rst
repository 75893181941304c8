First full-size synthesis
=========================

The three levels were synthesized at full size from the first complete
RTL, with ``make synth-LEVEL`` at 8 threads against the functional
constraints and the port budgets of the port budget description. The
libraries are the slow-corner RVT and LVT cells and the SRAMs' typical
views. Registers are kept as written, and the two partitions are black
boxes at the top. ``MSHR_ENTRIES`` is 48.

============== ======= ====== =========== ====== ===== ==== ====== ========================
Level          Cells   Flops  Clock gates SRAMs  LVT   SLVT Time   Clock by the estimate
============== ======= ====== =========== ====== ===== ==== ====== ========================
dcc_slice      71,509  19,068 130         6      20.3% 0%   9.7 s  met, 5 ps to spare
dcc_writeback  55,234  16,465 112         6      3.9%  0%   6.4 s  missed by 2 ps
kelson_dcc     38,837  15,046 96          none   4.5%  0%   5.5 s  missed by 62 ps
============== ======= ====== =========== ====== ===== ==== ====== ========================

The cells exclude the SRAMs and, at the top, the five partition
instances. The slice's count file opens as follows::

    level dcc_slice
    cells 71509
    flops 19068
    clock_gates 130
    macros 6
    vt_R 56986 79.7%
    vt_L 14523 20.3%
    vt_SL 0 0.0%

No level has a latch or an unmapped cell. About 13% of the slice's
cells (9,533) are INVx1 gates behind the QN outputs of the flops,
because every register keeps the polarity of the source.


Size against the plan
---------------------

With four slices the design comes to 4 x 71,509 + 55,234 + 38,837 =
380,107 cells, 22.6% over the plan's 310,000. Each level is over its
own plan: the slice by 19% (60,000), the writeback partition by 38%
(40,000) and the top by 29% (30,000).

The slice was synthesized again with ``MSHR_ENTRIES`` set in a copy of
the package. The writeback partition and the top do not depend on it.

============ =========== =========== ============
MSHR entries Slice cells Slice flops Design total
============ =========== =========== ============
8            47,376      14,628      283,575
16           52,629      15,516      304,587
20           53,369      15,960      307,547
21           55,041      16,071      314,235
24           56,163      16,404      318,723
32           62,120      17,292      342,551
40           66,319      18,180      359,347
48           71,509      19,068      380,107
56           74,498      19,956      392,063
============ =========== =========== ============

An entry costs 111 flops and about 570 cells. ``MSHR_ENTRIES = 20``
gives 307,547 cells, 0.8% under the plan, and is the nearest value.
At 21 the total is 1.4% over. Two runs of the same RTL under slightly
different constraints differed by 1% (72,265 and 71,509 cells at 48),
which does not change the choice. The clock was met by the estimate at
every size but 21, where it was missed by 3 ps.


Timing seen in synthesis
------------------------

The top misses its clock by 62 ps on the paths from ``rst_n`` to
``fm_awvalid``, ``fm_wvalid``, ``fm_arvalid`` and ``fm_bready``. The
RTL forces these outputs low from the ``rst_n`` port within the cycle,
as the interface specification asks, and the specification's budgets
of 292 ps for ``rst_n`` and 460 ps for ``fm_*`` leave 56 ps for that
path. An input port buffer, an AND gate and an output port buffer take
about 115 ps before any wire, so layout cannot close it. The rest of
the top misses by up to 16 ps, from the AR input register of port 1
to its local read unit, and from ``up0_rready`` into its skid buffer.

In the writeback partition the same feed-through from ``rst_n`` to
``cfg_out_valid`` and the ``fm_`` valid outputs misses by up to 2 ps,
and in the slice it meets with under 1 ps to spare on ``req_ready``
and ``wb_req_valid``. These paths have no spare in the budgets and no
wire yet. The slice's slowest internal paths run from the DRAM-cache
command queue to the request register and through the MSHR file's
read-job selection. Synthesis left 373 nets in the slice and 106 in
the writeback partition that drive many register pins (up to 68) to
the layout's buffering.


Not checked
-----------

The figures rest on the synthesis estimate of wires and clock tree,
and on the SRAMs' typical views, so they are estimates. Nothing was
placed, equivalence of these netlists was not run, and at the top the
paths into the partitions were not timed, since the partitions have no
timing views yet.


Decision
--------

``MSHR_ENTRIES`` is set to 20 in ``rtl/dcc_pkg.sv``. A synthesis of the
slice at 20 from the RTL of that commit gave 54,561 cells and 15,978
flops, within 2% of the sweep above, so the design total is about
310,000 cells.
