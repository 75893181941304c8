Writeback partition SRAM placement
==================================

The writeback partition has 2,616 slice-link ports on its two long
edges, so its SRAMs were first kept off both: the two writeback buffer
SRAMs stacked in the middle, pins west and east, below a band for the
far-memory logic, and the four tracker SRAMs as back-to-back pairs at
the south. Global routing overflowed on every layer::

    M6    223704   133480   59.67%   2 /  0 / 1513
    Total 2154539  1303372  60.49%   7 /  5 / 4257
    [INFO GRT-9011] Tightest area (58.1, 168.7) (60.4, 171.0) um: 138% of
    what detailed routing can fill; 15.7% of the die is above 100%.

The congestion lay over the buffer SRAMs, east-west on M6, and beside
their pin edges. Each buffer SRAM holds one beat of a line from any of
the four links, so with one SRAM facing west and the other east, every
link's data crossed the column over the SRAMs, where only two thirds of
the M6 tracks are the partition's. Both buffer SRAMs were moved to the
east edge, stacked, with their pins to the west, so that both face one
logic region. The slice 2 and 3 links reach it on M6 over the SRAMs.

At the partition's final width the overflow rose again, to 1,711, in
front of the buffer SRAMs' pin edge. A soft partial blockage, 8 um deep
and 3 um out from every SRAM pin edge, where global placement fills the
rows to 50% at most, brought it down and took the worst slack back
from -157 ps to -34 ps.

======================================== ====== ========= ========= ======== =========
Global route                             Width  WNS (ps)  TNS (ps)  Overflow Over 100%
                                         (um)
======================================== ====== ========= ========= ======== =========
buffer SRAMs in the middle               88.128 -156.8    -17,074   4,257    15.7%
buffer SRAMs on the east edge            88.560 -44.3     -1,224    931      6.6%
buffer SRAMs on the east edge            87.264 -157.2    -10,948   1,711    13.5%
the same with pin-edge bands             87.264 -33.9     -606      964      8.9%
======================================== ====== ========= ========= ======== =========

The netlist is the writeback RTL of 53,600 cells before its last
changes. The swing between 88.56 and 87.26 um shows how close to its
routing limit this partition is: about 9% of it stays above 100% at
global route. Slack is at the slow corner with estimated parasitics.
On a stand-in netlist, buffer SRAMs on opposite edges at different
heights overflowed 11,791 times and were not tried again.
