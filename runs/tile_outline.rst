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
