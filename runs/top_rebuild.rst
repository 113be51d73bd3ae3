Top rebuilt on the new sources (top-p, top-q)
=============================================

top-p is the top built by make (``make build/harrier_top/6_groute.odb``,
eight threads) on the sources of 968c760, with tile-g inside: the RTL
without the spine's weight banks and with registered inputs, the designed
clock structure, the supply grid at 5.4 um and the boundary cells placed
by script. Figures are from the stage reports under
``build/harrier_top/reports``.

Before this build two trial builds of the same flow, out of make and with
the resized tile's early views, found the causes of the first two changes
below:

- The out register seeded in the die's east margin, beyond the eastern
  tile, took its clock 87 ps after the mean at SS; it now stands at the
  spine's east edge beside row 4.
- The reset register seeded at the south pin missed SS by 116.4 ps into the
  northern rows' clock gate enables; it is left to the placer.
- A global route of the first trial's clock-tree database did not finish
  its extra iterations in 31 minutes. Without extra iterations it left
  65,000 vertical overflow at the two pin walls, where the weight gates
  stood in a band 2.16 um deep. Global routes with three extra iterations
  after placement then gave:

  ===================================  ==========  ============  =========
  Weight gates (placement of 516fe56)  total       vertical      M6
  ===================================  ==========  ============  =========
  band 8.6 um deep, 15% full           1,544       0             1,344
  placed freely, no band               11,079      20            9,443
  ===================================  ==========  ============  =========

  The band is now 15% full, and the stacks over the tiles have four rows
  instead of eight, to give back M6 where the eastern sectors' inputs cross
  the western tiles.

Placement and clock tree
------------------------

========================================  =====================================
Figure                                    top-p
========================================  =====================================
top cells, placed / after the tree        41,519 / 44,900 (3,371 flops)
setup / hold at placement                 +4.8 ps at SS / -7.4 ps at FF
boundary cells from their targets         weight band 0.48 um (max 0.81), input
                                          registers 0.10 um (max 1.35), out
                                          register 0.00 um
mean clock latency, SS / TT / FF          722.5 / 526.4 / 414.2 ps
skew between top registers, SS            59.6 ps
port registers from the mean, SS/TT/FF    33.4 / 19.6 / 19.6 ps (limit 47.2)
register clock slew at TT, worst tap      36.2 ps (limit 60)
SRAM clock slew                           79.4 ps worst (limit 227)
SRAM clock ahead of its launching regs    63.8 to 67.6 ps at FF
hold buffers added at the tree stage      1,301 (871 endpoints)
setup / hold after the tree's repair      -22.1 ps at SS / -2.5 ps at SS,
                                          -1.1 ps at FF
========================================  =====================================

The three setup misses after the tree are ``in_data[701]`` to ``[703]``
into sector 10's ``data_high`` register. Each path holds two hold buffers
ahead of the port buffer and a third after it, which the hold repair put in
for the SS hold check against the reference register, and a BUFx2 driving
the 17 fF wire across the western tile::

  in_data[701] (in)                          1.2   1243.2
  hold23975/Y (BUFx2)                       25.4   1268.6
  hold23187/Y (BUFx2)                       24.6   1293.2
  input669/Y (BUFx2)            17.2 fF     73.3   1366.5
  hold23188/Y (BUFx2)           17.1 fF    136.8   1503.3
  g_sector[10].u_front.data_high[29]_reg/D  27.1   1530.4   slack -22.1

Global route
------------

The stage's global route (``FLOW_STEP=global flow/route.tcl``) had not
returned after 67 minutes, still in FastRoute's rip-up and reroute, and was
stopped, so top-p has no ``6_groute.odb``. A separate global
route of the same clock-tree database with three extra iterations
(``global_route -congestion_iterations 3 -allow_congestion``, four
threads) ended with 311 overflow after the router had dropped the doubled
spacing of six clock nets to relieve it (GRT-0273)::

  Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
  M2       1984054   466367   23.51%        2 / 0 /  64
  M4       1911178   379599   19.86%        2 / 0 / 105
  M6       2141077   283086   13.22%        2 / 0 / 134
  Total   13398424  2596319   19.38%        7 / 3 / 311

Of the 311, 196 lie between x = 200 and 220 um and y = 100 and 200 um, on the
horizontal layers, where the out register's column, the weight gates' band
of tile row 4's eastern tile and that tile's pin wall meet the 97 wires
that leave for the east pins. The rest is spread over the western tiles'
M6. Without extra iterations the same database read 81,970, nearly all
vertical at the two pin walls, which the iterations clear.

