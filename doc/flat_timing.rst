Flat timing across the tile boundary
====================================

Sign-off times ``harrier_top`` with each ``harrier_tile`` as its Liberty
model. The flat timing check is the project's own check, not one of the
sign-off command's, and it times the chip with nothing abstracted. It reads
the final netlists of both levels (``layout/final.v`` in
``build/signoff_tile`` and ``build/signoff_top``), links the twelve tiles
into the top from the tile netlist with the R and L standard cells and the
SRAM's Liberty, and annotates every net from the sign-off SPEF files of both
levels. The top's functional and shift SDCs are read with the clock
propagated. Setup is checked at SS and hold at FF, each mode and corner in
its own OpenSTA session, and the four sessions run in parallel. The check
prints ``FLAT PASS`` only when every session ran, every driver with a load
has a fully annotated net, every register is clocked, and no setup or hold
slack is negative. Anything else prints ``FLAT FAIL`` with the reasons and
exits nonzero, and that includes a missing file, a link or SPEF error and
a report line that the check cannot read. It is run with ``make -f
Makefile.checks flat-timing`` after both sign-off runs, and ``FLAT_TILE_DIR`` or
``FLAT_TOP_DIR`` point it at other sign-off folders. Every session takes
about 8 to 10 minutes.

The tile's model
----------------

``write_timing_model`` leaves the SDC's derates out of the arcs it writes.
The tile's views (``flow/views.tcl``) therefore add to each port's arcs the
difference that the derates make to its slack (``flow/model_ocv.tcl``,
``reports/views_final_*_ocv.txt``). Before that change the top timed the
tile's boundary paths with nominal arcs: on top-t the weight path into
``g_sector[0].u_tile/wt_data[452]`` read +9.4 ps in the top and -10.5 ps in
this check, and -8.6 ps in the top with the corrected model. What remains
between the two is the model's scalar constraint, which does not follow the
slew at the pin.

Parasitics
----------

Each tile instance is annotated with the tile's SPEF through ``read_spef
-path``. A net that crosses a tile pin then has two halves, one in each
file, but OpenSTA looks the parasitics up by the top-level net. A tile
output would see no wire at all, and a top driver would miss the wire and
the loads inside the tile. The check therefore joins both halves of every
such net (``boundary_SS.spef`` and ``boundary_FF.spef``) and reads the
result after the other files. Drivers without any load (clock load cells,
unused SRAM outputs) have no wire and so no parasitics. They are counted as
``unloaded_drivers`` and do not fail the check.

Clock gates in the shift mode
-----------------------------

``scan_en`` drives the SE pin of every scan flop and of every ICG
(``rtl/clock_gate.sv``). OpenSTA passes no rising edge through an ICG whose
SE or ENA is held at 1 by case analysis, so the shift SDCs of both levels
hold ``scan_en`` at 1 on the scan flops' SE pins, found by their cell
(``SDF*``), and leave the port and the ICGs' SE pins free. The clock then
passes the gates and the gating check from ``scan_en`` to SE is timed. The
session reads the SDC as it stands; the functional SDC holds ``scan_en`` at
0, which leaves the gates open.

