Clock tree of the partitions
============================

The first trees were built from RVT ``BUFx12`` with the libraries' own
slew aim. In the slice (19,068 sinks) that gave nine levels::

    [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a
    slew of 35.7 ps at the registers (the libraries' pace and -load_ratio)
    [INFO CTS-0017]     Max level of the clock tree: 9.
    [INFO CTS-0901]  Latency 390.4 - 414.8 ps, skew 24.3 ps

The port budgets count from the mean clock arrival, and with 5% OCV on
about 400 ps of tree the register paths lost 20 ps or more on their
uncommon part alone. The worst paths at global route were an input port
into a flop whose clock came 85 ps earlier than the mean.

The tree now uses LVT ``BUFx12f`` and ``BUFx16f`` with a leaf slew aim
of 60 ps (``CTS_ARGS`` in ``flow/common/partition.mk``). The slew
limits of the libraries are far above it. Only the clock stage and
global route were run again, on the same placement.

=============================== ======= =============== ========= ========= ========
Slice                           Levels  Latency (ps)    Skew (ps) WNS (ps)  Overflow
=============================== ======= =============== ========= ========= ========
RVT ``BUFx12``, aim 35.7 ps     9       390 to 415      24        -93.5     371
LVT ``BUFx12f``/``16f``, 60 ps  8       279 to 302      23        -83.6     234
=============================== ======= =============== ========= ========= ========

WNS is at global route, slow corner, with estimated parasitics. The
writeback partition has since had 266 to 293 ps of latency with the
same settings. The SRAMs' clock pins are hung on the register tree
after it is built; a tree with them as sinks was not tried.
