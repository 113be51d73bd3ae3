Release 1.1 run with the fixed shift constraints
================================================

``git clone`` of main at 2f9ab76 into an empty folder, ``build`` linked to
an empty folder, then ``make signoff FLOW_THREADS=12`` (the recipe of
``scripts/flow/make_signoff.sh``; signoff 1.6d), started at 20:34:28. The
sources are the release 1.1 work (``release11_work.rst``) with the shift
SDCs of 2f9ab76, which hold ``scan_en`` at 1 on the scan flops' SE pins
instead of the port, and the header comment of ``rtl/out_beat.sv``. The
first pass rebuilt and signed off the tile (here tile-k) and routed the
top (here top-z) to 0 violations. It stopped when the session ended, two
minutes into the top's ECO stage.

The same checkout was then fast-forwarded to 77cc35d, whose changes since
2f9ab76 are documents, run records and the ``make shift-case`` target (no
stage input), and ``make signoff FLOW_THREADS=12`` was run again at 02:24.
Every stage hash matched, so make kept the tile and the top up to the
detailed route, ran the top's ECO stage, final stage and GDS, and ran
every step of the recipe again from the start, the tile's sign-off
included. The figures below come from that second pass
(``build/signoff_all/steps.txt`` and the step logs, the stage reports under
``build/LEVEL/reports``, ``signoff_tile/report.json`` and
``signoff_top/report.json``) unless a line says otherwise.

Steps of make signoff
---------------------

=========================  ======  ===========================================================
step                       result  figures
=========================  ======  ===========================================================
tile-place                 PASS    placement's constraint check in both modes: 3,726 of 3,726
                                   registers clocked in the shift mode as in the functional
tile-constraints-negative  PASS    with ``scan_en`` held at 1 on the port the check fails:
                                   3,662 of 3,726 registers have no clock on their active edge
tile-gds                   PASS    tile to GDS and four views in 62 min (first pass)
tile-views-final           PASS
signoff-tile               PASS    **SIGNOFF PASS harrier_tile**, 26 passed; figures below
top-place                  PASS    3,386 of 3,386 registers clocked in the shift mode
top-constraints-negative   PASS    with ``scan_en`` held at 1 on the port the check fails:
                                   3,126 of 3,386 registers have no clock on their active edge
top-gds                    PASS    ECO, final stage and GDS in the second pass (1 h 34 min)
signoff-top                PASS    **SIGNOFF PASS harrier_top**, 29 passed; figures below
checks, power, flat        --      below; power is the one failing step
=========================  ======  ===========================================================

In the first pass the clone stood where the project's locked files are
not found beside it, so the tile's run had no ``lock`` check (``signoff
run --only lock`` passed it separately). For the second pass the locked
files were placed beside the clone, and both levels' runs passed ``lock``.

The tile (tile-k)
-----------------

======================  =========  ========  ========  ========  ==========================
Level, stage (time)     cells      setup     hold SS   hold FF   other
======================  =========  ========  ========  ========  ==========================
tile, placement (2 m)   23,491     -1.3      --        --
tile, clock tree (5 m)  25,634     +9.4      +15.3     +10.7
tile, global route      26,017     -4.2      +13.3     +9.3      overflow 0 (5 m)
tile, detailed (39 m)   26,017     -2.5      +10.6     +7.6      0 violations
tile, final (3 m)       26,017     +3.1      +10.6     +7.6
======================  =========  ========  ========  ========  ==========================

Setup and hold in ps, the flow's own reports (``reports/*_figures.txt``),
all from the first pass. The stage figures equal tile-j's (980df05,
``release11_work.rst``), whose constraints differed only in the shift SDC,
which no stage of the flow reads for repair.

