Kelson-DCC interface specification
==================================

Kelson-DCC is the fill and bypass controller of one stacked-DRAM cache.
It serves 64-byte lines to two upstream AXI4 slave ports, keeps the tags
of the DRAM cache in an on-chip tag cache, and fetches misses from far
memory over one AXI4 master port. This document states what is seen at
the ports and in the configuration registers of every level, fully
enough to verify the design from it. The clock, the floorplan and the
budgets are in the implementation plan.

All levels run on one clock, ``clk``, at 1.2 GHz. Every signal is
sampled on the rising edge of ``clk``. A transfer on a valid/ready pair
takes place in a cycle in which both are high. Once a sender raises
valid it holds valid and its payload unchanged until the transfer takes
place. A receiver may hold ready low for any number of cycles.


Address map
-----------

A byte address has 48 bits. The line address ``L`` is ``addr[47:6]``.

=========================== =============================== ==========================================
Field                       Bits                            Use
=========================== =============================== ==========================================
line address ``L``          ``addr[47:6]``                  42 bits
slice                       XOR of the 21 bit pairs of L    ``L[1:0] ^ L[3:2] ^ ... ^ L[41:40]``
DRAM-cache set              ``L[21:2]``                     2^20 sets of 4 ways in each slice
DRAM-cache tag              ``L[41:22]``                    20 bits
tag-cache set               DRAM-cache set ``[8:0]``        512 sets of 2 ways
tag-cache bank, row         set ``[0]``, set ``[8:1]``      two banks of 256 rows
tag-cache entry tag         DRAM-cache set ``[19:9]``       11 bits
region                      ``addr[47:11]``                 2 KB, 32 lines, 8 in each slice
configuration window        ``addr[47:16]`` all ones        port 0 only
=========================== =============================== ==========================================

A slice recovers the full line address of a line that it holds from
its own slice number, the set and the tag, because ``L[1:0]`` equals
the slice number XOR the other 20 bit pairs.


Upstream ports
--------------

``up0_`` and ``up1_`` are AXI4 slave ports with 48-bit addresses,
256-bit data and 8-bit IDs. Only the signals in the table exist. Lock,
cache, protection, QoS, region and user signals are absent and are
taken as their AXI defaults.

============== ========= ===== ===========================================
Signal         Direction Width Notes
============== ========= ===== ===========================================
``awvalid``    in        1
``awready``    out       1
``awid``       in        8
``awaddr``     in        48
``awlen``      in        8
``awsize``     in        3
``awburst``    in        2
``wvalid``     in        1
``wready``     out       1
``wdata``      in        256
``wstrb``      in        32
``wlast``      in        1     not read: the top counts the two beats from AW
``bvalid``     out       1
``bready``     in        1
``bid``        out       8
``bresp``      out       2     OKAY (0) or SLVERR (2)
``arvalid``    in        1
``arready``    out       1
``arid``       in        8
``araddr``     in        48
``arlen``      in        8
``arsize``     in        3
``arburst``    in        2
``rvalid``     out       1
``rready``     in        1
``rid``        out       8
``rdata``      out       256
``rresp``      out       2     OKAY (0) or SLVERR (2)
``rlast``      out       1
============== ========= ===== ===========================================

Request form
~~~~~~~~~~~~

A request in the one-line form has ``len`` 1, ``size`` 5 (32 bytes),
``burst`` INCR and an address aligned to 64 bytes. Beat 0 carries bytes
0 to 31 of the line and beat 1 bytes 32 to 63. A write's strobes select
the bytes that it changes, and a write with no strobe set changes
nothing but is answered as any other write.

Any other request is answered by the top with SLVERR and touches no
state. A read answered so returns ``arlen + 1`` beats of zero data with
``rresp`` SLVERR and ``rlast`` on the last. A write answered so first
takes all ``awlen + 1`` of its data beats, then returns one B response.
The W beats of writes are taken in the order of their AW transfers.

Ordering
~~~~~~~~

Each port keeps at most one read and one write outstanding for each
AXI ID, counting the requests that the top answers itself (errors and
configuration). A request whose ID already has one of its kind
outstanding waits in the top, and so do the requests behind it on the
same channel. Responses of one ID therefore leave a port in the order
of their requests. Requests of different IDs complete in any order.
Each beat of a read after the first is valid in the cycle after the
transfer of the beat before it, with no beat of another read between
them. This holds for every read, the error answers of ``arlen + 1``
beats included, and every beat of a read carries the same ``rresp``.
Each port's R channel chooses among the answers of the four slices and
the top's own answers (configuration reads and errors), and a ready
answer is chosen within seven choices under any traffic, so no answer
waits for as long as other traffic lasts.

