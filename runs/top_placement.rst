Top placement and global route
==============================

The top was placed with the five partitions as hardened blocks, from
their global-routed abstracts. Its first global route overflowed
601,042 times, on 26% of the die::

    M2    2050059  1130619  55.15%  11 /  0 / 194981
    M4    1984685  1285930  64.79%  17 /  0 / 191958
    M6    1296284   928608  71.64%  19 /  0 / 198626
    [INFO GRT-9011] Tightest area (606.5, 9.1) (608.8, 11.4) um: 2624% of
    what detailed routing can fill; 26.1% of the die is above 100%.

Two faults of the floorplan caused most of it. The top's DRAM-cache
pins under each slice were spread in name order, but a mirrored slice
has its own pins in the reverse order, so every link of ``u_slice2``
and ``u_slice3`` crossed the slice's width in the 8.64 um south strip.
Each ``dcN_`` pin now stands straight under the slice pin of the same
name, on its M5 track. And the placement's buffer repair had put
repeaters on the links from partition to partition, which cross a
slice on the kept M6 tracks where no cell can stand; legalized into the
strips, pairs of them were joined by nets of 1,000 um::

    net29746 load_slew29746 BUFx24_ASAP7_75t_L Y 320.328 283.77
    net29746 load_slew29747 BUFx3_ASAP7_75t_L  A 561.492   9.45

The 2,776 nets between partitions are now left unbuffered (don't
touch), driven by the partitions' own port cells, and the abstracts
open 112 nm round each kept M6 track, since at 96 nm the global router
counted the tracks as taken. After these changes the overflow was
211,667 on 9.2% of the die, nearly all in the middle of the north strip
and in the channels where the cross-slice links turn onto their
tracks.

=================================== ========= ========= =========
Top global route                    Overflow  Over 100% Nets
                                                        across cut
=================================== ========= ========= =========
first floorplan                     601,042   26.1%
pins straight, links unbuffered     211,667   9.2%      3,186
the same, placement density 0.25    265,434   14.8%     3,144
north strip 110 um instead of 80    227,576   11.0%     3,291
current flow, 80 um strip           270,449   16.6%     2,938
=================================== ========= ========= =========

The current flow also keeps the buffers of constant outputs and closes
the east strip beside the slice row to global placement. Its partitions
changed with it, and its tightest area moved over ``u_slice1``, where
the links of ``u_slice0`` turn onto the kept tracks::

    [INFO GRT-9011] Tightest area (175.6, 173.3) (177.8, 175.6) um: 376% of
    what detailed routing can fill; 16.6% of the die is above 100%.

The design review (R13) sized the 80 um north strip for about 1,940
wires across its middle at 75% of the M4 and M6 tracks. The current
global route counts 2,938 nets across a north-south cut at x = 285 um,
from 1 um above the partitions to the die edge (``make
congestion-kelson_dcc``). Of these, 1,313 cross on M4, 758 on M6 and
1,282 on M2 (a net may cross on more than one). The M4 and M6 crossings
(at most 2,071) fill up to 73% of their 2,844 tracks, within the plan,
but the crossbar's own nets add about 1,300 on M2, which the plan did
not count.
Spreading the top's cells (a placement density of 0.25 in place of
0.45) moved some into the empty east and south strips, lengthened their
nets and made it worse, and a 110 um strip did not help either, since
the overflow sits where the crossbar's registers meet the slices'
north pins, not across the cut. The east strip beside the slice row is
now closed to global placement.

.. image:: top_congestion.png

In the map, red marks a 4 um bin whose nets fill its tracks and dark
red one that is over them; the partitions are outlined, and the blue
line is the cut. Over ``u_slice1`` and ``u_slice2`` the lines are the
links of ``u_slice0`` and ``u_slice3`` on the kept tracks.

The top's global route still fails (GRT-0116), so CI takes the top to
its clock tree only. At that stage the worst setup slack is -490 ps and
the worst hold slack -3.3 ps. The worst path runs from ``rst_n``
through the gates that hold ``dc_req_ready`` low in reset into
``u_slice3``. The tree clocks the top's flops at up to 475 ps and the
partitions' clock pins at 113 ps, against an insertion of about 290 ps
inside them, so paths between the levels cross up to 70 ps of skew on
top of the port budgets. The other failing groups are the enables of
the far-memory write register behind ``fm_wready`` (289 endpoints), the
reset register's fanout into the upstream input registers, the
DRAM-cache outputs of the mirrored slices, and the unbuffered links
into ``u_writeback``. Open: the crossbar's placement against the slices'
north pins, the balance of the top's tree against the partitions'
insertion delay, and the routes of the cross-slice links in the
channels.
