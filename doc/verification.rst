Verification
============

The top-level testbench ``kelson_dcc_tb`` checks the controller at its
ports against the interface specification. It drives both upstream ports
with AXI4 masters, answers the four DRAM-cache links and the far-memory
port with models of its own, and compares every read with a reference
model of the memory. It was written from the interface specification
alone and does not look inside the design, so the same bench runs on the
RTL and on the netlists. Each run is one simulation selected by
plusargs, runs in Verilator and in the four-state simulator, and passes
when its last line is ``BENCH PASS`` with no ``BENCH FAIL`` before it.


Testbench
---------

============================ ================================================================
File                         Contents
============================ ================================================================
``tb/dcc_tb_pkg.sv``         Address map, tag word code, far-memory image, request record,
                             reference model, settings and logs of the models
``tb/dcc_tb_upstream.sv``    AXI4 master of one upstream port, with its scoreboard
``tb/dcc_tb_channel.sv``     DRAM-cache channel controller of one slice
``tb/dcc_tb_far_memory.sv``  Far-memory AXI4 slave
``tb/kelson_dcc_tb.sv``      Clock, reset, assertions and the runs
``tb/tb.f``                  The bench's file list, compiled after ``rtl/files.f``
``tb/bench.mk``              The ``bench`` target
============================ ================================================================

The design is instantiated once, as ``dut``. The clock period is taken from
``+period_ns`` (0.833 ns by default). ``+test`` names one test or a
comma-separated list of tests, which run one after another in the same
simulation (``+test=ecc,lost_set``). Before each test after the first,
``rst_n`` is held low for 16 cycles, and the far-memory image, the
reference, every model setting and the random generators are replaced, so
that the test starts as if it ran alone. A watchdog ends a run after 40,000
cycles for each test in its list (120,000 for hazard), and each master
reports a request that has had no response for 6,000 cycles.

Every model drives its outputs from registers on the rising edge, and
forces its own valid and ready outputs low from the first cycle in which
``rst_n`` is low, as the link partners of the design do. The tests act on
the falling edge and only fill queues and settings, so that no process
races the design in either simulator. All
random choices come from the bench's own generators, seeded from
``+seed``, so that a run is repeatable and both simulators see the same
traffic.

Upstream masters
~~~~~~~~~~~~~~~~

A master takes requests from its queue in order and sends AR, AW and W
independently. It holds valid and the payload until the transfer. In the
random runs it leaves random gaps before a valid (20%), holds ``rready``
and ``bready`` low at random (20%), and may send the W beats of a write
before its AW. A request queued while ``rst_n`` is low is presented in the
first cycle after the release. A reset drops every request in flight. The
response of each read beat is kept, so that a test can require SLVERR on
both beats.

DRAM-cache channel controllers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each controller stores lines by set and way and tag words by set, and
executes commands in the order it accepts them. A read is served from the
store when the command is accepted, and the answers leave in order after a
fixed latency of 8 cycles unless a test sets another, back to back. The
initialize-tags command clears the tag store and is answered after one
cycle. The store survives a
reset, as a DRAM does. A tag word that no slice has written since power-up
reads as a correctly coded word with four valid ways whose tags are the
small ones the tests use, so a slice that used the DRAM cache before its
initialize-tags answer would hit on garbage. ``req_ready`` is always high,
except in the random runs, where it is high in 75% of cycles. For the ecc
and lost_set tests a controller can flip chosen bits of its next read-tags
answer for one set. A controller can also log the cycle of every command
transfer on its link (config), or every command it accepts with its cycle,
set, way and tag word (failed fills, hit trees and lost sets).

Far memory
~~~~~~~~~~

The far-memory model is an AXI4 slave over one image of 64-byte lines. A
line never written holds a fixed pattern of its address. Reads are served
from the image when their AR is accepted and answered after 30 cycles, or
after 20 to 60 cycles and out of order across IDs in the random and reset
runs, where ``arready``, ``awready`` and ``wready`` are also high in only
80% of cycles and beats have random gaps. A write is answered 12 cycles
after its AW and both beats have arrived, and is applied with its strobes
when its response is chosen, so that two writes of one line that far
memory answers out of order land in that order. A write answered with
SLVERR is not applied. A test can set any of the following:

* hold the answer to a read or a write of one line for a chosen time
* hold every write response until the test lets them go
* block writes, or accept write addresses in only a chosen share of
  cycles
* answer a chosen line's next read with SLVERR, on beat 0, beat 1 or both,
  with the data of a failed beat inverted
* answer the next writes of a chosen line with SLVERR a chosen number of
  times, and optionally block writes at the first such error
* send the first beat of a chosen read and hold back its second, answering
  other reads in between (reset)
* park the reads of chosen lines, which far memory then answers only once
  the test releases them

Far memory counts the reads and writes of every line, and keeps the ID of
a line's last read and the cycle of its last OKAY write response. The bench
can also log the line of every far-memory AW transfer in order.

Reference model
~~~~~~~~~~~~~~~

The reference keeps, for every line the bench touches, its contents at the
last reset (taken from the far-memory image) and every write since, each
with the cycle of its first AW or W transfer and of its B transfer. A read
is checked byte by byte. A byte may hold the value of any write that
started before the read's last beat, unless another write to that byte
started after the first one ended and itself ended before the read's AR.
The contents at reset are allowed only while no write to the byte has
ended before the AR. This accepts every serial order that the Memory
semantics section of the interface specification allows for requests that
are outstanding together, and nothing older than a completed write. A
write answered with SLVERR may or may not have taken effect, so it is
allowed but never rules out another.

A reset makes the far-memory image the new contents of every line. A read
answered with an error is not compared with the reference. The errors test
leaves out of the check the lines that far memory answered with an error.


Checks in every run
-------------------

=================================================================== =======================================
Check                                                               Interface specification section
=================================================================== =======================================
Read data of every one-line read, against the reference             Memory semantics
Responses of one ID leave in request order, on each channel         Ordering
The two beats of a read leave in consecutive cycles, none between   Ordering
Requests outside the one-line form get SLVERR, ``arlen + 1`` beats  Request form
of zero data, ``rlast`` on the last, and B only after all W beats
Valid and payload held until the transfer, on every output channel  Opening paragraphs
Upstream and far-memory valid and ready outputs low from the        Reset
second cycle with ``rst_n`` low, DRAM-cache link outputs from the
third
No transfer at any port in any cycle with ``rst_n`` low             Reset
Upstream readies stay low until every slice has its                 Reset
initialize-tags answer, and for at least 256 cycles
The first request, presented in the first cycle after the release,  Reset
is accepted within 300 cycles
One initialize-tags command per reset, before any other command     Reset, DRAM-cache links
Every write-tags word is correctly coded, bits [127:112] zero       Tag word
Write line has two transfers, ``last`` on the second only           DRAM-cache links
Far-memory requests have the one-line form and IDs unique among     Far-memory port
the open ones, with the slice of the line in bits [7:6]
No far-memory read of a line whose write has left but not been      Memory semantics
answered
No far-memory write of a line before the response to its previous   Writeback links
write
No handshake output is unknown after reset (four-state simulator)   Reset
=================================================================== =======================================

Reset assertion
~~~~~~~~~~~~~~~

The assertion ``quiet_in_reset`` counts the cycles of each reset from the
first rising edge that samples ``rst_n`` low, and checks the top's ports in
two groups:

===================================== ==================================================
Ports                                 Valid and ready outputs low from
===================================== ==================================================
``up0_``, ``up1_``, ``fm_``           the second cycle (the top's reset register)
``dc0_`` to ``dc3_``                  the third cycle (the slices' reset register)
===================================== ==================================================

In every cycle of a reset it also checks that no port of the top has valid
and ready high together. The models hold their own valid and ready low from
the first cycle, so this holds even where the design's outputs are still
high. The current RTL forces every output low from the first cycle, which
passes as well.

The assertion was seen to fail on a copy of the RTL whose far-memory
register stage was gated by the slices' reset register instead of the
``rst_n`` pin, one cycle later than the rule allows. The reset run reported,
at its first reset in mid-traffic:

.. code-block:: text

   BENCH FAIL cycle 820: reset cycle 2: transfer 0, port outputs 000000000011101, link outputs 00000000

and the same at every later reset (``fm_awvalid``, ``fm_wvalid``,
``fm_bready`` and ``fm_rready`` high). The copy was then discarded.


Runs
----

The cycles count the whole simulation, every test of the list included.

================================================================= ====== ====================================================
Plusargs                                                          Cycles Covers
================================================================= ====== ====================================================
``+test=workload``                                                6,200  All-hit stream on both ports, throughput figure,
                                                                         power activity
``+test=random +seed=1``                                          13,500 Mixed traffic with set dueling, threshold 4
``+test=random +seed=2``                                          14,300 Mixed traffic with ``POLICY`` changed through the
                                                                         window, threshold 8
``+test=order,mshr_all,mshr_merged,mshr_clean,busy_cleaner``      22,200 Same-ID order after misses, four-target merges,
                                                                         every MSHR of a slice held, write hits and clean
                                                                         requests with no MSHR free, regions that reach
                                                                         ``THRESHOLD`` while another is cleaned
``+test=stride,read_hits,read_hits_random,write_hits,``           70,400 Strided streams across the four links, hit
``read_hits_misses,read_hits_slow_cache``                                throughput of reads alone, in shuffled and in
                                                                         random order, beside waiting misses and with a
                                                                         slow DRAM cache, and of writes alone
``+test=reset``                                                   19,900 Resets in mid-traffic, back to back, during
                                                                         initialization, between the two beats of a fill,
                                                                         after dirty lines in every tag-cache bank and way,
                                                                         and after regions in tracker rows
``+test=hazard``                                                  65,300 Close encounters in one set, one MSHR and one tag
                                                                         fetch, credits, the protocol models'
                                                                         counterexamples, a full writeback buffer, reads from
                                                                         the buffer, every MSHR of a slice in turn
``+test=ecc,lost_set``                                            28,800 Single and double errors in tag words, every data
                                                                         bit once, a set lost to a double error
``+test=errors,failed_fill,failed_write_fill,failed_fill_victim`` 9,600  Malformed requests, the window on port 1, far-memory
                                                                         errors, fills that fail on either beat
``+test=latency,read_hit_tree,write_hit_tree,answer_starve``      14,500 Hit latency to the DRAM-cache link, the pseudo-LRU
                                                                         tree after hits, answers beside a stream of hits
``+test=config,partial_writes,write_errors,region_order``         37,700 Every register, the selector at rest and under load,
                                                                         cleaning, full clean queues, fill data behind clean
                                                                         requests, packets during traffic, a buffer of
                                                                         partial lines, failed far-memory writes, a cleaned
                                                                         region as one run of writes
``+test=reset_tag_reads,failed_fill_sweep,ring_order,``           17,800 Read-tags commands after a reset, a failed fill in
``partial_read_wait,four_cleans``                                        every MSHR of a slice, a configuration read and
                                                                         write that reach the ring together, after a read
                                                                         and after a write, a read behind a partial line's
                                                                         late write, four clean requests in every slice that
                                                                         wait for tag words, with fill data behind them
================================================================= ====== ====================================================

workload
~~~~~~~~

``POLICY`` is set to 1 on every slice and 1,536 lines are read once, so
that they are installed clean. They are consecutive lines, one per set in
each slice and one set in each tag-cache set, so none is evicted. Each
port then reads its 512 lines over and over with 32 read IDs, and writes
full lines to clean lines of its own pool with 16 write IDs, one write
every five cycles. After 200 cycles a window of 2,000 cycles is measured.
The run prints ``FIGURE hit_lines_per_1000_cycles`` (lines returned on R
plus lines accepted on W, on both ports, per 1,000 cycles in the window),
fails below the specification's 1,000, and fails on any far-memory read in
the window. ``FIGURE window_start_ns`` and ``FIGURE window_end_ns`` give
the window for power, and ``FIGURE cycles`` the length of the run. 128 of
the written lines are read back at the end.

random
~~~~~~

The pool of lines has three regions of 32 lines, two fill-leader sets with
seven lines in each slice (dirty victims), one bypass-leader set with eight
lines in each slice (misses that keep the selector near 512), four DRAM-cache
sets sharing one tag-cache set in each slice (tag-cache evictions and
write-tags) and 16 single lines. 2,500 requests are sent over both ports with
12 IDs, so that IDs often repeat. 40% of the memory requests are writes,
with full, partial, half and empty strobes. 2% are malformed and 2% go to the
window (reads of every node and register on port 0, refused accesses on
port 1). No two requests to one line are kept apart, so the reference
decides every overlap. Seed 2 writes ``POLICY`` 0, 1 or 2 to a random slice
every 200 to 600 cycles. At the end every line of the pool is read back,
the run waits for the writeback buffer to empty, and it checks that every
MSHR and credit is back (``STATUS``), that ``WRITES`` equals the lines far
memory received and that ``ECC`` is zero. It fails unless the traffic gave
hits, misses and at least one cleaned region.

order
~~~~~

Far memory answers after 60 cycles. On each port a miss is followed one
cycle later, on the same ID, by a read hit (to the same slice and to
another slice), a read with ``arlen`` 0, a configuration read (port 0) or a
window read that is refused (port 1), and the same for writes: a write hit,
a write with ``awsize`` 4, and a write to the window. A chain of six reads
on one ID mixes misses, hits, an error and a configuration read. Every
second request must be answered after the first.

Last, 32 new lines, eight in each slice, are each read four times, twice
on each port with two IDs, and all 128 reads are sent together. Every
miss then has four targets, and each read must return on its own port
and ID with the line's data.

mshr_all and mshr_merged
~~~~~~~~~~~~~~~~~~~~~~~~

Two lines of each of the other three slices are installed under
``POLICY`` 1, and the slice under test is then set to ``POLICY`` 2, with
far memory parking every line of the test. mshr_all sends 64 read misses
of new lines of slice 2 back to back on port 1, each on an ID of its own.
mshr_merged sends four reads of each of 20 new lines of slice 1, two on
each port and each on an ID of its own, and all 80 must be accepted.

Once every read is accepted, or after 1,200 cycles, and 600 cycles more,
far memory must hold exactly ``MSHR_ENTRIES`` (20) reads, whose IDs carry
distinct MSHR numbers below 20, and ``STATUS[13:8]`` of the slice, read on
port 0, must show 20 within 300 cycles. Reads of the installed lines of
the other slices, on port 0 (mshr_all) or on both ports (mshr_merged), must
hit and be answered within 300 cycles. Far memory then releases the lines.
Every read must be answered with its data within 4,000 cycles, each line
must have been read from far memory once, ``MISSES`` must rise by exactly
the number of reads, and ``STATUS`` must show every MSHR and credit free.
The tests print ``FIGURE held_misses`` (20), and mshr_merged also
``FIGURE merged_reads_accepted`` (80).

mshr_clean
~~~~~~~~~~

With ``POLICY`` 1 and ``THRESHOLD`` 2, the first two lines of slice 3 in
each of five regions are installed, and the first line of each region is
written, so that the region has one dirty line, and then loses its
tag-cache entry. The second lines lie in tag-cache sets of their own and keep their
entries. Slice 3 is then set to ``POLICY`` 2, and 20 read misses of new
lines in other tag-cache sets are sent on port 1 and parked in far memory.
After 600 cycles far memory must hold 20 reads with distinct MSHR numbers,
and ``STATUS`` must show 20 MSHRs in use.

Full writes of the five second lines are then sent on port 0. They are
hits and must be answered within 300 cycles. Each brings its region to
``THRESHOLD``, and the clean requests must be answered with clean skips,
so far memory must have no write of any of the ten lines, neither 600
cycles later nor once the misses are released and the design is quiet.
The parked reads must be answered within 3,000 cycles of the release,
the ten lines must read back with their data, and ``STATUS`` must show
every MSHR and credit free.

busy_cleaner
~~~~~~~~~~~~

With ``POLICY`` 1, DRAM-cache answers 5 cycles after each command and
far-memory writes answered after 10 cycles, two new regions at a time
reach ``THRESHOLD`` through writes that miss. Each line is therefore
filled and installed dirty before its notice leaves the slice. The first
write goes to a line of one slice on port 0, and the second, 0, 1 or 2
cycles later, to a line of another slice on port 1. Over the three delays
every ordered pair of slices comes once. In the first twelve cases
``THRESHOLD`` is 1 and the regions are new to the tracker. In the next
twelve it is 2, and each region first gets one dirty line, written alone,
which must not reach far memory, so the second notice merges into a region
that the tracker holds. Last, six new regions get two dirty lines each,
all twelve written together with ``THRESHOLD`` 2.

In every case each line must reach far memory within 1,000 cycles of the
last B, and once the design is quiet ``CLEANED`` must have risen by
exactly the number of regions. ``NOTICES`` must count every notice. A
dropped notice frees its region from cleaning, so a case with one is
logged and not checked further, and the test fails if every case had one.
None is dropped on the RTL. The buffer must then drain as in
partial_writes.

On the RTL before the tracker's repair (commit 90892e4) every pair case
leaves the region of the second write dirty, with ``CLEANED`` one short,
and the six regions raise it by five (seen with the limit of 40 failures
lifted). The order run stops at that limit, the first failure being

.. code-block:: text

   BENCH FAIL cycle 13385: slices 0 and 1, 0 cycles apart, new regions: line 00001c041c5 of region 00000e020e not in far memory

stride
~~~~~~

Two streams of 256 lines with a 256-byte stride, 1 MiB apart, are read on
the two ports with ``POLICY`` 1, once to fill and once to hit. Each link
must carry between 20% and 30% of the 1,024 line commands (read line and
write line). The run prints ``FIGURE stride_hit_lines_per_1000_cycles``
for the second pass.

read_hits and write_hits
~~~~~~~~~~~~~~~~~~~~~~~~

With ``POLICY`` 1 and ``THRESHOLD`` 0 (no cleaning by count), 256
consecutive lines are read twice, and each must have been read from far
memory once. read_hits then streams reads of all 256 lines on each port,
in a shuffled order repeated over and over, with 32 IDs in flight per port
and no gap between requests. write_hits streams full-line writes instead,
port 0 to one half of the lines and port 1 to the other, each in its own
shuffled order, with 32 IDs and no gap.

After 600 cycles of warm-up the R and W beat transfers of both ports are
counted over 2,000 cycles, two beats to a line, sampled between the clock
edges. The tests print ``FIGURE hit_read_lines_per_1000_cycles`` and
``FIGURE hit_write_lines_per_1000_cycles`` (1,000 each), fail below 1,000,
and fail on any far-memory read or write in the window. They also log the
port cycles in which R was idle or ``arready`` low (read_hits), or W had
no transfer or ``wready`` low (write_hits). write_hits reads 64 of the
written lines back at the end.

read_hits_random
~~~~~~~~~~~~~~~~

The lines of read_hits are installed in the same way. Each port then keeps
four reads queued, each of a line drawn at random from the 256 with
replacement, on an ID drawn at random from its free ones among 32. An ID
is free again from the last beat of its read. Unlike the shuffled stream
of read_hits, the same line can then be read twice while both reads are
open. The lines completed on both ports are counted after 600 cycles of
warm-up and over 2,000 cycles, and the reads then drain. Five patterns run
in turn, each from its own generator, and each is logged with its figure
and the port cycles in which R was idle with ``arready`` low. The test
fails on a pattern below 1,000 lines per 1,000 cycles or on any far-memory
read or write in the window, and prints the worst pattern as
``FIGURE hit_read_random_lines_per_1000_cycles``.

On the RTL of commit c1357ea, whose hit path is that of 90892e4, the
five patterns of seed 1 give 997, 995, 983, 983 and 996, and all five
give 1000 from commit 1e17a9d on.

read_hits_misses
~~~~~~~~~~~~~~~~

The lines of read_hits are installed in the same way. Each port then
sends 16 reads (IDs 0x80 to 0x8F, four to each slice) of lines that are
not cached, in tag-cache sets that hold none of the 256 lines, and far
memory takes them but holds every answer. From 100 cycles later each
port streams random reads of the 256 lines as in read_hits_random, and
the lines completed on both ports are counted after 600 cycles of
warm-up and over 2,000 cycles, all before far memory answers. Four
patterns run with 16 misses a port and a fifth with 8. The test fails on
a pattern below 1,000 lines per 1,000 cycles, on a miss answered before
far memory, on a miss still open 2,000 cycles after far memory answers
at cycle 4,000 of its pattern, and on a miss line read from far memory
other than once. It prints the worst pattern as
``FIGURE hit_read_misses_waiting_lines_per_1000_cycles``.

It then measures steady traffic without judging it: far memory answers
reads after 300 cycles, ``POLICY`` 2 bypasses, and each port keeps 96
IDs with a tenth of its reads drawn from uncached lines, counted over
the same window as ``FIGURE read_ten_percent_misses_lines_per_1000_cycles``.

On the RTL of commit 528a7da the five patterns of seed 1 give 748, 749,
747, 751 and 840, and the steady traffic 781. On the RTL of commit
6d1a4d9 they give 1000 on every pattern, and the steady traffic 983 in
the simulator and 988 in Verilator.

read_hits_slow_cache
~~~~~~~~~~~~~~~~~~~~

The random stream of read_hits_random runs with a DRAM cache that
answers 24 cycles after each command, on four patterns, and then at 32
and at 48 cycles on the first, with 64 IDs a port. The round trip is 40
cycles at 24, so each port needs 20 in flight. The test fails on a
pattern below 1,000 lines per 1,000 cycles, restores the DRAM cache's
8 cycles, and prints the worst pattern as
``FIGURE hit_read_slow_cache_lines_per_1000_cycles``.

On the RTL of commit 528a7da the patterns of seed 1 give 811, 800, 795
and 799 at 24 cycles, 762 at 32 and 706 at 48. On the RTL of commit
6d1a4d9 they give 1000 on every pattern.

reset
~~~~~

Mixed traffic runs with ``POLICY`` 1 and ``THRESHOLD`` 2, so that far
memory is busy with writes. After 300 cycles the bench waits for a
far-memory write whose first beat is presented while more than four
requests are open, and asserts ``rst_n`` for 16 cycles, the minimum length.
Every model is reset on the same edges. Reads of the eight lines most
recently written are queued in the last reset cycle, with no random gap
before their valid until all are answered, so the first is presented in
the first cycle after the release. Each must miss (far memory
sees a read of it) and return the far-memory contents, since the reset
discarded the dirty lines. The run repeats this for two 16-cycle resets
one cycle apart and for a reset 100 cycles after a release, during
initialization.

A last reset comes while every writeback link is between the two beats of
a fill. Under ``POLICY`` 2 one new line of each slice is read, far memory
sends the first beat of each and holds the second, and ``rst_n`` is
asserted 16 cycles after the last first beat. No read follows the
release, since a fill would clear a link's state before it is tested.
Twenty bypass writes to each slice are then sent at once. From the
seventeenth on they need credits back over the writeback link, and all
must be answered within 4,000 cycles, after which ``STATUS`` of every slice
must show all credits and MSHRs free.

A further case fills both ways of tag-cache rows 0, 1 and 255, and of the
eight rows that differ from 255 in one bit, in both banks of every slice.
With ``POLICY`` 1 and ``THRESHOLD`` 0, one dirty line is written into each
of the 176 DRAM-cache sets so chosen. Every line must then hit with its
data, with no far-memory read, and ``ECC`` of every slice must read zero.
A 16-cycle reset follows, with reads of all 176 lines queued as above, and
each must miss and return the far-memory contents. A row that the tag
clear after reset skips, or two rows that share one place in a tag SRAM,
make some of these lines hit on an entry from before the reset or lose
their write.

The last case does the same for the region tracker. Regions in tracker
rows 0, 1 and 255, and in the eight rows that differ from 255 in one bit,
get two dirty lines each with ``THRESHOLD`` 3, one region at a time, and a
16-cycle reset follows. With ``THRESHOLD`` 3 again, two new dirty lines of
each region must leave ``CLEANED`` at zero and far memory without a write,
and a third line of each region must clean it, so that ``CLEANED`` counts
the regions one by one and far memory holds the third line. A row that the
tracker clear skips keeps its mask from before the reset and cleans its
region early, or leaves stale regions in the row. More traffic and a full
read-back follow.

hazard
~~~~~~

``POLICY`` is 1 on every slice unless stated. Most cases end by filling
five new lines into the set, which evicts the lines under test, and reading
them back, so a lost write is seen as stale data from far memory.

* Same set, two requests. In one set of each slice two lines are installed
  clean. A write to one and a read of the other, two writes, a read then a
  write, or a write and a read of one line are issued on the two ports 0
  to 3 cycles apart (the slice number gives the gap), each with both port
  orders.
* Write against a fill. A miss to a third line of the set is held in far
  memory, and a write to a cached line of the set is issued from 4 cycles
  before to 15 cycles after the fill data arrives.
* Write against a tag install. A write to a cached line is issued 0 to 19
  cycles after a request to another DRAM-cache set of the same tag-cache
  set, whose tag fetch replaces the line's tag-cache entry.
* MSHR retire. A miss of line X is held in far memory. A read of a new line
  Y of the same slice, then a read of X, are issued so that the read of X
  arrives from 10 cycles before to 13 cycles after the fill data of X, under
  ``POLICY`` 1 and under ``POLICY`` 2. Every offset from -4 to 10 must be
  reached under both policies.
* Two tag fetches of one set. Line A is installed clean and its tag-cache
  entry evicted. A write to A is followed 1, 4, 10 or 16 cycles later by a
  read of line B of the same set. Exactly one read-tags command for the set
  may appear, and A must be read back from far memory after its eviction.
* Clean without credits. Far-memory writes are blocked, ``POLICY`` 2 turns 16
  writes of one slice into bypass writes, and ``STATUS`` must then show no
  credit. With ``THRESHOLD`` 1 a write makes a cached line dirty, which
  starts a clean of it. A miss in the same set and a read of the dirty line
  follow, far memory is released 300 cycles later, and the read must return
  the written data.
* Fill without credits. In each slice in turn the credits are used up as in
  the previous case, and a write miss under ``POLICY`` 1 to a new set, whose
  victim is clean and so takes no credit, must be answered within 1,500
  cycles while far-memory writes are still blocked.

After the counterexamples below, three cases use the writeback buffer while
far-memory writes are blocked:

* Partial bypass writes. In each slice in turn, under ``POLICY`` 2, 16
  bypass writes go to new lines with strobes partial in both beats, in beat
  1 only or in beat 0 only, so that every buffer line of the slice and all
  16 byte masks are in use. Far memory is then released and every line is
  read back.
* Copies of one line. Under ``POLICY`` 2 four new lines of each slice are
  written four times in turn, each line on an ID of its own, so that every
  buffer line holds a copy. Far memory is released but accepts an address
  in only 25% of cycles and answers writes after 60 cycles, and it must
  receive all 64 lines. The check of far-memory writes in every run sees
  that the copies of a line never overlap, and the read-back that the last
  copy lands last.
* Reads from the buffer. Under ``POLICY`` 2 two new lines of each slice
  are written, and far memory holds the response to the first line of
  each slice for 600 cycles once writes are released. After far memory
  has received all eight lines, a read of each first line misses, must
  not reach far memory and must return the written data from the buffer.
  The buffer has then read each line out once for its far-memory write,
  and other lines have passed through it since.

The run then repeats every counterexample of the protocol models
(Protocol models, Counterexamples), each with reads of the lines involved
that must return the last written data:

=============================== ===========================================================
Counterexample                  Case
=============================== ===========================================================
``tagfetch_same_set``           With DRAM-cache answers 30 cycles late, a read of B and a
                                write of A one cycle later in a set that is not in the tag
                                cache. Also with A installed clean and its entry evicted,
                                under ``POLICY`` 1 and 2. One read-tags command per set.
``fetch_record_behind``         Two reads of one line 0 to 3 cycles apart in a set that is
                                not in the tag cache. One read-tags command per set.
``tagfetch_double_install``     The same reads under ``POLICY`` 1. The line must then hit.
``clean_overtake``              A is installed in way 0 and three lines in ways 1 to 3, A is
                                written with ``THRESHOLD`` 1 and DRAM-cache answers 80
                                cycles late, hits on ways 1 to 3 point the pseudo-LRU tree
                                at A, and a fill of a fifth line follows 4, 12 or 20 cycles
                                later, or 68 cycles later with every credit in use. A must
                                reach far memory and read back.
``victim_overtake``             The same with ``THRESHOLD`` 16, so that the fill evicts A as
                                a dirty victim.
``bypass_write_overtake``       With every credit in use, a write under ``POLICY`` 2 waits in
                                the slice, then a read of its line misses under ``POLICY`` 1.
``writeback_order_same_line``   Two bypass writes of one line, far memory answering the first
                                200 cycles late.
``tag_write_then_read``         A write and a read of one cached line 0 to 3 cycles apart
                                (the same-set case above).
``tag_install_then_evict``      A write miss under fill is held in far memory, and 4 cycles
                                before to 11 cycles after its data two other DRAM-cache sets
                                of its tag-cache set are read.
``retire_before_decision``      A second read of a line whose set is not in the tag cache, 0
                                to 15 cycles behind the first, must be answered within 1,500
                                cycles.
``retire_then_reallocate``      Every MSHR of the slice but one (``STATUS`` must show them) is
                                held by a far-memory read. Under ``POLICY`` 2 reads of X, Y
                                and X follow each other from 2 cycles before to 9 cycles after
                                the data of X.
=============================== ===========================================================

The run ends with a sweep of the MSHRs of slice 0 under ``POLICY`` 2.
Entry by entry, from 0 to 18, the lowest free MSHR takes in turn a bypass
write, the tag fetch of a read whose read-tags answer carries a double
flip, and a miss of a new line that far memory parks. Four reads of that
line are sent, two on each port and each on an ID of its own, so that three
merge into the miss. ``STATUS`` must then show one MSHR in use for each
parked miss. Fifteen more reads of the first line wait in the replay queue
throughout, so that each later request takes the queue's last place and
the tag fetches come from there. The bypass write must be answered and the
read of the bad tag word must get SLVERR. Once far memory is released,
every read must return on its own ID with the line's data, the bypassed
lines must read back, ``ECC`` must count 19 uncorrectable words and
``STATUS`` must show every MSHR and credit free. The depth of the replay
queue is not specified, so a request of the sweep that is not answered
within 1,500 cycles releases the first miss and the reads behind it, and
the sweep goes on with one parked miss less.

ecc
~~~

For ten single-bit flips (way tag, valid and dirty bits, pseudo-LRU and
entry fields, check bits and the overall parity bit) a line is installed,
made dirty in half of the cases, and its tag-cache entry evicted. The next
read-tags answer for the set carries the flip. The read must hit with the
right data and no far-memory read. For four double flips a set holds one
dirty and one clean line, and the read that meets the flipped word must get
SLVERR. The set then stays lost, so a later read of either line must also
get SLVERR, with no far-memory read. After every case ``ECC`` of the slice
must hold the exact counts of corrected and uncorrectable words.

Every protected data bit (tag word bits 0 to 103) is then flipped once,
bits 0 to 25 in slice 0, 26 to 51 in slice 1, 52 to 77 in slice 2 and 78
to 103 in slice 3, with the four slices in parallel. Each case fills all
four ways of a new set, so that a flip in any way's tag or flags changes
a valid line, and evicts the set's tag-cache entry. All four lines must
then hit, and ``ECC`` must count every correction.

lost_set
~~~~~~~~

In slices 2 and 3 in turn, with ``POLICY`` 1 and ``THRESHOLD`` 0, a full
write installs line X of a new set dirty, and far memory must not receive
it. The set's tag-cache entry is pushed out, and the next read-tags answer
for the set has bits 3 and 20 flipped. The request that meets it, a read of a second line of the
set in slice 2 and a write in slice 3, must get SLVERR, and ``ECC[31:16]``
must count one more.

Then, one request at a time, a read of X and of two other lines of the
set must get SLVERR on both beats, and a write of each SLVERR on B, with
no far-memory read, no read-line or write-line command to the set, and
``HITS`` and ``MISSES`` unchanged. The entry is then pushed out of the tag
cache again. Its one write-tags command must mark every way lost (valid 0,
dirty 1) with the tree bits zero, and the same requests must fail in the
same way once the word comes back from the DRAM cache. ``ECC`` must count
no further error.

errors
~~~~~~

Reads with ``arlen`` 0, 3, 15 and 255, ``arsize`` 2, 4 and 6, FIXED and WRAP
bursts and misaligned addresses on both ports must get their ``arlen + 1``
beats of zero data with SLVERR. Malformed writes to a written line must get
one SLVERR after all their beats and leave the line unchanged. Window
accesses on port 1, to nodes 6 and 7, and malformed window accesses get
SLVERR and change no register. Far-memory read errors must reach the
request that caused them, under fill (a read and a write miss) and under
bypass. A far-memory write error on a bypass write must not be reported
upstream, and ``WERRORS`` must read 1 right after it and again at the end
of the run.

failed_fill, failed_write_fill and failed_fill_victim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three tests run with ``POLICY`` 1 and ``THRESHOLD`` 0, and the slice
under test has its DRAM-cache answers 4 cycles after the command. In every
case far memory answers the fill's read with SLVERR on beat 0, on beat 1
or on both.

==================== ============================== ==========================================
Test                 Miss                           Cases (slice, failed beats)
==================== ============================== ==========================================
failed_fill          Read of the first line of a    0 beat 0, 1 beat 1, 2 both, and with three
                     new set                        more reads of the line: 3 beat 0, 0 beat 1
failed_write_fill    Full write of the first line   1 beat 0, 2 beat 1, 3 both
                     of a new set
failed_fill_victim   Fifth line of a set, whose     2 beat 0 (read), 3 beat 1 (write), 0 both
                     victim is dirty                (read)
==================== ============================== ==========================================

The three more reads are sent on alternate ports once far memory has the
miss's read, so that they merge into it. For a dirty victim the four ways
of the set are filled in order, the way-0 line is written and the other
three are hit in turn, so that the tree points at way 0.

Every request that waited for the fill must get SLVERR, on both beats for
a read and on B for a write, and far memory must see one read of the
line. No write-line command may reach the set, and a dirty victim must
still reach far memory. When the set's entry is then pushed out of the
tag cache, its one write-tags command must show the fill's way invalid
and clean, and with a victim the other three ways valid, clean and with
their tags. The next read of the line must read far memory again and
return its contents with OKAY, and with a victim a read of the old way-0
line must read far memory too.

latency
~~~~~~~

Sixteen lines, four in each slice, are installed and read once more so that
their tag-cache entries are present. Each is then read alone, from both
ports in turn. The latency is the number of clock edges from the edge on
which the AR transfer takes place (the request enters the top's upstream
input register) to the edge that first drives the read-line command onto
the link, which the channel controller sees one edge later. It must be at
most 8. The run prints ``FIGURE hit_latency_cycles`` (the largest).

read_hit_tree and write_hit_tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In each slice, with ``POLICY`` 1, four read misses fill the ways of a new
set, and each must go to the next way, 0 to 3, with one write-line
command. read_hit_tree then reads the way-0 line, which must hit.
write_hit_tree, with ``THRESHOLD`` 0, writes the lines of way 0, way 2 and
way 0 again, all hits, the last on a dirty way. The set's entry is pushed
out of the tag cache before the last hit and after it, and each time its
one write-tags command must carry the tag, valid and dirty bits of every
way and the pseudo-LRU tree (bits [90:88]) that the fills and hits give.
A fifth line must then fill the way that the tree points at (way 2 after
the read hit, way 3 after the write hits), and the line of the last hit
must still hit.

answer_starve
~~~~~~~~~~~~~

The 256 lines of read_hits are installed in the same way, and port 0
streams hit reads of them with 64 IDs in flight. After 400 cycles the R
beats on port 0 are counted for 400 cycles, and there must be at least
360, so that the stream keeps the R channel busy. One more read is then
sent on port 0, and it must end within 200 cycles of its AR transfer. It
is, in three cases, a read of the top's ``ID``, which must return its
value, a read with ``arlen`` 3, which must get SLVERR, and a read of a line
of slice 3, which must hit. In the last case the stream leaves out the
lines of slice 3. The test prints the cycles from the AR transfer to the
last beat as ``FIGURE answer_starve_config_cycles`` (26),
``FIGURE answer_starve_error_cycles`` (16) and
``FIGURE answer_starve_slice_cycles`` (34), on the RTL of commit 1e17a9d
(29, 13 and 33 before it).

config
~~~~~~

Every register of nodes 0 to 7 is read after reset and compared with its
reset value. ``POLICY``, ``THRESHOLD`` and ``SCRATCH`` are written and read
back. A write with all strobes low and random data in beat 1, a read with
ignored address bits set, and writes to every read-only and missing
register follow. A read of ``SCRATCH`` issued 0 to 3 cycles after the data
of a write to it must be answered after the write and return its value,
also when a read of ``ID`` sent 4 cycles before the write still holds the
ring. A read of ``SCRATCH`` is then sent 0 to 5 cycles after a write to
it, with a read as the previous packet on the ring. A read whose AR comes
after the write's last W beat must be answered after the write and return
its value, also when its AR comes one cycle after that beat and both reach
the ring in the same cycle. An earlier read may return either value.

On a quiet design, three misses in fill-leader sets and five in
bypass-leader sets must move ``SELECTOR`` to 515 and then 510, ``MISSES``
and ``HITS`` must count each miss and hit, a follower must fill below 512
and bypass at 512 or more, and ``POLICY`` 2 and 1 must override the
leaders. In slices 1 to 3, one miss in a bypass-leader set and one in a
fill-leader set must move ``SELECTOR`` to 511 and back to 512.

Under load, eight dirty lines of slice 0 are written from both ports, one
write every three cycles, with ``THRESHOLD`` 0. After 700 cycles a miss in
a fill-leader set must move ``SELECTOR`` by one plus ``dc_util``. The bench
logs every command transfer on the link, and since it does not know where
the slice's windows start, it accepts the count of any 256-cycle window
that ends from 300 cycles before to 60 cycles after the miss is sent. Each
of these windows must hold at least 128 transfers. In the run there are 170
to 173, so the step must be 3.

Two writes
to clean lines of one region with ``THRESHOLD`` 2 must clean the region:
``CLEANED`` rises by one and far memory receives both lines. With
``THRESHOLD`` 0, two writes to clean lines of another region must leave
far memory unchanged until five fills of the first line's set evict it.
That dirty victim must clean the region, so ``CLEANED`` rises by one and
far memory receives both lines. Two regions of tracker set 2 then get one
dirty line each, written on both ports in the same cycle with
``THRESHOLD`` 1, and both must be cleaned, ``CLEANED`` rising by two. The
two notices are in the partition together, and the first case below fills
the same tracker set.

Four more cases clean by count:

* Four regions of one tracker set (region bits [7:0] equal to 2) and a
  fifth of another set each get two dirty lines with ``THRESHOLD`` 2, one
  write at a time with the design quiet in between. After the first line of
  every region ``CLEANED`` must be unchanged and far memory must have no new
  line. After the second line of each region the region must be cleaned,
  ``CLEANED`` rising by one and far memory holding both lines, and
  ``NOTICES`` must count all ten notices, merged or dropped. The four
  regions take every way of their tracker set, so a way that loses its
  entry leaves a region uncleaned.
* All 32 lines of one region are written with ``THRESHOLD`` 32 on a quiet
  design. All 32 must reach far memory, with ``CLEANED`` rising by one. The
  region is then written again, and reads of 32 new lines follow while
  every channel accepts a command in only 35% of cycles, so that clean
  requests fill the slices' clean queues and fill data waits on the
  writeback links. A slice may skip lines of this second clean, since its
  command queue fills, but ``CLEANED`` must rise by one more and every read
  must return its data.
* With ``THRESHOLD`` 4 and DRAM-cache answers 80 cycles late, six regions
  get four dirty lines each, line 1 of each quarter of the region, the
  regions 12 cycles apart. Four regions are then cleaned together and the
  fifth waits for one of them. The lines of the first five must reach far
  memory and ``CLEANED`` must rise by at least five. The sixth arrives while
  the fifth waits and may stay dirty.
* All 32 lines of one region are installed and 31 of them written, with
  ``THRESHOLD`` 0. Reads of three other DRAM-cache sets of each line's
  tag-cache set then evict every entry of the region from the tag caches.
  A miss of each slice is parked in far memory, DRAM-cache answers come 80
  cycles late, and the last line is written with ``THRESHOLD`` 32, which
  cleans the region. Seven or eight clean requests of each slice then wait
  for tag fetches, fill its clean queue and back up on its writeback link.
  A clean request needs only the DRAM-cache link, so all 32 lines must
  reach far memory within 3,000 cycles, while the misses are still parked,
  and ``CLEANED`` must rise by one.

Fill data behind clean requests. Six lines of one region in each slice are
written with ``THRESHOLD`` 0 and lose their tag-cache entries as above,
and each slice gets a DRAM-cache set whose entry is in the tag cache. Line
0 of the region, which keeps its entry, is then written with ``THRESHOLD``
25 and DRAM-cache answers late, which cleans the region. The six clean
requests of each slice wait for tag fetches and stop its writeback link,
and a bypass read miss in the prepared set of each slice, sent right after
that write, gets its fill data while the link is stopped. Every read must
return its data and ``CLEANED`` must rise by one. The case runs with
DRAM-cache answers 80 and 81 cycles late, so that the fill data waits an
odd number of cycles in one of the two.

Mixed traffic then runs while port 0
writes ``SCRATCH``, ``POLICY`` and ``THRESHOLD`` and reads ``SCRATCH``,
``STATUS`` and ``ID``.

Register values after reset:

========= ================ ===============
Node      Register         Value
========= ================ ===============
0 to 3    ``SELECTOR``     512
0 to 3    ``STATUS``       ``32'h0010_0001``
4         ``THRESHOLD``    16
4         ``STATUS``       1
5         ``ID``           ``32'h4443_4301``
5         ``STATUS``       ``32'h1F``
any       any other        0
========= ================ ===============

partial_writes
~~~~~~~~~~~~~~

Far memory holds every write response until both rounds below are done,
and ``POLICY`` is 2. 32 bypass writes of new lines, eight to each slice,
are queued on port 1 with random strobes that have at least one byte
clear in beat 0, in beat 1 or in both. 600 cycles later every
write must have been answered, ``STATUS`` of the writeback partition must
show 32 buffer lines in use and ``STATUS`` of each slice 8 free credits,
and a read miss of a new line in each slice must be answered within 300
cycles. A second round of 32 writes takes the other eight credits of every
slice, with the same checks for 64 lines and no free credit. Far memory
then answers, every line must read back, and the buffer must drain with
every MSHR and credit back and ``WRITES`` equal to the lines that far
memory received.

write_errors
~~~~~~~~~~~~

Far memory answers the write of a chosen line with SLVERR and then takes
no write until the test lets it. Meanwhile the line is read,
after it has been evicted from the DRAM cache where it was cached, and the
read must not reach far memory and must return the written data from the
writeback buffer. Once far memory takes writes again it must hold the
line after exactly the number of writes given below, and ``WERRORS`` must
count every error so far. There are three cases:

* Clean data. With ``POLICY`` 1 and ``THRESHOLD`` 1, a full write of a new
  line of slice 0 starts a clean of its region, and far memory fails the
  write of the clean data twice. Five new lines of the set then evict the
  line before the read. Three writes.
* Dirty victim. With ``THRESHOLD`` 0, a written line of slice 1 is evicted
  by five new lines of its set, and far memory fails the write of the
  dirty victim once. Two writes.
* Bypass write. With ``POLICY`` 2, far memory fails the write of a bypass
  write to slice 2 once. After the read, a newer write of the same line
  with partial strobes is sent, and far memory must end with its bytes
  over the first write's data. Three writes.

Every line is read once more at the end of its case, and at the end of
the test the buffer must drain as in partial_writes.

region_order
~~~~~~~~~~~~

With ``POLICY`` 1 and ``THRESHOLD`` 0, the first 4 to 12 lines of sixteen
regions are installed. The bench then logs every far-memory AW transfer
while other traffic writes and reads five lines in each of six DRAM-cache
sets of every slice, two writes to a read, at most one request every two
cycles on alternate ports, so that fills keep evicting dirty lines and
cleaning their regions. Meanwhile each of the sixteen regions in turn gets
``THRESHOLD`` set to its count n and full writes of its first n lines,
which must all be in far memory within 1,500 cycles.

At the end the log must hold as many writes of each of the sixteen regions
as the region had dirty lines, and they must stand together, with no
other line's write between the first and the last. The installed lines
then read back, and the buffer must drain as in partial_writes.

ring_order
~~~~~~~~~~

The meeting case of the config run is repeated, first with a read and then
with a write as the previous packet on the ring. A read of ``SCRATCH`` is
sent 0 to 5 cycles after a write to it. A read whose AR comes after the last
W beat of the write must be answered after the write and return its value.
When the AR comes one cycle after that beat, the read and the write reach
the ring master in the same cycle, and the write must go first. A read
whose AR comes no later than that beat reaches the ring master first, so
it must be answered before the write and return the old value. Each of
the two cases fails unless at least one of its rounds brings the read and
the write to the ring master in the same cycle.

The ring master orders configuration accesses by their arrival at the
ring master, not at the port. A configuration write that waits inside
the top before it reaches the ring master (for the B of the write ahead
of it, with ``bready`` held low) can still be overtaken by a read whose
AR came after its W beats, and that read then returns the old value.
No run covers this case yet, and it is an open item.

partial_read_wait
~~~~~~~~~~~~~~~~~

The test runs two cases, for slices 1 and 2. With ``POLICY`` 1 and
``THRESHOLD`` 0, two dirty lines of one region are prepared in the next
slice, the first in a set whose other three ways are filled, and a clean
line is installed in the slice after that. Every slice but the one with
the dirty lines is then set to ``POLICY`` 2. A bypass write with partial
strobes to a new line of the slice under test is answered upstream, and
far memory takes its write at once but holds the response for 3,000
cycles. In the second case it answers SLVERR after 1,500 cycles, so that
the line is written again and answered OKAY.

Once far memory has the write, a read of the line is sent on port 1. 40
cycles after its AR transfer the following are sent together: a read miss
of a new line in every slice, a read of a fifth line of the prepared set,
which evicts the first dirty line and so cleans its region, bypass writes
of new lines in the two slices after the one with the dirty lines, and a
write of the clean line, which gives a dirty notice. Within 400 cycles
all of them must be answered, and far memory must hold the dirty victim,
the cleaned line and both bypass writes. The held read must still be open 20 cycles later, ``STATUS`` of its
slice must show one MSHR in use and 15 free credits, every other slice
all free, and ``NOTICES`` and ``CLEANED`` must each count one more.

The held read must then reach far memory once, after the OKAY of the
write, and return far memory's line merged with the written bytes. Far
memory must have one write of the line, or two in the second case, and
``WERRORS`` must read 0 or 1. For each case the test prints
``FIGURE partial_read_wait_other_cycles``, from the sending of the other
requests to the last of their answers (97 and 102), and
``FIGURE partial_read_wait_after_okay_cycles``, from the OKAY to the
read's answer (52 in both).


reset_tag_reads
~~~~~~~~~~~~~~~

The test runs first in its run, right after the power-up reset. With
``POLICY`` 1 and every command on the four DRAM-cache links logged, each
slice reads a line of each of three new sets, one read at a time. The
bench writes nothing, so no line is dirty and no clean request reaches a
slice. Every read-tags command must then name the set of one of these
reads, and each of the 12 sets must be fetched once.

failed_fill_sweep
~~~~~~~~~~~~~~~~~

The test runs in slice 2 with ``POLICY`` 1 and ``THRESHOLD`` 0, in 20
rounds. In each round far memory answers the read of a miss to a line
of a new set with SLVERR on beat 0, beat 1 or both, in turn, and the
read must get SLVERR on both beats within 600 cycles. A second read of
the line must then read far memory again and be answered OKAY within 600
cycles. Between rounds a read miss of another new line is sent whose
far-memory read is held, so that one more MSHR stays in use in every
round and the failed fills are spread over the slice's MSHRs. The run
notes how many different MSHRs they used, taken from the far-memory
ARIDs (20 on the RTL). After the last round ``STATUS[13:8]`` must read
19. The held reads are then released and must be answered within 2,000
cycles, and ``STATUS`` must show every MSHR and credit free.

four_cleans
~~~~~~~~~~~

With ``POLICY`` 1 and ``THRESHOLD`` 0, four lines of one region in each
slice are read, line 0 of the region among them, and all but line 0 are
then written. Each written line loses its tag-cache entry to reads of
three other DRAM-cache sets of its tag-cache set, and a line of a new set
is read in each slice so that the set's entry is in. Under ``POLICY`` 2 a
bypass read miss of another line of that set is sent in each slice, and
far memory holds its data. The DRAM-cache channels then answer 1,200
cycles late, ``THRESHOLD`` is set to 16, and a write to line 0 makes the
16th dirty line of the region, which is then cleaned.

Each slice gets four clean requests. Every one but that of line 0 must
fetch its set's tag word and wait for it, so the clean queues of slices
0, 1 and 3 hold four waiting requests, the depth that the interface
specification gives (Writeback links). Within 300 cycles of the write
every slice must have sent a read-tags command for the set of each of
its written lines. Far memory then releases the held reads, whose fill
data follows the clean requests on the writeback links, and each read
must be answered within 400 cycles, long before the tag words return.
The region must count once in ``CLEANED``, the lines must read back with
their data, and every MSHR and credit must be free at the end.


Writeback partition testbench
-----------------------------

The writeback partition has a testbench of its own, ``dcc_writeback_tb``,
which the partition's sign-off runs in place of the top-level bench. It
drives the partition at its own ports, so the configuration ring,
``fm_util`` and the writeback links are checked where the top-level bench
cannot see them. It was written from the interface specification
(Writeback links, Far-memory port, Configuration ring, Partition ports,
Region cleaning, Reset and the writeback partition's registers) and does
not look inside the design.

=========================================== =====================================================
File                                        Contents
=========================================== =====================================================
``tb/writeback/dcc_wb_tb_pkg.sv``           Line records, reference model, settings and counts
``tb/writeback/dcc_wb_tb_slice.sv``         Slice side of one writeback link
``tb/writeback/dcc_wb_tb_far_memory.sv``    Far-memory AXI4 slave
``tb/writeback/dcc_writeback_tb.sv``        Clock, reset, ring driver and monitor, the
                                            ``fm_util`` check and the runs
=========================================== =====================================================

The files are kept in their own folder, so the top-level bench's file list
does not take them. The partition's sign-off builds and runs the bench
(``signoff run signoff/dcc_writeback.toml --only design,bench``).

Each slice model holds 16 credits after reset and sends a message that
takes one only while it holds one. It keeps each of its lines absent,
clean or dirty, and sends far-memory reads of absent lines, a dirty notice
for the first write to a clean line, dirty victims, and bypass writes with
full, partial or empty masks. It answers a clean request 2 to 24 cycles
later, with clean data when the line is dirty and a credit is free, and
otherwise with a clean skip. It queues up to four clean requests and holds
``rsp_ready`` low while the queue is full. As a slice blocks the line, no
write of a line is sent while a far-memory read of it is outstanding.

The far-memory slave answers after a random latency, in any order across
IDs, and lets beats of other reads pass between the two beats of a read.
Most runs hold ``awready`` and ``wready`` low for 300 cycles in every 1,000
(in every 500 in the second half of the partial runs), so that every slice
runs out of credits and the whole buffer fills. The errors run answers 15%
of reads and writes with SLVERR. A copy whose write is answered with an
error stays at the head of its line's copies, and the bench expects the
same copy to be written again and no credit for it before an OKAY.

The reference model follows every copy of a line handed over on a link,
from its last beat to its write response. The bench checks that:

* every far-memory request has the one-line form and an ID of
  ``{slice, mshr}`` or ``{slice, buffer line}`` whose slice is the line's,
  and no ID is reused while open
* a far-memory read has a read message behind it and is never sent while
  a copy of the line handed over before it has no write response
* each write carries exactly the bytes and masks of the oldest copy of its
  line, and no write of a line starts before the previous one's response
* fill data returns, beat 0 then beat 1, far memory's line merged with
  every copy handed over before the read, and ``err`` is set on a beat
  exactly when far memory answered the read with an error
* a credit reaches a slice only after an OKAY write response of one of its
  lines, and a slice never holds more than 16
* a clean request goes to the slice that owns the line, and no line gets
  more clean requests than dirty notices
* a cleaned line is written only after every clean request of its region
  that was out when it arrived has its answer
* every ``fm_util`` value matches one phase of 256-cycle windows of AR and
  W transfers, and the four links carry the same value
* once all is quiet, far memory holds the reference of every line, and
  ``WRITES``, ``WERRORS``, ``NOTICES`` and ``STATUS`` agree with the
  bench's counts

The ring driver sends packets for every node, some with ``done`` already
set, and the monitor takes each packet two cycles after the partition
captured it, in order. Packets for other nodes, or already taken, must
pass unchanged. Those for node 4 must come back with ``done`` set and,
for a read, the register's value. A counter must read between the bench's
count 14 cycles before the read and its count at the read.

Every run starts with a reset and with a read on the ring and on link 0
in the first cycle after it. The valid and ready outputs must be low in
every cycle of a reset, and ``init_done`` must rise 256 to 300 cycles
after it. A watchdog ends a run at 60,000 cycles, and a run fails when the
partition has not come to rest 5,000 cycles after its traffic ends.

=========================== ======= ================================================================
Run                         Cycles  Contents
=========================== ======= ================================================================
``+test=workload``          10,592  All four links busy against a fast far memory, cleaning active,
                                    with a phase of full-line writes alone that keeps W busy for
                                    whole utilization windows. Gives ``FIGURE cycles``
``+test=random +seed=1``    8,680   Random traffic on 96 lines of each slice, far-memory write
                                    stalls, ring packets in between
``+test=random +seed=2``    8,686   The same with another seed
``+test=errors``            6,672   As random, with SLVERR on 15% of reads and writes
``+test=partial``           11,825  Partial bypass writes and reads of the same lines, then bypass
                                    writes of eight lines in each slice behind stalled writes, so
                                    that copies of one line pile up in the buffer
``+test=partial +seed=2``   11,855  The same with another seed
``+test=reset``             6,879   Three resets of 16 to 40 cycles in mid-traffic
``+test=ring_order``        2,770   600 packets on consecutive cycles, reads and writes for node 4
                                    and for other nodes, then writes to read-only registers
``+test=cleaning``          14,588  Cleaning at 16 and at 3 lines, none with ``THRESHOLD`` 0, a
                                    dirty victim, notices 2 cycles before to 3 cycles after a dirty
                                    victim of their region, and 1,120 regions for the tracker
``+test=tracker_set``       700     One line of a region, then four lines of a second region of the
                                    same tracker set with ``THRESHOLD`` 4, which must be cleaned
``+test=parked_read``       635     Far memory fails every write while slice 3 reads a line with a
                                    partial copy and then another line, which must be answered
                                    within 200 cycles
=========================== ======= ================================================================

The cycles are those of a Verilator run with every register starting at
zero, but for the last two rows, which come from the simulator. The
sign-off's runs start from random values and take slightly different
numbers of cycles (10,285 for the workload). The first nine runs take
about 4 s together in Verilator.

The bench takes these readings where the interface specification leaves a
choice:

* The phase of the ``fm_util`` windows and the delay to the port are not
  given. Every phase with a delay of 0 to 7 cycles is tried, and one of
  them must explain every value since the reset. A window of 256 busy
  cycles shows 3.
* When a partition's ring input is live after its ``rst_n`` rises is not
  given. The partition's logic leaves reset a cycle after its pin, and a
  packet in the first cycle after the release is lost, so the bench lets
  that packet alone be lost.
* A region's lines are collected before they are written. Only that order
  is checked, not that the writes follow each other. A cleaned line with a
  newer copy of the same line behind it may be written early, so that the
  newer copy does not wait on the region.
* ``NOTICES`` counts every notice once, as merged or as dropped.
* ``CLEANED`` is compared exactly only in the cleaning run, where one
  region is cleaned at a time. Elsewhere it must not fall or exceed the
  clean requests.
* A merged notice takes part in the next cleaning of its region, and with
  cleaning by count off at least the marked regions beyond 1,024, less the
  dropped notices, are cleaned.
* Registers are compared on their defined bits only.


Design review findings
----------------------

======= ====================================================== ====================================================
Finding Case                                                   Covered by
======= ====================================================== ====================================================
R1      Tag entry update lost between close lookups of one set hazard: same set, write against a fill, write
                                                               against a tag install, ``tag_write_then_read``,
                                                               ``tag_install_then_evict``
R2      Same-ID responses overtake each other                  order, and the per-ID order check in every run
R3      Writes to clean lines wait for the tracker             workload: write hits to clean lines in the window
R4      DRAM-cache tags arbitrary after power-up               the channel controllers' tag store, reset
R5      Hit latency table without the slice input register     latency
R6      Power-of-two strides stay on one slice                 stride
R7      Reset in mid-traffic leaves links holding transfers    reset
R8      MSHR retires between a lookup's match and decision     hazard: MSHR retire, ``retire_before_decision``,
                                                               ``retire_then_reallocate``
R9      Ports accept a transfer in the first cycle of reset    the reset assertion in every run, reset
R11     Configuration window on port 1 treated as memory       errors, order, random
R18     Top outputs follow the top's reset register, link      the reset assertion in every run, reset
        outputs the slices' register
======= ====================================================== ====================================================

R10 (scan enable) is covered by the scan shift simulation and the other
findings by the implementation checks, not by this bench.


Readings of the specification
-----------------------------

The bench takes these readings where the interface specification leaves a
choice:

* Check bit ``c[i]`` is tag word bit ``104 + i``.
* The hit latency bound of 8 counts the edges to the one that loads the
  command register, as in the latency run above.
* "Back to back" for the two beats of a read means consecutive cycles.
* Only requests outside the one-line form must return zero data. Refused
  window accesses and unknown nodes must give SLVERR and ``arlen + 1``
  beats, with data unchecked.
* A far-memory write answered with an error leaves far memory unchanged.
* A write to a read-only register has no effect. Read-write registers and
  ``STATUS`` are compared on their defined bits only.
* A configuration read whose AR comes after the last W beat of a
  configuration write is an access after that write.
* The write serialisation of a request starts at its first AW or W
  transfer.
* Bits [7:6] of a far-memory write ID are the slice of the written line,
  as for reads.
* ``dc_util`` and ``fm_util`` are zero on a design that has been quiet for
  more than two windows of 256 cycles.


Mutants
-------

The sign-off's mutants check draws 30 mutants over all modules and 20 more
in control logic from the RTL of the top, which holds every module, and
runs every entry of the bench on each. The draw depends only on the RTL,
so a change of the RTL draws anew. On the RTL of commit 404d857, with the
top's write path behind clock gates, the top's whole sign-off with
``--record`` (3,051 s for the mutants check) caught 27 of 30 (90.0%, bar
85%) and 20 of 20 control mutants (bar 70%), four of them by a hung
bench. One more mutant of the first draw was proved equivalent by the
check and is not counted. The survivors are those of the draw on the
RTL before that change. The check's run in CI on the RTL of commit
d0dd1e6 caught 27 of 30, with the same three survivors, and 19 of 20
control mutants, three of them by a hung bench. Its one surviving control
mutant is 109. The top's whole sign-off with ``--record`` on the same
RTL (commit 2c5e744, 8,015 s into the run) caught the same 27 of 30 and
19 of 20 control mutants, proved 109 equivalent itself, and drew 110 in
its place, which survives. The check's run in CI on the RTL of commit
036da96 (1,742 s), after the read limit and the six-beat response
buffers, caught 27 of 30 and 19 of 20 control mutants again. Its draw
holds the same survivors under new numbers: 10, 12 and 13 are 11, 13 and
6 of the table, and the control survivor is 109 again. The run in CI on
commit 4ecf90b, with the ID tables decoded by group and lane, caught
the same 27 of 30 and 19 of 20, with 110 as the control survivor.

==== ================================================ ========================================================
No.  Mutant                                           Outcome
==== ================================================ ========================================================
6    Response buffer of slice 3 and port 1: the clock Survives, see below
     of one clock gate of entry 4 inverted
11   ID table of port 1 writes: the ID compare of a   Survives, see below
     late set stuck at 1
13   Response arbiter of link 1: ``far_locked`` held  Survives, see below
     at 0
109  Request queue place 4 of slice 2: the replay     Survives, cannot be caught, see below
     grant stuck at 0 as the condition of the write
     of 1 (in the pipeline) into ``queue_state``
110  Writeback partition: ``rst_n`` stuck at 1 in the Survives, invisible at the top's ports, see below
     gate of its ``fm_awvalid`` output
==== ================================================ ========================================================

Mutant 110 lets the writeback partition's ``fm_awvalid`` stay high in
the first cycle in which its ``rst_n`` pin is low. At the top that pin
is low one cycle after the far-memory stage's own reset register, so the
stage is already in reset and takes nothing from the partition in that
cycle, and the register behind the output is cleared by the next edge.
The top's ports therefore cannot show it. The writeback partition's own
bench, which drives the pin directly, catches it: a copy of the RTL
without the gate passes all twelve runs of the top's bench in the
simulator and fails the partition's reset run with

.. code-block:: text

   BENCH FAIL cycle 3960 test reset: reset cycle 1: req_ready 0000 rsp_valid 0000 aw 1 w 0 ar 0 bready 0 rready 0 cfg 0

Mutant 6 clocks one group of the flops of a response buffer entry on
the falling edge of ``clk``, with the enable of the same cycle. The entry
then takes the slice's answer half a cycle before the rising edge at
which it would otherwise take the same value, since the answer comes
from the slice's output register. An entry is written only while it is
free, and the buffer's head flags are registered, so no entry is read in
the cycle in which it is written. The ports therefore see nothing in a
simulation without delays. Only timing shows the mutant, as a path of
half a period into those flops. This is reasoning from the RTL, and no
run was made on a copy of the RTL with the mutant.

Mutant 11 makes a port-1 write wait one cycle when its AW reaches the head
in the cycle after a one-line write with another ID left it. Only a write
that the top answers itself can reach the head then, because a one-line
write waits for the order register. The mutant delays that SLVERR answer
by one cycle, and the interface specification sets no latency for it, so
no check taken from the specification can catch it.

Mutant 13 is not a lost reset in the netlist that the check builds: the
register's next state is forced to 0, so the lock is never taken. A
credit, a clean request or a fill from the buffer can then pass between
the two beats of a far-memory fill on link 1. The interface specification
lets the beats of a fill be apart on the link (Writeback links), and the
slices take them so, so the ports see only a change of timing. A real lost
reset of the lock is caught by the reset run's reset between the two beats
of a fill. On a copy of the RTL without that reset the run failed with

.. code-block:: text

   BENCH FAIL cycle 8799: bypass writes waited for credits after a reset between the beats of a fill

Mutant 109 changes only place 4 of the request queue of slice 2, and
not the write that its description names. In the netlist that the check
builds, every write of the place's ``queue_state`` has an enable of its
own, and the replay grant of the place (``grant_replay`` with
``replay_slot`` 4) masks the enables of the writes below it in priority.
The mutant forces the grant to 0 in one of these masks alone, that of
the decision's write of 0 (free). The replay grant still writes 1, but
the decision's write now comes after it, so a replay grant and a decision
of place 4 that frees it in the same cycle would leave the place free. A
faithful copy in the RTL:

.. code-block:: systemverilog

   end else if (grant_replay && replay_slot == 4'(slot)
                && !(slice == 2'd2 && slot == 4 && decide && outcome == OUT_FREE)) begin
     queue_state[slot] <= STATE_PIPE;

The two never meet. A place is granted for replay only while it is
ready (3), because the candidate is picked a cycle ahead from the ready
places and a ready place leaves that state only at its grant. A place is
decided in stage D, and from its grant to its decision it is in the
pipeline (1), so it is never ready then. A reset frees every place and
empties the pipeline, whatever the registers held before, so the mutant's
register follows the RTL in every cycle and no check of any kind can
catch it. A proof by property-directed reachability in Yosys-SBY (abc
pdr, 17 s) on the lookup alone, with free inputs after a reset and the
payload clock gates written as enables, shows that no place is granted
for replay in a cycle in which it is decided. A bounded run of the same
model reaches a replay grant of place 0 in six cycles, so the property
is not vacuous. The proof's scripts are not kept. In the simulator the
copy passes every run of the list. On the RTL, place 4 of slice 2 is
granted for replay 149 times over the 12 runs and freed by 123
decisions, and no grant falls in the cycle of a decision of the same
place in any slice.

Read as its description puts it, with the replay grant's write of place
4 removed, the mutant would leave a granted place ready, so that it is
granted again and its request is answered twice. That copy fails 10 of
the 12 runs, in the workload run with

.. code-block:: text

   BENCH FAIL cycle 511: port 1 read id 8 addr 000001010a40 len 1 (request 88) data mismatch: line 00000040429 byte 0 read b7, last completed write left 77 (1 writes kept)


Slice partition
~~~~~~~~~~~~~~~

The slice's own check draws its mutants over the slice's modules and runs
the top's bench on each, the mutant being in all four slices. On the RTL
of the repairs after release 1.0, the slice's whole sign-off with
``--record`` (commit 55af4fa, 2,409 s for the mutants check) caught 27
of 30 (90.0%, bar 85%) and 18 of 20 control mutants (90.0%, bar 70%).
Three more mutants of the first draw were proved equivalent, and 17 were
set aside by the check's own rule (idle SRAM pins, unused reads, scan
mode) and drawn again. The slice's whole sign-off of commit 909c043, on
the same RTL and so the same draw, with the bench's new cases (3,502 s
for the mutants check), caught 28 of 30 (93.3%) and 18 of 20 control
mutants (90.0%), one of each by a hung bench. The check's bench, coverage
and mutant checks alone (``signoff run --only bench,coverage,mutants``)
on the bench of commit 07c1969, with ``four_cleans``, caught 29 of 30
(96.7%) and 18 of 20 control mutants (90.0%) of the same draw, 27 now
among them, in 2,807 s. The survivors are 14, 106 and 107.

==== ================================================ ========================================================
No.  Mutant                                           Outcome
==== ================================================ ========================================================
14   Tag-cache way 0 check: parity stuck at 1 in the  Survives, see below
     correction of data bits
25   MSHR: ``!victim_wait[entry]`` stuck at 0 in the  Caught by ``failed_fill_sweep`` in the check, see below
     offer of a failed fill's undo
27   Clean queue: bit 1 of a state value written      Caught by ``four_cleans``, in the check too, see below
     into ``clean_state`` inverted
106  Lookup: a constant bit inverted in the lost-set  Survives, see below
     branch (``if (error_space)``), in the logic of
     ``replace_update``
107  Request queue place 0: its payload clock gate's  Survives, cannot be caught, see below
     enable stuck at 1, in the logic of
     ``queue_state``
==== ================================================ ========================================================

Mutant 14 acts only on a tag-cache word with a double error. The tag
SRAMs are cleared after every reset and written only with words that
the slice has just encoded, and a bank is never read in a cycle in which
it is written, so no input reaches such a word.

Mutants 25, 27, 106 and 107 are new in this draw. Each was first made
by hand in a copy of the RTL from the check's one-line description and
run on the bench in Verilator. The check then ran on the new bench:
it catches 25, and 27, 106 and 107 survive. Copies of 27 and 107 were
then made from the netlist that the check builds, in which every mutant
sits behind a selector of its own.

Mutant 25 keeps a failed fill in one MSHR from ever being offered for
its undo. The MSHR then stays in use, and the line and its set wait for
good (Failed fills). The row names no entry. With the term stuck in
every entry, no failed fill could be undone and the next read of the
line in the failed_fill run would never be answered (reasoning, not
run), so the mutant is taken to be the term of one entry. The case
``failed_fill_sweep`` puts a failed fill in every MSHR of slice 2. On a
copy of the RTL with the term of entry 19 stuck at 0, every earlier run
passes and the new run fails with

.. code-block:: text

   BENCH FAIL cycle 6400: slice 2: read miss of line 00000d0068e with an error on beat 1 and 19 misses held: the next read of the line not answered within 600 cycles

It passes on the RTL, and the check's own mutant 25 fails the same run.

Mutant 27 changes the reset of place 3 of the clean queue and no other
write. In the netlist that the check builds, every place of
``clean_state`` has write ports of its own, and the mutant inverts bit 1
of the constant of place 3's reset write. The place then leaves every
reset waiting (2) instead of free (0). The report names no line because
synthesis turned the array's writes into memory write cells, which keep
no source line. A waiting place becomes ready only when the MSHR named in
its ``clean_wait`` register retires, and that register is written only
when the place decides. In the sign-off's Verilator runs
(``+verilator+rand+reset+1``) it powers up all ones, which names MSHR 63,
and a slice has 20. In the four-state simulator it is unknown. Either way
place 3 never becomes ready or free, so every slice queues three clean
requests instead of four. The earlier cases fill the clean queues with
more than four requests, so that the writeback links back up on the RTL
as well, and the mutant only delays answers there.

The earlier copy inverted the bit in the reset value of all four places
and powered up with the registers at zero, so its places woke at the
first retirement of MSHR 0 and looked up line 0 as clean requests that
nobody sent. ``reset_tag_reads`` stays in the run for it, and that copy
failed it in Verilator with

.. code-block:: text

   BENCH FAIL cycle 1547: slice 0: read tags of set 00000 at cycle 400, which no request named

The copy made from the netlist changes place 3 alone:

.. code-block:: systemverilog

   if (!rst_n) begin
     clean_state[slot] <= slot == 3 ? STATE_WAIT : STATE_FREE;
   end else begin

The case ``four_cleans`` gives every slice four clean requests at once,
all waiting for tag words except that of line 0 in slice 2. In the
simulator, every earlier run passes on the copy and the
``reset_tag_reads`` run fails in slices 0, 1 and 3, the first with

.. code-block:: text

   BENCH FAIL cycle 16365: slice 0: 3 of 4 clean requests fetched their tag words within 300 cycles

The held reads of those three slices are then not answered within 400
cycles, because their fill data waits behind the fourth clean request.
Slice 2 passes, since the clean request of line 0 leaves the queue at
once. The case passes on the RTL with seeds 1 to 3 in the simulator,
and every run of the list, this one included, passes on the RTL in
Verilator with ``+verilator+rand+reset+1``. The copy was run in the
simulator only, and the check has not been run on the new bench.

Mutant 106 sets ``replace_update`` when a request to a set with lost ways
is answered with SLVERR, so the answer marks the set's tag-cache entry as
the more recent of the two in its tag-cache set. Only the choice of the
entry that leaves when a third DRAM-cache set of that tag-cache set is
fetched changes, and with it the order of later read-tags and write-tags
commands. The interface specification gives the tag cache two ways per
set and no order of replacement, a modified entry that leaves is written
back whole, and the lost set keeps its marks and its SLVERR answers
(Tag errors). No check taken from the specification can therefore catch
it. This is reasoning from the RTL. A copy of the RTL with the mutant
passes every run of the list in Verilator, and no proof was run.

Mutant 107 changes ``queue_state`` of place 0 and leaves the place's
payload alone. In the netlist, the write of ``queue_state`` that
allocates place 0 (to 1, in the pipeline) is enabled by the net that also
drives the enable of the place's payload clock gate. The mutant forces
that net to 1 at this write only, so that the write is gated by the
reset (line 1109) alone. From the first cycle after every reset place 0
is then written to 1 in every cycle in which no later branch (replay,
decision or retirement) writes it. A place is allocated only while it is
free, and the slice's request input is held in reset until
``init_done``, so no request ever enters place 0 and the replay queue has
15 places instead of 16. A faithful copy in the RTL:

.. code-block:: systemverilog

   end else begin
     if (slot == 0) begin
       queue_state[slot] <= STATE_PIPE;
     end
     if (allocate) begin

A slice with the mutant takes a new request only while one of 15 places
is free, so a 16th request that would wait in the slice waits in the top
instead. The commands of hits carry the place in ``req_id``, and no hit
uses ID 0 any more. The interface specification gives no depth
for the replay queue, says of ``req_id`` only that it is returned with
the answer (DRAM-cache links), and of a lookup that waits in the replay
queue that only latency is seen (Memory semantics). A request in the
queue waits for the retirement of an MSHR, a returned credit or room on
a link, or is replayed at once, and none of these needs a further
request, so no request waits for good. Only the cycle in which a request enters a slice changes, and
no check taken from the specification can catch the mutant. The copy
passes every run in the simulator. The one trace of it is a note of the
MSHR sweep in the hazard run, where the sweep's 15 reads of one line
take every place, a bypass write waits 1,500 cycles and the bench then
releases the first held miss, as it allows because the depth is not
specified. This is reasoning from the RTL and the netlist, and no proof
was run. The earlier copy tied the enable of the payload clock gate
itself to 1, which is a different change, and failed 11 of the 12 runs.


Writeback partition
~~~~~~~~~~~~~~~~~~~

The writeback partition's own check draws 30 mutants over the
partition's modules and 20 more in its control logic, and runs the
partition's own testbench on each. On the RTL with the tracker's held
triggers, the partition's whole sign-off with ``--record`` (commit
1e17a9d, 1,650 s for the mutants check) caught 27 of 30 (90.0%, bar 85%)
and 18 of 20 control mutants (90.0%, bar 70%). One mutant was set aside
by the check's own rule and drawn again. The survivors are those of the
earlier draw on commit 55af4fa (26 of 30 and 17 of 20 caught there),
with the same descriptions: 4, 9, 92 and 93 under the same numbers, and
29 now numbered 28. The table keeps the earlier draw's numbers.

==== ================================================ ========================================================
No.  Mutant                                           Outcome
==== ================================================ ========================================================
4    Response arbiter of link 0: ``copy_locked``      Survives, see below
     held at 0
9    Utilization: the full-window compare against 2   Equivalent, see below
     instead of 3
26   Buffer: the parked copy of slice 3 never         Caught by ``parked_read``, see below
     excluded from the partial lines ahead of a read
29   Cleaner: bit 2 of a sum of line counts stuck at  Survives, see below
     0, so the count of a slice's lines can be four
     short
92   Cleaner: ``wait_need`` loaded while the waiting  Equivalent at the ports, see below
     region is counted rather than before
93   Tracker: bit 2 of ``init_row`` inverted in every Survives, see below
     load
105  Tracker: a combining entry never freed after a   Caught by ``tracker_set``, see below
     write with an empty mask
==== ================================================ ========================================================

Mutant 4 lets a fill from far memory pass between the two beats of a fill
that the buffer answers on link 0. The interface specification lets the
beats of a fill be apart on the link (Writeback links), each beat carrying
its own ``mshr`` and ``err``, so only timing changes at the ports. This is
the same case as mutant 13 of the top's draw above.

Mutant 9 compares ``count_next[8:6]`` with 2 instead of 3. The two
compares differ only when those bits are 3, and ``count_next[7:6]`` is then
3 as well, so ``fm_util`` keeps its value.

Mutant 29 changes the credits that the cleaner reserves for a region
before it starts, so a region can start while a slice's credits are
promised to regions that are still collecting. The slice then answers some
of its clean requests with a clean skip and the lines stay dirty. The
interface specification allows a skip whenever the slice has no credit
(Region cleaning), a slice can run short of credits without the mutant as
well (a credit comes back only at the write response), and no read returns
other data. Only the set of lines that a clean writes back under credit
pressure changes, which no check taken from the specification can fix.

Mutant 93 inverts bit 2 of the value that ``init_row`` loads in every
cycle, not only of its reset value. The clearing walk then starts at row 4
and runs 4, 1, 6, 3, 0, 5, 2, 7, 12, 9 and so on. It visits each of the
256 rows once and reaches row 255 in the same cycle as the walk from row
0, so every SRAM row and replacement tree is cleared and ``init_done``
rises in the same cycle. After the walk ``init_row`` is not read.

Mutant 26 keeps the parked copy of slice 3 among the partial lines that
hold the link's far-memory reads. While a read of slice 3 waits in its
parking register for the OKAY response of a partial copy, every later
far-memory read of slice 3 is held at the link arbiter, and the messages
behind it on the link wait as well. The interface specification makes
only a read of that line wait for the write (Writeback links), and far
memory that fails every write of a line holds only that buffer line and
its credit (Far-memory port). The case ``parked_read`` fails every
far-memory write while slice 3 reads a line with a partial copy and then
another line, and requires the second read to be answered within 200
cycles. It fails on a copy of the RTL with the mutant (``BENCH FAIL
cycle 506``, in the simulator and in Verilator) and passes on the RTL.

Mutant 92 loads ``wait_need`` after the waiting region has been counted
rather than in the counting cycle. The first credit check of a region
then uses the line counts of the region before it, so a region can start
a cycle later, or start while a slice's credits are already reserved for
regions that are still collecting. The counts that are reserved and
returned are still the region's own, so the reservation stays balanced.
As with mutant 29, a slice that is short of credits answers with a clean
skip, which the interface specification allows (Region cleaning). Only
the timing of the clean requests and the set of lines written back under
credit pressure change. On a copy of the RTL with the mutant every run of
the list passes, and the random, errors and reset runs count different
numbers of messages, so the mutant is seen at the ports but breaks no
rule. No proof was run.

Mutant 105 keeps a combining entry of the tracker valid, with an empty
mask, after its last write. The entry issues again whenever its tracker
set is free in the pipeline, and because the lowest ready entry always
wins, a later region of the same set in a higher entry never issues. Its
notices count as merged in ``NOTICES``, yet its mask never reaches the
tracker and the region is never cleaned. The case ``tracker_set`` marks
one line of a region, then four lines of a second region of the same set
with ``THRESHOLD`` at 4, and requires clean requests for those lines when
``NOTICES`` counts no dropped notice. It fails on a copy of the RTL with
the mutant (``BENCH FAIL cycle 729``) and passes on the RTL. The sign-off's
own mutant check has not been run on the new bench.


Coverage
--------

The sign-off's coverage check runs every entry of the bench on the RTL and
counts lines and branches over all modules, each module once. On the RTL
of the repairs after release 1.0, the top's CI sign-off step
(``make signoff-ci-kelson_dcc``, 661 s) counted:

========= ====== ======================
Measure   Bar    Top, every module
========= ====== ======================
lines     90%    98.1% (2,670/2,722)
branches  90%    97.1% (1,081/1,113)
========= ====== ======================

No code is excluded, and 20 points in constant functions or in code that
constants switch off are not counted. The slice's own check reads 97.0%
of lines and 95.4% of branches, and the writeback partition's, on its
own testbench, 100% of both. The points left are listed by the check in
its ``uncovered.txt``. The first of them are outcomes of a clean request
and of a failed fill's undo that wait or start again
(``rtl/dcc_slice_lookup.sv``, lines 1188 to 1225). The rest of that list
has not yet been gone through.


Running
-------

``make bench`` builds the bench in Verilator once and runs every entry of
``BENCH_RUNS`` in Verilator and in the simulator, with ``+period_ns=0.833``
last. The logs are in ``build/bench/verilator`` and ``build/bench/sim``,
and a failing run prints its last lines. ``make bench-verilator`` and
``make bench-sim`` run one of the two. ``BENCH_CELLS`` names models of the
PDK cells that the RTL instantiates, for a tool that has none of its own.

Run times on the RTL, each run alone in the simulator with the four threads
of ``SIM_RUN``, compilation included. A run is named by its first test.
The order and stride runs were timed on the RTL of commit c1357ea, the
others on earlier RTL.

=============== ============== ==========
Run             Simulator (s)  Cycles
=============== ============== ==========
workload        2.0            6,214
random 1        2.4            13,481
random 2        2.2            14,331
order           3.0            22,152
stride          3.1            26,634
reset           2.7            19,900
hazard          3.5            65,270
ecc             1.8            28,838
errors          1.3            9,592
latency         1.6            14,548
config          2.0            37,683
reset_tag_reads 1.7            17,828
=============== ============== ==========
