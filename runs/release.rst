Release run: one make signoff from a clean checkout of ab5b5fc
==============================================================

``git clone`` of main at ab5b5fc into an empty folder, ``build`` linked to
an empty folder, then ``make signoff FLOW_THREADS=8`` (the recipe of
``scripts/flow/make_signoff.sh``; signoff 1.6d), started at 14:54:58 and
ended at 20:15:00 (5 h 20 min). It rebuilt the tile (here tile-h) and the top (here top-x)
from the RTL, signed off both and ran the project's own checks on the final
databases. ``make handoff`` and ``make handoff-negative`` then ran in the
same checkout. Step logs: ``build/signoff_all/STEP.log`` of that checkout;
the figures below are read from them, from the stage reports under
``build/LEVEL/reports`` and from both sign-off folders' ``report.json``.

Rebuild
-------

On the same inputs as tile-g (identical ``.inputs`` hashes for synthesis,
floorplan and placement) the tile's detailed placement mirrored one cell
differently (``_23004_``, ``NOR2x1_ASAP7_75t_R``: R180 here, MX in tile-g's
run; the 24,661 other instances have the same place and orientation), so
tile-h is not byte-identical to tile-g and top-x is not top-w. Every later
stage is its own.

======================  =========  ========  ========  ========  ==========================
Level, stage (time)     cells      setup     hold SS   hold FF   other
======================  =========  ========  ========  ========  ==========================
tile, clock tree (2 m)  26,725     +18.3     +22.7     +9.6
tile, global route      27,285     +4.6      +25.1     +7.0      overflow 0
tile, detailed (29 m)   27,285     -0.6      +22.3     +7.6      0 violations
tile, final             27,285     +3.6      +22.3     +7.6      skew 74.8 ps SS
top, placement (4 m)    45,772     +4.5      --        --
top, clock tree (6 m)   50,195     +7.2      +2.2      -0.3      port registers 23.3 ps, skew 65.4 ps SS
top, global route       51,018     -6.9      -30.4     -23.1     overflow 0 (31 m)
top, detailed (71 m)    51,018     -54.7     -28.5     -11.7     0 violations after 8 iterations
top, ECO (77 m)         51,173     +11.1     +5.2      +6.2      two rounds, router 0 each
top, final (8 m)        51,173     +11.1     +5.2      +6.2      skew 88.0 ps SS, 49.1 ps FF
======================  =========  ========  ========  ========  ==========================