A third global route of the same database, with the tree builder's
non-default rules taken off its 214 root nets (the trunk's 21 kept) and ten
extra iterations, still left overflow after the ten and went on to drop
the trunk's rule on ``clock_row3_branch_1``; it was stopped there, as was
the stage's own global route after 67 minutes.

Open, for the next build: the route stage needs a global route that ends.
The causes to take first are the out register's column beside row 4's
eastern band, and the non-default rules that the tree builder gives its
root nets, which make the router loop through one net at a time. Detailed
routing, the ECO stage, GDS and the sign-off run were not reached.


Weight broadcast trunks and global route (top-q)
------------------------------------------------

top-p's global route did not end because the 726 weight nets, each from
one SRAM output register bit to twelve AND gates, were left to the repair's
Steiner trees: a net's trunk ran along the eastern band beside the pin
wall, so all 726 trunks shared the same few vertical tracks there
(``wire`` buffers of those trunks: 313 in a 12 x 20 um box beside row 4's
eastern band, where 196 of the 311 overflow were). The placement now gives
each gate a buffer of its own, placed by script level with its gate in a
column of the bit's own, and the register net runs vertically in those
columns (``flow/harrier_top/place.tcl``, plan section Floorplan). Each step
was judged with a global route of the placed or clock-tree database
(``global_route -allow_congestion``, extra iterations as given); the
scripts are not in the repository:

=====================================================  ===========  =====================
Placement of the weight buffers (sources)               iterations   overflow after
=====================================================  ===========  =====================
one buffer a row, one column, both sides (trial)       3            6,382 (M6 5,558 over
                                                                    the SRAM stack)
a buffer a gate, west and east columns, register       3            1,793 (M6 1,715)
net crossing the stack (trial)
as above, SRAM grid stacks of four rows (6d4684f)      3            1,605
as above (6d4684f)                                     15           0
west column fed by two bridges beyond the stack        stage's      0, in 3 min
ends (0a8d1e0, placed database)
=====================================================  ===========  =====================

Two more causes showed only in the stage's own global route of 6d4684f,
which ended without overflow:

- The ``in_*`` and ``out_*`` wires whose pins sat on M6 tracks cut by the
  grid's stacks over the tiles went round them: ``in_data[443]``'s wire
  read 50.8 fF where the straight one has 17, with 420 ps of slew. The west
  and east pins now take only M6 tracks clear of the stacks (6f40d5b).
- With the register nets crossing the SRAM stack on M6, its only
  horizontal layer there, the clock nets of rows 2 and 3 went round the
  stack below their layer range: ``clock_row3_registers`` had 133 um of
  M2 and 42 um of M3 and 368 ps of wire delay to one of its buffers at SS,
  and setup read -309 ps and hold -196 ps at FF on the global-route
  parasitics. A route of the same database with the clock layers set to
  M5 to M7 kept that net on M2 to M4, so the router does not hold clock
  nets to their layers where the upper layers are full. The western
  column is now fed by a bridge buffer beyond each end of the stack, so no
  weight wire crosses it (0a8d1e0).

The hold repair at the tree put a buffer on ``in_data[701]``'s wire across
the western tile, which legalization took into the south margin and back
(137 ps at SS, top-p's -22.1 ps). From the tree on, the in_* and out_*
wires across the tiles are kept whole (``dont_touch``), and hold delay goes
on the short nets at the pin or the register (6d4684f).

========================================  =====================================
Figure (top-q, sources of 0a8d1e0)        value
========================================  =====================================
top cells, placed / after the tree /      44,217 / 47,798 / 48,720
after global route                        (3,371 flops)
setup / hold at placement                 +4.2 ps at SS / -7.9 ps at FF
weight paths at placement (ideal clock)   +51.3 ps (sector 4) to +373 ps
mean clock latency, SS / TT / FF          715.4 / 521.7 / 410.9 ps
skew between top registers, SS/TT/FF      65.1 / 44.9 / 38.9 ps (limit 80)
port registers from the mean, SS/TT/FF    23.0 / 18.9 / 21.2 ps (limit 47.2)
register clock slew at TT, worst tap      36.7 ps (limit 60)
SRAM clock slew                           79.5 ps worst (limit 227)
SRAM clock ahead of its launching regs    64.9 to 72.7 ps at FF
hold buffers added at the tree stage      1,415
setup / hold after the tree's repair      +6.4 ps / -0.9 ps at SS, -0.2 ps at FF
global route (stage)                      overflow 0, 28 min with repair
setup / hold at global route              -34.3 ps / -24.3 ps at SS,
                                          -15.2 ps at FF
========================================  =====================================

The stage's global-route report (``6_groute_timing.txt``) lists 233 pins
over the 320 ps slew limit, all but three on the ``in_*`` and ``out_*``
wires across the tiles (67 out wires at both ends, 95 input register D
pins), up to 623.8 ps at ``output876/A``: with repair kept off those wires, their drivers (INVx1
beside the out register, BUFx2 at the input pins) stayed as placement sized
them, and the global route took some of them off their pin's track (37.3 fF
for ``out_data[62]``). The fix, a stronger driver for each such wire where
it is kept whole, is not in these sources.

Detailed route (top-q)
----------------------

The stage's detailed route (``FLOW_STEP=detailed flow/route.tcl``, eight
threads, peak 28 GB) started from top-q's ``6_groute.odb`` at 03:52:

==========================  ==========================
Router iteration            violations after
==========================  ==========================
0 (35 min)                  13,063
1 (36 min)                  4,378
2 (13 min)                  3,957
3                           389
4                           113
5                           87
6, 7 (guides tiles)         38
8 to 26                     21 to 35
==========================  ==========================

From the eighth iteration on the router only moved the last 21 to 35
violations about (about a minute an iteration), and it was still running
at 06:10, 138 minutes in, when the session's runs were stopped. top-q
therefore has no ``7_route.odb``; where the violations stand was not read.
The ECO stage, GDS, the sign-off run and the project's top checks were not
reached. The next build starts from the sources of bbfbdec or later, whose
stronger boundary drivers change the clock stage and everything after it.

Build top-r (sources of 0f8ffca and 5298edf)
--------------------------------------------

top-r is the first top built by make on the sources of bbfbdec and later:
the stronger drivers of the boundary wires, the detailed route capped at
30 iterations with its markers written every fourth (0f8ffca), and the
ECO stage of 5298edf. The tile inside is tile-g; its route stages were not
run again after 0f8ffca and 5298edf, since tile-g's route ends clean at its
seventh iteration, below the cap, and its ECO round ends before any route.
``make top-gds FLOW_THREADS=8`` ran in a work tree of its own, from the
placement on (synthesis and floorplan unchanged from top-q).

