Top: routed and run through the whole sign-off
==============================================

The top at 345.6 x 518.4 um with twelve tiles of tile-d was built from the
sources of 2d91d83 (RTL of 982b39a) with eight threads, through ``make
top-gds`` in a second work tree whose build folder held a copy of the
tile's. The ECO stage's net renaming was added during the run, after a
lockup latch and its output net turned out to share a name, which Verilog
does not allow (Verilator stopped on the netlist).

==================  ====================  ==========  ===============================
Stage               SS setup WNS / TNS    FF hold     Other
==================  ====================  ==========  ===============================
3_place             -21.6 ps / -39.6 ps   -7.5 ps     40,122 cells, ideal clock
5_cts, repaired     -82.9 ps / -244 ps    -16.8 ps    mean 714.6 ps, skew 339.1 ps SS
6_groute            -165.2 ps / -3.6 ns   -63.3 ps    no overflow, 52,065 cells
==================  ====================  ==========  ===============================

SETUP_PLACEHOLDER
