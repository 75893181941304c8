Top global route and the north strip
====================================

The top's global route overflowed by 245,517 tracks with 17% of the
die above capacity, most of it in the middle half of the north strip
and in the channel between ``u_writeback`` and ``u_slice2``. These runs
changed the strip, the RTL of the top's reset outputs and the partition
pins, and were judged at global route. Every run takes the partitions
to detailed routing and their views first, then the top to a global
route that is allowed to fail, in the main build folder on 8 threads.

The cut
-------

``flow/congestion.tcl`` counts the nets whose global route guides cross
a north-south cut through the middle of the strip. On the netlist of
commit 5c10f42 it counted 2,959 nets (1,330 on M2, 1,381 on M4, 800 on
M6), against about 1,940 in the plan. Each crossing net was then traced
through combinational cells to the registers, ports and partition pins
at its two ends (a scratch script on the failed route's database):

==== ====================================================================
Nets Registers at the two ends
==== ====================================================================
466  crossbar registers of ``u_slice0`` and ``u_slice1`` (placed east of
     the middle) to their slice pins
344  ``u_slice2`` and ``u_slice3`` pins to response buffers placed west
     of the middle
265  far-memory read stage (east edge) to the writeback pins
154  port 0 write data pins to its input register, placed east of the
     middle
==== ====================================================================

The strip's logic was drawn to the middle, where everything it connects
meets. The plan's rule still holds for the count: at 75% of the M4 and
M6 tracks (27.4 a um of strip height), 2,959 wires need 108 um, and the
plan's allowance of a ninth for the top's cells and the access to the
slice pins gives 120 um.

Runs
----

======================================= ========== =========== ========= ======== ========
Run                                     Overflow   Die above   Nets at   Top WNS  Top hold
                                        (tracks)   100%        the cut   at tree  at tree
                                                               (x=285)   (ps)     (ps)
======================================= ========== =========== ========= ======== ========
strip 80 um, CI flow of 5c10f42         245,517    17.0%       2,959     -422.7   +2.0
strip 110 um                            173,648    8.0%
A: strip 120 um, reset outputs (R18)    78,252     5.1%        2,786     -335.7   +9.5
B: A, strip registers in regions        534,701    21.9%
C: A, link pins by height, link loads   125,656    5.1%                  -259.4   +2.8
D: C, placement density 0.30            73,465     6.3%        3,016     -247.8   -3.3
E: D, strong link port buffers          77,703     6.6%                  -255.7   -22.3
H: E, writeback 89.856 um, M6 whole     75,996     6.6%                  -150.0   -32.4
   over the partitions
I: H, placement density 0.18            passes     0.4%
                                        (24,338)
J: I, links held to M6 and M7           9,430      0.4%
K: J, no M6 obstruction (scratch)       passes     0.1%
L: J, 32 nm strips on M6                passes     0.9%
======================================= ========== =========== ========= ======== ========

Run B put the registers of each slice's crossbar stage and response
buffers (1,991 a slice) in an inclusive region above that slice, the
full height of the strip. Global placement kept every other cell out of
those regions, so the rest of the top's logic was packed above the
writeback partition and the channels, and 15,281 nets crossed that
column. The regions were dropped. An earlier trial with regions in the
lower 36 um of the strip had failed the same way.

In run C the partition pins of each slice link are placed by height
(``flow/common/pins.tcl``): each pin takes the free track nearest to its
share of the edge, so the two ends of a link stand at the same height
whatever blocks tracks on either side. Before, the writeback
partition's east pins were packed into the lower half of the edge,
where its SRAMs leave M4 free, and the links of ``u_slice3`` turned up
the channel to reach them (the tightest area, 315% at x = 329.5 um).
After it, the links run straight over the neighbouring slice on the
kept M6 tracks, spread over the whole height. The overflow of C against
A is within the spread between placements.

Run D lowered the top's placement density from 0.45 to 0.30, which
spreads the crossbar and response logic over more of the strip. Run E
changed only the partitions (strong port buffers on the links that
cross a slice, sized scan flops, a skew bound on their trees), and its
overflow is within the spread between placements. Its hold miss at the
top's clock tree is on ``fm_arready`` into the far-memory stage at the
east edge, which the top's tree clocks 45 ps after the register that
the port budgets count from. The hold repair there would break setup,
so it stopped short.

Run H let the global route use every open M6 track over the partitions
(``flow/kelson_dcc/route_capacity.tcl``): the platform keeps a quarter
of each layer back for the detailed router, but over a partition M6 is
open only on the kept tracks, which no partition wire comes near. Its
overflow is within the spread between placements.

Run I lowered the top's placement density to 0.18. The top's cells fill
about 13% of the strip, and at 0.30 the placer still packed the
crossbar and response logic into the middle half of the strip, where
the buses of both ports and all four slices meet. At 0.18 they spread
over its whole length, and the global route finished, with 24,338
tracks of overflow left on the last pass and 0.4% of the die above what
the detailed router can fill (at most 129%, at x = 218 um in the south
strip). A 410 um die with a 140 um strip at density 0.30, tried before
it, overflowed by 156,116 tracks, so the strip's height was not what
limited the route.

Runs J to L looked at why the links of the far slices still went
round through the strip. The global route of run I put none of the 654
links of ``u_slice0`` on M6 over ``u_slice1``: it counted no capacity
on the kept tracks, and routed the nets 340 to 600 um long (their pins
stand 124 um apart). Holding these nets to M6 and M7 in run J did not
change that. With the M6 obstruction taken out of a scratch copy of the
abstracts (run K), every one of the 654 links ran straight over the
slice. The abstract had closed M6 between the kept tracks with strips
that stopped 56 nm short of each kept track, and the global router
counted the track as taken at that distance, and still at 64 nm. With
32 nm strips that stop 80 nm short (run L) it routed 530 of the 654
links over the slice. The strips still touch the wires of the two tracks
between each pair of kept tracks, so the detailed router cannot use
them.

With the committed flow (the 32 nm strips, density 0.18 and the links
held to M6 and M7), ``make ci-flow`` took every level to detailed
routing in 12 minutes on the main build, the top included (its detailed
route took 6.4 minutes with 0 violations in a build of its own). The
links of the far slices were routed 126 to 144 um long, against 340 to
600 um before.

======================================== ========= ========== ========= =====
Level, after detailed routing            WNS (ps)  TNS (ps)   Hold (ps) DRC
======================================== ========= ========== ========= =====
``dcc_slice``                            -17.0     -3,026     +14.6     0
``dcc_writeback``                        -6.0      -371       +7.9      0
``kelson_dcc``                           -135.2    -85,622    -33.9     0
======================================== ========= ========== ========= =====

Slack is from the global route's parasitics, at the slow corner for
setup and the fast corner for hold. The top's worst ends are now its
own upstream input registers under the 375 ps budgets, the crossbar
registers, far-memory read data into ``u_writeback`` and the ring into
the partitions.

Timing at the links
-------------------

The worst top paths at the clock tree are the links of the far slices
(``u_slice0`` to ``u_writeback/slice0_req_data``, -247.8 ps in run D).
The estimate from the placement leads these nets round the slice that
they cross, because M1 to M6 are closed there but for the kept tracks,
and gives 72 fF and a 1,068 ps slew on a 124 um wire. The two pins stand
at the same height (``u_slice0/wb_req_data[10]`` at y = 136.98 um,
``u_writeback/slice0_req_data[10]`` at y = 136.86 um). On a global route
that fits, such a net is 124 um of M6, about 22 fF, and both partitions
now drive these outputs with a strong port buffer into a 25 fF load.

Open
----

Setup at the top misses by 135.2 ps and hold by 33.9 ps, on estimated
parasitics. The hold misses are on the far-memory inputs, whose
registers at the east edge the top's tree clocks about 56 ps after the
register that the port budgets count from; the hold repair had used its
allowance of buffers before it reached them.