Every session counts the register clock pins that see no clock arrival on
the edge that the register acts on (``flow/unclocked.tcl``, shared with the
flow's constraint check), and any such register fails the check
(``unclocked_registers``). ``FLAT_PORT_SCAN_CASE=1`` or ``--port-scan-case``
holds ``scan_en`` at 1 on the port instead, which stops every clock gate;
``make flat-timing-clock-negative`` runs that and must see the check fail.

Results
-------

Everything is written to ``build/checks/flat_timing/``.

=================================  ==============================================
File                               Contents
=================================  ==============================================
``summary.txt``                    one line per figure, then the verdict
``MODE_CORNER.log``                the session's own output
``MODE_CORNER/worst_paths.rpt``    the five worst paths of each path group
``MODE_CORNER/class_*.rpt``        the worst path of each class below
``MODE_CORNER/annotation.rpt``     drivers whose nets lack parasitics
``MODE_CORNER/check_setup.rpt``    unconstrained endpoints and other gaps
``MODE_CORNER/unclocked.rpt``      register clock pins without a clock
=================================  ==============================================

The names in the summary begin with the mode and corner (``func_ss``,
``func_ff``, ``shift_ss`` or ``shift_ff``), for example
``func_ss_setup_wns_ps``. A path is sorted into a class by where it starts
and ends.

================  ==========================================
Class             Path
================  ==========================================
``in_tile``       starts and ends in the same tile
``tile_to_tile``  starts in one tile and ends in another
``tile_to_top``   starts in a tile and ends in the top
``top_to_tile``   starts in the top and ends in a tile
``top_only``      starts and ends in the top
================  ==========================================

A class without any path reports ``none``. Unconstrained endpoints are
reported but not judged.

The SDCs set the port budgets against the register nearest the mean clock
arrival (``at_mean_arrival``). In the top's own timing and in sign-off the
tiles are macros, and the mean is taken over the top's registers. Linked
flat, the tiles' registers would join it and the reference register could
sit inside a tile (top-t: 636.6 ps against 612.3 ps at SS), which times
every port against a budget that sign-off does not use. The session
therefore reads a copy of the SDC (``MODE_CORNER/constraints.sdc``) in
which ``at_mean_arrival`` is replaced by the same choice made over the
top's registers only. ``port_reference`` and ``top_mean_clock_arrival_ps``
in the summary give that register and its mean; ``mean_clock_arrival_ps``
is the mean over all registers, for comparison.

Negative test
-------------

``make -f Makefile.checks flat-timing-negative`` runs the shift session at
SS with the clock period cut to a tenth in a copy of the SDC. It succeeds
only when the check then fails on setup slack. ``make -f Makefile.checks
flat-timing-clock-negative`` runs the shift session at FF with ``scan_en``
held at 1 on the port and succeeds only when the check then fails on
unclocked registers.

Broadcast window
----------------

``make -f Makefile.checks broadcast-window`` loads the design as the check
does (``scripts/flat_timing/load.tcl``) and measures when the weight row
reaches the tiles. One session at SS gives the latest arrivals and one at
FF the earliest, in the functional mode. ``BROADCAST_MODES="func shift"``
asks for the shift mode as well, with ``scan_en`` held as the shift SDC holds
it (section "Clock gates in the shift mode"). For every tile and every
``wt_*`` pin the arrival is taken at the leaf loads of the pin's net inside the tile (the
tile's port buffer or first hold buffer), because the tile pin itself is
hierarchical. It is given against the mean clock arrival over that tile's
own registers, which is the reference of the tile's input delays, so it
can be compared directly with the 680 ps maximum and 25 ps minimum of
``wt_data``, the 160 ps of the controls and their 0 ps minimum.

Each ``wt_data`` pin is driven by the two-input gate that joins the SRAM
output register's bit with the tile's field enable (a NOR2 of the inverted
outputs in the netlist). The measurement walks back from the gate through
buffers and inverters to both registers and gives the pin's arrival as it
would be through each input alone. The source that sets the arrival gets
the measured figure. For the other source, the difference between the two
inputs is taken from the arc delays, which the timer reports without the
SDC's derates. The SRAM output register's clock is given against the
top's mean, with its clock gate and the balance's delay buffers still in
front of the gate (``clock_group_delay_*``, ``eco_port_delay_*``). The
field-enable register's clock is given against the tile's mean.

``build/checks/broadcast_window/`` then holds ``broadcast_window_MODE.csv``
(one line per tile and pin, both corners) and ``summary.txt``, with the
spread per tile and tile row for the pin and for each source, the control
pins, a histogram of the earliest arrivals in 10 ps steps and the clock
groups of the SRAM output register. The measurement fails with ``WINDOW
FAIL`` on a missing file, a session that stops, any unexpected log line,
a tile without clocked registers, a pin without a load in the tile or a
gate that is not fed by one data and one enable register.
``broadcast-window-negative`` gives it a tile folder without the FF SPEF
and succeeds only when it refuses that folder.

``make -f Makefile.checks broadcast-hold-buffers`` counts the hold buffers
(``hold*``) that the tile's ``wt_*`` pins pass before their first load
that is not a buffer, per field of the row, and the hold buffers of the
tile, the top and the whole block (``CHECKS_TILE_DB``, ``CHECKS_TOP_DB``).
