Slice SRAM placement
====================

The slice's first floorplan was tried on a stand-in netlist of 57,000
cells with the six SRAMs and the slice's ports, built while the RTL was
written. The tag SRAMs stood in two columns at the north against the
west and east edges, pins facing in, and the fill data SRAMs in the
south corners, pins facing in. Global routing put the tightest area in
the channel between the two fill data SRAMs, where 1,046 SRAM pins and
the DRAM-cache pins meet::

    [INFO GRT-9011] Tightest area (54.7, 31.9) (57.0, 34.2) um: 112% of what
    detailed routing can fill; 1.0% of the die is above 100%.

The fill data SRAMs were moved up under the tag columns, so that their
channel would open to the north and to the link logic below. The
channel stayed full and the overflow grew, so the SRAMs went back to
the corners.

With the full RTL, a partial blockage of 50% in a band 8 um deep in
front of every SRAM pin edge was tried, as it had helped the writeback
partition (``writeback_macros.rst``). In the slice, whose free core is
split among six pin edges, it crowded the rest of the logic and lost
19 ps, so the slice has no such band.

================================= ========= ========= ======== ========
Global route                      WNS (ps)  TNS (ps)  Overflow Over 100%
================================= ========= ========= ======== ========
stand-in, fill SRAMs in corners   -41.9     -511      65       1.0%
stand-in, fill SRAMs under tags   -91.9     -15,542   282      2.4%
RTL, no pin-edge bands            -55.1     -39,844   281      3.3%
RTL, 8 um bands at 50%            -74.4     -77,431   363      5.8%
================================= ========= ========= ======== ========

The RTL rows are from the synthesis with ``MSHR_ENTRIES`` at 48 and a
slice of 118.368 x 261.36 um. Slack is at the slow corner with the
flow's estimated parasitics, so the figures are estimates. Nothing was
routed in detail.