==========================  ======================================================
Stage (time)                figures (``reports/*_figures.txt``, ``5_cts_taps.txt``)
==========================  ======================================================
placement (7 min)           44,217 cells, setup +4.2 ps, as top-q
clock tree (11 min)         port registers 23.0 / 18.9 / 21.2 ps from the mean at
                            SS / TT / FF, skew 65.2 / 45.0 / 38.9 ps, register
                            clock slew 36.7 ps at TT, SRAM clock slew 79.5 ps and
                            64.9 to 72.7 ps ahead at FF; 2,371 hold buffers (top-q
                            1,415: the stronger boundary drivers make the input
                            paths faster); setup +6.4 ps, hold -0.2 ps at FF
global route (25 min)       overflow 0; setup -20.4 ps (top-q -34.3), hold -30.6 ps
                            at SS and -17.7 ps at FF on global-route parasitics;
                            5 pins over the 320 ps slew limit (top-q 233), worst
                            330 ps
==========================  ======================================================

The hold misses at global route are the input registers of the sector
fronts (``in_data`` to ``data_low`` and ``data_high``), whose clocks come
behind the fronts' clock gates up to 126 ps after the reference register
of the port budgets. The stage repairs hold on placement parasitics
(``flow/harrier_top/clock.tcl``), on which these paths pass; a trial
repair on the stage's database with global-route parasitics (out of make,
four threads, 221 s) inserted 229 buffers, all on the short nets between
the pin and the boundary wire's driver, and left hold at +6.3 ps (SS) and
+6.1 ps (FF) with setup at -17.2 ps. The ECO stage repairs them on the
extracted parasitics.

Detailed route (eight threads, 30 iterations, 2 h 57 min with extraction):

==========================  ==========================
Router iteration            violations after
==========================  ==========================
0 (31 min)                  15,619
1 (36 min)                  4,645
2 (12 min)                  4,109
3 (7 min)                   407
4                           102
5                           91
6 to 30 (about 3 min each)  33 to 74, 39 after the 30th
==========================  ==========================

The markers of the fourth iteration (``reports/7_route_drc.rpt-4.rpt``)
named the cause: 87 of the 102 were rect-only shapes on M4 and M5, every
one on a net of the clock trunk's rule (``clock_trunk_*``,
``clock_north_*``, ``clock_south_*``, ``clock_row*_branch_*``), three
markers at each via where a trunk wire of double width met the via's
narrower enclosure. The rule doubled the width on M4 to M7, and the kit's
deck forbids a width that is an even multiple of a layer's minimum (M4.W.3
to M7.W.3), so sign-off's drc would also have marked every trunk wire. The
39 violations left after the 30th iteration are all rect-only on M5, on
``clock_row2_branch_1`` (21), ``clock_row2_branch_2`` (9) and
``clock_row3_branch_1`` (9). top-q's stall from its eighth iteration had
the same cause.

With the SPEF extracted from the routed database, the stage read setup
+5.3 ps at SS, hold -22.5 ps at SS and -12.7 ps at FF
(``reports/7_route_figures.txt``).

ECO and final stage (top-r)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage of 5298edf (75 minutes) gave the trunk rule each layer's
minimum width at double spacing and routed its 21 nets again, repaired 11
slew violations and hold with 264 buffers, and routed 569 nets again; its
detailed route went from 639 violations to 0 in five iterations. The final
stage (14 minutes) and the GDS (1 minute) followed.

==========================  ==================  =====================================
Figure                      routing and ECO     final stage, fresh extraction
                            (``7_route.spef``)  (``reports/8_final_figures.txt``)
==========================  ==================  =====================================
setup, SS                   +5.3 ps             -57.3 ps (TNS -2,029 ps)
hold, SS / FF               -22.5 / -12.7 ps    -10.9 / -20.2 ps
slew over 320 ps            12 pins             43 pins, all ``wt_row_*_west_*/A``
router violations           39                  0
cells, cell area            49,672, 6,064 um2   49,947, 6,084 um2
==========================  ==================  =====================================

The two columns disagree because the routing stage's SPEF lost the
parasitics of every net whose name is also an instance's name: the
per-gate buffers, the bridges and the clock's register roots of the
top's scripts name their output nets after themselves. The SPEF reader
takes such a net's nodes (``wt_bridge_south_6:42``) for pins of the
instance and drops them (over 1,000 STA-1652 warnings in ``7_route.log``
and ``7_eco.log``). The ECO stage renamed those nets only after it had
read that SPEF, so it repaired without their wires; the final stage
extracts again after the rename and reads every net. The worst paths run
from the SRAM output register through the bridges and the western trunk
columns into the tiles' ``wt_data`` pins (``sram_data[612]`` into sector
4: bridge 64.8 ps, column buffer 119.8 ps with its input at over 300 ps
of slew). Each bridge drives three column buffers over 37 to 41 fF. The
worst hold paths at FF are input pins into the sector fronts' pin
registers (``in_first[8]`` -20.2 ps, ``in_valid[8]`` -19.9 ps,
``in_data[162]`` -14.9 ps) and one scan hop between fronts
(``g_sector[10].u_front.early_open_reg`` to sector 9's ``pin_first_reg``,
-16.1 ps; ``reports/8_final_timing.txt``).

Since 5e6f128 the routing stage renames those nets before it writes its
database and SPEF, so the report and the ECO stage see the same wires as
the final stage. The bridges' load is the next cause to fix at the trunk
columns (a stronger bridge, or one bridge a row).

Own checks on top-r's final database (``make check-channels``,
``make check-slvt``, with ``CHECKS_TOP_DB`` and ``CHECKS_TILE_DB`` at the
final databases): channels 2.16 um against 12 um, PASS; SLVT 0 of 49,982
top cells and 0 of 27,287 in the tile, PASS; ``make scan-sim-top``: all 26
chains flush and shift after capture without an error, SCAN PASS;
``make clock-slew-top`` on the final SPEF: 5,723 clock pins in each mode
and corner, worst 170.4 ps at SS against that pin's 227 ps, none over its
limit, CLOCK SLEW PASS. ``make flat-timing`` needs a sign-off run's
folder of the top and was not run.

