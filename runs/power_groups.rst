Power by group at 25% occupancy
===============================

The 25% load must stay within 45% of full load at the block. After the
banks left the spine, we measured where the tiles' power goes, group by
group, on the signed-off tile-e (sources of 8e525c7, whose tile RTL is the
current one) and on the first placement of the top without banks. The
tiles cannot reach the 35% of their full load that the block needs by any
change of the tile alone that keeps full-load power, because one input
register per tile has to load whenever any zone of its sector is busy.

Method
------

``scripts/power/run.py`` runs the bench's ``workload``,
``idle`` and ``quarter`` cases on the RTL (Verilator) and records every
tile's ports per cycle, replays each of the twelve records into the tile's
gate-level netlist (Icarus, zero delay with 10 ps on storage outputs), and
reads the dumps into OpenROAD at TT. Power is averaged over the bench's
window, cycles 1338 to 2423 of 2530 (1,086 cycles, 41 crossings). The top
runs under the bench with the tiles replaced by stand-ins that replay
their candidates. SRAM power (8.9 mW) is left out.

=======================  ==========================================  ===================  =======
Run                      Database                                    Parasitics           Scripts
=======================  ==========================================  ===================  =======
tile routed              tile-e ``8_final.odb``, tree propagated     ``8_final.spef``     52a77ce
tile placed              tile-e ``3_place.odb``, ideal clock         placement estimate   45622a7
tile placed, pin edge    the same, input path moved (below)          placement estimate   45622a7
top placed               top of c69c1af (no banks), ``3_place.odb``  placement estimate   45622a7
=======================  ==========================================  ===================  =======

The routed run and the top were measured together (``--sectors all`` with
both levels), the placed run likewise, and the pin-edge database was read
with the placed run's dumps, since its netlist is the same.

