Weight broadcast window on top-x
================================

This run measures when the weight row reaches each tile, on top-x and
tile-h from the release 1.0 run of ab5b5fc (``release.rst``). Both final
netlists and their sign-off SPEFs (``layout/final.v`` and
``parasitics/SS.spef``, ``FF.spef`` of that run's ``signoff_tile`` and
``signoff_top``) were linked flat as in the flat timing check, with the
boundary nets joined, and read with the top's functional SDC. The scripts
are those of f60c381::

  make -f Makefile.checks broadcast-window \
    FLAT_TILE_DIR=<release build>/signoff_tile FLAT_TOP_DIR=<release build>/signoff_top

The SS session (latest arrivals) took 198 s and the FF session (earliest
arrivals) 211 s, side by side with one thread each, after the joined
boundary SPEFs were written. How the arrivals are taken is described in
``doc/flat_timing.rst``, section "Broadcast window". In short, every
figure is the arrival at the first leaf load inside the tile (the tile's
port buffer or first hold buffer, one load on every pin), with the SDC's
derates, less the mean clock arrival over that tile's own registers. It
compares directly with the tile's input delays on ``wt_*``.

Window per tile
---------------

The tables in this section are generated: they are copied from
``summary.txt`` as ``scripts/flat_timing/broadcast_window.py`` wrote it,
and only the spread table is cut to its row for all tiles.
All figures are in ps. "data" and "enable" are the arrivals at the pin
through the SRAM output register and through the tile's field-enable
register, and "control" covers ``wt_row``, ``wt_valid`` and ``wt_en``.

======  ===  ====  ======  =======  =========  ======  =======  =========  ==========  ==========
sector  row  side  SS pin  SS data  SS enable  FF pin  FF data  FF enable  SS control  FF control
======  ===  ====  ======  =======  =========  ======  =======  =========  ==========  ==========
0       0    west  713.8   713.8    366.7      1.7     179.1    1.7        155.6       -4.4
1       0    east  580.6   580.6    312.3      -17.4   131.6    -17.4      160.4       -24.1
2       1    west  647.6   647.6    309.8      -14.7   142.6    -14.7      120.2       -23.8
3       1    east  518.6   518.6    335.8      4.0     103.4    4.0        204.2       -7.7
4       2    west  693.4   693.4    382.5      1.0     159.3    1.0        270.2       -10.8
5       2    east  433.3   433.3    399.0      -2.3    56.5     -2.3       178.7       -8.4
6       3    west  700.9   700.9    422.5      8.3     122.9    8.3        197.1       -0.1
7       3    east  416.7   416.7    371.9      15.1    48.5     15.1       270.5       12.0
8       4    west  631.6   631.6    366.8      -6.2    82.2     -6.2       235.2       -13.2
9       4    east  492.2   492.2    408.6      10.1    75.6     10.1       241.6       2.1
10      5    west  685.2   685.2    305.1      -15.9   108.2    -15.9      213.0       -22.6
11      5    east  556.4   556.4    307.2      -22.6   84.4     -22.6      214.4       -28.7
======  ===  ====  ======  =======  =========  ======  =======  =========  ==========  ==========

