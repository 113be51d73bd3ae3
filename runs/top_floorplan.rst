Top floorplan: supply grid and boundary cells
=============================================

The resized tile (91.152 x 77.760 um) gives a die of 328.320 x 492.480 um
(161,692 um2, against the goal of 168,000) and a spine of 125.28 um.
``flow/harrier_top/floorplan.tcl`` derives all three from the tile's LEF;
the floorplan of 93ca9f5 prints::

  outline: tile 91.152 x 77.760 um, die 328.320 x 492.480 um, spine 125.280 um
  grid: M5 straps from 2.208 um, rows end at most 2.802 um from a strap pair

The tile's own views were not final yet. The runs below used its early
views (same outline and pins), copied into this work tree's build folder,
and the sources of 26f1c84 (banks removed, input registers added), unless
a row names ac0a98f (the merge of main with the RTL of c69c1af).

Supply grid
-----------

The top's rails are M1 and M2 under M5 straps, which land on M8 straps,
which land on the M9 straps that are the supply pins. The tiles join the M8
straps from their own M5 pins, and each SRAM from M5 straps over its M4
stripes. The tile keeps its own grid and its own 1%.

In top-i the drop was 2.02% (VDD) and 2.13% (VSS), both at x = 111 um, and
the deck found 885 M6.W.2 and 209 V7.M7.EN.1 markers at the M5 to M8
stacks. top-n capped those stacks at six rows. Its partial sign-off run
read 2.49% on VDD at 66.7 mW, with the tiles drawing nothing, again at
x = 111 um. In the 242 deck windows that it
finished, no marker of either rule was left.

Cause
~~~~~

The worst point of both runs is where the spine's rows begin beside the
west tiles' pin edge. The M5 strap nearest to it stood in the tile's halo,
so the rails ran 9.4 um from their last stack to their end. A rail fed
from one end drops I L^2 / 2 against I S^2 / 8 for a span S fed from both,
so that 9.4 um stub dropped three times as much as a 10.8 um span. The
current map of top-n (``ir/VDD.current.csv``) gives the other parts. With
sign-off's resistances (V5 11.8, V6 and V7 8.2, V2 and V3 17.2, V4 11.8 ohm
a cut):

================================  =========  ===========  =====================
Part, worst in top-n's map        current    resistance   drop
================================  =========  ===========  =====================
M5 to M8 stack, six cuts a level  0.888 mA   4.70 ohm     4.2 mV (0.60%)
M2 to M5 stack at a rail          0.111 mA   20.2 ohm     2.2 mV (0.32%)
================================  =========  ===========  =====================

The worst stack stood at x = 228.0 um, y = 200.1 um, at the east tiles' pin
edge beside the SRAMs. Each stack served the 10.8 x 10.8 um between its
strap neighbours, so the six-row cap had raised the drop of every stack
from 1.4 to 4.7 ohm.

Fix
~~~

- M5 and M8 straps at 5.4 um instead of 10.8 um (M5 as in the tile). A
  stack now serves 5.4 x 5.4 um, a quarter of the current, and a rail span
  is half as long.
- Eight rows in every M5 to M8 stack. The M6 pad is then (8 - 1) x 0.078
  + 0.032 + 2 x 0.011 = 0.600 um tall, under M6.W.2's 0.64 um (nine rows
  would give 0.678 um), and V7 has as many rows as V6, so every V7 sits on
  its M7 pad. A stack is 3.5 ohm, and the worst stack of top-n's map would
  drop 0.222 mA x 3.5 ohm = 0.78 mV.
- The M5 offset is chosen on the 48 nm grid so that no row span (margins,
  spine, spine beside the SRAMs) ends more than 2.8 um from a strap pair.
- M8 straps are 1.6 um wide with 1.0 um between the two nets and 1.2 um to
  the next pair, the technology LEF's spacing for wide, long runs. The M8
  offset of 0.5 um leaves both nets a strap over the north margin's short
  rows: at 1.0 and 2.0 um pdngen stopped with PDN-0179 there.
- The core straps stop 1 um above and below the SRAMs (half the halo). At
  2 um they ended 18 nm past the first rail beyond the stack, and pdngen
  dropped that rail's stacks (PDN-0195).