Sign-off of the tile in the second pass (``signoff_tile/report.json``):
**SIGNOFF PASS**, 26 passed (not applicable: frozen, macros, antenna,
rebuilt, levels, goals, faults, record); setup +3.1 ps at SS, hold +7.6 ps
at FF and +12.0 ps at SS; IR drop 0.36%; register skew 63.7 ps; port skew
28.1 ps; 26,019 placed cells; cell area 4,034.9 um2; 11.72 mW. ``make
check-utilization`` on the final database: **56.9%** (4,034.9 of 7,088.9
um2) against 58%, PASS (sign-off's own count 57.3%).

The top (top-z)
---------------

=======================  =========  ========  ========  ========  ==============================
Stage (time)             cells      setup     hold SS   hold FF   other
=======================  =========  ========  ========  ========  ==============================
placement (12 m)         45,684     +5.8      --        --        floorplan stage 12 m
clock tree (16 m)        51,079     +8.2      +5.2      +5.6      skew 53.9 ps SS, port registers
                                                                  within 25.8 ps
global route (40 m)      51,655     +2.7      -5.0      -11.2     overflow 0
detailed route (2 h 49)  51,655     -20.9     -21.5     -13.7     0 violations, 9 iterations
ECO (1 h 19)             51,839     +12.2     +8.0      +6.1      0 router violations
final (13 m)             51,839     +12.2     +8.0      +6.1      skew 91.0 ps SS, 58.8 ps FF
=======================  =========  ========  ========  ========  ==============================

The placement equals top-y's (45,684 cells, setup +5.8 ps), which had the
same sources on the previous tile's views. The detailed route ran in the
first pass at twelve threads: 14,389 violations after the first pass,
then 4,743, 3,731, 212, 52, 33, 6, 6 and 0, in 2 h 49 min with the router
holding up to 30 GB. top-y, on eight threads, had routed clean in 80
minutes; the cause of the slower route (the thread count, the memory or
the layout) was not found. Setup and hold on the routed SPEF, before the
ECO stage, were -20.9 ps and -21.5 ps at SS.

The ECO stage (second pass) swapped 32 cells to their other flavour
(setup -20.9 to +9.6 ps), took one delay buffer out in front of a clock
gate of the SRAM output register, resized the drivers of two held wires
(setup +12.2 ps), added 10 slew buffers and 175 hold buffers (155 hold
endpoints, -21.5 ps), and routed 370 nets again. Its router reached 0
violations in four iterations (210 after the first, 8 after the third) and
took most of the stage's 79 minutes, 39 of them in the first iteration
over the whole die. The final stage reads setup +12.2
ps, hold +8.0 ps at SS and +6.1 ps at FF, and no slew or capacitance
violation.

Sign-off of the top (``signoff_top/report.json``, -j 8, 2 h 16 min beside power and the database checks):
**SIGNOFF PASS harrier_top**, 29 passed (not applicable: frozen, antenna,
rebuilt, faults, record), with ``levels`` reading the tile's PASS and
``goals`` including the die area. Slack over every register in both
modes:

============================  ==============  ==============  ==============
Slack (ps), sign-off          SS              TT              FF
============================  ==============  ==============  ==============
functional setup              +12.2           +132.2          +200.0
functional hold               +6.7            +10.2           +6.1
shift setup                   +4,336.2        +4,875.8        +5,157.3
shift hold                    +6.7            +10.2           +6.1
============================  ==============  ==============  ==============

Port registers within 33.4, 24.4 and 22.7 ps of the mean clock arrival at
SS, TT and FF (limit 47.2 ps); register clock slew 42.3 ps at TT; register
skew 91.0 ps at SS; IR drop 1.19% (VSS); 51,874 placed cells; cell area
6,325.1 um2; 0 router violations, no open or short; the DRC deck on 330 of
the die's 1,650 windows with no marker beyond a stock block's; LVS PASS.
The bench in sign-off: 26.5 cycles a crossing, latency 81 cycles with
spread 0, mutants 86.7% (control 90%), line and branch coverage 100%.

Shift mode with every register clocked
--------------------------------------

``make shift-case`` (``scripts/checks/shift_case.tcl``, run at 6e2ade9 on
this run's final databases) times each level's final database with its
flow SPEF in the shift mode, once with the SDC as committed and once with
``scan_en`` held at 1 on the port as the shift SDCs held it before
2f9ab76. Slacks in ps, one session a level and corner:

==============================  ===============  ===============  ===============  ===============
Figure                          tile, port       tile, SE pins    top, port        top, SE pins
==============================  ===============  ===============  ===============  ===============
unclocked registers, SS and FF  3,662 of 3,726   0 of 3,726       3,126 of 3,386   0 of 3,386
shift setup, SS                 +9,084.1         +5,205.0         +5,267.9         +4,336.2
shift setup, FF                 +9,551.1         +5,619.3         +9,407.5         +5,157.3
shift hold, SS                  +55.1            +12.0            +11.9            +6.7
shift hold, FF                  +16.8            +7.6             +6.5             +6.1
violating endpoints             0                0                0                0
==============================  ===============  ===============  ===============  ===============

With the SDC as committed the session's figures equal sign-off's shift
figures at both levels and corners. With the constant on the port only
the 64 ungated tile registers, the top's 260 ungated registers and the
ports were timed. Now the worst shift setup at each level is an enable
check from ``scan_en`` (a tile's ``scan_en`` pin at the top,
``u_zones.g_zone[3].u_activation_gate.u_icg/SE`` in the tile, 4 ns input
budget), and the worst shift hold is a functional hold path that the
shift mode shares (top: ``g_sector[6].u_front.data_high[20]_reg/D`` at SS,
``g_sector[5].u_front.early_open_reg/SI`` at FF; tile:
``layer2_weights[58]_reg/D`` at SS, behind ``wt_data[570]`` with its 25 ps
minimum). No shift violation was found, so nothing was repaired.

The first version of the script read the SDC before the parasitics. Its
port budgets then took a reference register 7.2 ps earlier than on the
extracted layout, and the tile's SS shift hold read +4.8 ps against
sign-off's +12.0 ps (``wt_data[570]`` to ``layer2_weights[58]_reg/D``,
input delay counted from a clock arrival of 270.9 ps instead of 278.1 ps).
6e2ade9 reads the SPEF first, as the flow's final stage does.

Checks, power and flat timing
-----------------------------

=========================  ======  ===========================================================
step                       result  figures
=========================  ======  ===========================================================
power                      FAIL    listed miss: 25% occupancy 52.3% of full load against 45%
                                   (twelve tiles 43.3%, busiest tile 51.5%, top 96.8%); idle
                                   8.3%; full load 169.0 mW of standard cells, SRAMs 8.9 mW more
                                   (estimate); flops behind gates 98.3% tile, 92.7% top
scan-sim-tile, -top        PASS    2 and 26 chains; scan-sim-negative fails a cut chain
xcheck                     PASS
check-slvt                 PASS    0% at both levels
check-utilization          PASS    56.9% against 58%
check-channels             PASS    2.16 um against 12 um
clock-slew-tile, -top      PASS    tile 81.3 ps worst against 320 ps; top 175.2 ps at SS against
                                   the SRAM pins' 227 ps; the negative run fails a 20 ps limit
flat-timing                PASS    func setup +3.1 ps at SS (in the tile; top to tile +14.1 ps),
                                   func hold +5.8 ps at FF, shift setup +4,315.5 ps at SS, shift
                                   hold +5.8 ps at FF, 0 unclocked registers in every session
flat-timing-negative       PASS    the check fails its bad input as it must
=========================  ======  ===========================================================

21 of 22 steps passed; ``make signoff`` ended with ``failed:power``.

Hand-off
--------

``make handoff`` and ``make handoff-negative`` were run in the same
checkout with ``HANDOFF_TILE`` and ``HANDOFF_TOP`` at folders of links to
the two levels' final files (see the note below), beside the top's
sign-off run. At 77cc35d the LEF check and both netlist checks passed,
and the Liberty check failed at both corners on one port::

    FAIL scan_out[25] setup: model 673.98 ps, database 667.34 ps, +6.64 ps
    FAIL scan_out[25] hold: model 163.52 ps, database 129.28 ps, -6.42 ps
    LIBERTY FAIL ss: 1 of 975 ports differ by more than 5.0 ps or are missing
    FAIL scan_out[25] setup: model 752.03 ps, database 743.76 ps, +8.27 ps
    FAIL scan_out[25] hold: model 71.78 ps, database 60.40 ps, -8.21 ps
    LIBERTY FAIL ff: 1 of 975 ports differ by more than 5.0 ps or are missing

``scan_out[25]`` leaves its last buffer (``wire19170``, a BUFx12f) over a
net of about 1.47 kohm and 5.1 fF. ``write_timing_model`` builds each
output table from the arrival with nothing at the pin and adds only the
driver's own rise with load, as though the load sat on the driver. At the
chip's 10 fF the database's wire delay grows from 4.7 to 16.2 ps at SS,
while the model adds 6.8 ps, so the model read 6.4 ps early (8.2 ps at
FF). e9cc40a measures each clocked output's delay and transition tables
again in the model's session with each table load at the pin
(``scripts/handoff/output_arcs.tcl``). With it, on the same build:

::

    976 signal pins and 2 supply pins compared; metals used M1 M2 M3 M4 M5 M6 M7 M8 M9; 12 placements of harrier_tile
    LEF PASS
      scan_out   setup   +0.11 ps at scan_out[25] (database slack 667.34 ps)
      scan_en    setup   -4.67 ps at scan_en (database slack -1098.43 ps)
    LIBERTY PASS ss: 975 ports within 5.0 ps
    LIBERTY PASS ff: 975 ports within 5.0 ps
    51889 instances, 976 ports, macros: harrier_tile 12 fakeram7_64x256 3
    NETLIST PASS harrier_top
    26019 instances, 836 ports, macros:
    NETLIST PASS harrier_tile

``make handoff-negative`` then failed each bad view as it must (LEF: the
moved ``out_valid``; Liberty: 943 of 975 ports with the FF model at SS;
netlist: the unknown ``hit_abort`` pin). ``make handoff-figures`` wrote
``doc/integration_figures.rst`` from these views and this run.

Note on the hand-off run
------------------------

The first ``make handoff`` was started without ``FLOW_THREADS=12``. The
thread count is part of each stage's input hash, so make began to rebuild
the tile in ``build/harrier_tile`` (synthesis to clock tree, on eight
threads) beside the top's sign-off. It was stopped in the tile's
global-route stage, before that stage wrote anything. The tile's final
database, GDS, netlist, SPEF, LEF and Liberty views were not touched (the
final database, GDS and synthesized netlist still had the hashes that the
tile's sign-off recorded), and no step of the run reads the earlier stage
files. The eight-thread rebuild gave the same placement (23,491 cells,
-1.3 ps) and clock tree (25,634 cells, +9.4 ps) as the twelve-thread one.
The hand-off was then run on links to the final files. Any make target
after ``make signoff`` must be given the build's ``FLOW_THREADS``.

Release bars
------------

At abdc563 (records only since e9cc40a, no stage input), ``signoff run
signoff/harrier_tile.toml --release -j 4`` and then ``signoff run
signoff/harrier_top.toml --release -j 12`` were run in the same checkout
on the same final databases, each with its own ``--out``. Both ended in
SIGNOFF PASS: the tile with 27 passed (not applicable: frozen, macros,
antenna, rebuilt, levels, goals, faults; record within its bounds of
``runs/signoff.csv``) in 34 min, the top with 30 passed (not applicable:
frozen, antenna, rebuilt, faults; ``levels`` reading the tile's PASS,
``goals`` and ``record`` passing) in 2 h 21 min. Their figures equal the
sign-off runs above (tile setup +3.1 ps, hold +7.6 ps; top setup +12.2 ps,
hold +6.1 ps; latency 81 with spread 0).

Open
----

Power at 25% occupancy (52.3% against 45%) stays a listed miss in
``signoff/pending``. The top's register skew is 91.0 ps at SS, above the
review's "about 80 ps"; sign-off judges no skew limit. The top's detailed route at twelve threads took
2 h 49 min against top-y's 80 minutes at eight; the cause was not found.
``scan_en``'s change at a scan flop's SE pin is timed in neither mode.
