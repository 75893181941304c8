Top sign-off
============

The top was taken to GDS for the first time on the main build at commit
``e573f13``: both partitions through their finish stage and their
hand-off views (``make finish-LEVEL handoff-LEVEL``), then the top on
those views (``make TOP_VIEWS=handoff finish-kelson_dcc``, 10.7 minutes
on 8 threads). The final report, with parasitics extracted at each
corner, gave -115.9 ps of setup at the slow corner and -27.0 ps of hold
at the fast one.

``signoff run signoff/kelson_dcc.toml -j 4`` was then started on that
GDS. A first attempt stopped when the disk filled with the build
folders of earlier trials; they were removed and the run was started
again from the beginning. Its first findings were two unread inputs
(``up0_wlast``, ``up1_wlast``) and 76 crossings from the writeback
partition's tied far-memory request bits, which its timing view gives
no arc. Both are now listed in ``signoff/kelson_dcc.toml`` with their
reasons, and in the run below ``structure`` and ``crossings`` pass.

Results
-------

=========== ======= ======================================================
Check       Result  Figure
=========== ======= ======================================================
lock        PASS
design      PASS
bench       PASS    15 of 15 items
coverage    PASS
gatesim     PASS    24 of 24 items
size        PASS
equiv       PASS
rtl         PASS
structure   PASS
crossings   PASS
placement   PASS
macros      PASS
grid        PASS
routing     PASS
power       PASS
ir          PASS
lvs         PASS
corners     PASS
parasitics  PASS
clocks      PASS
sdc         PASS
constrained PASS
exceptions  PASS
electrical  FAIL    slew over its limit on 414 pins at SS
slack       FAIL    setup -122.7 ps, output setup -25.0 ps, hold -15.8 ps
=========== ======= ======================================================

::

    fail slew/func/SS: 414 pins over; worst u_writeback/cfg_in_data[19] 0.8551 ns (at most 0.3195)
    fail output_setup/func/SS: -0.02496 ns (at least 0), u_slice3/scan_out[15] to scan_out[63]
    fail setup/func/SS: -0.1227 ns (at least 0), u_slice3/cfg_out_reg[1] to u_writeback/cfg_in_reg[1];
         1510 of 35814 endpoints miss
    fail hold/func/SS: -0.015766 ns (at least 0), u_port1.u_read_return.u_output.payload_q[237]
         to g_response[3].g_port[0].u_buffer.last_count[1]/SI; 5 of 35814 endpoints miss

Diagnosis
---------

The slew misses and the worst setup path are one cause. Every net from
partition to partition is left unbuffered by the top, because the top
can place no cell inside a partition, and the ring hop from
``u_slice3`` to ``u_writeback`` crosses the whole of ``u_slice2``. Only
the ``wb_`` outputs of the slice and the far-link outputs of the
writeback partition start from strong port buffers
(``STRONG_OUTPUTS``), so the slice's ring outputs drive about 125 um of
M6 from an ordinary port buffer, with an 855 ps slew at the writeback
partition's pin. The same holds for the links of ``u_slice3``'s request
lines into the writeback partition. The fix is to give the slice's
``cfg_out_`` outputs, and every other output that reaches another
partition across a third one, a strong port buffer and a matching load
in the constraints, as the writeback links already have.

The output miss at ``scan_out[63]`` and the hold misses are scan paths.
The chains are stitched after the ports are buffered, so a chain's last
flop drives its ``scan_out`` port directly.

Not finished
------------

At the time of this record the run had not reached its verdict: the
``drc``, ``mutants``, ``levels``, ``goals`` and ``record`` checks were
still running. ``levels`` is expected to fail, since neither partition has passed
a whole run, and ``record`` for want of rows in
``runs/signoff.csv``. Their outcomes are not recorded here.