IR drop
~~~~~~~

No routed top with the new RTL exists yet, so sign-off's ir has not run on
this grid. The rows below are our own analyses with
``scripts/ir_estimate.tcl``, set up as sign-off's ir is (its resistances,
the M9 pins as sources, static), in the build folder and on loads of our
own. A grid given as ``IR_GRID`` replaces the database's grid in the
session; "six rows" is the grid section of f351e8a's floorplan (10.8 um
pitches, stacks capped at six rows), and "trial" this grid as first tried
on top-n's outline (5.4 um pitches and eight rows, but the M5 straps set
0.2 um inside the spine's west row ends and M8 at an offset of 2.0 um).

- On top-n's routed database each instance drew what top-n's sign-off run
  gave it, except the tiles (12.5 mW each, as in top-i). These rows were
  made before the script was written, by a scratch form of its ``IR_WATTS``
  case with the same commands.
- On the placement of 93ca9f5 the top's own cells drew 50 mW in all (top-i's
  drew 49 mW), spread by their STA power at a uniform activity, with 12.5 mW
  a tile and 6 mW an SRAM. In the first pair of rows every cell was scaled
  alike. In the second pair a cell that drives clock pins kept its STA
  power unscaled, and one that drives more than 50 kept only its internal
  power, since before the tree its net's whole switching lands on that one
  cell.

==========================================  ==========  ========  ========  ==========================================
Database and loads                          grid        VDD       VSS       worst point
==========================================  ==========  ========  ========  ==========================================
top-i, sign-off, workload (217.2 mW)        first pass  2.02%     2.13%     x = 111 um, the spine's row ends
top-n, sign-off, tiles at 0 (66.7 mW)       six rows    2.49%     --        (111.7, 358.8), the same place
top-n, own run, the same loads              six rows    2.49%     --        the same
top-n, own run, tiles at 12.5 mW            trial       1.01%     1.10%     tile pins; VSS at the SRAMs' east side
93ca9f5 placed, all scaled alike            six rows    3.77%     3.93%     (103.8, 309.7), the west row ends
93ca9f5 placed, all scaled alike            93ca9f5     1.51%     1.56%     (106.7, 309.7), input clock gates
93ca9f5 placed, clock drivers unscaled      six rows    3.26%     3.00%     (224.5, 173.6), the east row ends
93ca9f5 placed, clock drivers unscaled      93ca9f5     1.21%     1.15%     (183.8, 227.1), SRAM output register
ac0a98f placed, clock drivers unscaled      ac0a98f     1.14%     1.11%     (183.8, 227.1), SRAM output register
==========================================  ==========  ========  ========  ==========================================

The second pair is the better estimate. Before the tree the clock drivers
draw 0.74 mW in STA, far less than a built tree will, so those rows still
put the clock's share on the data cells.

On the new placement the old grid fails where top-i failed, at the row
ends beside the tiles' pin edges, which now hold the weight bands and the
input registers. PSM loads a hard block at its pins at the block's
centre height, so each tile's pins read about 7 mV (1.0% to 1.1%) on any
grid with 5.4 um M8 straps. The largest stub left, 2.8 um, is at the row
ends east of the SRAM stack, beside the SRAM output register, the second
hottest place of the new placement.

DRC
~~~

The grid was checked by ``scripts/grid_window_drc.py``, which cuts windows
of M4 to M9 out of a DEF (whole shapes, macro pins on M4 and M5 drawn as
metal) and runs the kit's deck from the flow's platform on each. Markers of
the rules that stock blocks break too (``V*.AUX.2``, ``M5.W.2`` and the
others that sign-off lists) are only counted. The six windows, in um, lie
on the west spine edge (95, 300, 115, 320), over a tile (40, 280, 60, 300),
over the SRAMs (155, 215, 175, 235), on the east spine edge (215, 140, 235,
160), in the north margin (95, 475, 115, 492.48) and in the east margin
(310, 380, 328.32, 400). On the floorplan of 93ca9f5::

  GRID DRC PASS: 0 markers outside the stock rules

Three more windows, over the SRAM stack's north end (170, 305, 190, 325),
its south end (140, 160, 160, 180) and beside it to the east (180, 240,
200, 260), where the straps now stop 1 um from the SRAMs, passed as well.

