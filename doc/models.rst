Protocol models
===============

Two Murphi models check the ordering and replay rules of the slice and
the writeback partition. The message model (``model/messages.m``)
follows two lines through a slice, the writeback partition, far memory
and the DRAM cache, one message at a time. The pipeline model
(``model/pipeline.m``) follows the slice's tag pipeline cycle by cycle,
with the MSHR match, the replay queue and the forwarding of tag entries.
Both are built at the smallest size at which requests collide.

Every fix that a model checks is a constant at the top of its file, a
boolean or, for the forwarding, a depth. With every fix in place the
model passes. With one of them removed the checker finds the
counterexample given under Counterexamples, and each of those sequences
is a testbench test.


Message model
-------------

Lines A and B lie in one DRAM-cache set S of one slice. The set has one
way, so the fill of either line evicts the other. A line's data is a
version number from 0 to 2 that each write raises.

=================== ===============================================================
Part                Contents
=================== ===============================================================
upstream            two requests in flight, reads and writes of A and B, at most one
                    outstanding write to a line
slice               tag-cache copy of S with its modified bit, two MSHRs, tag fetches,
                    one clean register, one victim register, credits
DRAM cache          tag word and line data of S, commands in order, up to three
                    answers queued
writeback partition two buffer lines (the slice's credits), a dirty mark for each line,
                    one clean request outstanding, a read table entry for each MSHR
far memory          one version for each line
=================== ===============================================================

A lookup is one step and sees the tag cache and the MSHR file as every
earlier decision left them. The pipeline model checks that the pipeline
gives a lookup the same view.

The DRAM cache executes a command when it accepts it and queues only the
answers. The slice is the only user of its channel, so this cannot be
told apart from later in-order execution. Messages from the slice are
taken by the partition at their transfer, because the partition is
always ready for them: a writeback holds a credit, a far-memory read has
its table entry and a notice needs no room. Messages from the partition
reach the slice on separate paths. The slice takes each of them at once,
so separate paths allow every order that the single response link
allows. A far-memory read samples far memory when it is answered. A
far-memory write and its response are one step, which is exact because a
read of a line that is in the buffer is answered from the buffer until
the line's write response.

The policy of every miss is chosen freely, so every mix of fill and
bypass is covered. The partition marks a line on every dirty notice and
may clean a marked line at any time or never, which also covers notices
that are dropped.

======================= ================================================================
Check                   Fails when
======================= ================================================================
data                    a read returns a version older than the last write whose response
                        came before the read was issued
ownership               the line in S is marked clean while its data differs from the
                        newest copy below it (slice registers, buffer, far memory)
no write lost           the newest copy of a line is not its last completed write
merge base              a write miss merges into fill data older than the last write, or
                        a bypass write reaches far memory that lacks the write before it
order                   far memory receives an older full line after a newer one
unexpected message      a DRAM-cache answer, tag word, fill data, clean answer or credit
                        arrives where nothing waits for it
deadlock                no rule can fire
liveness                a reachable state has no path back to every request answered, every
                        MSHR free and every credit returned
======================= ================================================================

The model leaves out the other slices, which share only the buffer and
the far-memory port with this one and never hold its lines. It also
leaves out byte masks, two outstanding writes to one line, the limit of
four targets (never reached with two requests), tag ECC, far-memory
errors, the pLRU tree, configuration and reset.


Pipeline model
--------------

The registers follow the hit-path table of the plan (Slice).

===== ========================== ================================================================
Edge  Model register             Work in the cycle before it
===== ========================== ================================================================
4     stage 0, SRAM address      arbitration, MSHR per-entry match bits
5     stage 1, SRAM output       tag SRAM read, match summary
6     stage 2, compare register  compare
7     decision                   forwarding, decision with allocation or merge, late MSHR match,
                                 tag write record
===== ========================== ================================================================

The model has one tag-cache position (one set, one way, one bank), which
holds S, another set or nothing. S has one way and lines X and Y. The
MSHR file has two entries. They hold misses, the record of a tag fetch
until its install, clean data and dirty victims until their transfer,
and bypass writes until their transfer. Two upstream requests share a
replay queue of two.

Arbitration takes, in order, a tag install, a fill install, a clean
request, the install of another set, a replayed request and a new
request. A decision's tag write takes the SRAM port in the next cycle.
The tag cache has one bank, so nothing is issued in a cycle whose
decision writes. Hits write the entry (dirty bit or pLRU), and so do
installs and the clean of a dirty line. A decision uses, in place of its
SRAM word, the newest write record of the three decisions before it. The
model applies all forwarding at the decision, which is equivalent to
forwarding at the compare stage with a bypass of the decision one cycle
ahead.

Match bits are set at arbitration from the MSHR file. An allocation
broadcast sets each lookup's bit for the new entry to the new compare
result. A retire broadcast clears the bit, and the lookup then replays at
once. A lookup that must wait records the entries that it waits for and
re-enters when one of them retires. A full MSHR file makes it wait for
any retire.

The environment can, between any two cycles, return fill data or a tag
word, complete the transfer of a writeback, present a clean request or
ask for the install of another set. A read miss that bypasses is
answered when its data returns, and a fill when it is installed.

===================== ============================================================================
Check                 Fails when
===================== ============================================================================
stale tag entry       a decision acts on an entry that differs from the one left by all earlier
                      decisions, installs and victim write-backs included
stale tag word        a tag install writes a word that differs from S as it stands
stale MSHR match      a decision's match bits differ from the MSHR file
merge                 a read merges into an MSHR that no longer holds its line
retired wait          a lookup waits for an MSHR that has already retired
write lost            a dirty line is evicted as clean, or a clean request finds a written line clean
overtake              a far-memory read is sent while a writeback or bypass write of its line is
                      still in the slice
liveness              a reachable state has no path back to an empty pipeline with every request
                      answered and every MSHR free
===================== ============================================================================

Two cuts keep the run under five minutes. A clean request arrives only
for a line that is dirty at that time, so a clean request for a line
that was never dirty is not covered (a clean request still finds its
line clean when an eviction or an earlier clean comes first). The
install of another set is asked for only while S is in the tag cache.
The model also leaves out the second bank, the compare of bank, row and
way (every record matches the single position), data, the port
register after the decision and every arbitration order but the one
above.


Running the models
------------------

``make model`` generates, compiles and runs both checkers in
``$(BUILD)/model`` with four threads (``MODEL_THREADS``). It fails if
either model finds an error, and it runs outside CI. To reproduce a
counterexample, set one constant to false in a copy of the model.

Results with all fixes in place, four threads:

========== ============ ========== =========== ======== ======
Model      State (bits) States     Rules fired Time     Result
========== ============ ========== =========== ======== ======
messages   177          1,904,687  10,805,940  65 s     pass
pipeline   294          1,621,499  7,448,729   140 s    pass
========== ============ ========== =========== ======== ======

The search itself takes 16 s and 14 s. The rest is the liveness proof.
The pipeline also passes with ``forward_depth`` at 2. The write record
of the third decision ahead is never newer than the SRAM word, because
that write falls in the cycle of the lookup's read, which the bank stall
excludes.

Results with one fix removed are below, each the first error that the
search reaches and the states explored until then. These runs use one
thread, because with four the first error found changes from run to
run.

========== ============================== ================================================ =======
Model      Constant                       First error                                      States
========== ============================== ================================================ =======
messages   ``tag_fetch_record`` false     no write lost                                    914
messages   ``clean_block`` false          read returned data older than a completed write  20,100
messages   ``victim_block`` false         read returned data older than a completed write  7,852
messages   ``bypass_hold`` false          clean cached line differs from the copy below    747
messages   ``line_write_order`` false     bypass write merged into stale far memory        1,211
pipeline   ``forward_depth`` 0            lookup acted on a stale tag entry                2,706
pipeline   ``forward_depth`` 1            lookup acted on a stale tag entry                6,347
pipeline   ``retire_broadcast`` false     replay waits for a retired MSHR                  1,041
pipeline   ``allocate_broadcast`` false   lookup acted on a stale MSHR match               382
pipeline   ``tag_fetch_record`` false     tag install of a stale word                      30,674
pipeline   ``writeback_block`` false      far-memory read overtook a writeback of its line 195,542
========== ============================== ================================================ =======


Counterexamples
---------------

Each sequence is given at the level of the model that found it, followed
by what a top-level test needs to provoke it. A and B (or X and Y) are
two lines of one slice in one DRAM-cache set. Tags that differ in
``L[22]`` and ``L[24]`` give the same slice and set. The models' set has
one way. At the top, fill the set with the line to be evicted first and
three other lines after it, so that the pLRU tree points at it. A clean
request follows the first notice of a region when ``THRESHOLD`` is 1.
Scarce credits come from holding far-memory write responses until the
slice's 16 buffer lines are in use. Every test ends with reads of the
lines involved, and each read must return the last written data.

``tagfetch_same_set`` (message model, ``tag_fetch_record``)
  1. S is not in the tag cache. A read of B and a write of A arrive.
  2. The lookup of B misses in the tag cache and sends read tags.
  3. The lookup of A misses as well and sends a second read tags.
  4. The first tag word installs S. The write misses, fetches A, merges
     into it and installs A dirty. Its B response is returned.
  5. The second tag word, read before step 4, installs S again without A.
     A's write is lost, because no tag records the dirty line.

  With A clean and cached before step 1, the second tag word erases A's
  dirty bit in the same way, and A is later evicted as clean. Another
  run found a third form: the stale word hides a clean A, a write to A
  misses and bypasses, and a later read hits the old A in the DRAM
  cache. The top-level test sends two requests to one set on
  consecutive cycles right after reset, delays the DRAM-cache answers
  and checks that one read-tags command leaves the slice.

``clean_overtake`` (message model, ``clean_block``)
  1. A is cached and dirty, and the region is marked.
  2. The partition sends a clean request for A. The slice reads A from
     the DRAM cache and clears its dirty bit. The data is still on its
     way back from the DRAM cache.
  3. A read of B misses. Its fill takes A's way, finds A clean and drops
     it.
  4. A read of A misses and sends a far-memory read. The buffer does not
     hold A.
  5. Far memory returns the old A.

  No credit shortage is needed, only a slow DRAM-cache answer to the
  clean's read. The test also runs with all credits in use.

``victim_overtake`` (message model ``victim_block``, pipeline model ``writeback_block``)
  1. A is cached and dirty.
  2. A read of B misses. Its fill reads A as a dirty victim, installs B
     and retires, while A's data waits for its answer or a credit.
  3. A read of A misses. Its far-memory read reaches the partition before
     the dirty victim and gets the old A.

``bypass_write_overtake`` (message model, ``bypass_hold``)
  1. A write to B misses under bypass and waits in the slice for its
     transfer.
  2. A read of B misses under fill and sends its far-memory read, which
     finds nothing of B in the buffer.
  3. The bypass write transfers, and its B response is returned.
  4. Far memory answers the read with the old B, which is installed clean.
  5. A read of B after the B response of step 3 hits the old data.

  The test holds credits so that the bypass write waits, with
  ``POLICY`` 2 for the write and 1 for the read.

``writeback_order_same_line`` (message model, ``line_write_order``)
  1. Two writes to A miss under bypass one after the other. Both bypass
     writes enter the buffer, and both B responses are returned.
  2. The partition sends the second write to far memory, then the first.
     The two AXI IDs differ, so far memory may also complete them out of
     order.
  3. Far memory holds the first write's data.

  The test makes far memory delay the first write response and checks
  that no second write of the address is issued before it.

With ``forward_depth`` 0 the first error is a read of S one cycle behind
the install of another set, which still finds S in the tag cache. The
next two sequences come from runs with the other events switched off.

``tag_write_then_read`` (pipeline model, ``forward_depth`` 0)
  1. X is cached clean and S is in the tag cache.
  2. A write hit to X is issued in cycle t, and a read hit to X in t+1.
  3. The write decides in t+3 and writes X dirty in t+4.
  4. The read took its word from the SRAM in t+2. It decides in t+4 on
     the entry without the dirty bit, and its pLRU write would restore X
     clean.

  The test repeats this with the read 1, 2 and 3 cycles behind the write,
  then evicts X and reads it.

``tag_install_then_evict`` (pipeline model, ``forward_depth`` 0)
  1. A fill of X is installed into S, deciding in cycle t.
  2. The install of another set into the same tag-cache way is issued one
     cycle behind it and read the SRAM before the fill's write.
  3. The other set's install evicts S unmodified, so S goes back to the
     DRAM cache without X.

  With ``forward_depth`` 1 a lookup that decides two cycles after the
  other set's install still sees S in the tag cache. The test brings a
  third set of the same tag-cache set in right after a fill, at offsets
  of 1 to 3 cycles.

``retire_before_decision`` (pipeline model, ``retire_broadcast``)
  1. S is not in the tag cache. A read of X misses in the tag cache and
     records its tag fetch in entry M.
  2. A second read of X is matched in cycle t, while M is pending.
  3. The tag word is installed in t+2 and M retires.
  4. The second read decides in t+3 and waits in the replay queue for M,
     which never retires again.

  A four-thread run found the same with a read miss that bypasses in
  place of the tag fetch. Far memory returns the line, and its MSHR
  retires between the second read's match and its decision.

``retire_then_reallocate`` (pipeline model, ``retire_broadcast``)
  1. Reads of X (bypass), Y and X are issued in cycles t, t+1 and t+2.
  2. The first read allocates M for X. The third read matches M.
  3. M retires when X returns, and the read of Y allocates M for Y.
  4. The third read merges into M and would be answered with Y's data.

  This happens only if the allocation broadcast merely adds to a
  lookup's match bits. The sequence comes from a run with three requests,
  one MSHR and such a broadcast. The test keeps every other MSHR busy
  with misses to other sets, so that M is the only free entry.

``fetch_record_behind`` (pipeline model, ``allocate_broadcast``)
  1. S is not in the tag cache. Reads of X are issued in cycles t and t+1.
  2. The first read misses in the tag cache in t+3 and records its tag
     fetch.
  3. The second read was matched in t+1, before the record existed. It
     decides in t+4 and sends a second read tags for S.

``tagfetch_double_install`` (pipeline model, ``tag_fetch_record``)
  1. Two reads of X miss in the tag cache and send two read tags.
  2. The first tag word installs S. X is fetched and installed.
  3. The second tag word installs the entry from before the fill and
     erases X.


Decisions
---------

The models needed the following rules, which the interface
specification does not state or states differently.

Bypass writes
  A write miss under bypass holds its MSHR from the decision until the
  bypass write's transfer, and the MSHR stays in the line match all that
  time. The B response follows the transfer. Without this rule a read
  fills the line from far memory before the write reaches the buffer
  (``bypass_write_overtake``).

Writes of one line to far memory
  The partition writes the buffered lines of one address to far memory
  in the order in which they arrived. It issues a line's write only after
  the write response of the line's previous write, because far memory
  completes writes of different IDs in any order
  (``writeback_order_same_line``).

Far-memory reads against the buffer
  A buffer line keeps its data until its write response, because its
  number is the write's AXI ID and cannot be reused before then. The
  credit is returned at the write response. A far-memory read whose
  newest buffer entry is a full line (dirty victim or clean data) is
  answered from the buffer. One whose newest entry is a bypass write
  waits for that write's response and then reads far memory, because a
  bypass write holds only the bytes of its masks.

Merging
  A read merges into the read miss of its line, fill or bypass, until
  that MSHR retires. Targets that merge after the data has arrived are
  answered from the fill data buffer at the install. A write never
  merges. It waits for the MSHR of its line to retire, and a read waits
  for a write miss of its line in the same way.

Write misses under fill
  The install of a write miss under fill sends a dirty notice, since the
  line becomes dirty there. Its B response follows the install's
  write-line command.

Clean requests
  The slice takes a clean request at once into a clean queue of its own,
  and the partition keeps no more clean requests outstanding to a slice
  than that queue holds (one in the model). A clean request that waited
  on the response link would hold up the fill data behind it. A clean
  request goes through the set-index match like any lookup, and it is
  answered with clean skip when the line is absent or clean.

Writeback block
  The block starts at the decision to clean or evict, not when the data
  begins to wait for a credit. The shortest ``clean_overtake`` needs only
  the DRAM-cache answer to the clean's read to be late.

Tag fetches
  A fetch caused by a fill install or a clean request is the set's one
  fetch like any other. A fill whose set has left the tag cache before
  its install fetches the set again. Entries are not pinned. The install
  of a fetched word does not wait in the set-index match, because the
  fills that wait for the word would then wait for each other.

Records and broadcasts
  The tag-fetch record and the writeback records are entries of the
  set-index match and take the allocation and retire broadcasts like
  MSHRs (``fetch_record_behind``). An allocation broadcast sets the
  lookup's bit for the new entry to the new compare result, which also
  clears a bit left over from the entry's previous use. If it only set
  bits, the retire broadcast alone would keep a lookup from merging into
  a reused entry (``retire_then_reallocate``).

Tag SRAM port
  A lookup is not issued in a cycle in which its bank is written, so
  that the write keeps the port. Forwarding from the two decisions ahead
  is then enough, and the third entry that the plan forwards never holds
  a newer word. The stall also limits lookups of one bank to one every
  two cycles while every hit writes its pLRU bits.
