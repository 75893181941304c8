Writeback partition timing
==========================

The writeback partition routed with a worst setup slack of -136.4 ps and
a global route overflow of 1,993 tracks. Its worst paths ran from the two
buffer SRAMs on the east edge into the two queues that take their read
data, the fill copy queue of the buffer and the write data queue of the
write engine. Each queue was fed by a push multiplexer whose select was a
single register (``copy_valid`` for 265 bits, ``read_beat`` for 289
bits). The multiplexers were placed at the SRAMs' pin edge, and one
AO32x1 gate a bit drove the wire to the queue, about 90 um long for the
write data::

    u_buffer.u_hit_queue.g_entry[0].stored[148]$_DFF_P_/D   1079.47 1215.85 -136.37 (VIOLATED)
    u_engine.u_data_queue.g_entry[0].stored[185]$_DFF_P_/D  1085.47 1200.75 -115.29 (VIOLATED)
    g_link_in[2].u_skid.out_data[212]$_DFFE_PP_/D           1105.36 1212.04 -106.68 (VIOLATED)

The queue's shift multiplexer also took its select from ``out_ready``, so
``fm_wready`` reached 289 data selects. Behind these came the SRAM write
data, where one 256-bit register fed both SRAMs (-45 ps), and the
cleaner's region compare on ``head_line`` (-26 ps), whose bits also fan
out to the 64-entry line lookup. Once the SRAM paths were fixed, the
tracker's combining-entry clock gates (-48 ps) and the cleaner's line
count (-47 ps) came next.


Changes
-------

The partition's ports and their cycle timing are unchanged.

=================== ==================================================================
Module              Change
=================== ==================================================================
dcc_wb_buffer       A fill copy starts only after both beats of the last one have
                    left, so the two-entry copy queue is replaced by one register
                    for each beat, loaded straight from its SRAM. The beat is
                    picked after the registers, on a registered select. The copy's
                    link and MSHR are held once.
dcc_wb_buffer       The decision stage has one data register for each beat, and
                    each feeds only its own SRAM (256 flops more).
dcc_wb_queue        The data select of an entry follows ``count`` alone, so
                    ``out_ready`` reaches only the entries' clock gates.
dcc_wb_link_arbiter A copy of the head's region (``head_region``), loaded on first
                    transfers, feeds the cleaner's four region compares.
dcc_wb_cleaner      The lines of a waiting region are counted by their index pairs
                    and the hash only permutes the four counts. The hash is taken
                    from ``wait_region`` and no longer from the tracker's
                    ``start_region``.
dcc_wb_tracker      A free combining entry loads every event's region, so the
                    region gate's enable is ``~combine_valid``.
=================== ==================================================================

The region copy is loaded only on first transfers because only their
lookup is used, both for the clean answer and for the owner of an
allocated line. A clean skip is a single transfer.

The testbench passes all eleven runs in Verilator, and its figures are
unchanged (1,358 hit lines per 1000 cycles, a hit latency of 8 cycles).


Results
-------

Every run used the committed skid buffer and the flow to detailed
routing, and the route has no DRC errors. Slack is at the slow corner
from the parasitics estimated on the global route, the same way for
every row. Hold slack stays positive (+8.5 ps, from +13.2 ps).

=========================================== ======== ========= ============== ======= ======
Netlist                                     WNS (ps) TNS (ps)  Overflow       Cells   Flops
=========================================== ======== ========= ============== ======= ======
before                                      -136.4   -4,536    1,993 (11.4%)  55,605  16,502
copy registers, SRAM data, queue select     -78.2    -7,238    640 (6.1%)     55,511  16,731
the same with cleaner and tracker, old      -88.3    -10,236   547 (7.5%)     55,344  16,731
queue select
all changes                                 -72.9    -2,534    1,204 (8.3%)   54,978  16,766
=========================================== ======== ========= ============== ======= ======

With all changes every path between registers meets the clock. Each
remaining violation starts or ends at a port::

    fm_wdata[147] (output)                                  568.82  641.73  -72.91 (VIOLATED)
    slice3_rsp_valid (output)                               595.18  661.03  -65.86 (VIOLATED)
    init_done (output)                                      542.28  601.87  -59.59 (VIOLATED)
    u_engine.u_data_queue.g_entry[0].u_gate.u_icg/ENA       905.85  956.98  -51.13 (VIOLATED)
    slice0_rsp_data[140] (output)                           542.28  592.37  -50.09 (VIOLATED)

