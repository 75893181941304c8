Design review
=============

The plan was reviewed before any design work by reviewers who had no
part in it and were given only the requirements and the plan. They
worked concrete cases through it and reported only faults that they
could show with a failing case. A second review of the plan added two
cases in the slice and the writeback partition (S1 and S2). Each row
gives the case, its severity, the fix now in the specification, and the
test or run that covers it. Bench runs are named by their plusargs,
protocol models by their file in ``model/``. Rows R18 and R19 are
changes that placement of the top called for. Each was reviewed in the
same way, by a reviewer who had no part in it and was given the
requirements, the plan and the change, and the fix includes what that
review found. Rows C1 to C6 are faults that later runs found during
closure, each with the run that showed it. Rows F1 to F4 come from the
review of the changes that followed release 1.0 (failed fills, lost
sets, the use of every MSHR, per-line byte masks, re-sent far-memory
writes, the order of a cleaned region and the top's hit throughput),
made in the same way by a reviewer who had no part in them. Rows F5 to
F8 come from the same kind of review of the two later repairs: regions
that reach ``THRESHOLD`` while the partition cleans another, and the
port's limit on open reads with the R arbiters' preference for crowded
buffers. Rows F9 to F13 come from the same kind of review of the read
limit that moves with the waiting answers. Each was shown in the
simulator.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write hit to a clean line and a read hit to the same set one
       cycle later: the read's pLRU write restores the entry from before
       the dirty bit, and the line is later evicted as clean.
     - serious
     - Each lookup compares bank, row and way with the entries written
       by the three lookups ahead and uses the newest. Installs and
       victim write-backs take the same forwarding.
     - ``model/pipeline.m``; ``test=hazard`` (same-set write, read and
       install 0 to 3 cycles apart)
   * - R2
     - Reads A then B with one ID: A misses, B hits and returns first.
       Errors and configuration reads answered by the top overtook too.
     - serious
     - At most one read and one write outstanding for each ID and port,
       counting what the top answers itself.
     - ``test=order``; the scoreboard checks per-ID order in every run
   * - R3
     - Writes to clean lines waited for the dirty-region tracker, which
       halved write-hit throughput and could hang the slice.
     - serious
     - The tag entry's dirty bit is the only record of a dirty line. The
       tracker takes notices as hints, may drop them, and never holds up
       a write.
     - ``test=workload`` (write hits to clean lines, throughput figure);
       ``model/messages.m`` (deadlock)
   * - R4
     - After reset only the tag cache was cleared, so random DRAM-cache
       tags produced false hits and false dirty victims.
     - serious
     - Each slice sends an initialize-tags command after reset and
       raises ``init_done`` only after its answer and the tag SRAM clear.
     - ``test=reset`` (DRAM-cache models start from a random tag store)
   * - R5
     - The latency table left out the slice input register and so had
       no spare cycle.
     - minor
     - The table counts clock edges, and tags are compared on the raw
       word. All 8 edges are used, the last by the slice's DRAM-cache
       port register.
     - ``test=latency`` (asserts at most 8 cycles)
   * - R6
     - A slice hash of low address bits kept power-of-two strides on one
       slice.
     - minor
     - The slice is the XOR of all 21 bit pairs of the line address.
     - ``test=stride``
   * - R7
     - A reset in mid-traffic left external links holding transfers that
       the controller had forgotten.
     - serious
     - A reset of the controller is a reset of its whole clock domain,
       external models included.
     - ``test=reset`` (mid-traffic reset, access in the first cycle after)
   * - R8
     - An MSHR retires between a lookup's match and its decision and is
       reallocated, so the lookup merges into the wrong line.
     - serious
     - Allocation and retire are broadcast to the lookups in flight. A
       lookup whose matched MSHR retires replays at once.
     - ``model/pipeline.m``; ``test=hazard`` (retire at each cycle offset)
   * - R9
     - A registered ready still showed 1 in the first reset cycle.
     - minor
     - Every ready and valid output of a level is forced low by the
       level's ``rst_n`` pin.
     - ``test=reset`` (assertion on every port while ``rst_n`` is low)
   * - R10
     - Registering ``scan_en`` at a partition input put a scan flop on it.
     - minor
     - ``clk``, ``scan_en``, ``scan_in``, ``scan_out`` and ``node_id`` are
       exempt from the port register rule.
     - scan shift simulation through every chain (layout stage)
   * - R11
     - A port-1 write to the configuration window was treated as memory.
     - minor
     - Every port-1 access to the window gets SLVERR.
     - ``test=errors``
   * - R12
     - Partitions sized without macro halos came out at 71% and 69%.
     - serious
     - Partitions are sized as cell area over utilization plus macros
       with halos.
     - floorplan check of the starting utilization after synthesis
   * - R13
     - Line-wide request buses put about 2,510 wires across the north
       strip, which had about 1,640 tracks.
     - serious
     - The request crossbar is one beat wide (about 1,940 wires) and the
       strip about 80 um tall.
     - global route of the top, congestion at the strip cut
   * - R14
     - Far-memory outputs missed their budget over the run from the
       writeback partition to the east edge.
     - serious
     - A register stage with skid buffers in the top beside the pins.
     - placed timing of the top on the ``fm_`` ports
   * - R15
     - ID check, arbitration and crossbar fan-out in one top cycle came to
       about 1,065 ps.
     - serious
     - An order register after the hash and ID check, then arbitration
       and the crossbar register.
     - placed timing of the top; ``test=latency``
   * - R16
     - The MSHR match with its reduction came to 841 ps.
     - minor
     - Match bits are registered and reduced in the next cycle.
     - placed timing of the slice at the final ``MSHR_ENTRIES`` and at 56
   * - R17
     - A mirrored slice could not keep both its M3 and M5 pins on the
       top's tracks.
     - minor
     - North and south slice pins are on M5 only, and an MY slice is
       placed with its right edge at 24 nm modulo 48 nm.
     - floorplan check of pin tracks; router DRC at the top
   * - R18
     - The top's ``rst_n`` pin forced its valid and ready outputs low
       within the cycle. Under the 292 ps budget of ``rst_n`` that path
       kept 224 ps for about 600 um to the DRAM-cache outputs and 56 ps
       to the far-memory outputs, and the top missed setup by 422.7 ps.
       In review, AXI4 lets a link partner hold ready high during reset,
       so the first cycle of a reset can still complete a beat.
     - serious
     - Each top output is forced low by the reset register of the logic
       behind it: the upstream outputs from cycle 2, the far-memory
       outputs from cycle 2 by a reset register beside that stage, and
       the DRAM-cache outputs from cycle 3 by the slices. The link
       partners must hold their own valid and ready low from cycle 1,
       and a beat that still completes in cycle 1 is lost at both ends.
     - ``test=reset`` (each group low from its cycle, no handshake
       while ``rst_n`` is low); placed timing of the top
   * - R19
     - The top's global route counted 2,959 nets across the middle of the
       80 um north strip, against about 1,940 planned, and overflowed by
       245,517 tracks over 17% of the die. In review, keeping only 2 um
       above the 108 um of tracks left nothing for the top's cells and
       the access to the slice pins.
     - serious
     - The strip is sized by the plan's rule from the measured cut, with
       its allowance for cells and pin access: 120 um, and the die
       570.1 x 390.0 um (1.46:1).
     - global route of the top, count at the strip's cut
       (``runs/top_routing.rst``)
   * - S1
     - Two requests to different lines of one DRAM-cache set both miss
       the tag cache and fetch its tag word. The second fetch, read
       before the first request set a dirty bit, installs the set again
       without it, and the write is lost.
     - serious
     - Each tag fetch is recorded where the set-index match sees it, so
       later lookups of the set wait until the entry is installed.
     - ``model/pipeline.m``; ``test=hazard`` (two tag fetches of one set)
   * - S2
     - A cleaned line waits in the slice for a credit while a miss in its
       set drops it as clean. A later read of the line misses, and far
       memory returns old data.
     - serious
     - The set stays blocked in the set-index match from the decision to
       clean or evict the line until its transfer on the writeback link.
     - ``model/messages.m``; ``test=hazard`` (clean with credits
       exhausted, then a miss in the set and a read of the line)
   * - C1
     - The port budgets rested on the first floorplan. In flat timing of
       the routed levels the slices' scan outputs kept 14 ps while the
       slice alone met them with 124 ps, and the writeback links kept
       124 to 376 ps that neither level could use.
     - moderate
     - One rebudget from the measured shares: each partition keeps half
       of the flat slack of each port group at its worst placement.
     - ``make rebudget`` and ``make flat-timing``
       (``runs/rebudget.rst``)
   * - C2
     - A configuration packet offered to a partition in the first cycle
       after its ``rst_n`` rises is lost, since the ring logic leaves
       reset one cycle after the pin.
     - minor
     - None in the RTL: the top's ports stay closed until every
       ``init_done`` is high, so the top never sends one then. The
       interface specification states it (Configuration ring).
     - writeback partition's bench, ``test=reset`` (the one packet it
       allows to be lost)
   * - C3
     - The order of configuration accesses was not stated, and a read
       waiting in the top behind another read can be overtaken by a
       later write to the same register.
     - minor
     - The interface specification states the ring master's order by
       arrival, a write first on a tie, and the overtaking.
     - ``test=ring_order`` in the bench of every level
   * - C4
     - The router's repair at high effort rebuilt a cone of the slice
       from a nearby net and fed ``wb_req_q[34]`` from
       ``wb_req_q[279]``; the routed netlist differed from synthesis at
       ``wb_req_mask[22]``.
     - serious
     - The partitions' repairs keep the netlist's logic. The top, which
       needs the rebuilt cones, is proved equal to the RTL in CI and at
       sign-off like every level.
     - sign-off ``equiv`` and ``make equiv`` (``runs/signoff_levels.rst``)
   * - C5
     - The hold repair padded 36,954 of the design's 95,460 shift links,
       about a tenth of its cells, because placement's chains ran across
       clock leaves and the top repaired hold to 25 ps.
     - moderate
     - The chains are stitched again by clock leaf after the tree, and
       the top repairs hold to 15 ps like the partitions.
     - ``make check-targets`` (note ``scan``), ``make scan``
       (``runs/scan_order.rst``)
   * - C6
     - On the top's denser M8 and M9 grid, one ``BUFx2`` of the
       scan-enable tree drove 13 ``SE`` pins and a 173 um branch at
       392 ps against the 320 ps slew limit. The router's repair never
       saw it, because both modes hold ``scan_en`` constant and its
       timing carries no slew on a constant net.
     - moderate
     - The repair on extracted wires judges the slew and load limits a
       second time with ``scan_en`` free and repairs what is over.
     - sign-off ``electrical`` at the top
       (``runs/signoff_release.rst``)
   * - F1
     - Port 0 streams read hits with 64 IDs, and a configuration read,
       an error answer or a hit of a slice with no other traffic follows
       on port 0: the R arbiter served first every buffer whose slice
       waited for room, some slice always did, and the answer left only
       when the stream stopped (no beat in 6,000 cycles).
     - serious
     - A source that has lost three choices joins the favoured set, so
       a ready answer is chosen within seven choices.
     - ``+test=latency,read_hit_tree,write_hit_tree,answer_starve``
   * - F2
     - Every MSHR holds a fill, a miss with a dirty victim needs two
       entries, and a steady stream of misses with clean victims takes
       each entry as it frees: the dirty-victim miss can wait for as
       long as the stream lasts. The release had the same pattern with
       three entries against two.
     - serious
     - None yet: the wait ends when the stream of misses ends. Listed
       as open in the README.
     - by reasoning; no run
   * - F3
     - A read merges into a pending miss of line X after a double error
       marked X's set lost, and is answered OKAY from far memory's line.
     - minor
     - The data is current, so the specification states that a read
       merged into a miss allocated before the error is answered from
       that miss.
     - interface specification, Tag errors
   * - F4
     - A clean request for a dirty line meets a full DRAM-cache command
       queue and is answered with a clean skip, which the specification
       allowed only for a missing credit or MSHR.
     - minor
     - The specification names the full command queue as a reason for
       a clean skip.
     - interface specification, Writeback links
   * - F5
     - The cleaner is busy and region A reaches ``THRESHOLD`` in
       combining entry 3, then region B in entry 0. When the cleaner is
       free, entry 0 issues first and B is cleaned before A. With a new
       region reaching ``THRESHOLD`` in entry 0 during every clean, A
       waited for 41 later regions.
     - moderate
     - None in the RTL: the wait ends when such traffic ends, and no
       deadlock follows. The specification states that the order among
       waiting regions is free. Listed as open in the README.
     - a directed case on the tracker alone in the simulator; no bench
       run
   * - F6
     - A dirty victim of line 0 of a region finds the cleaner busy and
       waits. Line 0 is written again and its notice marks it. When the
       cleaner is free the victim takes line 0 out of the mask, and the
       newer mark is lost.
     - minor
     - None: the mask is a hint that may lose a notice (Region
       cleaning). As after any dropped notice, the line stays dirty in
       the DRAM cache until a later write marks it again or it leaves
       as a dirty victim. Listed as open in the README.
     - a directed case on the tracker alone in the simulator
   * - F7
     - The port's limit on open reads was stated as at most 16 while an
       answer is ready. Both order registers can pass a read in one
       cycle, the decision is a cycle old, and a buffer that is being
       read counts as holding no answer, so the count reached 17 to 23
       with an answer ready.
     - minor
     - The specification states the rule as built. No structure is
       sized by the count.
     - interface specification, Ordering; ``test=read_hits_random``
   * - F8
     - The verification plan still gave the answer_starve figures of the
       RTL before the limit (29, 13 and 33 cycles against 26, 16 and 34).
     - minor
     - The plan gives both.
     - ``+test=latency,read_hit_tree,write_hit_tree,answer_starve``
   * - F9
     - The limit counted B answers as waiting answers, so a port whose B
       channel was held stopped raising its limit, and a hit behind 30
       misses completed only when ``bready`` rose, 3,557 cycles later.
       With ``bready`` high one cycle in four beside a write stream, port
       0 read 103 lines per 1000 cycles.
     - serious
     - Only read answers in buffers whose head is not a write answer are
       counted (commit 6d1a4d9). The hit completes after 37 cycles, and
       the port reads 393 lines.
     - a directed case with ``bready`` held low; interface specification,
       Ordering
   * - F10
     - With 40 misses a port the limit needed about 39 steps of 25
       cycles, more than the warm-up, and read hits gave 963.
     - serious
     - The limit steps once in 9 cycles while no read answer waits
       (commit 6d1a4d9). 40 misses a port give 1000 on two patterns.
     - ``read_hits_misses`` with 40 misses a port
   * - F11
     - With no read open, the lowered limit was 0 less one and wrapped to
       511, which left the port without a limit until the next step.
     - minor
     - The lowered limit is floored at 16 before the subtraction (commit
       6d1a4d9).
     - a directed case with 12 B answers held and no read open
   * - F12
     - A burst of 48 hits sent behind 16 waiting misses completed within
       232 cycles, against 125 with the fixed limit, because the limit
       rises step by step instead of being lifted.
     - minor
     - 179 cycles after the faster step of F10. Listed as open in the
       README.
     - a directed case on port 0
   * - F13
     - The specification, the plan, the README and a comment still gave
       the fixed limit of 16, the buffers of 5 beats and a hold of 17
       cycles.
     - minor
     - All rewritten for the rule as built.
     - interface specification, Ordering; plan; README
