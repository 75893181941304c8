Top timing and global route
===========================

The top was taken to its clock tree and global route with the
partitions as blocks from their abstracts. Slack is at the slow corner
(hold at the fast one) with parasitics estimated from the placement
after the clock tree, as for the top in ``runs/README.rst``, and
overflow is that of the failing global route.

Port buffers of the DRAM-cache links
------------------------------------

The largest group of failing ends were the DRAM-cache outputs of the
slices (234 ends of ``u_slice2`` to ``dc2_req_data`` alone, at up to
-480 ps). Each ``dcN_`` port stands straight under the slice pin of the
same name, but global placement had pushed many of their port buffers
out of the 8.64 um south strip. Of 2,364 cells on these ports, 1,292
stood more than 30 um from their port, the furthest in the north strip.
The buffer of ``dc2_req_data[43]`` was placed over the north-east
corner of ``u_slice2``, 270 um from its slice pin and its port, and
repair strung the net up the east strip and back::

    u_slice2/dc_req_data[43]  pin 422.84 8.84    port 422.83 0.00
    load_slew20335  BUFx12f_ASAP7_75t_L at 551.6 229.0
    output3145      BUFx12f_ASAP7_75t_L at 431.8 277.6
         735.9  243.6 1420.5 ^ dc2_req_data[43] (out)

A hook after global placement (``flow/kelson_dcc/place_moves.tcl``)
now puts each port buffer of a ``dcN_`` port, and the reset gate in
front of each handshake output, over its port before legalization
(2,372 cells). The long nets through the east strip went with them, and
so did much of the global route's demand in the channels.

The same hook puts the reset register of each partition beside that
partition's ``rst_n`` pin, which the port budgets assume
(``doc/budgets.rst``, Floorplan conditions). The RTL already has one
register for each partition, and synthesis keeps them apart.

Clock tree
----------

The tree builder reads the insertion delay of each partition from the
``max_clock_tree_path`` of its timing view and clocks the partitions'
pins early by that much, so the 350 ps of skew that it reports is the
offset of those pins. The tree is balanced at the registers:

================== ============= ===================== =================
Sinks              Clock arrival Insertion in the view Register arrival
                   (ps)          (ps)                  (ps)
================== ============= ===================== =================
top registers      480 median,                         480
                   476 to 489
                   for 80%
``dcc_slice``      169 to 177    314 to 345            483 to 522
``dcc_writeback``  127           346 to 377            473 to 504
================== ============= ===================== =================

A shorter top tree would clock the partitions' registers after the
top's, which costs the partitions' outputs against the top's port
budgets, so the tree was left as it is. Its length does cost on the
ports' own paths, which count from a register's clock with 5% derate
each way and no common path. On the global route's guides the input
delay of ``rst_n`` counts from 587 ps and the output delay of
``dc3_req_valid`` from 508 ps.

Tried and dropped
-----------------

Regions in the lower 36 um of the north strip above each slice, for the
registers of its request arbiter and response buffers (1,998 a slice),
made the global route worse. The overflow was 303,241 with both in the
regions and 309,155 with the request arbiters alone, on the same inputs
as the 156,972 below. With the response buffers above their slice,
each port's read return gathers from the whole width of the strip, and
those paths failed by up to 169 ps. A lower placement
density (0.30 and 0.36) gave 237,147 and 201,124.

Results
-------

The first rows are on the netlist and partition views of the CI run
whose top figures stand in ``runs/README.rst``. The last rows are on
the RTL of the commit that takes the reset gate off the DRAM-cache link
inputs, with partition views built at the same time.

=============================== ========= ========== ========= ================
Run                             WNS (ps)  TNS (ps)   Hold (ps) Overflow
=============================== ========= ========== ========= ================
CI run, before                  -489.1    -210,947   -3.3      270,449 (16.6%)
CI run, port cells moved        -447.2    -99,837    -0.9      156,972 (7.9%)
current RTL, before             -656.0    -343,037   +1.4      324,016 (21.3%)
current RTL, port cells moved   -518.0    -135,205   +2.4      261,375 (16.9%)
=============================== ========= ========== ========= ================

The overflow varies from one placement to the next by tens of
thousands, so only the larger changes above are meaningful. The
current flow's row in ``runs/README.rst`` is a later run of ``make
ci-flow`` with this change, on newer partitions.

Open
----

The global route still fails. What remains is in the middle of the
north strip, where the crossbar's buses to all four slices and both
ports cross it (2,925 nets across the cut at x = 285 um), and in the
channel between ``u_writeback`` and ``u_slice2``, where the links of
``u_slice3`` turn to the writeback pins.

The worst paths on the current RTL are the links from ``u_slice0`` and
``u_slice3`` to ``u_writeback`` (456 ends, -518 ps). They are left
unbuffered and cross a slice on the kept M6 tracks, but the placement
estimate leads them round the slice, which gives 79 fF on a slice port
cell. On the global route's guides the same path is
-175.5 ps, with 56 fF and a 388 ps slew at the pin::

     1   56.3  388.4  654.5  875.4 ^ u_slice0/wb_req_data[60] (dcc_slice)
               609.0  164.7 1040.1 ^ u_writeback/slice0_req_data[60] (dcc_writeback)

Their drive belongs to the partitions' port cells.

The top's ``rst_n`` port forces the DRAM-cache valid and ready outputs
low within the cycle. Between the 292 ps budgets of ``rst_n`` and the
``dcN_`` ports this leaves 224 ps, less the derate above, for about
600 um from the north edge to the far slices' south pins. On the guides
it fails by 334 ps, and no placement closes it. It needs a decision on
those budgets in the constraints.

Nothing was detail-routed or extracted, and the figures are estimates.
The RTL was not changed, so the testbench was not run again.
