Integration notes
=================

Kelson-DCC is delivered as one top, ``kelson_dcc``, built on two
hardened partitions: ``dcc_slice``, placed four times, and
``dcc_writeback``. The chip sees only the top. Its ports, registers and
link protocols are given in the interface specification, and its port
budgets in the budget description. This page lists what the SoC must
provide and what it receives.

Clock and reset
---------------

The block runs on one clock, ``clk``, at 833 ps, with no asynchronous
input. ``rst_n`` is synchronous and active low, and must be driven from
a register on ``clk`` and held low for at least 16 cycles.

A reset of the block is a reset of its whole clock domain. The two mesh
stops on the upstream ports, the four DRAM-cache channel controllers
and the far-memory controller must be reset on the same edge and must
hold their own valid and ready outputs low from the first cycle in
which ``rst_n`` is low. The block's own outputs go low one or two cycles
later (interface specification, Reset), so a beat that a partner still
accepts in the first cycle of a reset is lost at both ends. AXI4 allows
a partner to hold its ready signals high during reset, so the SoC must
gate them with the same reset where it does so.

Scan
----

Scan shift runs at 200 MHz with ``scan_en`` high. The 84 chains have
their own ports, ``scan_in[83:0]`` and ``scan_out[83:0]``: sixteen for
each slice (``[16N+15:16N]`` for ``u_sliceN``), twelve for the writeback
partition (``[75:64]``) and eight for the top (``[83:76]``). Chain
lengths are given in the scan description.

Physical
--------

The die is 570.132 x 390.0 um. Upstream ports are on the north edge
(port 0 in the west half, port 1 in the east half, with ``clk``,
``rst_n`` and scan between them), the DRAM-cache links on the south
edge under their slices, and far memory on the north part of the east
edge. Signal pins are on M5 (north and south edges) and M4 and M6 (east
edge). The top routes up to M7, and its supply grid ends on M8 and M9,
to be fed from the SoC's bumps. The IR-drop check of the top assumes a
bump map: for each rail a 16 um pad every 50 um in x and y on its own M9
straps, the two rails in a checkerboard, each pad feeding its strap at
four points (``signoff/kelson_dcc.bumps.toml``, written by
``scripts/bump_sources.py``). The chip's bump map replaces it.

Views
-----

``make handoff-LEVEL`` writes a partition's LEF abstract and one Liberty
view for each corner from its final database, each in a session of the
router with only its own corner loaded, from constraints without port
drivers (``make views-LEVEL`` writes the same from the global route). A
partition's LEF keeps every third M6 track open over the partition for
the top's wires. The top is built on the hand-off views, in CI too, and
``make finish-LEVEL`` writes each level's GDS, DEF, netlist and SPEF
under ``build/LEVEL/final.*``. Figures that rest on the SRAMs' typical
timing views are estimates.