To keep both R channels busy, each port must have at least as many read
IDs in flight as the number of cycles in the hit round trip divided by
two. The round trip is 16 cycles inside the controller plus the
DRAM-cache read latency, so with a DRAM cache that answers in 8 cycles
a port needs at least 12 IDs in flight, and with 24 cycles at least 20.
That count has no margin for contention: while the slices contend for a
port, a port needs more to keep its R channel busy. The testbench uses
32, and 64 with a DRAM cache of 24 cycles or more. Each slice holds up
to 32 read hits waiting for the DRAM cache's answer.

A slice returns the answers for both ports in order on one link, so a
port whose R channel cannot keep up would fill the links with its
answers and hold up the other port's. Each port therefore counts its
reads from the crossbar to the last beat of their answer, misses
waiting for far memory included, and stops passing reads to the slices
while the count is at its limit. The next read then waits in the top,
with the reads behind it on the AR channel. The limit starts at 16 and
moves between 16 and 256 so that 3 to 6 complete read answers wait for
the port's R channel. It rises by one while reads wait for it and at
most 2 such answers wait, so misses waiting for far memory and a slower
DRAM cache raise it. It falls while 7 or more wait, to one below the
count if that is lower, but not below 16. Read answers behind a write
answer in a response buffer wait for the B channel and are not counted.
A step shows in the waiting answers only a round trip later, so the
limit moves at most once in 25 cycles, and once in 9 while no read
answer waits. A read that waits for the limit behind misses therefore
waits up to 9 cycles for each step. The decision is registered, and
both read order registers can pass a read in one cycle, so one or two
more reads can pass as the count reaches the limit.


Memory semantics
~~~~~~~~~~~~~~~~

The controller with its DRAM cache and far memory behaves as one memory
of 64-byte lines. A read returns, for each byte, the value of the last
write to that byte in the order in which the controller serialised the
writes, or the far-memory contents where no write has reached the byte
since the last reset. A write is serialised no later than its B
response: a read whose AR transfer comes after that B transfer returns
the written data or that of a later write.

Where requests can meet on one line or resource, the outcome is as
follows.

=============================================== ===========================================================
Case                                            Outcome
=============================================== ===========================================================
read and write of one line outstanding together The order is free. The read returns the whole line from
(either port, any IDs)                          before or after the write.
two writes of one line outstanding together     The order is free. The final line is that of one of the two
                                                serial orders.
same AXI ID, same channel                       In order of the requests, as stated above.
same AXI ID, read and write                     No order between the read and write channels.
lookup of a set with a pending fill or tag      The lookup waits in the slice's replay queue. Only latency
fetch                                           is seen.
read of a line with a pending read miss         The read merges into the miss (up to four targets) and gets
                                                the fetched line. It is never answered from a stale copy.
any other request to a line with a pending      The request waits until the MSHR retires. Writes never merge,
miss or bypass write                            and a bypass write holds its line until its transfer on the
                                                writeback link.
dirty notice against a write to the same line   The notice is a hint and never delays the write.
clean request against a write to the same line  Serialised in the slice. Far memory receives the line
                                                cleaned before the write, and the write leaves the line
                                                dirty with a new notice.
far-memory read against a writeback of the line If the writeback buffer holds the whole line the read is
                                                answered from the buffer. Otherwise it waits for the OKAY
                                                response of the line's newest write. Far memory never
                                                returns data older than a write that a slice has handed
                                                over.
configuration write against traffic             The write takes effect at its node in one cycle. Requests
                                                already past the decision stage used the old setting.
reset against any link                          See Reset: every link starts empty after reset.
=============================================== ===========================================================


Configuration window
--------------------

A request on port 0 whose ``addr[47:16]`` are all ones is a
configuration access. It must have the one-line form, or it gets
SLVERR. ``addr[11:9]`` selects the node and ``addr[8:6]`` the register.
The other address bits in the window are ignored.

A write takes the register value from ``wdata[31:0]`` of beat 0,
whatever its strobes, and ignores beat 1. A read returns the register
in ``rdata[31:0]`` of beat 0, with every other data bit zero. A read of
a register that does not exist returns zero, and a write to it has no
effect. Bits that a register table below does not name read as zero.
Nodes 6 and 7 do not exist and get SLVERR.

