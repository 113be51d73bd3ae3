Top: clock tree, global and detailed route of top-i
===================================================

The top at 345.6 x 518.4 um with twelve tiles of tile-d was built from the
sources of 2d91d83 (RTL of 982b39a) with eight threads, through ``make
top-gds``: placement, clock tree and global route in a second work tree
whose build folder held a copy of the tile's, then detailed route, ECO and
the final stages in the main build folder on the flow of b539f70, whose
route, ECO and finish stages read the same inputs (the ECO stage there
also renames the lockup latches' nets).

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

The first attempt was stopped after its first pass. The second, from the
same global-route database, ran to the end in 2 h 13 min with eight
threads and a peak of 36.7 GB, and ended with no violations::

    iteration   0       1      2      3     4    5 to 7    8
    violations  24,444  4,223  3,415  196   25   3, 1, 1   0

    [harrier_top] 7_route done in 8391 s

The first three passes took 44, 52 and 22 minutes; most of that went to
the crowded columns along the tiles' pin walls (``top_clock_tree.rst``,
"Two placement trials for the pin walls"). 1,458 mm of wire and 639,702
vias. On the router's extraction at 7_route:

====================  ==================  ==================
7_route               SS                  FF
====================  ==================  ==================
setup WNS / TNS       -141.2 / -6,210 ps  +72.9 ps
hold WNS / TNS        -75.4 / -3,192 ps   -72.0 / -7,373 ps
slew violations       371 (flow SDC)
====================  ==================  ==================

The worst setup endpoint is the tile of sector 0's ``scan_in[0]``: the
flow leaves ``scan_en`` free, so the shift path from the lockup latch,
which opens on the clock's low phase, is timed at the functional period.
Sign-off holds ``scan_en`` at 0 in the functional mode.

Outputs held at zero
--------------------

The worst slew violations at global route and after routing are the
outputs ``out_data[100]`` to ``out_data[127]``, which the RTL holds at 0.
Synthesis drives each from a ``TIELOx1`` through a ``BUFx2``, and
placement left both in the middle of the spine, about 200 um from the
pins on the east edge: up to 2.0 ns of slew at the pin, against 320 ps.
The resizer leaves constant nets alone, so no repair stage touched them.
The flow after this pass puts such a driver and its tie cell beside the
pin at placement (``place_constant_outputs`` in ``flow/place.tcl``).

ECO
---

The ECO stage repaired on the routed parasitics::

    eco: 101 nets renamed
    [INFO RSZ-0034] Found 187 slew violations.
    [INFO RSZ-0038] Inserted 179 buffers in 185 nets.
    [INFO RSZ-0094] Found 163 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 683 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1761 hold buffers.
    eco: 3602 nets routed again

Setup stayed at -141.2 ps (the scan path above). Hold repair ended at
-25.4 ps (TNS -444 ps) on the routed parasitics. Its detailed route
passed 11,191 and then 1,796 violations in 73 minutes and stopped in its
third pass with DRT-1231 on two scan inputs that the patch had crowded::

    [ERROR DRT-1231] Pin u_sorter.g_sector\[8\].g_candidate\[1\].held_quality\[0\]_reg/SI does not have access point
    [ERROR DRT-1231] Pin u_weights.g_bank\[0\].u_fields.row_in\[37\]_reg/SI does not have access point

The stage then took those two nets' wires off too and started the route
again, as it is written to. That second route began with 27,002
violations after its first pass (44 minutes) and was stopped in its second
pass, since the final stages and the whole sign-off run could not have
followed within the session; its cores went to the tile's rebuild on the
new flow. The top therefore has a routed database (``7_route.odb``, no
violations) but no ECO result, GDS or sign-off run yet. Its inputs stand
in the build folder as the flow of b539f70 made them, so the ECO stage and
everything after it can run there again on that flow.
