Top: clock tree and global route of top-i
=========================================

The top at 345.6 x 518.4 um with twelve tiles of tile-d was built from the
sources of 2d91d83 (RTL of 982b39a) with eight threads, through ``make
top-gds`` in a second work tree whose build folder held a copy of the
tile's. Its detailed route was stopped after the first pass, so the top has no
routed database, GDS or sign-off run yet.

==================  ====================  ==========  ===============================
Stage               SS setup WNS / TNS    FF hold     Other
==================  ====================  ==========  ===============================
3_place             -21.6 ps / -39.6 ps   -7.5 ps     40,122 cells, ideal clock
5_cts, repaired     -82.9 ps / -244 ps    -16.8 ps    mean 714.6 ps, skew 339.1 ps SS
6_groute            -165.2 ps / -3.6 ns   -63.3 ps    no overflow, 52,065 cells
==================  ====================  ==========  ===============================

Setup
-----

After the tree the worst paths run from ``in_valid`` and ``in_first`` into
the sector fronts' ``hit_cancel`` and ``align_error`` registers (-82.9 ps
for sector 1). The 470 ps input budget leaves about 400 ps for the route
across the western tile and two gates, and the port register alignment
moved some of these registers early. At global route the worst path was
``g_sector[3].u_front.align_error_reg/D`` at -151.9 ps after repair.

Hold
----

Repair after the tree left -16.8 ps at FF with 686 hold buffers more at
global route. On global-route parasitics hold then reads -63.3 ps at FF
(TNS -29.5 ns), mostly at the tiles' ``wt_data`` inputs from the weight
banks. The tiles' trunk is aligned to the top's registers at SS only, and
its long wires read slower at FF on global-route parasitics than on the
placement estimate that the alignment used.

Global route
------------

``top_groute_congestion.png`` is the congestion map after the final
global route of top-i. The load lies along the tiles' pin walls on both
sides of the spine, around the SRAM stack and south-east of it, where the
sorter and the out register sit. No layer overflows::

    [harrier_top] 6_groute done in 1432 s

Detailed route
--------------

The router's first pass took about 30 minutes with eight threads and 30 GB
and ended with 17,279 violations; on the tile (tile-d) it ended with 4,444::

    Completing 10% with 1725 violations.
    Completing 60% with 11878 violations.
    Completing 100% with 17279 violations.
    [INFO DRT-0195] Start 1st optimization iteration.

The run was stopped there, since the passes that remove violations would
not have ended within the session. Whether the crowding along the tiles'
pin walls (the map's hottest band) or the hold buffers behind the tiles'
inputs drive the count is not known yet. Detailed routing of the top is
therefore open, and with it everything after it.

Not run on the top: detailed route to the end, fill, GDS, the whole
sign-off run, flat timing, the clock-tree slew check and power on the new
netlists. SLVT and channels were measured on this database (0% SLVT,
channels 2.16 um).