Any access to the window on port 1 gets SLVERR, with zero read data, as
a request outside the one-line form does. A write to a read-only
register has no effect.

The top answers a configuration access only after its packet has gone
round the ring, so the access completes after every configuration
access that reached the ring master before it (see Configuration ring).
On an idle ring a read's first beat leaves 16 cycles after its AR
transfer, and a write's B 17 cycles after its last W beat.

Slice registers (nodes 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=== ============= ====== ===== ==============================================================
Reg Name          Access Reset Description
=== ============= ====== ===== ==============================================================
0   ``POLICY``    RW     0     Bits [1:0]: 0 set dueling, 1 force fill, 2 force bypass, 3 as 0
1   ``SELECTOR``  RO     512   The 10-bit dueling selector in bits [9:0]
2   ``HITS``      RO     0     Requests that hit in the DRAM cache, 32-bit wrapping count
3   ``MISSES``    RO     0     Requests that missed in the DRAM cache, merged reads included,
                                 32-bit wrapping count
4   ``ECC``       RO     0     Bits [15:0] corrected tag entries, [31:16] uncorrectable ones
5   ``STATUS``    RO     --    Bit 0 ``init_done``, bits [13:8] MSHRs in use (up to
                                 ``MSHR_ENTRIES``), bits [20:16] credits neither used nor
                                 reserved
=== ============= ====== ===== ==============================================================

Writeback partition registers (node 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=== ============== ====== ===== ==============================================================
Reg Name           Access Reset Description
=== ============== ====== ===== ==============================================================
0   ``THRESHOLD``  RW     16    Bits [5:0]: dirty lines in a region that start its cleaning
                                  (0 disables cleaning by count)
1   ``CLEANED``    RO     0     Regions cleaned, 32-bit wrapping count
2   ``WRITES``     RO     0     Write responses from far memory, 32-bit wrapping count
3   ``NOTICES``    RO     0     Bits [15:0] notices merged, [31:16] notices dropped, each
                                  wrapping at 16 bits. Every notice counts in exactly one of
                                  the two fields
4   ``WERRORS``    RO     0     Far-memory write responses other than OKAY, 32-bit wrapping
                                  count
5   ``STATUS``     RO     --    Bit 0 ``init_done``, bits [7:1] buffer lines in use
=== ============== ====== ===== ==============================================================

Top registers (node 5)
~~~~~~~~~~~~~~~~~~~~~~

=== ============= ====== ================================================
Reg Name          Access Description
=== ============= ====== ================================================
0   ``ID``        RO     ``32'h4443_4301``
1   ``SCRATCH``   RW     Reset 0, no function
5   ``STATUS``    RO     Bits [4:0] ``init_done`` of slices 0 to 3 and
                         of the writeback partition
=== ============= ====== ================================================


DRAM-cache links
----------------

Each slice has its own link to its DRAM-cache channel controller,
``dc0_`` to ``dc3_`` at the top. The request channel carries commands
from the slice, the response channel carries data back. The channel
controller executes commands in the order it accepts them and answers
in that order.

============== ========= ===== ===========================================
Signal         Direction Width Notes
============== ========= ===== ===========================================
``req_valid``  out       1
``req_ready``  in        1
``req_cmd``    out       3     Command, see below
``req_set``    out       20    DRAM-cache set
``req_way``    out       2     Way, for line commands
``req_id``     out       8     Returned with the answer
``req_data``   out       256   Write data, or the tag word in [127:0]
``req_mask``   out       32    Byte mask of a write beat
``req_last``   out       1     Last transfer of the command
``rsp_valid``  in        1
``rsp_ready``  out       1
``rsp_id``     in        8     ``req_id`` of the command answered
``rsp_data``   in        256   Line beat, or the tag word in [127:0]
``rsp_last``   in        1     Last beat of the answer
============== ========= ===== ===========================================

====== ================ ========= ========================================================
Code   Command          Transfers Answer
====== ================ ========= ========================================================
0      read line        1         Two beats, bytes 0 to 31 then 32 to 63, ``last`` on the
                                  second
1      write line       2         None. Two consecutive transfers with the same set, way
                                  and ID, beat 0 then beat 1, each with its byte mask
2      read tags        1         One beat with the set's tag word in [127:0]
3      write tags       1         None. The tag word is in ``req_data[127:0]``
4      initialize tags  1         One beat, once every tag word of the slice is zero
====== ================ ========= ========================================================

``req_set`` and ``req_way`` are don't-care for initialize tags.
``req_mask`` and the unused data bits are don't-care where no data is
carried. Because commands execute in order, a read of a line or of a
set's tags returns what an earlier write wrote.

Tag word
~~~~~~~~

One tag word holds the four tags of one DRAM-cache set. The same
128-bit word is stored in the tag cache and travels on the link.

========== ===== =========================================================
Bits       Width Field
========== ===== =========================================================
[21:0]     22    way 0: tag [19:0], valid [20], dirty [21]; valid 0 with dirty 1
                 marks the way lost (see Tag errors)
[43:22]    22    way 1, same layout
[65:44]    22    way 2
[87:66]    22    way 3
[90:88]    3     pseudo-LRU tree
[101:91]   11    entry tag, DRAM-cache set [19:9]
[102]      1     entry valid
[103]      1     entry modified
[111:104]  8     SEC-DED check bits, ``c[i]`` at bit 104 + i
[127:112]  16    zero
========== ===== =========================================================

The check bits protect data bits ``d[103:0]`` (word bits [103:0]) with
an extended Hamming code. Number the integers from 1 to 127 that are not
powers of two in increasing order, and let ``h(j)`` be the ``j``-th of
them (``h(0)`` = 3, ``h(1)`` = 5, ``h(2)`` = 6, ``h(3)`` = 7, ``h(4)`` =
9). Check bit ``c[i]`` for ``i`` from 0 to 6 is the XOR of every ``d[j]``
whose ``h(j)`` has bit ``i`` set. ``c[7]`` is the XOR of all 104 data
bits and ``c[6:0]``. The all-zero word is therefore a correctly coded
entry in which every way is invalid.

On a read the syndrome is the recomputed ``c[6:0]`` XOR the stored one,
and the parity is the XOR of all 112 protected bits.

============== ============ =====================================================
Syndrome       Parity       Meaning
============== ============ =====================================================
0              0            no error
any            1            single error, corrected: a data bit where the syndrome
                            equals its ``h(j)``, otherwise a check bit
non-zero       0            double error, uncorrectable
============== ============ =====================================================

The pseudo-LRU tree points at the victim: bit 88 chooses the half (0
ways 0 and 1, 1 ways 2 and 3), bit 89 the way in the lower half and bit
90 the way in the upper half. An access to a way sets the bits on its
path to point away from it. A hit or a fill is an access, and a hit
that changes the tree marks the entry modified. A fill takes the lowest
invalid way, or the
way that the tree points at when all four are valid.

The entry fields (bits [103:91]) describe the copy in the tag cache.
Their value in the DRAM cache is whatever the slice last wrote there.


Writeback links
---------------

Each slice has a link to the writeback partition: ``wb_req_*`` and
``wb_rsp_*`` at the slice, ``sliceN_req_*`` and ``sliceN_rsp_*`` at the
writeback partition. They are internal to the top and are specified
here because they are partition ports.

============== ========= ===== ===========================================
Signal         Direction Width Notes (slice side)
============== ========= ===== ===========================================
``req_valid``  out       1
``req_ready``  in        1
``req_kind``   out       3     Kind, see below
``req_line``   out       42    Line address
``req_mshr``   out       6     MSHR number, for far-memory reads
``req_data``   out       256   Line beat
``req_mask``   out       32    Byte mask of the beat
``req_last``   out       1     Last transfer of the message
``rsp_valid``  in        1
``rsp_ready``  out       1
``rsp_kind``   in        2     Kind, see below
``rsp_line``   in        42    Line address, for clean requests
``rsp_mshr``   in        6     MSHR number, for fill data
``rsp_data``   in        256   Line beat of fill data
``rsp_last``   in        1     Last beat
``rsp_err``    in        1     Far memory answered with an error
``fm_util``    in        2     Far-memory utilization, 0 to 3
============== ========= ===== ===========================================

Messages from the slice:

==== ================= ========= ======================================================
Code Kind              Transfers Meaning
==== ================= ========= ======================================================
0    far-memory read   1         Fetch line ``line`` for MSHR ``mshr``
1    dirty victim      2         A dirty line evicted by a fill. Takes one credit
2    clean data        2         The answer to a clean request for a dirty line, which
                                 is now clean in the slice. Takes one credit
3    clean skip        1         The answer to a clean request that writes nothing back:
                                 the line is clean or absent, or the slice has no
                                 credit, no free MSHR or no room in its DRAM-cache
                                 command queue and the line stays dirty
4    bypass write      2         A write that bypasses the DRAM cache, with its byte
                                 masks. Takes one credit
5    dirty notice      1         The first write to a clean line of region
                                 ``line[41:5]``. A hint that may be dropped
==== ================= ========= ======================================================

Messages from the writeback partition:

==== ================= ========= ======================================================
Code Kind              Transfers Meaning
==== ================= ========= ======================================================
0    fill data         2         The line for MSHR ``mshr``, beat 0 then beat 1, with
                                 ``err`` from far memory's response
1    clean request     1         Write back line ``line`` if it is dirty
2    credit            1         One buffer line of this slice is free again
==== ================= ========= ======================================================

A slice holds 16 credits after reset and sends a message that takes one
only while it holds one. A line handed over on this link is in the
writeback buffer from the cycle that the transfer takes place, and the
partition takes the messages of one link in order, so a later
far-memory read of that line is answered from the buffer when the
buffer holds the whole line, and otherwise (a bypass write with strobes
clear) after that write's OKAY response. Every buffer line can hold a
line with strobes clear, so all 16 lines of a slice can be partial at
once. A buffer line and its credit are freed at the line's OKAY write
response (see Far-memory port for a write that fails).

The two beats of fill data carry their own ``mshr`` and ``err`` and
need not be adjacent on the link, because far memory may interleave the
beats of different reads. The slice takes the line as failed if either
beat has ``err`` set.

A slice keeps the DRAM-cache set of a line blocked in its set-index
match from the decision to clean or evict the line until the line's
transfer on this link has taken place, and keeps the line of a bypass
write blocked in its line match until that write's transfer.

The partition writes the lines of the buffer to far memory so that two
writes of one line never overlap, because far memory does not order
writes with different IDs. Neither the AW nor any W beat of a newer copy
of a line is sent before the older copy's write is answered OKAY.

A slice queues up to four clean requests. While its queue is full it
holds ``rsp_ready`` low, and the messages behind the clean request wait.
A clean request needs only the slice's DRAM-cache link to complete, so
the wait always ends.


Far-memory port
---------------

``fm_`` is an AXI4 master with the upstream ports' signals and widths,
in the other directions. Every request has the one-line form. ``arid``
and ``awid`` are ``{slice[1:0], mshr[5:0]}`` for reads and
``{slice[1:0], buffer line[5:0]}`` for writes, so IDs are unique among
the outstanding requests. A write's AW and its first W beat may be sent
in the same cycle or in either order. ``rresp`` or ``bresp`` other than
OKAY is handled as follows. A read's error returns SLVERR on the
upstream requests that wait for the line, and the line is not installed
(see Failed fills). A write answered with an error counts in ``WRITES``
and in ``WERRORS``, and its line stays in the writeback buffer, keeps
its credit and is written again, with the same AWID, data and strobes,
until a write of it is answered OKAY. Nothing is reported upstream,
because the write was already answered or needs no answer. Far memory
that fails every write of a line therefore holds that buffer line and
its credit until reset.


Configuration ring
------------------

Packets travel on a ring of registered hops: top, slice 0, slice 1,
slice 2, slice 3, writeback partition, top. The ring has no flow
control. Each partition captures its ``cfg_in_*`` in a register and
drives ``cfg_out_*`` from a register, so a packet spends two cycles in
each partition.

============== ========= ===== ============================================
Signal         Direction Width Notes
============== ========= ===== ============================================
``valid``      in/out    1     A packet is present
``write``      in/out    1     1 write, 0 read
``done``       in/out    1     A node has taken the packet
``node``       in/out    3     Addressed node
``reg``        in/out    3     Register
``data``       in/out    32    Write data, or read data once ``done``
============== ========= ===== ============================================

A node takes a valid packet whose ``node`` equals its ``node_id`` strap
and whose ``done`` is 0: it performs the write, or puts the register
value on ``data``, and sets ``done``. Every other packet passes
unchanged. The top's own registers are taken at the top before the
packet leaves. The straps are 0 to 3 for the slices and 4 for the
writeback partition.

A partition's ring logic leaves reset one cycle after its ``rst_n`` pin
rises, so it takes packets from the second cycle after the release on. A
packet offered in the first cycle is lost. The top never sends one then,
because its ports stay closed until every ``init_done`` is high.

The top's ring master sends one packet at a time, and the next one
only after the previous packet has come back. It orders configuration
accesses by their arrival at the ring master, not by their handshakes
at port 0. The top passes on one configuration read and one
configuration write at a time. An access that waits behind one of its
own kind arrives after it, and its order against an access of the
other kind that is outstanding at the same time is free. When neither waits,
a read whose AR is taken in the cycle after the last W beat of a write
arrives in the same cycle as that write. Of a read and a write that
arrive in the same cycle, the write is sent first.

A read of a register therefore returns the value of the last write to
it that arrived at the ring master before the read or in the same
cycle, and never that of a write that arrived later.


Partition ports
---------------

Every partition port is driven from a register and every partition
input is captured in one, handshakes included, except ``clk``,
``scan_en``, ``scan_in``, ``scan_out`` and ``node_id``. The valid and
ready outputs are also forced low while the partition's own ``rst_n``
pin is low, as stated under Reset.

Slice (``dcc_slice``, instances ``u_slice0`` to ``u_slice3``):

================== =========================================================
Group              Ports
================== =========================================================
clock, reset       ``clk``, ``rst_n``, ``node_id[2:0]``, ``init_done``
crossbar request   ``req_valid``, ``req_ready``, ``req_last``, ``req_write``,
                   ``req_port``, ``req_id[7:0]``, ``req_line[41:0]``,
                   ``req_data[255:0]``, ``req_strb[31:0]``
crossbar response  ``rsp_valid``, ``rsp_ready``, ``rsp_last``, ``rsp_write``,
                   ``rsp_port``, ``rsp_id[7:0]``, ``rsp_resp[1:0]``,
                   ``rsp_data[255:0]``
DRAM-cache link    ``dc_req_*``, ``dc_rsp_*`` as in DRAM-cache links
writeback link     ``wb_req_*``, ``wb_rsp_*``, ``wb_fm_util[1:0]``
configuration      ``cfg_in_*``, ``cfg_out_*``
scan               ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
================== =========================================================

On the crossbar request, a read is one transfer with ``req_last`` 1. A
write is two transfers with the same header: beat 0 with ``req_last``
0, then beat 1 with ``req_last`` 1, with nothing between them on that
link. On the crossbar response, a read answer is two beats with
``rsp_write`` 0 and ``rsp_last`` on the second, and a write answer one
transfer with ``rsp_write`` 1 and ``rsp_last`` 1. The two beats of a
read answer are consecutive transfers on the link, with no other
transfer between them. ``req_port`` and ``req_id`` are returned on
``rsp_port`` and ``rsp_id``.

Writeback partition (``dcc_writeback``, instance ``u_writeback``):

================== =========================================================
Group              Ports
================== =========================================================
clock, reset       ``clk``, ``rst_n``, ``node_id[2:0]``, ``init_done``
slice links        ``slice0_*`` to ``slice3_*``: ``req_*`` in, ``rsp_*`` and
                   ``fm_util`` out, as in Writeback links
far memory         ``fm_*``, as in Far-memory port
configuration      ``cfg_in_*``, ``cfg_out_*``
scan               ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
================== =========================================================

Top (``kelson_dcc``):

================== =========================================================
Group              Ports
================== =========================================================
clock, reset       ``clk``, ``rst_n``
upstream           ``up0_*``, ``up1_*``
DRAM-cache links   ``dc0_*`` to ``dc3_*``
far memory         ``fm_*``
scan               ``scan_en``, ``scan_in[83:0]``, ``scan_out[83:0]``
================== =========================================================

Scan chains map to the top ports as follows: ``scan_in[16N+15:16N]``
and ``scan_out[16N+15:16N]`` for slice N, ``[75:64]`` for the writeback
partition and ``[83:76]`` for the top. Until the chains are stitched
``scan_out`` is low.


Slice behaviour
---------------

Hits and misses
~~~~~~~~~~~~~~~

A request that finds its line valid in the DRAM cache is a hit. A read
hit sends one read-line command and returns the two beats. A write hit
sends one write-line command with the request's strobes as masks, marks
the way dirty, and sends a dirty notice if the way was clean. Its B
response follows the command's transfer on the DRAM-cache link.

A read-line command of a hit leaves the slice's DRAM-cache port at most
8 cycles after the request was captured in the top's upstream input
register, counted from the edge of the AR transfer, which loads the
upstream input register, to the edge on which the slice first drives the
read-line command onto the link, when no other request contends for the
same resources.

A read miss allocates an MSHR and sends a far-memory read. When the
line arrives it is returned upstream and, if the policy of the set is
fill, written into the DRAM cache. A fill whose victim way is dirty
first reads the victim line from the DRAM cache and sends it as a
dirty victim. A write miss under fill fetches the line the same way,
merges the write into it and installs it dirty, with a dirty notice, and
its B response follows the install's write-line command. A write miss
under bypass is sent as a bypass write, and its B response follows that
transfer. A read miss under bypass returns the line and installs
nothing.

Every MSHR can hold a request's miss, so ``STATUS[13:8]`` reaches
``MSHR_ENTRIES`` and up to four times as many reads can wait on far
memory. A clean request that would need an MSHR (to fetch its tag word
or to read the dirty line) and finds none free is answered with a clean
skip, so it never waits for one.

A request whose set misses in the tag cache first fetches the set's
tag word with a read-tags command, installs it in the tag cache
(writing a modified victim entry back with a write-tags command), and
then goes on as above. Only one tag fetch per DRAM-cache set is in
flight, and later lookups of that set wait until it is installed.

Failed fills
~~~~~~~~~~~~

A fill fails when either beat of its far-memory read has an error.
Then nothing is installed: no write-line command of the line is sent,
the way chosen for the fill is made invalid again (valid 0, dirty 0) and
the entry is marked modified. Every read that waited on the miss, merged
reads included, gets both beats with SLVERR, and a write miss gets
SLVERR on B and changes nothing. A dirty victim already sent for the
fill stays sent. If the set's entry has left the tag cache meanwhile,
the slice fetches the tag word once more with a read-tags command to
take the way back. The MSHR stays in use, and later requests to the
line and its set wait, until the entry is changed, and the next request
for the line misses and reads far memory again.


Tag errors
~~~~~~~~~~

A tag word with a single error is corrected, counted in ``ECC[15:0]``,
and the lookup is replayed with the corrected word. A tag word with a
double error, read from the DRAM cache or from the tag cache's own
SRAM, is counted in ``ECC[31:16]`` and installed with every way lost
(valid 0, dirty 1), the pseudo-LRU bits zero and the entry marked
modified, so that a correctly coded word with the lost marks replaces
the bad one in the DRAM cache when the entry leaves the tag cache. The
request that found the error is answered with SLVERR, changes nothing
and counts in neither ``HITS`` nor ``MISSES``.

The set's lines, dirty ones included, can no longer be named, so every
later request to a line of a set with a lost way is answered with
SLVERR (both beats of a read, the B of a write), changes nothing and
counts in neither ``HITS`` nor ``MISSES``, and a clean request for such
a line is answered with a clean skip. A read that merges into a miss
of the set allocated before the error is still answered from that miss.
The marks stay until reset. The
two counters wrap at 16 bits.

Fill and bypass
~~~~~~~~~~~~~~~

Let ``t`` be the tag-cache set (DRAM-cache set ``[8:0]``). A set is a
fill leader when ``t[3:0]`` equals ``t[8:5]`` and a bypass leader when
``t[3:0]`` equals the inverse of ``t[8:5]``, which gives 32 sets of
each. Every other set is a follower.

The selector is a 10-bit saturating counter that resets to 512. A miss
in a fill leader adds ``1 + dc_util`` and a miss in a bypass leader
subtracts ``1 + fm_util``. ``dc_util`` is the number of cycles with a
command transfer on the slice's DRAM-cache link in the last complete
window of 256 cycles, divided by 64 and rounded down, so ``dc_util`` is
0 to 4. ``fm_util`` is the value that the writeback partition sends,
computed the same way over the far-memory AR and W channels: a cycle
with an AR or a W transfer, or both, counts once, and a full window is
sent as 3. Followers bypass while the selector is 512 or more and fill
below that. ``POLICY`` 1 or 2 makes every set, leaders included, fill or
bypass. The selector counts leader misses under every ``POLICY`` value,
and each read that merges into a miss counts as a miss.

Region cleaning
~~~~~~~~~~~~~~~

The writeback partition tracks up to 1,024 regions, each with a 32-bit
mask of lines that it was told are dirty. The tracker is 4-way
set-associative over region bits [7:0] (``addr[18:11]``), with a
pseudo-LRU tree in each set. A notice for a region that its full set
does not hold evicts and cleans the region that the tree points at.

The partition cleans a region when the region is evicted from the
tracker, when the mask reaches ``THRESHOLD`` lines, or when a dirty
victim of the region arrives. A region that meets one of these
conditions while the partition is cleaning another waits in the tracker
and is cleaned once the partition is free again. The order among waiting
regions is free: a dirty victim's region goes first, and a region that
reaches ``THRESHOLD`` later can be cleaned before one that waits. To
clean, it sends a clean request for
each marked line to the slice that owns it, and each slice answers with
clean data or a clean skip. A clean request may leave a dirty line
dirty (clean skip) when the slice has no credit, no free MSHR or no
room in its DRAM-cache command queue, because waiting for a credit or an
MSHR behind its own link could deadlock. The
partition collects the region's lines in the writeback buffer. Once
the region's last answer is in, every collected line is complete and
none has an older copy left in the buffer, it writes them to far memory
as one run, with no write of another line between the first and the
last. Collected lines that leave earlier, because a newer copy of the
line arrived or a far-memory read waits for the line, are not part of
the run, and the next region's lines are released only after the run
has been queued. A write that reaches a line
after its clean makes it dirty again, with a new notice.

A dirty victim's own mark leaves the region's mask with it. The
region's other marked lines, if there are any, are then cleaned, and
only then does the region count in ``CLEANED``. A dirty victim that
arrives while the previous one still waits for the tracker, which
includes waiting while the partition cleans another region, changes
nothing.


Reset
-----

``rst_n`` is active low and synchronous. The controller has one reset
domain, and a reset of it is a reset of the whole clock domain: the
upstream masters, the four channel controllers and far memory are reset
on the same edges, so no link holds a transfer from before the reset.

The top registers ``rst_n`` once, in its reset register, and drives a
registered copy of that register to each partition's ``rst_n`` pin. The
minimum reset length is 16 cycles: two register stages to the
partitions, two more inside them, and twelve cycles for the last
configuration packet to leave the ring, with margin.

The cycles of a reset are counted from 1, the first cycle in which
``rst_n`` is low. Each group of valid and ready outputs of the top is
forced low from the cycle in the table until ``rst_n`` rises, by the
reset register of the logic that drives it.

=========================== ============================== ==========
Outputs                     Forced low by                  From cycle
=========================== ============================== ==========
``up0_*``, ``up1_*``        the top's reset register       2
``fm_*``                    the far-memory reset register  2
``dc0_*`` to ``dc3_*``      the slice's ``rst_n`` pin      3
=========================== ============================== ==========

The far-memory stage stands at the east edge and captures ``rst_n`` in a
reset register of its own, which resets the stage and gates its
outputs. The DRAM-cache link outputs come straight from the slice pins,
with only port buffers in the top. A top output can therefore still be
high in cycle 1, and a DRAM-cache link output in cycles 1 and 2.

The upstream masters, the channel controllers and far memory are reset
on the same edge as the controller, and they must hold their own valid
and ready outputs low from cycle 1. No transfer then completes at a
port of the top while ``rst_n`` is low. Note that AXI4 lets a master
hold RREADY and BREADY, and a slave hold AWREADY, WREADY and ARREADY,
at any value during reset. Where the SoC's mesh stop or far-memory
controller does so, a beat that the top offers in cycle 1 can complete,
and it is then lost at both ends, since both are being reset.

Every valid and ready output of a partition is low from the first cycle
in which the partition's own ``rst_n`` pin is low, so no transfer
completes at a partition port while that pin is low.

After reset the control fields of the outputs of every level are never
unknown, even while valid is low. They are the command, kind, last,
write, port, response and error fields, and the length, size and burst
of the AXI requests. The data, mask, address, set, way and ID fields are
undefined while valid is low.

A reset discards the DRAM cache's contents, dirty lines included, and
clears every counter, credit and configuration register to its reset
value. Whether a write whose B has not been transferred when a reset
starts reaches far memory is free.

After ``rst_n`` rises, each slice clears its tag SRAMs (256 cycles) and
sends one initialize-tags command on its DRAM-cache link, and the
writeback partition clears its tracker SRAMs (256 cycles). Each raises
``init_done`` when it is done and the slice has the command's answer.
The upstream ports hold ``awready``, ``wready`` and ``arready`` low
until all five have raised it. The first request is accepted within 300
cycles of the release when the channel controllers answer the
initialize-tags command at once.