The write data queue drives ``fm_wdata`` from its first entry, which has
to stand at the north edge to meet the port budget. Before the changes
that entry stood at 253 um on average. In the runs after them the placer
moved it toward the SRAMs, to between 207 and 241 um, and 28 to 142
``fm_wdata`` bits failed (-4,241 ps and -5,818 ps of the TNS of the middle
two rows). A placement region for the queue in the north band would hold
it there. The rest fail on the port budgets: ``rst_n`` to the handshake
outputs, the response skid registers to ``rsp_data``, the tracker's
``init_done`` register, and ``fm_wready`` and ``fm_rdata`` into the write
data queue and the R skid buffer. The first two failed before the
changes too.

The overflow swung between 547 and 1,204 tracks over RTL changes that
barely moved the cell count, so the partition is still close to its
routing limit.



Port registers
--------------

The netlist with all changes above, rerun at 5c10f42, routed at -104.8 ps
with the same paths. Of its 453 failing endpoints 106 are ``fm_wdata``
bits. The head of the write data queue was spread from y = 136 to 260 um
under pins at the top of the partition, and its 289 flops sit behind one
clock gate whose branch arrived 96 ps after the register that the port
budgets are measured from::

    376.3  u_engine.u_data_queue.g_entry[0].stored[180]$_DFF_P_/CLK
    279.8  u_arbiter.head_data[144]$_DFF_P_/CLK (reference)
    fm_wdata[147] (output)                536.9  641.7 -104.8 (VIOLATED)

The other port failures had causes of their own. The ``init_done``
register stood in the tracker, 80 um below its pin (-64.9 ps). The
far-memory valid and ready outputs stood up to 69 um from ``rst_n``,
which gates them, although the budgets assume them beside it (-24.8 ps
from ``rst_n`` to ``fm_bready``). The read skid buffer stood about
155 um below its ``fm_rdata`` pins (-29.5 ps), and ``fm_wready`` reached
the queue's clock gates at -42.6 ps.

Three changes went into the floorplan script of the partition:

- A placement region for the head entry of the write data queue, its
  three clock gates and its count, 12 um deep under the ``fm_wdata``,
  ``fm_wstrb`` and ``fm_wready`` pins. The entries behind the head stay
  free, since they only take data from the SRAMs.
- A region of 8 x 6 um for the ``init_done`` register under its pin.
- The five far-memory valid and ready outputs moved next to ``rst_n``.

The constraints also load the outputs toward ``u_slice0`` and
``u_slice3`` with 25 fF in place of 10 fF. Each of these nets runs
unrepeated from the partition's pin over the neighbouring slice to the
far slice: 10.8 + 102.0 + 10.8 = 123.6 um of M6 at 0.176 fF/um is
21.8 fF, and the slice's view gives its ``wb_rsp_*`` inputs 3.4 fF on
average. Synthesis reads the same constraints, and the netlist came out
at 55,365 cells in place of 54,978.

A first try also put the whole write data queue (873 cells) and the
read skid buffer (537 cells) into regions 20 and 16 um deep. The north
band then held the port buffers of 800 pins and both structures, and
the global route overflowed 5,717 times, with the tightest place at the
lower edge of the skid buffer's region. Clock and data wires were
detoured, and all port groups but ``fm_wdata`` and ``init_done`` lost
slack, so only the queue head kept its region.

=================================== ========= ========= ========= ================ =========
Run                                 WNS (ps)  TNS (ps)  Hold (ps) Overflow         Stage
=================================== ========= ========= ========= ================ =========
before                              -104.8    -4,155    +7.4      1,204 (8.3%)     detailed
                                                                                   route
whole queue and skid buffer fenced  -74.4     -17,150   +1.0      5,717 (17.3%)    global
                                                                                   route
queue head fenced, final            -49.3     -3,977    +11.1     1,386 (7.3%)     detailed
                                                                                   route
=================================== ========= ========= ========= ================ =========

============================================= ======== ======== ========
Worst slack by port group (ps)                before   fenced   final
                                                       whole
============================================= ======== ======== ========
``fm_wdata``                                  -104.8   -74.4    -19.2
``init_done``                                 -64.9    -20.3    +24.7
far-memory valid and ready outputs            -52.4    -47.6    -7.9
``slice0_rsp_valid`` (from ``rst_n``)         -37.4    -52.9    -48.4
``slice3_rsp_valid`` (from ``rst_n``)         -62.7    -57.3    -35.6
``slice0_rsp_data``                           -55.4    -57.8    -44.9
``slice3_rsp_data``                           -19.1    -52.7    -28.5
``fm_rdata`` into the read skid buffer        -29.5    -33.0    -45.5
``fm_wready`` to the queue's clock gates      -42.6    -39.6    -49.3
============================================= ======== ======== ========

The final route has no router violation, and the floorplan check and the
flow's audit pass. 363 endpoints still fail, 36 of them ``fm_wdata``
bits at -19.2 ps at worst. Four causes are left, and the layout of this
partition alone removes none of them:

``fm_wready`` to the clock gates of the write data queue (-49.3 ps).
  The gates are clocked about 155 ps before the reference register so
  that the flops behind them are clocked near it, which leaves the gate
  enable 73 ps after the 440 ps input budget, against 86 ps of setup for
  the gate::

      129.5 ^ u_engine.u_data_queue.g_entry[1].u_gate.u_icg/CLK
      -85.7  851.8   library setup time
      901.2   data arrival time (input buffer, NAND2, XOR2, AO32)

  In ``dcc_wb_queue`` the gate of each entry can open on
  ``push | (out_valid & (k + 1 < count))``, from registers and the push
  alone, and ``pop`` can then select between holding and shifting in the
  data path. The ready input then meets a data select behind a buffer
  tree, the case that the budgets allow 330 ps for, and no clock gate.

``rst_n`` to the far links' valid outputs (-48.4 ps on ``slice0_rsp_valid``).
  The link pins follow the slices' own east pins (responses,
  utilization, requests), so ``slice0_rsp_valid`` stands at y = 124 um on
  the west edge, about 210 um of wire from ``rst_n``. The feed-through
  has 210 ps by budget, and 156 ps at the slow corner because the input
  and output delays count from the late and the early clock of the same
  reference register. The valid and ready pins of each link belong at
  the north end of their edge, in the slice and in this partition
  together, with ``rst_n`` in the middle of the north edge, about 46 um
  from either corner.

``fm_rdata`` into the read skid buffer (-45.5 ps).
  The skid buffer's 537 registers stand at y = 89 to 115 um, about
  150 um below their pins, because they also feed the response path to
  the slices. A region under the pins moved them, but its overflow cost
  more than it gained. The data inputs reach the registers' input
  multiplexers through two buffers and 150 um of wire.

Port registers behind clock gates (``slice0_rsp_data``, ``fm_wdata``).
  Gated branches come out later than the rest of the tree, and more so
  after global routing: the queue head was 51 ps late at the clock tree
  stage and 83 ps late at global route in the first try.
  ``slice0_rsp_data[63]`` starts from a register clocked at 363.7 ps,
  with the reference at 285.3 ps and 63 ps of clock slew. The clock tree
  builder takes no latency target for chosen registers.

Not checked
-----------

Slack was not taken from detailed-route parasitics. The testbench was
not run in the simulator, and equivalence was not run. Sign-off's clock
check, which holds port registers within 30 ps of the mean, was not run
on the final route, and the register that launches ``slice0_rsp_data[63]``
is 78 ps late against the reference.


Write data queue without the ready on its clock gates
-----------------------------------------------------

With the port registers placed, the worst path was ``fm_wready`` into
the clock-gate enables of the write data queue (-116.6 ps in a run of
the unchanged RTL): the gated branch is clocked about 155 ps before the
reference register, and the gate's enable needs 86 ps of setup. Each
entry's gate now opens when a push can land in it or an entry behind it
holds data, which depends only on the count and the push, and the pop
chooses in the data path between shifting and holding. ``fm_wready``
then reaches no clock gate (all 115 gate enables of the routed
partition were traced). The netlist grows by 1,659 cells (3.0%), about
one hold multiplexer and one inverter per queue bit.

======================================== ========= ========= ========= ========
Run (a build folder of its own)          WNS (ps)  TNS (ps)  Failing   Overflow
                                                             endpoints
======================================== ========= ========= ========= ========
unchanged RTL                            -116.6    -6,294    388       823
queue gates without the ready            -49.2     -241      28        313
======================================== ========= ========= ========= ========

The worst paths left run from ``rst_n`` to the far links' valid and
ready outputs (-49.2 ps to ``slice3_rsp_valid``), which then stood in
the middle of the east and west edges; the link handshakes now stand at
the north end of each edge, beside ``rst_n``. The synthesized netlist
was proved equivalent to the RTL with ``scan_en`` held low. The old and
new queues were compared in the simulator over 200,000 random cycles at
depths 2, 3 and 4 and matched; with ``scan_en`` high they differ, since
the old entries then reloaded on every clock, which only scan shift
does and which the scan flops' own multiplexers decide in the layout.

The queue's change added 1,659 cells, and the floorplan check then read
a starting utilization of 64.7% against the 63% target. The partition
was widened from 88.128 to 89.856 um, which gives 62.9%. The main build
then routed the partition at -6.0 ps (TNS -371 ps, 144 endpoints,
hold +7.9 ps), the worst path running from ``slice0_rsp_ready`` under
its 470 ps input budget into the enables of the link's output skid
buffer.
