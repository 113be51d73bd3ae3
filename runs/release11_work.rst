Release 1.1 work: the broadcast window, the tile's hold buffers and power
=========================================================================

Release 1.0 missed tile utilization (59.2% against 58%) and power at 25%
occupancy (53.5% against 45%), and both came from the weight broadcast.
The window measurement on top-x (``broadcast_window.rst``) showed that the
tiles' field-enable registers, not the SRAM output register, set the
earliest arrival at FF on 8,679 of 8,712 ``wt_data`` pins (-22.6 ps), and
that 939 of tile-h's 1,725 hold buffers stand behind the ``wt_*`` pins.
This record covers the changes made from it and the builds that tried
them. None of these builds is a release run: each started from an empty
build folder in a work tree of the commit named, with ``make`` at eight
threads.

Changes
-------

=========  ===============================================================
Commit     Change
=========  ===============================================================
d37cbda    The tile's clock gates with one enable merged (RTL, recorded
to         in the README's freeze table): 54 gates instead of 79, with the
fc50758    same 3,662 of 3,726 flops behind them.
59ea6e0    The top's clock stage puts BUFx2 delay buffers behind each of
           the 276 field-enable registers, until the register's clock at
           FF plus the chain stands 10 ps after its tile's mean. The
           SRAM output register's clock groups and the ECO stage's early
           launch stay as they were, since the register reaches no pin
           before +48.5 ps.
fb4535c,   The tile's ``wt_data`` budget becomes 25 ps minimum in both
2ada0d9    modes and 680 ps maximum in the functional mode (derivation in
           the SDC). The controls keep 0 ps. The tile is 214 steps of
           0.432 um wide (92.448 um), the top keeps its die and its spine
           narrows to 122.688 um.
cdfe0a5    No ``optimize_mirroring`` in the flow (``repeatability.rst``).
980df05    The tile's M5 straps start 1.5 um in, and its sign-off
           configuration declares the new ``wt_data`` budget.
=========  ===============================================================

A first try of 59ea6e0 delayed each tile's control gate instead. On
top-x's placement it added 37 buffers, but the registers behind those
gates then stood 100 to 125 ps after the mean at SS, where a delay step
is nearly twice as long as at FF. The clock stage reported a register
skew of 134.6 ps at SS and port registers 89.0 ps from the mean, through
a scan chain that starts on one of them, against sign-off's 47.17 ps. The
delay went behind the registers instead, where it moves no clock. On the
same placement that gave 831 buffers, skew 57.5 ps and port registers
19.5 ps at SS. The earliest ``wt_data`` arrival at FF rose from -23.8 ps
to +29.4 ps over the twelve tiles on the clock stage's estimate (top
timing with the tile's views, placement parasitics, ``set_wire_parasitics``
read first). The script used for that estimate was not committed, and the
flat measurement of a routed top built this way has not been run.

Builds
------

tile-i is the tile of 59ea6e0 to cdfe0a5 (M5 straps from 0.3 um), tile-j
that of 980df05, and top-y the top of cdfe0a5 on tile-i's views.

=============================  ==========  ==========  ==========  ==========
Figure                         tile-h      tile-i      tile-j      top-y
                               (1.0)                               (trial)
=============================  ==========  ==========  ==========  ==========
cells after the clock tree     26,725      --          25,634      51,037
clock-tree setup / FF hold     +18.3 /     --          +9.4 /      +8.2 /
                               +9.6                    +10.7       +5.6
global-route setup / FF hold   +4.6 /      -1.9 /      -4.2 /      -4.5 /
                               +7.0        +8.6        +9.3        -6.3
global-route overflow          0           0           0           0
detailed-route setup / FF      -0.6 /      -8.9 /      -2.5 /      -28.8 /
hold                           +7.6        +8.7        +7.6        -11.5
final cells                    27,285      26,051      26,017
final cell area (um2)          4,138.5     4,037.3     4,034.8
final setup / FF hold          +3.6 /      +2.6 /      +3.1 /
                               +7.6        +12.0       +7.6
=============================  ==========  ==========  ==========  ==========