The latest arrival at SS comes through the SRAM output register on all
but 147 pins. Those are in sectors 5, 7 and 9 beside the SRAM stack, where
the data is early and the enable path is up to 83.6 ps later, and none
arrives after 408.6 ps. The latest is 713.8 ps at sector 0
(``wt_data[481]``, group 15, whose clock gate still has both delay steps
and launches 27.3 ps after the top's mean at SS). That is 63.8 ps beyond
the tile's 650 ps budget, and the west tiles of rows 0, 2, 3 and 5 are all
past it. Flat setup still holds (+5.1 ps from top to tile, release flat
timing), so the tile's own part of these paths is shorter than the share
its SDC leaves it.

The earliest arrival at FF is set by the field-enable register on 8,679
of the 8,712 ``wt_data`` pins. Those registers are clocked 11.3 to 53.6 ps
before their tile's mean at FF (sector 11 the earliest), and their paths
reach the pins between -22.6 and +99.6 ps. Through the SRAM output
register no pin arrives before +48.5 ps (sector 7, group 8). Delaying the
SRAM output register's clock groups therefore moves the minimum by
nothing. The enable paths set it, and if they arrived no earlier than
the data, the minimum would be +48.5 ps instead of -22.6 ps. The control
pins arrive as early as -28.7 ps at FF (sector 11, ``wt_row``), and as
late as 270.5 ps at SS (sector 7, ``wt_en``), which is past their 160 ps
budget as well.

Earliest FF arrival over all 8,712 ``wt_data`` pins, in 10 ps buckets:

==========  ====  ==========
ps          pins  cumulative
==========  ====  ==========
-30 to -20  6     6
-20 to -10  74    80
-10 to 0    336   416
0 to 10     801   1217
10 to 20    1471  2688
20 to 30    1859  4547
30 to 40    1887  6434
40 to 50    1210  7644
50 to 60    597   8241
60 to 70    308   8549
70 to 80    107   8656
80 to 90    38    8694
90 to 100   18    8712
==========  ====  ==========

416 pins (4.8%) arrive before the tile's mean and 2,688 (30.9%) before
+20 ps. The median is +28.8 ps.

Spread over all tiles (``summary.txt`` also gives it for each tile and row):

==========  ===========  =====  =====  =====  ===========  ============  ====  ====  ====  ============
group       SS late min  p10    p50    p90    SS late max  FF early min  p10   p50   p90   FF early max
==========  ===========  =====  =====  =====  ===========  ============  ====  ====  ====  ============
all         254.6        347.9  503.1  627.5  713.8        -22.6         6.3   28.8  52.4  99.6
==========  ===========  =====  =====  =====  ===========  ============  ====  ====  ====  ============

The SRAM output register's clock groups, with the balance's delay buffers
still in front of each gate and the launch clock against the top's mean.
The ECO stage of this run took one buffer from the gates of groups 8, 10,
12 and 16 to 21 (its log, ``7_eco.log``).

==============================================  ====  ===========  ==============  ==============  ====================
clock gate                                      bits  delay steps  SS clock        FF clock        FF earliest via data
==============================================  ====  ===========  ==============  ==============  ====================
u_weights.u_sram.g_group[0].u_gate.u_icg        32    2            10.8 to 11.6    8.7 to 9.3      79.3
u_weights.u_sram.g_group[1].u_gate.u_icg        32    2            11.7 to 12.5    8.6 to 9.5      80.4
u_weights.u_sram.g_group[2].u_gate.u_icg        32    1            -5.1 to -4.4    -0.2 to 0.3     79.0
u_weights.u_sram.g_group[3].u_gate.u_icg        32    2            12.1 to 13.1    8.7 to 9.7      83.0
u_weights.u_sram.g_group[4].u_gate.u_icg        32    1            -4.8 to -3.5    -0.3 to 0.8     63.4
u_weights.u_sram.g_group[5].u_gate.u_icg        32    2            11.4 to 12.5    9.0 to 10.0     71.2
u_weights.u_sram.g_group[6].u_gate.u_icg        32    2            13.4 to 14.3    9.2 to 10.3     63.6
u_weights.u_sram.g_group[7].u_gate.u_icg        32    1            -3.7 to -2.8    0.3 to 1.2      56.5
u_weights.u_sram.g_group[8].u_gate.u_icg        32    1            -7.5 to -6.5    -6.0 to -5.0    48.5
u_weights.u_sram.g_group[9].u_gate.u_icg        32    2            12.4 to 13.4    4.0 to 5.1      78.4
u_weights.u_sram.g_group[10].u_gate.u_icg       32    1            -1.7 to -1.0    -3.9 to -3.2    65.5
u_weights.u_sram.g_group[11].u_gate.u_icg       32    2            14.4 to 15.3    4.9 to 5.8      83.7
u_weights.u_sram.g_group[12].u_gate.u_icg       32    1            -2.2 to -1.2    -3.3 to -2.6    70.1
u_weights.u_sram.g_group[13].u_gate.u_icg       32    2            15.0 to 15.7    5.8 to 6.5      82.1
u_weights.u_sram.g_group[14].u_gate.u_icg       32    2            16.2 to 17.7    6.2 to 7.6      78.9
u_weights.u_sram.g_group[15].u_gate.u_icg       32    2            26.1 to 27.7    10.6 to 11.9    73.4
u_weights.u_sram.g_group[16].u_gate.u_icg       32    1            -16.4 to -15.7  -5.7 to -4.9    66.7
u_weights.u_sram.g_group[17].u_gate.u_icg       32    1            -19.4 to -18.5  -6.9 to -6.2    66.3
u_weights.u_sram.g_group[18].u_gate.u_icg       24    1            -17.5 to -16.5  -11.9 to -10.9  65.6
u_weights.u_sram.g_group[18].u_gate.u_icg_row4  8     1            -29.0 to -28.9  -12.0 to -11.9  63.6
u_weights.u_sram.g_group[19].u_gate.u_icg       32    1            -14.7 to -13.7  -10.4 to -9.5   61.2
u_weights.u_sram.g_group[20].u_gate.u_icg       32    1            -12.9 to -11.7  -9.9 to -8.6    55.4
u_weights.u_sram.g_group[21].u_gate.u_icg       36    1            -9.2 to -8.6    -7.9 to -7.2    49.2
u_weights.u_sram.g_group[22].u_gate.u_icg       18    2            -1.1 to -0.3    -3.3 to -2.8    66.6
==============================================  ====  ===========  ==============  ==============  ====================

Hold buffers behind the pins
----------------------------

``make -f Makefile.checks broadcast-hold-buffers`` (2c2ec3e) on tile-h's
and top-x's ``8_final.odb`` of the same run walks from each tile ``wt_*``
pin through buffers to the first load that is not a buffer and counts the
``hold*`` cells on the way. The figures are taken from its output
(``scripts/checks/hold_buffers.py``). The other buffers on the way are the
tile's port buffers (``input*``), one on every pin but one.

==================  ====  ====  ======  =======  =============
Field               Pins  Hold  um2     Per pin  Other buffers
==================  ====  ====  ======  =======  =============
layer 1 weights     512   648   47.24   1.27     511
layer 2 weights     128   159   11.59   1.24     128
layer 3 weights     32    32    2.33    1.00     32
layer 1 thresholds  36    77    5.61    2.14     36
layer 2 thresholds  18    19    1.39    1.06     18
wt_row              4     4     0.29    1.00     4
wt_valid            1     0     0.00    0.00     1
wt_en               3     0     0.00    0.00     3
wt_data             726   935   68.16
wt_*                734   939   68.45
==================  ====  ====  ======  =======  =============

Of the 726 ``wt_data`` pins, 66 pass no hold buffer, 390 one, 265 two and
5 three or more.

=====================  ======  =======
Level                  Hold    um2
=====================  ======  =======
tile-h                 1,725   125.75
top-x                  3,155   230.00
block (12 tiles, top)  23,855  1739.03
wt_* in the block      11,268  821.44
=====================  ======  =======

So ``wt_*`` accounts for 939 of the tile's 1,725 hold buffers. Taking out
every one of them would remove 68.45 um2 a tile, less than the 84.6 um2
that tile-h must lose to reach 58% utilization ("Harrier-MPC
architecture", section "Release 1.1: area and power recovery on the weight
path"), so the tile would still have to be widened. Which of these buffers only the shift mode
needs was not separated.

Flat timing with the shared loading
-----------------------------------

The flat timing session now sources ``scripts/flat_timing/load.tcl``
(9a6017a). ``make -f Makefile.checks flat-timing`` on the release run's
sign-off folders, with its output in this work tree's build folder, ended
in FLAT PASS with every figure equal to the release run's
``checks/flat-timing.txt``. Only the wall times differ (func 420 and
446 s, shift 152 and 151 s, four sessions side by side).

Negative run
------------

``make -f Makefile.checks broadcast-window-negative`` gives the
measurement a tile folder whose FF SPEF is missing. It ended as it must::

  WINDOW FAIL missing build/checks/negative-run/broadcast_window/negative/tile/parasitics/FF.spef
  the broadcast window refused the missing parasitics as it must

Not measured
------------

- The shift mode. Asked for with ``BROADCAST_MODES="func shift"``, both
  shift sessions stopped at the first pin (``g_sector[0].u_tile/input805/A
  has no max arrival``, and the same for min). A probe on the same SDC
  found no clock arrival at ``u_weights.sram_data[0]_reg/CLK`` and none at
  the NOR gates that drive the pins, so the flat shift sessions do not time
  the broadcast into the tiles at all.
- TT, and any corner other than SS for the latest and FF for the earliest
  arrival.
- The arrival at the hierarchical tile pin itself. The first leaf load
  lies behind the tile's own wire from the pin.
- For the source that does not set a pin's arrival, the figure adds the
  difference between the two gate inputs' arc delays without the SDC's
  derates, so it can be off by about 5% of that gate's delay.
- Every tile instance is tile-h, so the hold-buffer counts are the same in
  all twelve. Nothing in the design was changed by this run.