The sign-off command's timing group alone was run on top-r's final files
(``signoff run signoff/harrier_top.toml --only timing -j 6``, signoff
1.6d; a partial run, no sign-off). It agrees with the final stage's own
report: setup -57.3 ps at SS in the functional mode from
``u_weights.sram_data[612]_reg`` to ``g_sector[4].u_tile/wt_data[612]``
(138 of 17,288 endpoints, -2.029 ns in all); hold -11.2 ps at SS
(``in_data[578]``), -14.1 ps at TT and -20.0 ps at FF (``in_first[8]``,
144 endpoints), the same in the shift mode; slew 43 pins over 320 ps at
SS, 10 at TT and 4 at FF, all on the bridges' nets (worst
``wt_row_0_west_124/A``, 381.4 ps). Parasitics and corners passed.

The tile's whole sign-off run was made again in top-r's build folder on
tile-g's files (``signoff run signoff/harrier_tile.toml -j 6``, signoff
1.6d): SIGNOFF PASS, 27 checks passed, setup +1.7 ps, hold +7.6 ps, as
recorded for tile-g. The top's whole sign-off run on top-r was not made,
since the 2 h 57 min route and the 75-minute ECO stage left no time for it
before the runs had to stop, and its known setup and slew misses above come
first.

Build top-s (sources of dbff06a to efab318)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

