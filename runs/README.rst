Runs
====

One row for each placement or routing run that decided something, and
the runs of the flow in CI. Slack is at the slow corner (hold at the
fast one), from the flow's parasitics estimated on the global route, so
every figure is an estimate. Area is the placed design area, SRAMs and,
at the top, partitions included. Overflow is the global router's, in
tracks, with the share of the die above 100% in brackets. The records
give the netlist of each run: a stand-in built to the slice's size
before the RTL was complete, or the RTL at 48 or at 20 MSHR entries.

======================= ============= ============ ========= ========== ========= ================ ===== ======= ===================
Record                  Level         Stage        WNS (ps)  TNS (ps)   Hold (ps) Overflow         DRC   Area    Variant
                                      reached                                                            (um2)
======================= ============= ============ ========= ========== ========= ================ ===== ======= ===================
`slice_macros`_         dcc_slice     global route -41.9     -511                 65 (1.0%)                        stand-in, fill
                                                                                                                   SRAMs in corners
`slice_macros`_         dcc_slice     global route -91.9     -15,542              282 (2.4%)                       stand-in, fill
                                                                                                                   SRAMs under tags
`slice_macros`_         dcc_slice     global route -74.4     -77,431              363 (5.8%)                       pin-edge bands
`writeback_macros`_     dcc_writeback global route -156.8    -17,074              4,257 (15.7%)                    buffer SRAMs in
                                                                                                                   the middle
`writeback_macros`_     dcc_writeback global route -44.3     -1,224               931 (6.6%)                       buffer SRAMs on
                                                                                                                   the east edge
`writeback_macros`_     dcc_writeback global route -33.9     -606                 964 (8.9%)                       pin-edge bands
`clock_tree`_           dcc_slice     global route -93.5     -93,732              371                              RVT, 35.7 ps aim
`clock_tree`_           dcc_slice     global route -83.6     -85,716              234                              LVT, 60 ps aim
`partition_height`_     dcc_slice     global route -113.2    -103,744             459 (5.4%)                       293.76 um tall
`partition_height`_     dcc_writeback global route -108.0    -2,537               453 (9.4%)                       293.76 um tall
`top_placement`_        kelson_dcc    global route -2,187    -1,948,819           601,042 (26.1%)                  first floorplan
`top_timing`_           kelson_dcc    clock tree   -447.2    -99,837    -0.9      156,972 (7.9%)         139,165 link port cells over
                                                                                                                   their ports
first full flow         dcc_slice     detailed     -32.9     -11,130    +5.1      318 (4.1%)       0     20,509
                                      route
first full flow         dcc_writeback detailed     -136.4    -6,023     +9.4      1,993 (11.4%)    0     17,673
                                      route
first full flow         kelson_dcc    clock tree   -436.4    -97,951    +1.2      248,881 (16.0%)        139,150 global route fails
`slice_timing`_         dcc_slice     detailed     -37.2     -10,822    +8.8                       0             make ci, abf7a2f
                                      route
`writeback_timing`_     dcc_writeback detailed     -104.8    -4,155     +7.4                       0             make ci, abf7a2f
                                      route
`writeback_timing`_     dcc_writeback global route -74.4     -17,150    +1.0      5,717 (17.3%)                    write queue and read
                                                                                                                   skid buffer fenced
`writeback_timing`_     dcc_writeback detailed     -49.3     -3,977     +11.1     1,386 (7.3%)     0     17,921  queue head fenced,
                                      route                                                                        25 fF far-link loads
`top_timing`_           kelson_dcc    clock tree   -422.7    -106,845   +2.0                                     make ci, abf7a2f
`signoff_partitions`_   dcc_slice     GDS          -3.1      -14        +3.5                       0     20,617  sign-off, before
                                                                                                                   the SRAM clock fix
`signoff_partitions`_   dcc_writeback GDS          -21.6     -146       +9.8                       0     17,790  sign-off
`signoff_partitions`_   kelson_dcc    clock tree   -433.7               +2.0      245,644 (16.2%)        139,189 hand-off views,
                                                                                                                   global route fails
`top_routing`_          kelson_dcc    global route                                245,517 (17.0%)                  strip 80 um
`top_routing`_          kelson_dcc    clock tree   -335.7               +9.5      78,252 (5.1%)                    strip 120 um, R18
`top_routing`_          kelson_dcc    clock tree   -247.8               -3.3      73,465 (6.3%)                    density 0.30
`top_routing`_          kelson_dcc    global route                                24,338 (0.4%)                    density 0.18, passes
`slice_timing`_         dcc_slice     detailed     -17.0     -3,026     +14.6                      0             scan flops sized,
                                      route                                                                        skew bound, 79ccbca
`writeback_timing`_     dcc_writeback detailed     -6.0      -371       +7.9                       0             queue gates, 89.856
                                      route                                                                        um wide, 79ccbca
`top_routing`_          kelson_dcc    detailed     -135.2    -85,622    -33.9                      0             M6 strips, links on
                                      route                                                                        M6/M7, 79ccbca
