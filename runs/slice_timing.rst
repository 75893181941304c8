Slice setup paths
=================

At 833 ps the routed slice had a worst setup slack of -32.9 ps. Three
kinds of endpoint failed: the writeback and crossbar ports, the 351-bit
writeback request register, whose load enable came from the
``wb_req_ready`` pin, and the DRAM-cache request register behind the
link's command queue::

    wb_rsp_ready (output)                     566.39  599.25  -32.86 (VIOLATED)
    wb_req_data[152] (output)                 510.98  539.82  -28.84 (VIOLATED)
    u_wb_request.out_data[225]$_DFFE_PP_/D   1030.54 1056.76  -26.22 (VIOLATED)
    u_dc_request.out_data[148]$_DFFE_PP_/D   1055.98 1076.70  -20.72 (VIOLATED)

The ready pin reached the request register through the reset gate and
the skid buffer's free term and then a buffer tree over every data bit.
In the link, the command queue's read mux, the tag word encoder and the
whole push priority lay in front of the 256-bit data select and the
write data buffer's read mux. The encoder derives check[7] from the
other check bits, and synthesis built this as a chain of ten XOR cells.

Changes
-------

The command queue keeps its head in a register of its own. The register
is loaded with the entry that will be at the head in the next cycle,
including an entry written in the same cycle, so the head data and its
timing are as before and the read mux is off the link's paths.

The link chooses the request data, the mask and the write data buffer's
read address from registers alone (the queue head, the fill buffer head,
the beat and the preference state), apart from the push priority. They
can differ from the old choice only in cycles without a push, so
``dc_req_data`` can differ while ``dc_req_valid`` is low.

The tag word check bits are computed before the queue, from the
command's tag, and stored with the command. Every check bit, check[7]
included, has an XOR tree of its own. The trees were compared with the
shared encoder on random words and on every single-bit word, and no
difference was found.

The three port registers toward the DRAM-cache link, the partition and
the crossbar are written out in the slice, with the ready pin as the
last select after the hold and reset terms. Synthesis folds this back
into a load enable, so the netlist is close to the shared skid buffer's.

Two structures that keep the ready pin off the data bits were tried and
lost more. A two-entry buffer whose entries load whenever they are
empty, read through a registered pointer, puts a mux and the pointer's
fanout in front of the output ports, which have 240 ps. A clock gate on
the port register gets its clock at 126 ps, against 316 to 339 ps at
the registers it drives, and needs 68 ps of setup::

    u_wb_port_gate.u_icg/ENA                           -96.6 (VIOLATED)
      934.3 ^ u_wb_port_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
      -68.5  865.8   library setup time

The port register must show the next entry in the cycle after a
transfer, so the ready pin fans out to every data bit whichever way the
register is built.

Results
-------

========================================================= ========= ========== ========== ========== ========== ==========
RTL                                                       WNS (ps)  TNS (ps)   Reg to reg In to reg  Reg to out In to out
========================================================= ========= ========== ========== ========== ========== ==========
before                                                    -32.9     -11,130    -20.7      -26.2      -28.8      -32.9
two-entry buffers behind a pointer, queue head register   -140.4    -123,299   -107.1     -26.6      -140.4     -85.3
port registers behind a clock gate                        -96.6     -6,783     -40.2      -22.8      -31.7      -46.8
final: ready pin last, data select, check trees           -37.2     -10,822    -19.5      -37.2      -4.6       -16.5
final with SEC-DED trees in the lookup                    -50.7     -16,283    -42.4      -48.5      -29.1      -50.7
the same with the port registers in the shared buffer     -64.3     -33,320    -56.8      -64.3      -58.5      -50.2
the same with the check trees on the queue head           -81.3     -37,454    -52.2      -35.9      -81.3      -50.7
========================================================= ========= ========== ========== ========== ========== ==========

Every run is the flow to detailed routing, with slack at the slow
corner from parasitics estimated on the global route. In the final run
the worst path is the ready pin into the writeback request register,
and the DRAM-cache request register is at -19.5 ps behind the write
data buffer's read mux. The output ports gained 24 ps and the reset
feedthrough 16 ps, mostly from placement. A second run of the flow from
the same netlist gave the same figures.

The last three rows were also tried and not kept. They gave the lookup's
SEC-DED decoders separate trees for the syndrome and the word parity,
and took the check bits from the registered queue head, which shortens
their logic. Their worst slack is 13 to 44 ps below the final run's, at
port paths whose logic did not change: the reset feedthrough to
``wb_rsp_ready`` and ``rsp_valid`` and the register-to-pin paths of
``rsp_data``. In the last run the register behind ``rsp_data[217]``
gets its clock at 329.7 ps against 259.5 ps at the reference register,
and six repeaters carry it to the north edge::

    329.7 ^ rsp_q[217]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    428.0 v rsp_q[217]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    594.2 ^ rsp_data[217] (out)
    512.9   data required time

The port paths are therefore set by where placement puts the port
registers and by the clock tree's skew, and they move by some 40 ps
when a small part of the logic changes. One run per change does not rank RTL
changes of this size, and the final figure can move by as much when
other RTL of the slice changes.

Open
----

The worst slack is 4.3 ps below the figure before these changes, and
the total is 3% better. The lookup's SEC-DED decode still derives the
parity through the shared encoder's check[7]. Giving check[7] its own
tree in the shared encoder would shorten it, and the check bits of the
lookup's tag writes with it. The write data buffer's
16-way read mux behind the read address select is the longest internal
path left, and registering the read address a cycle ahead should take
it off. The port registers' placement and clock arrival were not
constrained. Only the slow corner was read, hold was not checked, the
detailed route's parasitics were not extracted, and the testbench ran
in Verilator only. The shared skid buffer is unchanged, so the
writeback partition and the top keep their netlists.


Port drive, scan flop sizes and tree skew
-----------------------------------------

The writeback link's outputs of ``u_slice0`` and ``u_slice3`` cross a
whole slice at the top, so the slice's constraints give every ``wb_``
output a 25 fF load (124 um of M6 at 0.176 fF/um and the writeback
partition's pin). With that load the slice fell from -31.1 to -74.3 ps:
the output registers, all SDFHx1, drove their port buffers with slews
of up to 171 ps, and the tree clocked them 44 to 56 ps after the
register that the port budgets count from::

    314.4 ^ rsp_q[248]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    482.7 ^ rsp_q[248]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   slew 171.2
    599.8 v rsp_data[248] (out)
    525.5   data required time                             -74.3

The list of cells that the flow must not use held every scan flop, so
the repair could never size one up. Only the SDFL flops stay on it now.
The port buffers of outputs that cross a slice start as BUFx12f
(``STRONG_OUTPUTS``), and the trees are built with a 30 ps skew bound.

======================================== ========= ========== =========
Run (main build, same RTL)               WNS (ps)  TNS (ps)   Hold (ps)
======================================== ========= ========== =========
before the 25 fF load                    -31.1     -7,915     +5.5
25 fF load on the ``wb_`` outputs        -60.2     -36,455    +3.7
and BUFx12f port buffers                 -74.3     -37,747    +2.2
and skew bound 30 ps                     -69.7     -32,325    +5.4
and scan flops sized by the repair       -17.0     -3,026     +14.6
======================================== ========= ========== =========

The worst path is again the writeback link's ready pin into the enables
of the 351-bit request register, which the tree now clocks 49 ps before
the reference register (322 endpoints fail, all by less than 17.0 ps).
Slack is from the global route's parasitics after detailed routing;
nothing was extracted.