top-s is the first top built on the trunk rule without doubled width
(dbff06a) and with the nets renamed before the routing stage's SPEF
(5e6f128), tile-g inside, eight threads, by ``make top-gds``. Placement,
clock tree and global route ran on the sources of dbff06a; the routing
stage on those of 104bb22 (its global route kept, since 104bb22 changed only
the detailed step of ``flow/route.tcl``, and the stage's input list was
renewed by hand to that file's new hash); the ECO, final and GDS stages on
efab318. tile-g's files in that build folder are byte-identical to top-r's
(``8_final.odb`` and ``harrier_tile.gds`` compared by SHA-256).

==========================  ======================================================
Stage (time)                figures (``reports/*_figures.txt``)
==========================  ======================================================
placement, clock tree       as top-r: 44,217 cells; port registers 23.0 / 18.9 /
                            21.2 ps from the mean at SS / TT / FF; setup +6.4 ps
global route (28 min)       overflow 0; after the stage's repair (853 slew
                            buffers, 47 hold buffers): setup -0.4 ps, hold
                            -31.8 ps at SS and -28.9 ps at FF on global-route
                            parasitics, worst slew pin 322.6 ps
detailed route (1 h 41 min  10,508 nets renamed, no STA-1652 warning; router
with extraction)            violations 12,789 / 4,170 / 3,772 / 355 / 26 / 12 /
                            12 / 0 after iterations 0 to 7 (31, 36, 13 and 8
                            minutes for the first four); on its SPEF: setup
                            -67.4 ps, hold -30.1 ps at SS and -17.4 ps at FF,
                            44 slew violations
ECO (2 h 0 min)             see below: setup -59.9 ps, hold +5.0 ps, 16 slew
                            violations, 506 router violations
final stage (8 min), GDS    setup -59.9 ps at SS (TNS -597.1 ps), hold +7.6 ps
                            at SS and +5.5 ps at FF, 50,239 cells, 6,108 um2
==========================  ======================================================

The trunk rule at minimum widths removed the router's stall: top-r's route
stayed at 33 to 74 violations from its sixth iteration to its 30th, top-s's
reached 0 at its seventh. With every net's parasitics in its SPEF, the
routing stage now reads what the final stage of top-r read (setup -67.4 ps
against -57.3 ps there, on the same weight paths).

ECO stage of top-s
^^^^^^^^^^^^^^^^^^

The first ECO run (sources of 104bb22) stopped in its flavour swaps with
``[ERROR ODB-0368] Attempt to change master of dont_touch instance
clock_group_delay_1_90_2``: a hold path named a delay cell of the top's
clock, which ``flow/harrier_top/clock.tcl`` marks dont_touch. efab318 makes
both swap rounds skip dont_touch cells. tile-g's ECO stage was run again on
efab318's ``flow/eco.tcl`` in a scratch folder (four threads): the same 29
swaps, and every one of its 28,284 instances has the master and place of
the build's ``7_eco.odb``, so the tile's input list was renewed by hand to
the file's new hash instead of rebuilding the tile and the top under it.

The second run (efab318) swapped nothing (each round cost hold and was
taken back), then repaired on the routed SPEF with estimates for the nets
that repair creates: 43 slew buffers, 192 cells resized (setup +0.006 ps on
those estimates), 527 hold buffers (hold +6.0 ps), and 1,398 nets to route
again. The detailed route went from 4,563 violations to 510 in two
iterations and then stopped with ``[ERROR DRT-1231] Pin
u_weights.sram_data\[649\]_reg/SE does not have access point``; the stage's
retry destroyed that pin's net (``net14856``, a ``scan_en`` branch) and
routed again, and this second route started over on every net: 13,655,
4,822, 4,328, 782, 551, 507 violations after iterations 0 to 5, then 506
from the 12th to the 30th. The markers (``reports/7_eco_drc.rpt``) are 427
metal spacing, 33 shorts and 46 end-of-line and cut rules, 384 of them on
M2 and 72 on M1, in three bands: x = 100 to 115 um (172, the spine's west
edge where the sector fronts' pin registers, the weight gates and the
fronts' clock buffers stand at full density), x = 175 to 195 um (200, the
SRAM output registers) and x = 205 to 225 um (96). Most name a clock net of
the fronts or the weight store (``clknet_0_g_sector[10].u_front.high_clock``)
against ``VDD``, ``VSS`` or a weight column's net. The first route of the
stage, on the same cells, stood at 510 when it stopped, so the cells that
the repair placed into those full rows are the likely cause rather than the
restart.

With routed parasitics the repair's estimates did not hold at the weight
bridges: the final stage's worst path is ``u_weights.sram_data[444]_reg``
through ``wt_bridge_north_444`` (BUFx4) and a BUFx2 that repair added
behind it (``wire18732``, 39.9 fF, 263 ps of slew at its output) into
``wt_row_0_west_444`` and sector 0's ``wt_data[444]`` (-59.9 ps). Hold is
met at every corner (+5.5 ps at FF): the input paths into the fronts' pin
registers, which top-r's ECO stage could not see (their clock net
``clock_row4_registers_8`` was one of the nets without parasitics), are
repaired.

Own checks on top-s's final database (``CHECKS_TOP_DB`` and
``CHECKS_TILE_DB`` at the final databases): ``make check-channels`` 2.16 um,
PASS; ``make check-slvt`` 0% at both levels, PASS; ``make scan-sim-top``
SCAN PASS, 26 chains; ``make clock-slew-top`` 5,723 clock pins in each mode
and corner, worst 162.7 ps at SS against that pin's 227 ps, CLOCK SLEW PASS.
The power script was not run on top-s.

Whole sign-off run of top-s
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/harrier_top.toml -j 10 --out build/signoff_top``
(signoff 1.6d, 59 minutes) on top-s's final files, with tile-g's sign-off
folder copied from top-r's build folder (the tile's files are
byte-identical). The configuration was that of efab318.

::

    SIGNOFF FAIL harrier_top (not signed off): 22 passed; failed: structure, ir, drc, levels, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

==========  ========  ==========================================================
Check       Result    Items
==========  ========  ==========================================================
slack       open      setup -59.9 ps at SS in the functional mode,
                      ``u_weights.sram_data[444]_reg/QN`` to
                      ``g_sector[0].u_tile/wt_data[444]``, 59 of 17,288
                      endpoints, -597.1 ps in all; every other item passes,
                      hold in both modes at SS, TT and FF included
clocks      open      port registers 47.25 ps from the mean at SS against
                      47.17 ps (one of 959,
                      ``g_sector[11].u_front.data_low[7]_reg``), 30.1 ps at
                      TT, 20.8 ps at FF; register clock slew 54.2 ps at TT
                      against 60 ps
electrical  open      16 pins over 320 ps at SS, 2 at TT, in both modes, all
                      ``wt_row_*_west_*/A`` (worst ``wt_row_5_west_650/A``,
                      368.9 ps)
ir          fail      drop 1.28% on VDD and 1.27% on VSS against 2% (pass);
                      the pending row has nothing left to cover
drc         fail      GDS and database agree; the deck ran 258 rules on 330
                      of the die's 1,650 windows with no judged marker
                      (125,628 markers in 15 rules that stock blocks break
                      too, not judged); the pending row has nothing left to
                      cover
levels      fail      tile-g's report passes; the pending row has nothing left
                      to cover
structure   fail      ``out_data[17]``, ``[35]``, ``[53]`` and ``[71]`` are
                      constant and not listed; the latch allowance
                      ``scan_lockup_*`` matches nothing
record      fail      ten figures differ from the recorded ones, which are
                      top-i's (setup -182.1 ps, 29,767 synthesized cells)
others      pass      lock, size, design, equiv, bench, coverage, rtl,
                      gatesim, placement, mutants, parasitics, corners, grid,
                      crossings, power (196.6 mW at TT, tiles counted with
                      12.5 mW each and the SRAMs' model), lvs, macros,
                      exceptions, constrained, sdc, routing, goals
==========  ========  ==========================================================

After the run:

- The rows ``harrier_top:ir``, ``harrier_top:drc`` and
  ``harrier_top:levels`` leave ``signoff/pending``. The ECO stage's own
  router still reports 506 violations (section "ECO stage of top-s"); the
  deck's sampled windows did not meet them, and they stay open in the
  README.
- The four constant outputs are bit 17 of each candidate field, the zone
  field's bit 2, which is zero with four zones a sector (the sorter takes
  0 for it since e493913). They are listed in ``signoff/harrier_top.toml``
  with that reason.
- Chains 0 to 23 carry no top flop since the top's flops fell to 3,371
  (chains 24 and 25 hold 1,686 and 1,685), so no chain passes between the
  levels and the stitcher places no lockup latch. The latch allowance
  leaves the configuration, and ``doc/plan.rst`` and
  ``doc/integration.rst`` describe the chains as built.
- The record stays top-i's until a run that passes.

Flat timing of top-s
~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` with top-s's sign-off folder and tile-g's (about
seven minutes, two timing sessions at a time)::

    FLAT FAIL func_ss_setup_worst_slack_ps is -77.8; func_ss_class_top_to_tile_slack_ps is -77.8

In the functional mode at SS, 229 endpoints miss setup, -3,249.6 ps in all,
every one top to tile (the weight broadcast into the tiles' input
registers); inside the tiles +17.5 ps, top only +14.6 ps, tile to top
+131.6 ps. Hold is met flat: +5.5 ps at FF in the functional mode (top
only, inside the tiles +7.6 ps, top to tile +11.2 ps) and +7.5 ps in the
shift mode. The weight paths read 17.9 ps worse flat than at the tile's
pins in sign-off (-59.9 ps), since flat timing follows them past the
tile's pins to its input registers; they close with the bridges.

Build top-t (sources of 953df95 and 974fa3e)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

top-t is built by ``make top-gds FLOW_THREADS=8`` from the placement on,
synthesis and floorplan kept from top-s, tile-g inside (the tile's files
copied from top-s's build folder). Placement to detailed route ran on the
sources of 953df95, which make three changes in the top's own flow files,
each from a cause read on top-s:

- the weight bridges are BUFx12f instead of BUFx4
  (``flow/harrier_top/place.tcl``);
- the global-route stage repairs hold a second time, on the fresh global
  route's parasitics (``flow/harrier_top/clock.tcl``);
- a BUFx12f at the ``scan_en`` pin drives its tree (``flow/harrier_top/clock.tcl``).

The ECO, final and GDS stages ran on 974fa3e, which adds the ECO stage's
level hook: ``flow/harrier_top/eco.tcl`` measures the port registers' clock
arrivals on the routed SPEF as the port budgets do, and puts delay buffers
in front of each clock gate whose port registers stand more than 35 ps
ahead of the mean at SS. 974fa3e also changes ``flow/eco.tcl``, which the
tile's ECO stage reads: tile-g's ECO stage was run again on 974fa3e in a
scratch folder (eight threads, 25 s) and wrote a ``7_eco.odb`` with the
same SHA-256 as the build's, so the tile's stage input list was renewed by
hand to the file's new hash rather than rebuilding the tile and the top
under it.

==========================  ======================================================
Stage (time)                figures (``reports/*_figures.txt``, ``5_cts_taps.txt``)
==========================  ======================================================
placement (3 min)           44,279 cells, setup +4.5 ps, hold -8.1 ps before the
                            tree
clock tree (5 min)          port registers 23.4 / 18.7 / 21.1 ps from the mean at
                            SS / TT / FF, skew 64.8 / 44.5 / 38.9 ps, SRAM clock
                            slew 79.5 ps and 67.2 to 72.3 ps ahead at FF; 2,372
                            hold buffers; setup +7.3 ps, hold +2.2 ps at SS and
                            -0.3 ps at FF; ``scan_en`` buffered at its pin
global route (21 min)       overflow 0; 345 slew buffers (top-s 853); hold on
                            placement parasitics 55 buffers, then on the fresh
                            route's parasitics 419 endpoints, 621 buffers, +6.0
                            ps; after the stage's last route: setup -11.8 ps
                            (reset register to three clock gates' enables), the
                            weight paths +1.6 ps, hold -31.6 ps at SS and -20.8
                            ps at FF (TNS -809.5 ps against top-s's -4,415.5 ps)
detailed route (1 h 5 min   10,508 nets renamed; router violations 15,171 /
with extraction)            4,259 / 4,129 / 282 / 47 / 12 / 11 / 11 / 0 after
                            iterations 0 to 8 (19, 25, 9 and 5 minutes for the
                            first four); on its SPEF: setup -52.9 ps at SS (TNS
                            -1,239.7 ps), hold -24.8 ps at SS and -11.8 ps at FF,
                            27 slew violations
ECO (1 h 52 min)            see below: setup +8.6 ps, hold +4.6 ps, 13 slew
                            violations, 426 router violations
final stage (7 min), GDS    setup +8.6 ps at SS (TNS 0), hold +4.6 ps at SS and
                            +4.9 ps at FF, 13 pins over the slew limit (worst
                            ``wt_row_0_west_122/A``, 402.0 ps), 49,935 cells,
                            6,216 um2; register skew 87.5 ps at SS and 45.8 ps
                            at FF (``8_final_figures.txt``)
==========================  ======================================================

The hold figures of the global-route stage are read with the SDC that the
stage reads on placement parasitics, whose reference register for the
port budgets (``staged_word[44]_reg``) is not the one nearest the mean on
global-route parasitics. A session that read the stage's database, routed
it again and read the SDC after the global-route parasitics (out of make,
four threads) gave hold -15.0 ps at SS and -13.6 ps at FF. Either way the
repair on the fresh route's parasitics left the ECO stage 143 hold buffers
to place instead of top-s's 527.

The BUFx12f bridges did not close the weight paths by themselves. On the
routed SPEF the worst, ``u_weights.sram_data[693]_reg`` to sector 4's
``wt_data[693]``, spends 350 ps in the register's net (six repeaters up the
eastern column to the north end), 44 ps in the bridge, whose output slew is
18.4 ps into 38.2 fF, and then 204.3 ps to the input of
``wt_row_2_west_693``. The bridge stands at (180.1, 373.7) um, beyond the
stack's north end; its net runs 37 um west to the column and 116 um down it
to row 2, beside the stack (rows 0, 1 and 2 at y = 418, 338 and 258 um).
That wire is the cause, and it leads to d80b0db (bridges in the column at
the middle row of their half), built so far to global route as top-u.

ECO stage of top-t
^^^^^^^^^^^^^^^^^^

The flavour swaps (one round, 436 cells) raised setup on the routed SPEF
from -52.9 ps to +7.4 ps and left 21 slew violations. The top's
port-register step then found sector 11's low clock gate with port
registers 46.1 ps ahead of the mean at SS (956 port registers measured) and
put one delay buffer in front of it. The repair added 15 slew buffers on 21
nets, no setup change, and 143 hold buffers, and 317 nets lost their wires.

The first detailed route went to 665 and 426 violations after iterations 0
and 1 and stopped in iteration 2 with ``[ERROR DRT-1231] Pin
u_weights.sram_data\[268\]_reg/SE does not have access point``. The
stage's retry routed every net again, as in top-s: 15,561 / 4,856 / 4,522
/ 700 / 445 / 435 violations after iterations 0 to 5, 427 from the 8th and
426 from the 16th to the 30th. The 426 are the same by layer and rule as
those after the first route's second iteration (343 M2 and 65 M1 metal
spacing, 9 shorts, 2 cut spacing), so the restart did not cause them. 413
of them name a leaf clock net (``clknet_0_*``, ``*group_clock``,
``*_clock``) at x = 100 to 115 um (147, the sector fronts' gates) and 175
to 225 um (the weight store's groups and the sorter), mostly against
``VDD`` or a weight column's net. The routing stage had left the same nets
clean. Among the 436 swapped cells were clock gates and leaf buffers on the
worst paths' launching clocks (``u_weights.u_sram.g_group[20].u_gate.u_icg``
and its ``clkbuf_*`` as ``_L`` cells in the final stage's worst path); the
kit's R and L views of those cells differ only in the implant layer, so the
swap moves no pin, but the router takes a changed instance's pins afresh.
top-s, whose repair changed 87 cells' flavour, kept 506 violations of the
same kind. This is a finding from the markers and the swap list, not a
tested cause: 6bb8d6a keeps every cell of the clock network out of the
swaps and the repair, and top-t2 (below) tests it.

The delay buffer's net, which ``clock_buffer`` names after its buffer, was
a second fault of the stage: the final netlist names
``eco_port_delay_1_1`` twice, and the SPEF drops the net's parasitics.
9638658 renames it.

Own checks on top-t's final database: ``make check-channels`` PASS
(2.16 um), ``make check-slvt`` PASS (0%), ``make scan-sim-top`` SCAN PASS
(26 chains); ``make clock-slew-top`` stopped in every session with
``8_final.spef leaves 1 drivers of the clock tree without parasitics, for
example eco_port_delay_1_1/Y`` (CLOCK SLEW FAIL).

Whole sign-off run of top-t
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/harrier_top.toml -j 10 --record --out
build/signoff_top`` (signoff 1.6d, 66 minutes) on top-t's final files, with
tile-g's sign-off folder copied from top-s's build folder, beside the
hand-off target, the own checks, top-t2's ECO stage for its first minutes,
two attempts at top-u's detailed route (each ended by the kernel's
out-of-memory killer, at 25 GB, while sign-off's tools held up to 16 GB)
and, for its first 24 minutes, the power script (stopped to free memory). The
configuration was that of 974fa3e. ``--record`` was given so that a
passing run would renew ``runs/signoff.csv``; the run failed, and the file
as committed keeps the earlier figures::

    SIGNOFF FAIL harrier_top (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, crossings, routing, power, ir, lvs, parasitics, slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

===========  ========  =========================================================
Check        Result    Items
===========  ========  =========================================================
slack        fail      every item passes: setup +8.6 ps at SS in the functional
                       mode (``u_weights.sram_data[660]_reg/QN`` to sector 4's
                       ``wt_data[660]``), hold +4.6 ps at FF (``in_data[706]``
                       to ``g_sector[11].u_front.data_low[2]_reg/D``), output
                       hold +53.2 ps; the check fails only because the pending
                       row ``harrier_top:slack`` covers nothing (removed)
clocks       fail      every item passes: port registers 37.8 / 24.9 / 19.4 ps
                       from the mean at SS / TT / FF against 47.17 ps (top-s:
                       47.25 ps at SS), register clock slew 40.4 ps at TT
                       against 60 ps; the pending row ``harrier_top:clocks``
                       covers nothing (removed)
electrical   open      13 pins over 320 ps at SS, 5 at TT, 4 at FF in both
                       modes, all ``wt_row_*_west_*/A`` in rows 0, 1 and 5
                       (worst ``wt_row_0_west_122/A``, 402.0 ps)
seven        error     rtl, structure, crossings, equiv, gatesim, power and ir:
                       yosys stops on the final netlist (``Cannot add cell
                       \eco_port_delay_1_1' because a signal with the same
                       name was already created``)
lvs          fail      ``eco_port_delay_1_1`` open: the clock pin of
                       ``g_sector[11].u_front.u_low_gate.u_icg`` does not reach
                       the delay buffer's output
routing      fail      the same open
parasitics   fail      ``eco_port_delay_1_1`` has no parasitics at SS, TT, FF
drc          pass      0 judged markers on 330 of the die's 1,650 windows
                       (125,801 markers in 15 rules that stock blocks break
                       too, not judged); the ECO router's 426 violations were
                       not met by the sampled windows
others       pass      lock, size, design, bench, coverage, mutants,
                       placement, corners, grid, exceptions, constrained, sdc,
                       macros, levels (tile-g's report), goals
===========  ========  =========================================================

The delay buffer's net lies on the clock of sector 11's low front
registers, so slack and clocks timed those registers without that net's
wire (a few um at the gate); the figures above stand with that caveat.
After the run the two pending rows leave ``signoff/pending`` and the
electrical row carries top-t's figures.

Flat timing of top-t
^^^^^^^^^^^^^^^^^^^^

``make flat-timing`` with top-t's sign-off folder and tile-g's, after the
sign-off run::

    FLAT FAIL func_ss has 1 unannotated drivers; func_ss_setup_worst_slack_ps is -10.5; func_ss_class_top_to_tile_slack_ps is -10.5; func_ss_class_top_only_slack_ps is -9.6; func_ff has 1 unannotated drivers; shift_ss has 1 unannotated drivers; shift_ff has 1 unannotated drivers

In the functional mode at SS 9 endpoints miss setup: the weight paths
followed into the tiles' input registers (``u_weights.sram_data[452]_reg``
to ``g_sector[0].u_tile/g_layer1_weights[3].field[68]_reg``, -10.5 ps;
top-s -77.8 ps) and ``in_data[748]`` into
``g_sector[11].u_front.data_high[12]_reg`` (-9.6 ps); inside the tiles
+17.5 ps, tile to top +136.7 ps. Hold is met flat: +6.0 ps at FF in the
functional mode and +11.3 ps in the shift mode. The unannotated driver is
the ECO's delay buffer on the net named like it.

Power of top-t
^^^^^^^^^^^^^^

``python3 scripts/power/run.py --sectors all --jobs 3`` on tile-g's and
top-t's final databases and SPEF (TT, clock propagated through the trees,
bench activity; 1,056 s, run after the sign-off run, since the first
attempt beside it was stopped to free memory)::

    block            workload     102.417     76.083      0.078    178.578
    block            idle           9.947      5.833      0.107     15.887
    block            quarter       50.916     44.445      0.082     95.443
    top                            13.4%   ok     96.5% MISS
    block                           8.9%   ok     53.4% MISS
    gated flops tile    3662 of   3726   98.3%  ok (limit 90%)
    gated flops top     3126 of   3371   92.7%  ok (limit 90%)
    POWER FAIL: tile quarter/full is 53.8%, limit 45%; top quarter/full is 96.5%, limit 45%; block quarter/full is 53.4%, limit 45%

The spine distribution takes 21.80 mW at full load and 21.19 mW at 25%
occupancy, as on top-r. The SRAMs (8.94 mW, typical-only model) are left
out of every figure. The top's SPEF lacks the parasitics of one short
clock net (``eco_port_delay_1_1``).

ECO of top-t2 (stopped)
^^^^^^^^^^^^^^^^^^^^^^^

top-t2 is top-t's routed database (``7_route.odb`` and ``7_route.spef``
copied) through the ECO stage of 6bb8d6a and then 9638658, by ``make
top-gds FLOW_THREADS=8`` in a build folder of its own. tile-g's ECO stage
ran again there on each commit's ``flow/eco.tcl`` and wrote the same
``7_eco.odb`` (SHA-256 ``f4b2753c...``) as top-t's build, so nothing of the
tile ran after it. On 6bb8d6a the stage kept 587 cells of the clock network
out of its changes, swapped 389 cells (setup +4.2 ps on the routed SPEF, 21
slew violations, hold -24.8 ps) and found sector 11's low gate 47.8 ps
ahead; it was stopped there to add 9638658's net names, and stopped again
in its swaps on 9638658 to give the machine to top-u's detailed route, so
its route has not run. Whether the clock network's cells were the cause
of the 426 router violations is still open.

Build top-u to global route (sources of d80b0db)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

top-u is top-t with the weight bridges in their bits' western columns at
the middle row of each half (d80b0db), synthesis and floorplan kept from
top-t, eight threads, by make to the global-route stage. Those stages ran
on a tree whose only difference from d80b0db was the absence of the ECO
commits 6bb8d6a and 9638658, whose files none of them reads (their input
lists are the same).

==========================  ======================================================
Stage (time)                figures (``reports/*_figures.txt``, ``5_cts_taps.txt``)
==========================  ======================================================
placement (4 min)           45,772 cells (top-t 44,279: repair buffered the
                            register nets that now cross the spine beyond the
                            stack's ends), setup +4.5 ps, hold -7.9 ps
clock tree (5 min)          port registers 23.3 / 18.9 / 21.2 ps from the mean at
                            SS / TT / FF, skew 65.4 / 45.1 / 39.0 ps, SRAMs 64.1
                            to 72.7 ps ahead at FF; setup +7.2 ps, hold +2.2 ps
                            at SS and -0.3 ps at FF
global route (20 min)       overflow 0; 185 slew buffers (top-t 345); hold
                            buffers 56 and 535; setup -13.0 ps (input paths
                            into sector 10's front, behind their hold buffers),
                            no weight path among the 5 worst; hold -25.0 ps at
                            SS and -20.8 ps at FF
==========================  ======================================================

Two detailed routes of top-u (``make build/harrier_top/7_route.odb``) were
started beside top-t's sign-off run and both were ended by the kernel's
out-of-memory killer, at about 25 GB each, in their first iteration
(8,551 and 8,858 violations at 50% and 70% of it), while sign-off's tools
held up to 16 GB and the power script 5 GB. The detailed route of the top
needs about 29 GB and runs alone. With no routed figures, the bridges'
effect on the weight paths and the slew pins is still to be measured.

Flat timing: the port reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's SDC times its ports against the register nearest the mean clock
arrival. In the top's stages and sign-off the tiles are macros and their
registers are not counted; linked flat, they joined the mean, and
top-t's flat run took ``g_sector[4].u_tile/g_layer1_weights[3].field[6]_reg``
(late arrival 689.7 ps at SS) as the reference for every port. The top-only
miss of that run (``in_data[748]`` into sector 11's front, -9.6 ps) came
from that shift: the path, its parasitics and its clocks are the top's own.
``scripts/flat_timing/session.tcl`` now reads a copy of the SDC in which
the reference register is chosen the same way over the top's registers only.
Run again on top-t's and tile-g's sign-off folders (``flat_timing.py
--modes func --corners SS``, and ``--negative``):

==========================  ============================  ============================
Figure, func SS             all registers (before)        top's registers (now)
==========================  ============================  ============================
mean clock arrival          636.6 ps                      612.3 ps
reference register          a tile's ``field[6]_reg``     ``u_weights.g_tile[6]
                                                          .g_field[18].field_enable_reg``
top only                    -9.6 ps                       +14.1 ps
tile to top                 +136.7 ps                     +114.2 ps
top to tile                 -10.5 ps                      -10.5 ps
in tile                     +17.5 ps                      +17.5 ps
violating endpoints         9                             8
==========================  ============================  ============================

The top-to-tile miss stays: the weight path from ``u_weights.sram_data[452]_reg``
through the north bridge, 190 ps of wire into ``wt_row_0_west_452`` and the
last AND gate into sector 0's input register, which top-t's own sign-off
passed with the tile's Liberty model. The negative test (the shift mode at a
tenth of its period) still fails the check, as it must
(``shift_ss_setup_worst_slack_ps`` -3,454.6 ps).
