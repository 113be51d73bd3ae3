Tile: routed and run through the whole sign-off
===============================================

The tile at 98.064 x 82.080 um (sources of commit 1dddd4c, with the ECO
stage of the next commit) was taken through ``make tile-gds
tile-views-final`` and ``make signoff-tile`` (out folder
``build/signoff_tile``).

==================  ====================  ==========  ===============================
Stage               SS setup WNS / TNS    FF hold     Other
==================  ====================  ==========  ===============================
5_cts, tree built   -66.4 ps / -3.9 ns    -33.2 ps
5_cts, repaired     +10.4 ps / 0          +3.7 ps     skew 72.6 ps SS, 37.9 ps FF
6_groute            +8.5 ps / 0           +1.4 ps     no overflow
7_route             +3.9 ps / 0           +3.7 ps     0 DRC after 14 iterations
8_final             +3.9 ps               +3.7 ps     GDS and SS, TT, FF views
==================  ====================  ==========  ===============================

The first sign-off run passed every check but ``record``, which needs a
first row in ``runs/signoff.csv``. A second run with ``--record`` (out
folder ``build/signoff_tile_record``) wrote that row and ended in SIGNOFF
PASS, 26 checks passed and the rest not applicable:

==================================  ===============
Figure                              Value
==================================  ===============
setup slack (func, SS)              +3.9 ps
hold slack (FF)                     +1.85 ps
placed cells, utilization           25,847, 51.3%
static IR drop                      0.22% (limit 1%)
DRC and router violations           0 and 0
standard-cell power, workload       12.47 mW
==================================  ===============

Two fixes made this possible. Placement left the internal reset
(``reset_n_reg``, about 2,800 flops and every clock-gate enable) as chains of
slew buffers 17 deep, about 780 ps at SS, which after the tree gave -166.5
ps; ``flow/cts.tcl`` now rebuilds it as a fanout-10 tree before repair. The
tree's double-spacing rule on the ``clk`` pin net could not fit beside the
neighbouring M4 pins and left one router violation, so that rule comes off
that one net.

Open: the hold margin is 1.85 ps against the 6 ps that the flow aims at,
and flat timing at the top may read a few ps worse. The ECO stage passes a
clean database straight through; its repair branch stopped once with
DRT-1231 (a pin with no access point on a net that was not touched) and has
not completed a round.

Rebuild with a 12 ps hold margin (tile-d)
------------------------------------------

The tile was rebuilt at 9f9daa1 with eight threads and a hold margin of
12 ps, to leave the few ps by which hold inside a block reads worse in flat
timing at the top. The routed database had three slew violations, so the
ECO stage ran a round. Its router stopped with DRT-1231 on a flop's pin
that the patch had crowded (``u_zones.bitmap[485]_reg/D``), and the route
after the retry ended with 313 violations. That round was discarded, and
the ECO stage now starts a round only for setup or hold misses.

==================  ====================  ==========  ===============================
Stage               SS setup WNS / TNS    FF hold     Other
==================  ====================  ==========  ===============================
5_cts, repaired     +10.4 ps / 0          +3.7 ps     (as tile-c)
6_groute            +9.9 ps / 0           +4.7 ps     no overflow
7_route, 8_final    +6.3 ps / 0           +4.4 ps     0 DRC, 3 slew violations
==================  ====================  ==========  ===============================

The whole run (``signoff run signoff/harrier_tile.toml --record``, out
folder ``build/signoff_tile``) passed 25 checks and failed ``electrical``::

    fail slew/func/SS: 3 pins over; worst _22133_/B 0.379 ns (at most 0.32), _22117_/B 0.3672 ns (at most 0.32)

The three pins are AND gates at the tile's west side, each fed from a
``BUFx2`` port buffer at the east edge through about 150 um of wire (31 fF).
Global-route repair estimated them under the limit. A repair with a slew
margin at global route would catch them, but it rebuilds the tile and so
the top. Figures of this run: setup +6.3 ps (func, SS), hold +4.4 ps (FF),
utilization 51.7%, IR drop 0.22%, mutants 28 of 30 and 16 of 20, coverage
100%, 12.52 mW on the workload. ``runs/signoff.csv`` holds its figures.

Rebuild on the flow of c3d88fc (tile-e)
---------------------------------------

