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
tile-gds                   PASS    tile to GDS and four views in 62 min (with tile-views-final)
tile-views-final           PASS
signoff-tile               PASS    **SIGNOFF PASS harrier_tile**, 25 passed (not applicable:
                                   lock, frozen, macros, antenna, rebuilt, levels, goals, faults,
                                   record); figures below
top-place                  PASS    3,386 of 3,386 registers clocked in the shift mode
top-constraints-negative   PASS    with ``scan_en`` held at 1 on the port the check fails:
                                   3,126 of 3,386 registers have no clock on their active edge
top-gds                    --      not finished: detailed route in its third iteration when the
                                   session ended (below)
=========================  ======  ===========================================================

The clone stood where the project's locked files are not found beside it,
so the tile's whole run had no ``lock`` check. ``signoff run
signoff/harrier_tile.toml --only lock`` in the same checkout, with the
locked files beside it, passed it (3 of 3 items; ``signoff lock``: LOCK
PASS, 0 of 43 locked files missing or changed).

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

Setup and hold in ps, the flow's own reports (``reports/*_figures.txt``).
The stage figures equal tile-j's (980df05, ``release11_work.rst``), whose
constraints differed only in the shift SDC, which no stage of the flow
reads for repair.

Sign-off of the tile (``signoff_tile/report.json``): setup +3.1 ps at SS,
hold +7.6 ps at FF and +12.0 ps at SS; IR drop 0.36%; register skew 63.7
ps; port skew 28.1 ps; 26,019 placed cells; cell area 4,034.9 um2;
11.72 mW. ``make check-utilization`` on the final database: **56.9%**
(4,034.9 of 7,088.9 um2) against 58%, PASS (sign-off's own count 57.3%).

Shift mode with every register clocked
--------------------------------------

Sign-off's shift-mode figures of the tile, with the committed shift SDC:
setup +5,205.0 ps at SS, +5,619.3 ps at FF; hold +12.0 ps at SS, +7.6 ps
at FF, equal to the functional mode's hold.

``make shift-case`` (``scripts/checks/shift_case.tcl``) times a level's
final database with its flow SPEF in the shift mode, once with the SDC as
committed and once with ``scan_en`` held at 1 on the port as the shift SDCs
held it before 2f9ab76. On tile-k, one session a corner, slacks in ps:

==============================  ===============  ===============
Figure                          port (before)    SE pins (now)
==============================  ===============  ===============
unclocked registers, SS and FF  3,662 of 3,726   0 of 3,726
shift setup, SS                 +9,084.1         +5,211.9
shift setup, FF                 +9,551.1         +5,616.0
shift hold, SS                  +55.1            +4.8
shift hold, FF                  +16.8            +7.6
violating endpoints             0                0
==============================  ===============  ===============

Before the change the shift figures covered the 64 ungated registers and
the ports. Now the worst shift setup path is the clock gates' enable
check from ``scan_en`` (``u_zones.g_zone[3].u_activation_gate.u_icg/SE``,
4 ns input budget), and the worst shift hold at FF is the functional
mode's (``u_layer1.activations[200]_reg/D``). The session's SS hold, +4.8
ps, is below sign-off's +12.0 ps on the same database; the session reads
the flow's SPEF with the SS views alone and sign-off extracts again, and
the paths behind the difference were not read. The top's figures of
``make shift-case`` wait for its final database.

@@TOP@@