Setup and hold in ps at SS (setup) and SS / FF (hold), the flow's own
reports (``reports/*_figures.txt``). The ECO stage: 240 flavour swaps, the
port-register hook's delay buffer at sector 10's high and sector 11's low
clock gates (earliest port register -51.4 ps from the mean before), one
balance buffer out in front of 11 SRAM output register groups, 29 held
boundary wires' drivers resized, 9 slew and 130 hold buffers, 346 nets
routed again (router 704, 69, 52, 0); on the SDC read again after
extraction setup +11.2 ps and hold -17.7 ps, so a second round: 24 hold
buffers, 48 nets routed again (router 473, 89, 31, 0), then setup +11.1 ps,
hold +5.2 ps, no slew or capacitance pin over.

Steps of make signoff
---------------------

``build/signoff_all/steps.txt``: 18 of 20 steps passed; ``make signoff``
exits 2 with "failed: power check-utilization", the two misses that
``signoff/pending`` lists with their attempts (``power_ratio``,
``tile_utilization``).

=====================  ======  ==============================================================
step                   result  figures
=====================  ======  ==============================================================
tile-place, tile-gds,  PASS    tile to GDS in 38 min; four views, one session a corner
tile-views-final
signoff-tile           PASS    **SIGNOFF PASS harrier_tile**, 26 passed (not applicable: frozen,
                               macros, antenna, rebuilt, levels, goals, faults, record); setup
                               +1.9 ps at SS, hold +7.6 ps at FF, +21.9 ps at SS; IR drop 0.31%;
                               register skew 74.8 ps; 27,287 placed cells
top-place, top-gds     PASS    top to GDS in 3 h 24 min (figures above)
signoff-top            PASS    **SIGNOFF PASS harrier_top**, 29 passed (not applicable: frozen,
                               antenna, rebuilt, faults, record), 68 min at -j 8: setup +11.1 ps
                               at SS; hold +5.2 / +8.5 / +5.9 ps at SS / TT / FF in both modes;
                               port registers within 36.9 ps of the mean (limit 47.17 ps);
                               register clock slew 44.1 ps at TT (limit 60 ps); register skew
                               88.0 ps at SS; no pin over a slew or capacitance limit; routing
                               (0 opens, 0 violations), LVS, parasitics, DRC (258 rules), IR
                               drop 1.28% (limit 2%), grid, placement, macros, power (197.2 mW
                               at TT), levels (the tile's PASS) and goals (die 161,691 um2
                               against 168,000) pass; 51,208 placed cells
power                  FAIL    ``scripts/power/run.py --sectors all --jobs 3`` on both routed
                               databases with their SPEF and trees (21 min): full load 178.6 mW
                               of standard cells, SRAMs 8.9 mW more (estimate); idle 8.9%; 25%
                               occupancy **53.5%** (tiles 45.2%, top 96.5%) against 45%; flops
                               behind gates 98.3% tile, 92.7% top
scan-sim-tile, -top    PASS    SCAN PASS 2 chains (tile), SCAN PASS 26 chains (top)
scan-sim-negative      PASS    the cut chain fails (SCAN FAIL 1 of 2 chains)
xcheck                 PASS    XCHECK PASS
check-slvt             PASS    0% at both levels
check-utilization      FAIL    tile 59.2% (4,138.5 of 6,989.5 um2) against 58%
check-channels         PASS    2.16 um against 12 um
clock-slew-tile, -top  PASS    CLOCK SLEW PASS at both levels; top worst 155.8 ps at SS against
                               the SRAM clock pins' 227 ps, 0 of 5,707 clock pins over
clock-slew-negative    PASS    a 20 ps limit fails 538 pins
flat-timing            PASS    **FLAT PASS**: func setup +5.1 ps at SS (top to tile +5.1 ps, in
                               tile +17.5 ps), func hold +5.5 ps at FF (top to tile +11.3 ps, in
                               tile +7.6 ps), shift hold +12.5 ps at FF
flat-timing-negative   PASS    the cut period fails the check on setup
=====================  ======  ==============================================================

Both sign-off runs wrote their figures to ``runs/signoff.csv`` with
``--record``; that file is the release run's.

Second rebuild of the same sources
----------------------------------

A second ``make signoff`` from a clean checkout of 8bf42b1, whose
sources, constraints and flow are those of ab5b5fc, took 4 h 16 min. Its
build folder was not kept on this machine, so the figures below are the
ones recorded from its step logs at the time, and none was read again
here.

==================================  ===================  ===================
Figure                              release run          second rebuild
==================================  ===================  ===================
tile sign-off                       SIGNOFF PASS         SIGNOFF PASS
tile setup / hold (ps)              +1.9 / +7.6          +1.9 / +7.6
tile cell area, wire                4,138.5 um2,         4,138.5 um2,
                                    157,976 um           157,976 um
top placement and clock tree        as in the table      the same figures
top global route                    51,018 cells,        50,963 cells,
                                    setup -6.9 ps        setup -1.3 ps
top detailed route setup            -54.7 ps             -35.4 ps
top sign-off                        SIGNOFF PASS         SIGNOFF PASS
top setup (ps)                      +11.1                +8.6
top hold SS / TT / FF (ps)          +5.2 / +8.5 / +5.9   +5.4 / +6.5 / +5.7
port registers from the mean        36.9 ps              37.2 ps
register skew at SS                 88.0 ps              89.6 ps
flat setup / hold / shift hold      +5.1 / +5.5 / +12.5  +0.7 / +5.5 / +11.1
power, tile utilization             53.5%, 59.2%         the same
==================================  ===================  ===================

The tile repeated exactly, while the top's global-route stage started
from the same figures and ended elsewhere. ``runs/repeatability.rst``
finds the cause, ``optimize_mirroring`` after legalization, which the
flow no longer runs (cdfe0a5). Both rebuilds lie within the record
check's tolerance of ``runs/signoff.csv`` on the slacks (2% of the
period, 18.9 ps); the other figures of the second rebuild were not
compared with it.

What this run closes and leaves
-------------------------------

Both levels are signed off by the ``signoff`` command from one ``make
signoff`` on a clean checkout, and every project check passes except the
two listed misses: power at 25% occupancy (53.5% against 45%) and tile
utilization (59.2% against 58%). Both are rows of the project's own in
``signoff/pending``, which the sign-off command does not judge.
``signoff run --release`` was not run.
