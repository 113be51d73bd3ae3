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
