Scan
====

Every flip-flop of the design is an ``SDFH`` scan flop, stitched into
chains by placement and again by clock leaf once the clock tree is
built, as the Floorplan document describes in its Scan section. ``SDFH`` has only ``QN``, so every flop inverts and a chain of
odd length returns its input inverted. No inverter was found on any
chain, so a chain's inversion is the parity of its length. Each chain has
its own pair of top ports, and each partition has a local pair per chain
that the top connects through buffers alone.

================ ====== ========================= ========== ================
Level            Chains Top ports                 Scan flops Flops a chain
================ ====== ========================= ========== ================
dcc_slice N      16     ``[16N+15:16N]``          16,174     1,010 or 1,011
dcc_writeback    12     ``[75:64]``               16,766     1,397 or 1,398
kelson_dcc       8      ``[83:76]``               15,053     1,881 or 1,882
whole design     84     ``[83:0]``                96,515     1,010 to 1,882
================ ====== ========================= ========== ================

The figures are those of the chain table that the shift test wrote from
the final netlists of the layouts of commit d99defe (partitions) and of
the top built after it. Every scan flop's ``SE`` and every clock gate's
test enable come from the ``scan_en`` port through buffers alone, and no
chain ends on a flop of the reset pipeline.

The lengths are balanced to one flop within each level but not across
levels, because the number of chains is fixed for each level. The top's
own chains are the longest, so a scan load takes 1,882 shift cycles
(9.4 us at the 200 MHz shift clock), where 84 equal chains would take
1,137.


Shift test
----------

The shift test runs each level's placed netlist in the simulator with
the PDK's cell models and no timing. The top runs with the netlists of
its partitions in place of their abstracts, so its 84 chains are tested
from the top ports through the partitions.

The netlist is written by the router from the level's database. The
script ``scripts/scan_chains.py`` follows each chain from its
``scan_in`` bit through buffers, inverters, partition pins and the
``SI`` pins of the scan flops to a ``scan_out`` bit. It writes the length
and inversion of every chain to a table, lists every chain in shift
order (flops behind a clock gate are marked), and fails when any of the
following holds:

* a ``scan_in`` bit reaches no ``scan_out`` bit, or another chain's one
* a chain forks or loops
* a scan flop is on no chain
* a scan flop's ``SE`` or a clock gate's test enable does not come from
  ``scan_en``

