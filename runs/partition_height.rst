Partition height
================

With the RTL at 48 MSHR entries the slices came to 118 um wide at the
planned height of 261.36 um, and the die to 1.82:1. To bring it to the
specification's 1.5:1, the partitions were made 293.76 um tall (1,088
rows) and narrower, at the same utilization, and run to global route.

================ ============ ========= ========= ======== =========
Partition        Size (um)    WNS (ps)  TNS (ps)  Overflow Over 100%
================ ============ ========= ========= ======== =========
slice            118.4 x 261  -55.1     -39,844   281      3.3%
slice            105.4 x 294  -113.2    -103,744  459      5.4%
writeback        88.6 x 261   -44.3     -1,224    931      6.6%
writeback        77.8 x 294   -108.0    -2,537    453      9.4%
================ ============ ========= ========= ======== =========

The slice's worst paths run north and south: from the fill data SRAMs
in the south corners to the response registers that drive
``rsp_data`` on the north edge (568 ps of its budget outside), and from
``wb_req_ready`` into the 340 enables of the writeback request
register. Both grow with the height. The partitions therefore keep the
planned 261.36 um. Once ``MSHR_ENTRIES`` was set to 20 the slices came
to 102 um and the die to 570 x 350 um, 1.63:1, because the writeback
partition is 39% over its planned size.