Slacks in ps at SS (setup) and FF (hold), from each build's
``reports/*_figures.txt``. top-y's clock stage put 896 delay buffers
behind the field-enable registers, which it found clocked -48.6 to
+10.9 ps from their tile's mean at FF. Its register skew at SS is 53.9 ps
after the clock stage, against 65.4 ps for top-x, with port registers
within 25.8 ps.

Sign-off of the tiles
---------------------

``signoff run signoff/harrier_tile.toml -j 4`` on each tile:

- tile-i: SIGNOFF FAIL, 22 passed. Routing, LVS and DRC failed on 75
  shorts between VDD and M4 pins at x = 92.266 um: the last M5 strap pair
  ended 36 nm from the pin edge, and its M2 to M5 via stacks reached the
  pins. The ``sdc`` check failed because the configuration still declared
  a 0 ps minimum on ``wt_data``. Both are fixed in 980df05.
- tile-j: 26 checks passed and ``record`` failed, since the cell area,
  power and wire length moved from release 1.0's ``runs/signoff.csv``
  (4,034.9 against 4,138.5 um2, 11.72 against 12.50 mW, 151,147 against
  157,976 um). Setup +3.1 ps at SS, hold +7.6 ps at FF in both modes, IR
  drop 0.36%, register skew 63.7 ps, 26,019 placed cells. The run was
  made without ``--record``, so ``runs/signoff.csv`` still holds release
  1.0's figures until a release run records new ones.

Utilization and hold buffers
----------------------------

``make check-utilization`` and ``make broadcast-hold-buffers`` on the
final databases:

=====================================  ========  ========  ========
Figure                                 tile-h    tile-i    tile-j
=====================================  ========  ========  ========
utilization                            59.2%     57.0%     56.9%
hold buffers in the tile               1,725     811       775
hold buffers behind the wt_* pins      939       41        40
=====================================  ========  ========  ========

The 32 left on ``wt_data`` are the layer-3 weights, one a pin, and 8 are
on ``wt_row``, whose minimum stays 0 ps.

Hold buffers of the block after global route (twelve tiles and the top,
``hold*`` cells, and the field-enable delay buffers counted with them):

==========================  =================  ======================
Level                       release 1.0        tile-j and top-y
                            (tile-h, top-x)
==========================  =================  ======================
twelve tiles                20,700             9,300
top, hold buffers           3,001              2,720
top, field-enable delays    --                 896
block                       23,701             12,916
==========================  =================  ======================

The top's final figure comes after its ECO stage, which is still to run.
The block's cell area at global route falls by about 1,200 um2 (twelve
tiles 103.7 um2 each, the top 35.9 um2 more).

Power of the tiles by group
---------------------------

``scripts/power/run.py --levels tile --sectors all --jobs 3`` on tile-i's
routed database with its SPEF and tree, against the release run's tile-h,
both at TT with the same bench windows. The top was not measured, so the
block's ratio is not known from this run. With top-x's top from the
release run, the block would read (60.7 + 27.9) / (140.4 + 28.9) = 52.3%.

==========================  ======================  ======================
Group (twelve tiles, mW)    tile-h full / quarter   tile-i full / quarter
==========================  ======================  ======================
clock trunk                 8.21 / 8.21             6.43 / 6.43
clock to input register     8.76 / 5.99             4.62 / 3.16
input register D side       10.30 / 7.05            7.29 / 5.00
input fan-out               10.02 / 4.50            9.49 / 4.12
input register              17.64 / 12.15           18.17 / 12.51
clock gates                 1.24 / 0.70             0.79 / 0.46
all                         149.77 / 67.63          140.42 / 60.72
idle                        12.02                   10.08
quarter / full              45.2%                   43.2%
==========================  ======================  ======================

The 25% load's own power falls by 6.9 mW in the tiles, mostly in the
clock trunk (the merged gates), the clock below the input register's
gates and the input register's D side (the hold buffers taken out).
Flops behind gates stay at 98.3%.

Window on top-y's routed database
---------------------------------

``make broadcast-window`` (func) on top-y's detailed-route database, before
its ECO stage, with tile-i's sign-off folder. The top's side was prepared
by hand, since top-y has no sign-off folder yet: its netlist written from
``7_route.odb`` without the cells that have no signal pin (as sign-off
exports it), and ``7_route.spef`` of the routing stage as the SS and the
FF parasitics (the kit has one set of extraction rules).

===================================  ==============  ==============
Figure (ps, against the tile mean)   top-x (final)   top-y (routed)
===================================  ==============  ==============
earliest wt_data arrival at FF       -22.6           +14.5
wt_data pins below +25 ps at FF      most            55 of 8,712
FF median over all pins              +28.8           +60.2
earliest through the SRAM register   +48.5           +45.6
latest wt_data arrival at SS         713.8           755.8
===================================  ==============  ==============

The field-enable paths still set the earliest arrival, but from their
chains now: register clock, clock-to-output, chain and gate take at least
34.7 ps at FF from the register's clock, and the routed clocks of those
registers stand 3.5 to 48.6 ps before their tile's mean (the clock stage's
placement estimate had them up to 10.9 ps after it). The 55 pins under
the 25 ps minimum (sectors 1, 3, 7 and one in 0, at most 10.5 ps short)
are left to the top's hold repair against the tile's views. The latest
arrival at SS is before the ECO stage, which did not launch the SRAM
output register groups early on top-y.

Not run
-------

Branch-root gating was not tried. top-y's detailed route ended clean
after 80 min (top-x: -54.7 ps of setup at this stage); its ECO and final
stages, sign-off and flat timing were not finished when this record was
written. A top on tile-j's views was started and stopped after its
floorplan, which gave the same outline and grid as top-y's, to leave the
cores to top-y.