Groups are formed from the netlist. A register belongs to a group by its
name. A repeater belongs to the register that it repeats, and a gate goes
with the registers that it feeds, except that the repeaters after the tile
input register and the first gates they reach (the zones' isolation gates)
form the input fan-out, and the gates and port buffers in front of the
input register form its D side. Clock cells are traced from ``clk``: the
trunk up to the clock gates, the gates themselves, and the tree below each
gate, named after the registers that it clocks. The groups of every run add
up to its total within 0.5%, which the script checks.

All dumps of a level are read in one OpenROAD session. A database after
the clock tree is read with its clock propagated through the tree's cells.
With an ideal clock the routed tile reads 1 to 4% higher in internal
power (sector 0's full load 12.705 mW against 12.586 mW), which is how
45622a7 measured it; 52a77ce fixed that.

Tile groups
-----------

The twelve tiles of the routed run together (mW):

=================================  ========  ========  ========  ========
Group                                  Full      Idle       25%  25%/full
=================================  ========  ========  ========  ========
input register D side                 15.01      0.09     10.27     68.4%
input register                        14.67      0.13     10.12     69.0%
clock to input register                8.95      0.08      6.12     68.4%
input fan-out                          6.04      0.02      1.85     30.7%
zone datapath                         77.17      0.68     22.04     28.6%
clock to zone datapath                14.13      0.08      4.11     29.1%
zone former                            1.81      0.83      1.08     59.9%
clock to zone former                   1.14      0.76      0.86     75.4%
classifier and arbiter                 0.93      0.13      0.41     44.0%
clock to classifier and arbiter        0.83      0.03      0.29     35.0%
control                                0.57      0.51      0.83    145.4%
clock to control                       0.08      0.08      0.08    100.0%
clock gates                            1.24      0.38      0.70     56.6%
clock trunk                            8.24      8.24      8.24    100.0%
all                                  150.81     12.05     67.01     44.4%
=================================  ========  ========  ========  ========

The most active tile (sector 5) draws 52.8% of its full load at 25%
occupancy, the least active (sector 10) 33.3%. Each tile's input
register loads a layer field in the rounds whose crossing has a busy zone
in that tile's sector: 68.8% of the round cycles on average, from 48.8%
(sector 10) to 85.3% (sector 5), while exactly a quarter of the zones are
busy. Three groups follow that rate and not occupancy: the D side (port
buffers, the gates in front of the flops and their wires from the east
pin edge), the
register itself and the clock tree below its gates. Together they are
38.63 mW of full load (25.6%) and 26.51 mW at 25%
occupancy. The zone datapaths and the fan-out after the isolation gates
follow occupancy (28.6% and about 30%), and the clock trunk costs the same
8.24 mW in every load.

The placed database without a clock tree gives 40.3% (idle
2.5%), close to the first pass's figure. The clock tree adds the
trunk, which never switches off, and the trees below the input register's
gates, which load with the register, so the routed ratio is higher.

Exact occupancy
---------------

The quarter case places its hits only in zones that it makes busy (two to
four stations each), so a sector's early flag is set exactly when one of
its zones is busy. The top's ``wt_en`` is therefore already exact for this
load, and gating the input register's fields from the tile's own
occupancy (known in L+4, two cycles before row 0 reaches the register)
would change nothing here. It would help only when single-station hits
light up the early flags of crossings with no busy zone.

Moving the input path to the pin edge
-------------------------------------

The register's flops lie spread over the tile (their centre is near
x = 27 um, the pins at x = 97.8 um), so the D side carries every bit across
most of the tile. To see whether the wire is the problem, the 730 flops,
the gates in front of them and their port buffers of the placed tile were moved to
the y of their pins in a band 5 to 8 um from the east edge and legalized
(``detailed_placement`` moved no cell more than 11 um):

=======================  ===============  ===============
Group (mW, full / 25%)   as placed        at the pin edge
=======================  ===============  ===============
input register D side    14.36 / 9.81     4.70 / 3.21
input register           14.82 / 10.23    24.00 / 16.49
input fan-out            5.53 / 1.50      6.33 / 1.70
zone datapath            76.19 / 21.79    77.19 / 22.11
all                      118.96 / 47.97   120.34 / 48.19
25% / full               40.3%            40.0%
=======================  ===============  ===============

The D side shrinks, but the register's own nets to the four zones grow by
about as much, so the total and the ratio barely move. The bits must cross
the tile to reach the zones wherever the register stands.

What the tile can reach
-----------------------

With the routed figures, the tile's 25% load is bounded from below by
removing or converting the input path's groups, while the other groups
stay as measured:

==========================================================  ===========
Input path (D side, register, its clock tree) assumed       25% / full
==========================================================  ===========
as measured                                                 44.4%
no wire and no clock tree, flops' internal power only       38.9%
costing nothing at all                                      36.1%
same full-load power, following occupancy like the zones   34.2%
==========================================================  ===========

Only the last row reaches 35%, and it needs the weights to be held per
zone. A register per zone (three more copies of the 672 bits that the
zones take) would follow occupancy, but its flops and clock trees alone
would add about 65 mW at full load, 43% of the tiles' full load, so it
lowers the ratio only by raising full load. Isolation gates beside the
register, so that each zone's wires carry data only while that zone is
busy, would not help either as the tile is placed: the four zones' trees
share one region (the centres of their layer-1 pipeline flops lie within
15 um of each other), so four wires from the register would cost more at
full load than the one tree that now reaches all four zones.

Top
---

The top without banks, placed, before the clock tree (mW):

=============================  ========  ========  ========  ========
Group                              Full      Idle       25%  25%/full
=============================  ========  ========  ========  ========
spine distribution                16.25      0.21     15.67     96.4%
SRAM output register               1.12      0.02      1.12    100.0%
tile controls                      0.71      0.04      0.60     84.6%
sector fronts                      1.00      0.64      0.74     74.2%
sequencer and configuration        0.35      0.28      0.32     90.0%
sorter and output                  0.17      0.07      0.18    102.5%
clock gates, control, others       0.43      0.22      0.42     97.4%
all                               20.03      1.49     19.03     95.0%
=============================  ========  ========  ========  ========

The spine distribution (the SRAM output register's repeaters to the
twelve taps and the field gates in front of each tile) is 16.25 mW and
stays at 96.4% in the 25% load, since some sector needs every
round. With this top, the block reaches 45% only if the twelve tiles'
25% load falls to 57.8 mW, which is 38.4% of their
routed full load, against 67.0 mW measured. On the placed
databases of both levels the block stands at 48.2% (tiles
40.3%, top 95.0%); with the routed tiles and the placed top at
50.4%.

Proposal and review
-------------------

No change of the tile alone meets the target without raising full-load
power, so no architecture change was proposed for review and no RTL was
changed. The figures above say what a change must do: the input path must load at
about the zones' rate, or the spine and the tiles' clock trunks, which
switch in every round, must shrink by more than the whole input path.

Open
----

- The 25% limit stays missed (``signoff/pending``, ``power_ratio``).
- The top's figures are before its clock tree, whose trunk will add power
  in every load and raise the block's ratio further.
- The routed tile is tile-e at 98 x 82 um. The tile resized to 91 x 78 um
  and rebuilt for the 650 ps weight budget was not measured.
- Merging clock gates with equal enables (the four per zone in layer 1,
  the five on the input register's layer-1 fields) would cut the trunk,
  the second largest group that does not follow occupancy. It was not
  tried.
- The top's RTL in these runs is c69c1af, whose sequencer differs from
  this branch's. The bench passed on its netlist with this branch's
  testbench and tile records.

Resized tile and the top after its tree (tile-g, top-q)
--------------------------------------------------------

``scripts/power/run.py --sectors all --jobs 4`` (scripts of b821d11) on
tile-g's ``8_final.odb`` with its ``8_final.spef`` and tree, and top-q's
``5_cts.odb`` (sources of 0a8d1e0: a buffer a weight gate in trunk
columns, bridges beyond the SRAM stack) with its tree and the placement
wire estimate; run time 25 minutes. Summary in ``build/power_q/summary.txt``
of that run (mW, TT):

==================  ========  ========  ========  ===========  ============
Level                   Full      Idle       25%  idle/full    25%/full
==================  ========  ========  ========  ===========  ============
tiles, all twelve    149.766    12.021    67.628  8.0%         45.2%
top                   26.174     3.340    25.193  12.8%        96.3%
block                175.940    15.361    92.822  8.7%         52.8%
==================  ========  ========  ========  ===========  ============

The top's spine distribution (the weight register's repeaters, the trunk
columns, bridges and per-gate buffers, and the AND gates) draws 19.956 mW
at full load and 19.318 mW at 25% (96.8%), against 16.3 mW in the placed
top of c69c1af, since the SRAM output register reloads in every round
that any sector needs and every buffer ahead of the AND gates follows it.
The top's clock trunk adds 1.407 mW in every load. Flops behind clock
gates: tile 98.3%, top 92.7%. The SRAMs, left out of every figure, read
8.94 mW in each load from their typical view.

What the figures say for the next change: with the tiles at 45.2%, the
block reaches 45% only if the top's distribution follows the tiles'
need, for example by moving the per-tile AND gate ahead of the per-gate
buffer and branch (each buffer then an AND gate enabled by its tile's
field enable), which leaves only the register and the trunk columns
switching in every round. It was not tried.

Both levels routed (tile-g, top-r)
----------------------------------

``scripts/power/run.py --sectors all --jobs 3`` (scripts as of 5298edf) on
tile-g's ``8_final.odb`` with its ``8_final.spef`` and top-r's
``8_final.odb`` with its ``8_final.spef`` (sources of 5298edf), both with
their clock trees propagated; every sector replayed at gate level; run
time 29 minutes. This is the first measurement with both levels routed
and extracted. Summary of that run (mW, TT, the bench's window, cycles
1338 to 2423):

==================  ========  ========  ========  ===========  ============
Level                   Full      Idle       25%  idle/full    25%/full
==================  ========  ========  ========  ===========  ============
tiles, all twelve    149.766    12.021    67.628  8.0%         45.2%
top                   28.314     3.861    27.330  13.6%        96.5%
block                178.080    15.881    94.959  8.9%         53.3%
==================  ========  ========  ========  ===========  ============

The script's verdict line reads ``POWER FAIL: tile quarter/full is 53.8%``
(its most active tile, sector 5), ``top quarter/full is 96.5%``, ``block
quarter/full is 53.3%``. The top's spine distribution draws 21.389 mW at
full load and 20.779 mW at 25% (97.1%), the SRAM output register 1.098 mW
in both, and the top's clock trunk 1.845 mW in every load. Flops behind
clock gates: tile 98.3% (3,662 of 3,726), top 92.7% (3,126 of 3,371). The
SRAMs, left out of every figure and an estimate from their typical-only
view, read 8.944 mW at full load, 8.941 mW idle and 8.944 mW at 25%.
top-r is not signed off (setup -57.3 ps at SS), so these figures describe
its routed database as it stands.
