# The floorplan stage repairs setup (unbuffer, sizeup, swap, vt_swap) without
# the dont-use list, which swapped about 60 cells of each partition to SLVT.
# Its footprint hook is the only one sourced ahead of that repair.
set_dont_use $::env(DONT_USE_CELLS)