The tile was rebuilt from floorplan to GDS and final views on the sources
of 8e525c7 (RTL unchanged since e8f0565; flow of c3d88fc: outputs held at
a constant driven from beside their pins, a 20% slew and capacitance
margin in the global-route repair, lockup latch nets named apart), with
eight threads in a scratch work tree whose build folder started from a
copy of tile-d's.

==================  ====================  ==========  ===============================
Stage               SS setup WNS / TNS    FF hold     Other
==================  ====================  ==========  ===============================
3_place             +0.6 ps / 0           +21.9 ps    23,793 cells; 2 constant outputs moved
5_cts, repaired     +10.4 ps / 0          +10.2 ps    skew 72.6 ps SS
6_groute            +8.5 ps / 0           +6.9 ps     no overflow, 26,330 cells
7_route             +10.1 ps / 0          +8.0 ps     0 DRC after 8 passes (2004 s), 0 slew
8_final             ECO passed it through             GDS and SS, TT, FF views
==================  ====================  ==========  ===============================

The global-route repair with the margin added about 80 cells over tile-d
and left no slew or capacitance violation after routing; the three pins
over the limit in tile-d are gone.

The whole run (``signoff run signoff/harrier_tile.toml -j 8 --record``,
out folder ``build/signoff_tile`` of the scratch build) ended in SIGNOFF
PASS, 26 checks passed and the rest not applicable; ``runs/signoff.csv``
holds its figures. A first run made just before it failed only on the
stale pending row for ``electrical`` ("nothing fails under the pending row
harrier_tile:electrical: remove the row"), so the row was removed and the
run made again::

    PASS  electrical   13 of 13 items passed, 65 s
    PASS  drc          3 of 3 items passed, 553 s
    PASS  mutants      2 of 2 items passed, 614 s
    SIGNOFF PASS harrier_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

==================================  ===============
Figure                              Value
==================================  ===============
setup slack (func, SS)              +10.1 ps
hold slack (FF, both modes)         +7.8 ps
placed cells, utilization           26,332, 51.9%
static IR drop                      0.22% (limit 1%)
DRC and router violations           0 and 0
standard-cell power, workload       12.52 mW
mutants, all / control              93.3% / 80.0%
line and branch coverage            100% / 100%
==================================  ===============

The project's own checks on the same final database: ``make
clock-slew-tile`` CLOCK SLEW PASS (worst 80.6 ps at SS against 320 ps, every
corner and mode), ``make scan-sim-tile`` SCAN PASS on both chains of 1,863
flops, ``make check-utilization`` 51.5% against 58% (its own count of cell
area, 4,090.3 um2 over 7,943.2 um2). ``tile_final.png`` is its final
layout. The top of this pass (top-i) still holds tile-d, whose views and
sign-off report stand in the main build folder.

Rebuild at 91 x 78 um with the weight budgets (tile-f)
------------------------------------------------------

Without the spine banks the SRAM output register drives every tile's
``wt_data`` pins through a repeater tree, so the tile was rebuilt from
synthesis at its new outline (``tile_outline.rst``) and with new input
budgets, on the sources of 0d8ae0d (flow of that commit, eight threads, a build
folder of its own). The RTL is unchanged (the netlist
equals tile-e's, 21,973 cells), and the tile's synthesis now reads only the
tile's own files from ``designs/harrier_tile.json``.

==================  ===========  =====================================================
Port                Input delay  Outside the tile
==================  ===========  =====================================================
``wt_data``         650 ps       SRAM output register (115 ps), about 330 um of repeater
                                 tree ending in an AND gate per bit (1.6 ps/um, 530 ps)
``wt_en``,          160 ps       per-tile flop in the spine beside the pins (115 ps),
``wt_valid``,                    15 ps of route, 30 ps of skew
``wt_row``
other inputs        420 ps       unchanged
==================  ===========  =====================================================

That leaves the tile 943.4 - 28 - 650 = 265 ps from a ``wt_data`` pin to
the input register, setup included. Placed as before (the same sources
without the band), the register was spread over the whole tile (median
53.7 um from the pin edge, the farthest flop 90.9 um away) and its seven
clock gates stood 23 to 44 um in. So
``flow/harrier_tile/place.tcl`` now holds the register, its reset gates,
its clock gates and their enable logic (1,470 cells) in a 9 um band along
the pin edge during global placement. The band is dropped before the port
buffers go in. At placement the worst ``wt_data`` path then had +106.4 ps
against +5.9 ps.

==================  ====================  ==========  ===================================
Stage               SS setup WNS / TNS    FF hold     Other
==================  ====================  ==========  ===================================
3_place             -9.2 ps / -922.6 ps   +17.1 ps    23,663 cells, reset chains (as
                                                      tile-e); ``wt_data`` +106.4 ps
5_cts, tree built   -82.0 ps / -7.0 ns    -26.8 ps    reset tree rebuilt before repair
5_cts, repaired     +18.3 ps / 0          +9.5 ps     skew 76.8 ps SS, 1,596 hold buffers
6_groute            -13.9 ps / -18.6 ps   +10.7 ps    no overflow, 27,208 cells, 4 endpoints
7_route             -19.4 ps / -67.6 ps   +9.0 ps     0 violations (2,936 s), 6 slew pins
7_eco               stopped                           DRT-1231, see below
==================  ====================  ==========  ===================================

Every path that misses after the tree is a ``wt_data`` bit into the input
register. The worst after detailed routing (``7_route_timing.txt``)::

  650.0  999.0 ^ input external delay      (reference pin at 349.0 ps)
    2.7 1001.7 ^ wt_data[48] (in)
   27.5 1029.2 ^ hold3871/Y (BUFx2_ASAP7_75t_R)
   61.8 1091.0 ^ input504/Y (BUFx2_ASAP7_75t_R)      12.7 fF, slew 105.3 ps
   67.1 1158.2 ^ _22216_/Y (AND2x2_ASAP7_75t_R)
        1204.5 ^ g_layer1_weights[0].field[48]_reg/CLK
  -28.0 / -37.8  uncertainty, setup
                 -19.4 slack (VIOLATED)

Three things take the 265 ps. The register's clock, through its field
gate, reaches it at 261.1 ps, 88 ps ahead of the reference pin once the 5%
derates on both sides are counted. Hold at FF, against a minimum of 0 ps
at the mean, puts a buffer in front of almost every bit (1,596 hold
buffers after the tree against 795 in tile-e). And within the band a bit's
flop still lay up to 46.7 um above or below its pin (median 14.1 um), so
the port buffer drives a long vertical wire into the reset gate.

A trial with a change to ``flow/harrier_tile/place.tcl`` that was not
committed moved each cell serving a single pin level with it after global
placement (median 0.2 um from its pin). ``wt_data`` then had +154.5 ps at
placement, but after the tree the hold repair put 1,801 buffers back into
the shorter paths, and setup came out at +2.0 ps (``layer3_weights`` into
``layer3_counts``, the register now farther from its logic) against +18.3
ps. Placement alone does not widen the window: at SS the setup bound is
about 137 ps of path and the hold bound at FF, with the flow's 12 ps
margin, about 75 ps in SS terms,
because the register is clocked ahead of the mean at SS and at the mean
at FF while the minimum input delay is 0 ps.

The ECO stage (flow of 0d8ae0d) repaired setup with 22 resizes, 21 of
them to the low threshold flavour, one slew buffer and 63 hold buffers.
Its reroute stopped with DRT-1231 on ``u_zones.bitmap[305]_reg/SE``, a pin
of the scan enable net, which the patch had not touched. After the retry
that rips that net the router held at 353 violations for 60 iterations,
and the make was stopped. Two more rounds were tried with changes to
``flow/eco.tcl`` that were not committed: one without the hold repair (22
resizes, 44 nets rerouted) and one with flavour swaps only (still one
upsized cell, four nets). Both met the same DRT-1231 in the router's third
pass. The router's first pass over the routed tile reports 400 to 500
violations even when it has four nets to route, so on this database any
ECO round turns into a reroute of the whole tile.

So tile-f has no final database, GDS or views, and its whole sign-off run
was not made. ``tile_final.png`` comes from the final stage's
``8_final.png``, so it still shows tile-e. The project's own checks were run on the routed database
(``CHECKS_TILE_DB=build/harrier_tile/7_route.odb``):

==========================  =================================================
Check                       Result on 7_route.odb
==========================  =================================================
``make check-utilization``  FAIL, 59.6% against 58% at most
``make clock-slew-tile``    CLOCK SLEW PASS, worst 80.5 ps at SS (limit 320)
``make scan-sim-tile``      SCAN PASS, both chains of 1,863 flops
==========================  =================================================

==============================  =============  ======================
Figure                          tile-e         tile-f, routed
==============================  =============  ======================
outline                         98.1 x 82.1    91.2 x 77.8 um
``wt_data`` / controls budget   420 / 420 ps   650 / 160 ps
cells, routed                   26,330         27,208
hold buffers after the tree     795            1,596
utilization (own check)         51.5%          59.6%
setup at SS                     +10.1 ps       -19.4 ps (7_route)
hold at FF                      +7.8 ps        +9.0 ps (7_route)
slew pins over 320 ps           0              6, worst 327.4 ps
clock slew, worst at SS         80.6 ps        80.5 ps
sign-off                        SIGNOFF PASS   not run
==============================  =============  ======================

Open: the ``wt_data`` window needs the input register clocked at the
registers' mean, or a minimum input delay taken from the fastest path of
the top's weight tree, which would also drop most of the hold buffers and
about a point of utilization. The six slew pins need a repair, and both a
rebuild. The ECO stage's reroute needs a fix before it can repair a routed
tile. Until then tile-e's views are the tile's last signed-off ones.

Rebuild on the routed stages of 035f681 (tile-g)
------------------------------------------------

tile-g is tile-f's floorplan, budgets and placement band built again by
``make tile-gds tile-views-final`` (eight threads) on the flow of 035f681.
Two flow changes made the difference. The routed stages read the SDC after
the parasitics, so the port budgets take the same reference register as
sign-off: global route read +4.6 ps at SS where tile-f read -13.9 ps, and
detailed route -0.3 ps where tile-f read -19.4 ps. The ECO stage then swaps
cells to their L twins, which moves no wire: 29 swaps on the setup paths
and the drivers of the six slew pins gave +3.4 ps of setup, no slew pin
over the limit and unchanged hold, in 30 s and with no reroute. The stage
log reads::

  7_eco_before setup_ps -0.3
  7_eco_before slew_violations 6
  7_eco_swapped setup_ps 3.4
  7_eco_swapped hold_ps 7.6
  7_eco_swapped slew_violations 0
  eco: 29 cells swapped to their L twins

The whole sign-off run (``signoff run signoff/harrier_tile.toml -j 4``)
passed every check but ``record``, whose figures were tile-e's; the run
with ``--record`` that followed wrote ``runs/signoff.csv`` and ended in
SIGNOFF PASS, 26 checks passed and the rest not applicable. The top's
``levels`` check reads this run's report (``build/signoff_tile``).

==============================  =============  ======================
Figure (sign-off run)           tile-e         tile-g
==============================  =============  ======================
outline                         98.1 x 82.1    91.2 x 77.8 um
``wt_data`` / controls budget   420 / 420 ps   650 / 160 ps
cell area                       4,090 um2      4,139 um2
utilization (sign-off's count)  51.9%          59.6%
setup at SS                     +10.1 ps       +1.7 ps
hold at FF                      +7.8 ps        +7.6 ps
static IR drop                  0.22%          0.31%
clock latency / skew at SS      --             297.8 / 74.7 ps
power (sign-off's estimate)     12.5 mW        12.5 mW
sign-off                        SIGNOFF PASS   SIGNOFF PASS
==============================  =============  ======================

The utilization is 59.6% against the 58% target, by the hold buffers on the
``wt_data`` paths (1,596 after the tree against 795 in tile-e), and stays in
``signoff/pending``. The setup margin of +1.7 ps at SS is thin for flat
timing across the hierarchy, where a tile's own paths read a few ps worse.
``runs/tile_final.png`` is tile-g's final layout.

The project's own tile checks on tile-g's final database: ``make
check-utilization`` FAIL at 59.2% against 58% (taps and fill left out),
``make clock-slew-tile`` CLOCK SLEW PASS (worst 80.6 ps at SS against
320 ps), ``make scan-sim-tile`` SCAN PASS on both chains of 1,863 flops.
