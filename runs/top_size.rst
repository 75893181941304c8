Size of the top after the repairs
=================================

The size check of the sign-off run on the clean build of commit 4b3e218
failed at the top::

  FAIL  size         1 of 2 items passed, 63 s
        fail cells: 66154 cells (at most 60000), buffers and ties aside; 60000 planned

The top's own netlist held 42,932 cells at release 1.0. Its 23,389
flops now include 10,896 in the eight response buffers (five entries of
268 bits for each slice and port) and 9,461 in the two ports (order
registers, input and output registers, ID tables). The rest of the
growth is the logic around them: each slice's crossbar chooses among two
read and four write order registers of each port, and each write
register offers one of its two beat registers.

To see where the area lies, the top alone was synthesized with the
project's synthesis script (``tools/synth.tcl``) on copies of the RTL
with other values of ``RESPONSE_DEPTH`` (``rtl/kelson_dcc.sv``) and
``WRITE_SLOTS`` (``rtl/dcc_pkg.sv``). No bench or layout was run on
these copies. The cells are the script's count, which includes buffers
and ties (333 more than the sign-off's count on the shipped RTL).

================ ============= ======== ========
Response entries Write         Cells    Flops
                 registers
================ ============= ======== ========
5                4 (shipped)   66,487   23,389
4                4             64,202   21,229
5                3             59,619   22,045
4                3             56,625   19,885
3                4             59,741   19,069
3                3             53,036   17,725
================ ============= ======== ========

A fourth write register a port costs about 6,900 cells, most of them
logic, and an entry of every response buffer about 2,300. The repairs'
own runs set the floor on both: with four-entry buffers read hits gave
998 lines per 1000 cycles (commit aa9c4da), and with three write
registers write hits gave 994 to 997 (commit 4d3daa1), against the 1000
that the bench requires. The size stays listed in ``signoff/pending``
until the order registers and buffers are built with less logic for the
same throughput.

Registers behind clock gates
----------------------------

A count of the synthesized netlist of commit 4b3e218 showed where the
logic lay. Of its 43,098 cells that were not flops, 11,565 were
``INVx1``, nearly all behind a flop, and the largest group of the rest
fed the four crossbar data registers (15,914 cells in their input
cones). Every register that loaded through an enable had a hold
multiplexer whose feedback needed the true output, and the kit's flops
have only an inverted one, so such a register cost a flop, an inverter
and a multiplexer a bit. The write order registers and the crossbar
data registers (about 5,000 flops) were built that way.

Commit 568aaa7 builds them behind clock gates, with enables that come
from registers alone. An empty write order register takes the header
and the waiting W beat in every cycle, so the cycle in which the AW
decision makes it valid is one of them. A crossbar data register loads
in every cycle that its crossbar register is free. Both hold the beat
inverted, so that the W input register's inverted output feeds the
order registers directly and the crossbar multiplexer ends in an
inverting gate. The behaviour at every port is unchanged: the data only
differs while no write holds the register.

==================================== ============ ============
Top, synthesized                     4b3e218      568aaa7
==================================== ============ ============
Cells (synthesis script's count)     66,487       56,843
Flops                                23,389       23,389
Clock gates                          392          572
Inverters driven by a flop            10,985       5,395
==================================== ============ ============

The first layout of this change put each register's 288 data and 32
strobe bits behind one clock gate. The gated trees came out four levels
deep across the strip, the mean clock arrival of the registers rose by
about 170 ps, and the port budgets, which count from that mean, left
the path from ``scan_in[19]`` to ``u_slice1`` 32.6 ps short (total
-16.7 ns). With one gate for each group of 32 bits, as in the response
buffers, the routed top meets setup by 10.7 ps and hold by 8.9 ps in
the router's report, with no routing violation.

The sign-off's size check on that netlist::

  figures: synth_cells=56843

so the top is within the specification's 60,000 cells, and the row
``kelson_dcc:size:cells`` has left ``signoff/pending``.
