Top input paths
===============

The first placements of the top missed the period by far. Every worst path
started at an input pin, so they were cut one cause at a time.

==========================  ======  =========  ===============================================
Run                         WNS ps  TNS ps     Worst path
==========================  ======  =========  ===============================================
first placement             -1517   -5.8e6     ``scan_en`` into the tiles' and spine's SE pins
scan enable by mode         -716    --         ``scan_in[2]`` to the tile of sector 1
lock from registered state  -78     -471       ``in_valid[1]`` to sector 1's ``align_error``
registered sector-0 flag    -20.4   -34.4      ``in_valid`` of an eastern sector
==========================  ======  =========  ===============================================

The scan paths were constraint problems and are handled in the SDC of each
mode. The RTL problem was the slot timer. It locked on sector 0's pin flag
in the cycle of the second flag and started slot 0 in that same cycle, so
the pin flag had to reach the sector fronts of all six tile rows within the
470 ps input budget. From sector 0's pin at the north end of the west edge
to sector 10's front that was a miss of 399 ps:

::

  Startpoint: in_valid[0] (input port clocked by clk)
  Endpoint: g_sector[10].hit_data[62]_reg
  -398.9   slack (VIOLATED)

The slot that starts at the second flag now only locks the timer, and the
first slot follows it, so every front runs on registered slot state. One
crossing more is lost after each reset. The specification, the model and
its tests, and the vectors were changed with the RTL (commit 362f996).

What remained were the eastern sectors' pins, whose wires cross the western
tile: 185 ps of repeaters before the front's logic, and ``in_valid`` loaded
by 64 data gates. The fronts now register the data pins directly and apply
the beat's valid bit after the register, and the timer registers the
sector-0 flag before its acquisition logic (commit f33e998):

::

  in_valid[1] (in)                     471.3
  input784/Y (BUFx5_ASAP7_75t_L)       513.7
  wire9756/Y (BUFx16f_ASAP7_75t_L)     622.1
  wire9755/Y (BUFx16f_ASAP7_75t_L)     699.1
  ...
  g_sector[1].u_front.align_error_reg/D  951.2   slack -78.0

These runs used the 98 um tile, with its 129 um spine. The run with the
106 um tile and the 70 um spine is in the run table.