The testbench (``tests/cases/scan_shift_tb.sv``) reads that table. It
holds ``scan_en`` at 1 from time zero and runs the 5 ns shift clock.
Every other input is left open, so it is X, and a chain that depends on
functional state fails. Each chain gets its own pseudo-random sequence
(xorshift, seeded from the chain's number and ``+seed``). At each falling
edge every ``scan_out`` bit is sampled and the next bit is driven on
``scan_in``. From cycle L on, where L is the chain's length, each sample
must equal the bit driven L cycles before, inverted when the table says
so. The run lasts the longest chain plus ``+window`` cycles (512), so
every chain is checked over at least 512 bits after it has been flushed.

A chain that fails is named with its failure: unknown output, output
stuck at one value, the length and inversion it actually has, or the
pattern of another chain's ``scan_in``. The run then ends with a
non-zero exit. A passing run ends with ``SCAN PASS``.

==================================== ===================================================
Target                               Runs
==================================== ===================================================
``make scan-dcc_slice``              the slice's netlist
``make scan-dcc_writeback``          the writeback partition's netlist
``make scan``                        the top with both partitions' netlists
``make scan-fault-LEVEL``            the failing demonstration below
==================================== ===================================================

``SCAN_STAGE`` picks the database (``3_place`` by default, ``5_2_route``
for the routed design), and ``SCAN_DB_LEVEL`` names one directly. The
files go to ``$(BUILD)/scan/``: ``LEVEL.v``, ``LEVEL.chains`` (the
table), ``LEVEL.order`` (the chains in order), ``LEVEL.trace`` (the
script's summary) and ``LEVEL.log`` (the simulation).


Results
-------

All three levels pass on their placed databases, and on the latest later
stage that existed when the test was run. The slice's routed database
was from an earlier placement with the same settings and the same chain
lengths. Run times are those of the simulation on three threads. The
whole target, with the netlist and the trace, took 2.8 s for the slice,
3.0 s for the writeback partition and 13 s for the top.

================ ============== ============ =========== ==========
Level            Database       Shift cycles Run time    Memory
================ ============== ============ =========== ==========
dcc_slice        placed         1,511        1.1 s       0.29 GB
dcc_writeback    placed         1,888        1.1 s       0.27 GB
kelson_dcc       placed         2,393        6.4 s       0.96 GB
dcc_slice        routed         1,511        1.6 s       0.29 GB
dcc_writeback    global route   1,888        1.3 s       0.28 GB
kelson_dcc       clock tree     2,393        5.0 s       1.0 GB
kelson_dcc       final          2,393        5.7 s       1.2 GB
================ ============== ============ =========== ==========

The test now reads each level's final database by default
(``SCAN_STAGE`` is ``6_final``). The last row is the whole design on
the final databases of the main build of commit ``718bf07``: the top and
both partitions after fill, with all 84 chains. ``make
scan-fault-kelson_dcc`` on the same netlists found its swapped chains
(``SCAN FAIL kelson_dcc 2 of 84 chains``).

The hold repair puts a buffer or an inverter pair before an ``SI`` pin
whose link misses the hold margin. With the chains stitched by clock
leaf at every level and a hold margin of 15 ps at every level, the
count is:

================ ============== ============== ======================
Level            Clock tree     Final          Before
================ ============== ============== ======================
dcc_slice        1,085          1,687          5,736 and 8,158
dcc_writeback    684            1,121
kelson_dcc       710            1,430          11,754 (final)
================ ============== ============== ======================

The counts are of ``SI`` pins out of the level's own scan flops
(``make check-targets``, note ``scan``). Before, the slice's chains
came from placement alone, with the same netlist
(``runs/scan_order.rst``), and the top's were stitched by leaf with a
hold margin of 25 ps, which padded nearly every link. In the whole
design, before either change, 36,954 of 95,460 ``SI`` pins were driven
through a buffer at the clock tree stage. The chains keep their lengths
and pass.

The test proves that every chain shifts end to end with the length and
inversion that the netlist gives it, that each ``scan_in`` reaches its
own ``scan_out``, that every scan flop and every clock gate is in shift
mode while ``scan_en`` is 1, and that the clock reaches every flop
through the clock gates. It does not check the following:

* Timing. The simulation has no delays, and the simulator settles the
  clock tree before any flop samples, so hold on the scan path is left
  to static timing in the shift mode.
* Capture. ``scan_en`` is never 0, and the ``D`` path of the scan flops
  is covered by the functional testbench on the netlists.
* The order of the flops within a chain, which the shift does not see.
  ``LEVEL.order`` gives it.
* Reset, the SRAMs (which are on no chain), and test coverage.


Failing demonstration
---------------------

``make scan-fault-LEVEL`` writes a copy of the level's netlist in which
the middle flops of two chains exchange their ``SI`` nets (chains 3 and 9
of the slice, 2 and 7 of the writeback partition, 77 and 81 of the top),
and runs it against the original's table. The target passes only if both
the trace and the simulation fail. For the slice:

.. code-block:: text

   swapped SI of u_dc_request.out_data[162]$_DFFE_PP_ (chain 3) and u_dc_response.skid_data[160]$_DFFE_PP_ (chain 9)
   FAIL chain 9: reaches scan_out[3] after 999 flops
   FAIL chain 3: reaches scan_out[9] after 999 flops
   SCAN FAIL dcc_slice chain 3: scan_out[3] returns the pattern of scan_in[9]
   SCAN FAIL dcc_slice chain 9: scan_out[9] returns the pattern of scan_in[3]
   FATAL: tests/cases/scan_shift_tb.sv:139: SCAN FAIL dcc_slice 2 of 16 chains
   scan fault found in dcc_slice

The writeback partition and the top failed the same way on their own
pairs. Three further faults were run by hand on the slice:

================================================ ====================================================
Fault                                            Report
================================================ ====================================================
table gives chain 5 one flop more                ``chain 5: 998 flops with inversion 0, expected 999
                                                 with inversion 0``
table gives chain 6 the wrong inversion          ``chain 6: 999 flops with inversion 1, expected 999
                                                 with inversion 0``
``SI`` of the 601st flop of chain 12 tied low,   chain 12 stuck at 1, and 11 other chains unknown in
and the test enable of ``u_fill.u_head_gate``    every checked cycle, because the flops behind the
tied low                                         gate are spread over them
================================================ ====================================================

In the last copy the trace also reported the cut chain, the 399 flops
left on no chain, and the clock gate's test enable.
