Tile outline and spine width
============================

The first tile outline was sized from the synthesized area with the top of
ASAP7's growth range (1.24 from the scan netlist to routing) and the
plan's width of 98 um: 98.064 x 82.080 um. The top's 1.5:1 outline then
left a spine of 128.7 um, against about 70 um in the plan.

The tree trial on that outline measured 4,001 um2 of cells after the
tree, a growth of only 1.12, and 50.8% utilization. Global routing of the
tile used 34% of the resources with no overflow. So the tile was shrunk
and reshaped for a 70 um spine: 106.272 x 71.280 um at a growth of 1.17
(commit 57a51ce), which gave a 303.7 x 453.6 um die.

=====================  ===============  ===============
Figure                 98 x 82 um       106 x 71 um
=====================  ===============  ===============
tile cells, placed     22,978           23,823
tile WNS / TNS at SS   -8.5 / -21.6 ps  -10.5 / -24.7 ps
tile utilization       47.6%            51.3%
spine                  128.7 um         70.4 um
top WNS at SS, placed  -20.4 ps         -22.1 ps
top global route       no overflow      28,826 overflow
=====================  ===============  ===============

The narrow spine did not route. Its overflow sat beside the SRAM stack
(x from 120 to 200 um, y from 150 to 300 um), where each strip is about
18 um wide and holds the SRAMs' 1,560 pins, the SRAM output register and
the banks of rows 2 and 3:

::

  Layer   Resource   Demand   Usage    Max H / Max V / Total Overflow
  M2      1156717    328026   28.36%       7 /  1 /  6255
  M4      1158469    451230   38.95%       9 /  2 /  5377
  M6      1665782    263636   15.83%      11 /  1 / 12063
  Total   9242676   1966279   21.27%      31 / 21 / 28826

The router's extra iterations took about ten minutes each and did not
converge, so the run was stopped. The wide spine had routed with no
overflow and every tile pin reachable (``4_groute_pin_access.txt``: 0 pins
without an access point), so the flow went back to 98 um tiles and the
129 um spine. The tile then ends near 51% utilization, below the 58%
target. A tile of about 90 x 78 um would reach 58% with the same spine and
die shape, which is the next outline to try.

Outline at 58% (tile-f)
-----------------------

The tile now has a fixed outline of 91.152 x 77.760 um, 211 steps of
0.432 um by 36 steps of 2.16 um, written with its derivation in
``flow/harrier_tile/floorplan.tcl``. It comes from the routed cell area at
the RTL freeze: tile-e held 4,090 um2 of cells, and 4,090 / 0.58 is about
7,050 um2. The next height step, 79.92 um, would need a 140 um spine and a
die of about 170,300 um2, over the goal of 168,000 um2 in the top's limits,
so the tile row stays at 77.76 um. With the two clear rows at each end the
rows cover 6,989.5 um2 (``2_floorplan_outline.txt``).

The pins stay on the east edge on M4. The 836 signal pins now share the 1,589 M4
tracks between the clear rows instead of 1,679, so about one pin in ten
stands on the track next to its neighbour.

=========================  ================  ================
Figure                     tile-e            tile-f
=========================  ================  ================
outline                    98.064 x 82.080   91.152 x 77.760
die area                   8,049 um2         7,088 um2
row area                   7,943 um2         6,990 um2
cells, placed              23,793            23,663
cells, routed              26,330            27,208
cell area, routed          4,090 um2         4,164 um2
utilization (own check)    51.5%             59.6%
=========================  ================  ================

The tile-f figures are from its detailed-routed database
(``7_route.odb``), since its ECO stage did not finish. The cell area grew
over tile-e mainly because the new weight budget needs hold buffers on the
``wt_data`` paths (``tile_signoff.rst``), so the routed tile ends above the
58% that the outline was sized for. ``make check-utilization`` treats 58%
as a maximum and fails it: 4,163.8 um2 over 6,989.5 um2, 59.6%.

Pin access was checked twice. The tile's own detailed route found an
access point for every pin (``stdCellPinNoAp 0``) and ended with no
violations, so each port was reached. An abstract written from the routed
database and placed alone in an empty block, as the top will see it, gave
4,180 access points on M4 and no pin without one (``macroNoAp 0``).

Hold buffers and the 58% target (trials on tile-g's placement)
--------------------------------------------------------------

tile-g ends at 59.2% (``make check-utilization``, 4,138.4 of 6,989.5 um2);
58% allows 4,053.9 um2, so about 85 um2 would have to go. Its final
database holds 1,725 hold buffers (1,712 BUFx2 of the R flavour, about
125 um2), most of them on the ``wt_data`` paths between the pin buffers
and the input registers at the pin edge, where the budget's minimum is
0 ps. Two ways to shed them were measured; neither gains.

The minimum budget. A session on top-t's final database and SPEF (sources
953df95 / 974fa3e) took the earliest arrival at every tile's ``wt_data``
pins and ``clk`` pin at FF. Against the tile's own mean register latency at
FF (159.1 ps, ``8_final_figures.txt``) added to each tile's ``clk`` arrival,
the earliest weight bit reaches the pins between 17.2 ps before (sector 11)
and 22.1 ps after (sector 7) the tile's mean register clock. The 0 ps
minimum is what the top delivers; a larger one would move the hold repair
from the tile into the top, not remove it.

The kit's hold cells. The platform's list of cells kept out of the flow
bars every fractional drive, HB1xp67 to HB4xp67 among them, although they
give more delay per area than BUFx2 (0.0729 um2; HB4xp67 0.1021 um2). The
tile's clock-tree stage ran again from its placement, identical to tile-g's
(``3_place.odb`` byte for byte), with the hold repair allowed those four
cells, in a build folder of its own:

=============================  ===================  ======================  ======================
Figure, 5_cts                  tile-g               hold cells allowed      hold cells, then BUFx2
=============================  ===================  ======================  ======================
hold buffers                   1,590 BUFx2          546 HB4xp67             546 HB4xp67, 783 BUFx2
hold after repair              +9.6 ps at FF        -4.0 ps (margin not     +10.9 ps at FF
                                                    reached, RSZ-0064)
setup at SS                    +18.3 ps             --                      -8.3 ps
cell area                      4,084.1 um2          --                      4,081.0 um2
utilization (stage's count)    58.8%                --                      58.8%
=============================  ===================  ======================  ======================

The repair took HB4xp67 alone and stopped with 602 endpoints short of the
margin (why it gave up on them was not analysed); a second repair with the
ordinary buffers closed them, and the two together used 3 um2 less than
tile-g's repair, while setup lost 26.6 ps. The trial's flow change was not
kept. The target stays in ``signoff/pending``.
