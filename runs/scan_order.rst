Scan order by clock leaf
========================

The slice's hold repair spent most of its buffers on shift links. At the
clock tree stage 5,720 of its 16,158 links from ``QN`` to ``SI`` were
driven through a buffer or an inverter pair, and the three repairs added
10,778 hold buffers in all, about 15% of the final standard cells.

Every link was read at the fast corner on the tree as built, before the
repair, with the flow's constraints. On the final layout the shift-mode
constraints gave the same slacks as the flow's. The effective skew is the capture
clock's arrival less the launch clock's, after the common path's
pessimism is removed. Without the derates, the skew between leaves was
5.1 ps on average.

============================= ============ =============
Links, placement's chains     Within leaf  Between leaves
============================= ============ =============
count                         6,229        9,929
effective skew, mean (max)    0.2 (2.1) ps 12.0 (33.0) ps
clock pin to ``SI``, mean     39.5 ps      40.0 ps
``SI`` hold time, mean        5.1 ps       4.1 ps
slack, median                 23.2 ps      13.4 ps
under the 15 ps margin        298 (5%)     5,788 (58%)
============================= ============ =============

The wire from ``QN`` to ``SI`` added 0.1 ps on the paths that were read
in full, and the hold time of the ``SI`` pin is much the same on both
kinds of link. The uncertainty (10 ps)
and the margin (15 ps) take most of the flop's own 40 ps, and the skew
between leaves, most of it the 5% derate of the two branches below
their common buffer, takes the rest. ``SDFH`` has ``QN`` alone, so a
link taken from a later point would only move the buffers' delay into
the chain. The chains were therefore stitched again by leaf after the
tree (``flow/common/scan_leaves.tcl``), which
leaves 1,187 links between leaves. A first version, which ran the flops
of each leaf by their north-south position, was built too. Ordering
them from the nearest flop instead cut the chain's wire by 29% before
the repair and gave the better final layout.

===================================== ================= ============== =================
Slice, same netlist                   Placement's       By leaf,       By leaf,
                                      chains            north-south    nearest flop
===================================== ================= ============== =================
links between leaves                  9,929             1,187          1,187
``SI`` through a buffer, clock tree   5,736             1,094          1,193
``SI`` through a buffer, final        8,158             1,714          1,740
hold buffers, clock tree stage        7,185             2,331          2,433
hold buffers, global route            1,507             649            573
hold buffers, detailed route          2,086             579            463
standard cells, clock tree stage      70,261            65,568         65,574
standard cells, final                 74,074            66,795         66,699
standard cell area, final             11,954 um2        11,377 um2     11,383 um2
chain wire, final                     33.3 mm           37.5 mm        35.0 mm
setup, final report (slow)            +13.7 ps          +11.4 ps       +12.7 ps
hold, final report (fast)             +15.5 ps          +16.2 ps       +16.7 ps
router violations                     0                 0              0
===================================== ================= ============== =================

Standard cells leave out fill, taps and the SRAMs. The counts of ``SI``
pins include the 16 chain heads behind their ``scan_in`` port buffers.
Chain wire is the sum of the distances from flop to flop. The hold
buffers are those that the repairs' logs count::

    scan links within one clock leaf: 14971 of 16158, 46540 um from flop to flop
    [INFO RSZ-0046] Found 1877 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2271 hold buffers.

where the placement's chains gave::

    [INFO RSZ-0046] Found 6599 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7122 hold buffers.

Each chain keeps its 1,010 or 1,011 flops, its ports and its port
buffers, and none ends on the reset pipeline's first stage. The shift
test passed on the final netlist (``SCAN PASS dcc_slice 16 chains, 1523
shift cycles, longest chain 1011``), and so did the checks of the
floorplan, the placement and the plan's targets. From placement to the
final report two runs took 210 s and 223 s, and two with the
placement's chains 216 s and 247 s on the same machine. The new stitch
itself takes 0.14 s.

The audit of the routed slice fails::

          worst setup slack -7.1 ps (total -117 ps), worst hold slack 16.7 ps at 5_2_route
    FAIL  negative setup slack -7.1 ps that signoff/pending does not list

The worst ends are writeback request outputs (``wb_req_mask[26]``, -7.1
ps). The audit reads the constraints before it extracts the wires, so
the register at the mean clock arrival that the port budgets count from
is picked on unextracted wires (``u_lookup.g_queue[2].line_q[12]``, a
register behind a clock gate). The routed repair and the final report
read them after extraction, which picks ``dc_skid_q[295]`` and gives
+10.4 ps on the same database. The placement's chains passed the audit
with +9.1 ps. The audit's order is not changed here.

The writeback partition and the top were not built, and no sign-off was
run. The writeback partition is stitched and built as the slice is, and
takes the change with ``SCAN_STITCH_BY_LEAF = 1`` in its configuration.
The top stitches its own 8 chains with the same scripts, but repairs
hold to a margin of 25 ps. Against that margin 63% of the slice's links
within a leaf fell short before the repair, against 94% of those between
leaves, so the top would gain less. The check of the placement traces
chains through buffers only, and so stops at the inverter pairs of the
hold repair. It cannot be run on the clock tree stage or later, with
either stitch.