`top_closing`_          kelson_dcc    clock tree   -100.2    -58,290    -37.1                                    high-effort repair,
                                                                                                                 19f7224 placement
`top_closing`_          kelson_dcc    global route -121.7    -11,786    +0.8                                     high-effort repair,
                                                                                                                 19f7224 placement
`top_closing`_          dcc_slice     global route +2.4      0                                                   high-effort repair,
                                                                                                                 19f7224 placement
CI dry run              every level   detailed     -17.0,    -3,026,    +14.6,                     0, 0, 0       make ci, 82a032e,
                                      route        -6.0,     -371,      +7.9,                                    8 of 8 steps pass,
                                                   -135.2    -85,622    -33.9                                    46 min
`top_closing`_          every level   detailed     +0.4,     0,         +15.4,                     0, 0, 0       make ci, 989d3e8,
                                      route        +0.7,     0,         +15.3,                                   extracted after the
                                                   -58.2     -20,879    +6.2                                     routed repair
`top_latency`_          kelson_dcc    detailed     -19.5     -190       +11.0                      0             two-entry far-memory
                                      route                                                                        buffers, 4778354
`top_latency`_          kelson_dcc    detailed     +0.9      0          +16.1                      0             trial X1, SLVT
                                      route                                                                        clock trees
`top_latency`_          every level   detailed     +27.2,    0, 0, 0    +15.1,                     0, 0, 0       SLVT clock trees,
                                      route        +14.8,               +15.1,                                   hand-off views,
                                                   +3.0                 +25.0                                    5f138e7
`partition_links`_      every level   GDS          +13.7,    0, 0, 0    +15.5,                     0, 0, 0       port cells at their
                                                   +12.9,               +15.1,                                   pins, ring repeated,
                                                   +5.3                 +26.8                                    4aff7fa
`scan_order`_           dcc_slice     GDS          +12.7     0          +16.7                      0     20,197  chains stitched by
                                                                                                                 clock leaf, over
                                                                                                                 cec76bd
`rebudget`_             every level   GDS          +17.6,    0          +16.0,                     0             new budgets, dont-use
                                                   +11.9,    0          +15.0,                     0             in every session,
                                                   +8.9      0          +17.7                      0             chains by leaf
`rebudget`_             every level   GDS          +10.4,    0          +15.4,                     0             no rebuilt logic in
                                                   +10.8,    0          +15.0,                     0             the partitions, top
                                                   +10.3     0          +15.8                      0             hold margin 15 ps
`signoff_levels`_       kelson_dcc    GDS          +10.5     0          +18.0                      0             M8 and M9 straps of
                                                                                                                 2 um every 12.5 um
                                                                                                                 (IR 1.94%, 1.89%)
`signoff_release`_      kelson_dcc    GDS          +10.5     0          +18.0                      0             scan-enable tree
                                                                                                                 repaired with scan_en
                                                                                                                 free, f15708a
`signoff_release`_      kelson_dcc    GDS          +10.5     0          +18.0                      0             same layouts; SIGNOFF
                                                                                                                 PASS at all levels,
                                                                                                                 1ffd699
`repairs`_              dcc_slice     GDS          +14.4     0          +13.2                      0             sign-off; failed
                                                                                                                 fills, lost sets,
                                                                                                                 MSHR checks
`repairs`_              dcc_writeback GDS          +23.6     0          +14.3                      0             sign-off; 64 masks,
                                                                                                                 re-sent writes,
                                                                                                                 parking registers
`repairs`_              kelson_dcc    GDS          +6.9      0          +17.2                      0             sign-off; 2 write
                                                                                                                 order registers,
                                                                                                                 slew 1 pin over
`repairs`_              kelson_dcc    detailed     -8.1                                                          router; 3 write
                                      route                                                                      order registers
`repairs`_              kelson_dcc    detailed     -81.7                                                         router; beats in
                                      route                                                                      own registers,
                                                                                                                 94fb9d8
`repairs`_              kelson_dcc    GDS          +5.5      0          +17.1                      0             sign-off; 4 write
                                                                                                                 order registers,
                                                                                                                 slew 1 pin over,
                                                                                                                 9fa6cab
`repairs`_              every level   GDS          +10.3,    0          +11.0,                     0, 0, 0       sign-off; link
                                                   +16.9,               +14.2,                                   buffers beside the
                                                   +10.4                +17.2                                    SRAMs, held, 4b3e218
`top_size`_             kelson_dcc    synthesis                                                                  66,487 cells; 53,036
                                                                                                                 to 64,202 with fewer
                                                                                                                 entries or registers
`repairs`_              every level   GDS          +10.3,    0          +11.0,                     0, 0          whole sign-off with
                                                   +16.9                +14.2                                    --record: slice and
                                                                                                                 writeback PASS, top
                                                                                                                 stopped; 55af4fa