The same outline with the first pass's grid (stacks not capped) fails, as
top-i did::

  window 95,300,115,320: M6.W.2 8; 476 markers in stock rules
  ...
  GRID DRC FAIL: 59 markers outside the stock rules

V7.M7.EN.1 did not show in those windows. Sign-off's drc on a routed top,
where signal wires meet the grid, has not run.

Boundary cells
--------------

``flow/harrier_top/place.tcl`` finds four groups of cells by their nets and
seeds them before global placement. They stay fixed while the placer
spreads the rest, so their fan-in and fan-out are drawn to them, and no
cell has to be pushed out of a band after the fact. They are released for
repair. Those that repair left at their size (all of them in this run) are
held again through legalization and released after it.

Each cell's distance from its aim is measured from the nearest point of its
outline, after legalization, in um (mean, with the largest in brackets), as
the stage writes it to ``3_place_seeds.txt``:

=================  =====  ==========================================  ============  ==============
Group              cells  aim                                         seeded        not seeded
=================  =====  ==========================================  ============  ==============
weight band        8,712  the tile's pin edge, at the pin's height    0.49 (1.13)   2.35 (5.09)
input registers    858    the column east of the west tile's band,    0.10 (1.35)   117.5 (236.3)
                          at the pin's height
output register    97     the east edge, at the pin's height          0.11 (0.11)   205.0 (418.3)
reset register     1      the rst_n pin                               0.60          415.4
=================  =====  ==========================================  ============  ==============

The weight band holds the driver of every ``wt_data`` pin (726 a tile, a
NOR2x1 in this netlist) in pin order. Its depth is sized so that the band
is 60% full over the pins' 246 rows with one cell's width to spare: 2.16 um,
45% full on average and at most 60% in any row. The input registers are
every register whose D is an ``in_data``, ``in_valid`` or ``in_first`` net,
132 a tile row and 66 more in row 0, where the configuration decoder takes
sector 0's data pins directly. The output register is found as the driver
of each ``out_*`` net or the register behind its one inverter or buffer;
the 28 zero outputs have none.

With the seeds free in legalization, the band cells ended 2.51 um from
their aim on average (5.90 at most) and had moved 2.13 um (5.89); held,
they did not move.

Placement figures (``3_place_figures.txt``, SS setup, FF hold, before the
tree):

======================  ===========  ===========  ===========  ===========
Run                     setup WNS    setup TNS    hold WNS     hold TNS
======================  ===========  ===========  ===========  ===========
seeds held              -5.8 ps      -5.8 ps      -7.2 ps      -653.3 ps
seeds free              -5.4 ps      -5.4 ps      -7.2 ps      -653.3 ps
not seeded              -20.6 ps     -20.6 ps     -7.0 ps      -872.2 ps
ac0a98f, seeds held     7.6 ps       0.0          -7.2 ps      -787.7 ps
======================  ===========  ===========  ===========  ===========

With seeds, the one setup miss runs from ``reset_top_reg``, at the rst_n
pin at the south end, to ``out_data[72]_reg`` beside tile row 4. Without
them it runs from ``g_sector[8].u_front.early_busy_reg`` to
``u_weights.decide_c_reg``. The run without seeds is the same tree with
``flow/harrier_top/place.tcl`` out of the way, in a separate build folder.
On ac0a98f (41,761 cells) every group ended as far from its aim as in the
table above, to the hundredth of a micron, and setup is met.

Not run
-------

- Sign-off's ir and drc (``--only ir``, ``--only drc``) on a routed top:
  none exists with the new sources.
- A global route of the placement of ac0a98f (``flow/groute.tcl``, eight
  threads) was still removing overflow after 25 extra iterations and 36
  minutes, and was stopped. top-n's global route after the tree had needed
  7. Whether the overflow lies at the pin walls, in the spine's bus or
  beside the SRAMs was not seen, and no placement without seeds was routed
  to compare.
- The final tile's LEF, to check the outline with its own views.
- The IR figures on the new placement rest on an assumed power (uniform
  activity, 50 mW for the top's cells, 12.5 mW a tile), not on the bench's
  workload.
