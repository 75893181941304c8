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