`top_equivalence`_      kelson_dcc    GDS                                                                        routed netlist not
                                                                                                                 proved equal; no
                                                                                                                 rebuilt cones:
                                                                                                                 -157.7 ps (router)
`top_size`_             kelson_dcc    synthesis                                                                  56,843 cells; write
                                                                                                                 path behind clock
                                                                                                                 gates, 568aaa7
`top_equivalence`_      kelson_dcc    GDS          +5.7      0          +14.5     521 (0.4%)       0             router; chains
                                                                                                                 restitched at the
                                                                                                                 port buffer, proved
                                                                                                                 equal; 404d857
`repairs`_              kelson_dcc    GDS          +5.6      0          +15.2                      0             whole sign-off with
                                                                                                                 --record: 28 pass,
                                                                                                                 levels fails (no
                                                                                                                 partition run in
                                                                                                                 that build); 404d857
`repairs`_              dcc_slice     GDS          +17.6     0          +13.4                      0             whole sign-off with
                                                                                                                 --record: PASS;
                                                                                                                 404d857 layout
`threshold_and_reads`_  kelson_dcc    GDS          +7.0      0          +17.6                      0             router; open-read
                                                                                                                 limit, crowded
                                                                                                                 buffers; 1e17a9d
`threshold_and_reads`_  dcc_writeback GDS          +12.0     0          +12.6                      0             whole sign-off with
                                                                                                                 --record: PASS;
                                                                                                                 1e17a9d
`threshold_and_reads`_  kelson_dcc    GDS          +8.9      0          +14.9                      0             whole sign-off with
                                                                                                                 --record: 28 pass,
                                                                                                                 levels fails for
                                                                                                                 the slice; 1e17a9d
`read_limit`_           kelson_dcc    GDS          -25.4     -154       +17.5                      0             router; six-beat
                                                                                                                 buffers, 61,043
                                                                                                                 cells; 6d1a4d9
`read_limit`_           dcc_writeback GDS          +12.0     0          +12.6                      0             whole sign-off with
                                                                                                                 --release: PASS;
                                                                                                                 ca6af80
`read_limit`_           dcc_slice     GDS          +18.2     0          +16.1                      0             whole sign-off with
                                                                                                                 --release: 28 pass,
                                                                                                                 record fails; 6d1a4d9
`read_limit`_           kelson_dcc    GDS          -25.2     -142       +16.7                                    sign-off --only
                                                                                                                 power,ir,size,slack:
                                                                                                                 size, slack fail;
                                                                                                                 6d1a4d9
`read_limit`_           kelson_dcc    GDS          +0.1      0          +12.6                      0             sign-off --only
                                                                                                                 size,slack,power,ir:
                                                                                                                 pass, 59,074 cells,
                                                                                                                 IR 1.990%; 0124891
`release_1_1`_          dcc_slice     GDS          +18.2     0          +16.1                      0             release sign-off:
                                                                                                                 PASS; b8a4ee9
`release_1_1`_          dcc_writeback GDS          +12.0     0          +12.6                      0             release sign-off:
                                                                                                                 PASS; b8a4ee9
`release_1_1`_          kelson_dcc    GDS          +0.1      0          +12.6                      0             release sign-off:
                                                                                                                 electrical fails
                                                                                                                 (1 pin), OOM; 8bc3ea3
`release_1_1`_          kelson_dcc    GDS          +0.1      0          +12.6                      0             release sign-off
                                                                                                                 with link repeater:
                                                                                                                 29 pass, record fails; 127262b
======================= ============= ============ ========= ========== ========= ================ ===== ======= ===================

.. _slice_macros: slice_macros.rst
.. _writeback_macros: writeback_macros.rst
.. _clock_tree: clock_tree.rst
.. _partition_height: partition_height.rst
.. _top_placement: top_placement.rst
.. _slice_timing: slice_timing.rst
.. _writeback_timing: writeback_timing.rst
.. _top_timing: top_timing.rst
.. _signoff_partitions: signoff_partitions.rst
.. _top_routing: top_routing.rst
.. _top_closing: top_closing.rst
.. _top_latency: top_latency.rst
.. _partition_links: partition_links.rst
.. _scan_order: scan_order.rst
.. _rebudget: rebudget.rst
.. _signoff_levels: signoff_levels.rst
.. _ci_time: ci_time.rst
.. _signoff_release: signoff_release.rst
.. _repairs: repairs.rst
.. _top_size: top_size.rst
.. _top_equivalence: top_equivalence.rst
.. _threshold_and_reads: threshold_and_read_hits.rst
.. _read_limit: read_limit.rst
.. _release_1_1: release_1_1.rst

The current flow is ``make -k -j2 ci-flow`` on the RTL with
``MSHR_ENTRIES`` at 20: synthesis, every level to detailed routing, the
partitions to GDS with their hand-off views, which the top is built on,
and the checks of each level.
A stage reports slack on the global route's parasitics; the detailed
route's are extracted only in the finish stage and by the sign-off.
