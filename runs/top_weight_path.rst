Weight path without banks, first placements
===========================================

The top was placed three times on the RTL that drops the twelve weight
banks (commits 858f7f4, 26f1c84 and c69c1af), with tile views written from
the placement of the resized 91.152 x 77.76 um tile and the floorplan,
power grid and clock files of 127d68e. The die comes out at
328.32 x 492.48 um (161,690 um2, under the 168,000 um2 goal) with a spine of
125.28 um. The stages ran out of make in a scratch build folder, at 8
threads. Figures are from ``reports/3_place_figures.txt`` and
``3_place_timing.txt`` (SS setup and FF hold, ideal clocks).

=========  ==========  ==========  =========  ========  ========
Run        top cells   flops       WNS ps     TNS ps    hold ps
=========  ==========  ==========  =========  ========  ========
top-n (1)  50,620      11,604      --         --        --
top-o      40,749      3,108       -13.8      -330.6    -7.2
top-o2     41,291      3,372       -20.6      -20.6     -7.0
top-o3     41,330      3,371       -3.5       -3.5      -7.1
=========  ==========  ==========  =========  ========  ========

(1) top-n's cells are those of its finished database (with banks); its
flop count is the synthesized one.

top-o missed on one path type only: each tile's single layer-1 enable flop
reached its 548 AND gates through a chain of 15 buffers that repair built
for slew.

::

  tile_enable[15]_reg/QN (SDFHx1)        92.4   92.4
  load_slew19278/Y (BUFx12f)   fanout 92  45.8  182.0
  ... 13 more buffers of fanout 6 to 8 ...
  _15048_/Y (NOR2x1)                     27.0  715.6
  g_sector[5].u_tile/wt_data[19]               715.8   slack -13.8

In 26f1c84 each 32-bit field group of every tile has its own enable copy
(276 flops in all), and that path went. top-o2's only miss then ran from
``g_sector[8].u_front.early_busy_reg`` across the spine through the
12-input reduction into ``u_weights.decide_c_reg`` (-20.6 ps), the path that
top-f already showed at -24.3 ps. In c69c1af the early flags cross the spine
flop to flop into the need registers, and the round start reduces those in
the next cycle, which the one-cycle later reads leave room for. top-o3's
only setup miss is the reset register's fanout to the slot timer (-3.5 ps),
which the clock stage rebuilds as a fanout tree. Hold at placement is the
SRAM input pins (-7.1 ps at ``u_wram_a``), which the clock structure is to
meet by clocking each SRAM early.

The paths from the SRAM output register to the farthest tiles' ``wt_data``
pins pass at placement with ideal clocks; they are judged again after the
clock tree.
