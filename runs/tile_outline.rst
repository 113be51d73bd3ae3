Tile outline
============

The first tile outline was sized from the synthesized area with the top of
ASAP7's growth range (1.24 from the scan netlist to routing) and the
plan's width of 98 um. That gave 98.064 x 82.080 um.

=====================  ===============  ===============
Figure                 98 x 82 um       106 x 71 um
=====================  ===============  ===============
cells at placement     22,978           23,823
cell area, placed      3,746.5 um2      3,793.6 um2
utilization, placed    47.6%            51.3%
WNS / TNS at SS        -8.5 / -21.6 ps  -10.5 / -24.7 ps
hold at FF             10.5 ps          21.3 ps
top die                345.6 x 518.4    303.7 x 453.6
spine                  128.7 um         70.4 um
=====================  ===============  ===============

The tree trial on the first outline (``5_cts`` and ``6_groute``) read 4,001
um2 of cells after the tree, a growth of 1.12 over the scan netlist, and
50.8% utilization. Its tree had 321 ps of mean insertion delay and 60 ps
of skew at SS. Global routing used 34% of the resources with no overflow
(M2 42%, M3 42%, M4 46%, M5 5%), so the tile had room to shrink.

The outline was also the wrong shape for the top. With the width fixed, the
top's 1.5:1 outline made the spine take the extra width, 129 um instead of
70. The eastern sectors' inputs cross the western tile and the spine, so
the spine's width went straight into the input paths (in ``top_input_paths.rst``
the worst of them spent 185 ps in wire repeaters).

The outline now comes from the top's. Six rows, 2.16 um channels, 25.92 um
of margins north and south, a 70 um spine and two 10.368 um edge margins
need a tile height of 0.5 W + 18.36 um for a 1.5:1 die, and the area at
58% with a growth of 1.17 meets that at W = 106 um. The arithmetic is at
the top of ``flow/harrier_tile/floorplan.tcl``. The spine-facing edge
holds 1,485 M4 tracks for about 830 pins (56%).

Not checked yet: the routed utilization of the new outline. It is expected
near 54% (growth 1.12) to 56%; the utilization check holds it to 58%.
