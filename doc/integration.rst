Harrier-MPC integration notes
=============================

``harrier_top`` is placed once on the chip. It is a hard block of
328.32 x 492.48 um on ASAP7 with one clock, ``clk``, at 1.06 GHz (943.4 ps),
one synchronous reset, ``rst_n``, and 26 scan chains. Inside it twelve
``harrier_tile`` blocks stand in two columns of six on either side of a
spine that holds the top logic and three ``fakeram7_64x256`` weight SRAMs.
The sector streams enter on the west edge, the candidate beat leaves on the
east edge, and clock, reset and scan enter on the south edge. The block
routes signals on M1 to M7 and has its supply grid on M8 and M9. What the
ports carry is specified in the interface specification (``doc/interface.rst``),
and this page gives what the chip top level needs to place, connect, clock,
test and configure the block.

The figures of the delivered build (pin positions, port slacks, insertion
delays, pin loads, power, IR drop, scan chain lengths and both sign-off
verdicts) are in the integration figures (``doc/integration_figures.rst``),
which ``scripts/handoff/figures.py`` writes from one build's hand-off views,
sign-off runs and checks, and whose heading names that build's commit and
run. This page explains them and gives what does not change between builds.
A figure quoted on this page names its run.

Views
-----

``make handoff`` writes every view from the final databases of both levels
(``build/harrier_tile`` and ``build/harrier_top``) into ``build/handoff``
and then checks them. ``HANDOFF_TILE`` and ``HANDOFF_TOP`` name other build
folders.

==================================  ==========================================================
File                                Content
==================================  ==========================================================
``harrier_top.gds``                 the block's layout with the twelve tiles inside; the SRAMs
                                    are empty cells (see the last section)
``harrier_tile.gds``                the tile's layout, the same cell as inside the top
``harrier_top.lef``                 block abstract: outline, signal pins, supply pins on M9,
                                    obstructions on M1 to M8 over the whole outline
``harrier_top_ss.lib``,             timing models at SS (0.63 V, 100 C) and FF, with the port
``harrier_top_ff.lib``              capacitances and the outline as area
``harrier_top.v``,                  gate netlists of both levels, without fill and tap cells;
``harrier_tile.v``                  the top instantiates ``harrier_tile`` and
                                    ``fakeram7_64x256``
``harrier_top_ss.spef``, ...        parasitics of each level for each corner
``harrier_top_func_ss.sdc``, ...    constraints of the ``func`` and ``shift`` modes for each
                                    corner, with the port delays counted from the ``clk`` pin
==================================  ==========================================================

The kit has one set of extraction rules, so the SS and FF SPEF files of a
level hold the same extraction. A net that crosses a tile pin has one half
in each level's SPEF. Flat timing with both netlists must join the halves,
as the project's flat timing check does (``doc/flat_timing.rst``).

Pins
----

Every signal pin is a 0.24 um stub on the die edge, on one layer per edge:
the sector inputs on M6 on the west edge, the candidate beat on M6 on the
east edge, and clock, reset and scan on M5 on the south edge. The supply
pins are the M9 straps (see Power grid). The LEF gives each position, and
the integration figures give the pins per edge and the bands below.

On the west edge each sector's 66 pins (``in_data[64s+63:64s]``,
``in_valid[s]``, ``in_first[s]``) share a band about 40 um tall, level with
that sector's tile, sector 0 northmost and sector 11 southmost. The east
pins lie level with tile row 4. On the south edge the pins run from west
to east in the order ``scan_in[0]`` to ``scan_in[25]``, ``clk``,
``scan_en``, ``scan_out[0]`` to ``scan_out[25]`` and ``rst_n``.

Port timing
-----------

The block's budgets count from the clock at its own registers, and the
outside registers are assumed to be clocked at the same instant. An input
must be at its pin no later than the input delay after that clock edge and
must not change before it. An output is valid at its pin the output delay
before the next edge and holds until the edge itself.

==============================  ===============  ===============  ===============
Ports                           ``func`` input   ``func`` output  ``shift``, both
==============================  ===============  ===============  ===============
``in_data``, ``in_valid``,      0 to 470 ps                       0 to 4,000 ps
``in_first``
``rst_n``, ``scan_en``          0 to 470 ps                       0 to 4,000 ps
``scan_in``                     0 to 100 ps                       0 to 4,000 ps
``out_data``, ``out_valid``                      0 to 380 ps      0 to 4,000 ps
``scan_out``                                     0 to 100 ps      0 to 4,000 ps
==============================  ===============  ===============  ===============

The block was built with a ``BUFx4_ASAP7_75t_R`` driving every input and a
10 fF load on every output, and every net is held to 320 ps of slew. The
integration figures give each input group's capacitance in the SS model;
a data input loads the driver with under 1 fF, and ``scan_en`` with the
input of the buffer at its pin. The chip must keep the slew at the input
pins within 320 ps and the load on each output within 10 fF, or time the
difference. Bits 127 to 100 of ``out_data`` are tied low and have no
timing.

The integration figures give each port group's worst slack with
sign-off's derates on cells and wires, read on the routed block with
``scan_en`` free as the models are written. These are the block's own
margins inside its budgets, not budget that the chip may use.

Clock
-----

``clk`` is the only clock of the block, in both modes. There is no other
functional clock, no clock output and no divided or generated clock. The
functional mode runs at 943.4 ps and scan shift at 10 ns on the same pin.
The block has no lockup latch on its present chains (see Scan) and uses
the rising edge only.

The clock reaches the block's registers through its own tree. The
integration figures give its insertion delay from the ``clk`` pin at SS and
FF, from the ``make handoff`` sessions without the SDC's driver on the pin:
the mean over the registers, and the reference register's early and late
arrivals without and with sign-off's derates. The mean is about 600 ps at
SS and 345 ps at FF.

Sign-off places the port budgets on the reference register, the one
nearest the mean, at its late arrival for maximum delays and its early
arrival for minimum delays. The top's limits hold every register on a port
path within 47.2 ps of the mean at every corner; the integration figures
give the sign-off run's figure and its register skew.

The chip's clock tree must therefore deliver ``clk`` to the pin about one
insertion delay earlier than to the chip registers that drive ``in_*`` and
capture ``out_*``, so that both sides of every port are clocked together.
Balanced at SS, the block's registers then follow the pin by about 255 ps
less at FF. A chip tree of the same cells shrinks by a similar ratio, but
hold at the ports must still be checked at FF with the chip's own figures.
The integration figures give the pin's load on the tree at SS and FF. The
block was built with a ``BUFx4_ASAP7_75t_R`` driving the pin, and the slew
at the pin must stay within 320 ps. The ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs in the models are as OpenSTA writes them and
do not agree with each other (in the integration figures the latest is
below the earliest), so the chip's tree should be balanced against the mean
instead.

Reset
-----

``rst_n`` is synchronous and active low, and it must be held low for at
least 5 cycles of ``clk`` at the pin, with the clock running. It is timed
like the sector inputs (0 to 470 ps) and is registered once in the top,
once per tile row and once in each tile. The 5 cycles cover those three
stages, the clock-gate enable stage and one cycle for the gated flops.

Reset clears the slot timer (unlocked and not armed), every crossing in
flight (no beat leaves for them), weights-valid, a pending swap, the active
set (to 0), the crossing number (to 0), the alignment and configuration
error bits, ``out_valid`` and ``out_data``. The SRAM contents survive, so a
reset followed by a swap arm brings the last written weights back into use.
The inputs are ignored while ``rst_n`` is low and until pin cycle 4 after
its release, when the slot timer is armed. ``rst_n`` must stay high during
scan shift.

Power grid
----------

``VDD`` and ``VSS`` are each 15 M9 straps, 1.6 um wide, running the full
height of the block at a pitch of 21.6 um, with ``VSS`` at x = 3.2 um plus
multiples of 21.6 um and ``VDD`` 3.2 um east of each (the integration
figures give them from the LEF). Every M9 shape of the block is one of
these pins. The chip must connect every strap. The block's static IR
analysis fed each strap over its whole length, so a chip that feeds the
straps at a few bump points will see more drop inside the block than the
figures show.

The supply is 0.7 V in the IR analysis and 0.63 V at SS. The integration
figures give the standard-cell power of the whole block at TT on the
bench's full load, idle and 25% occupancy, and the supply current at full
load (about 0.26 A at 0.7 V); the SRAMs come on top of that as an estimate
(about 3 mW each, the figure that the IR analysis also takes).
They come from ``scripts/power/run.py --sectors all``, which ``make
signoff`` runs on the routed databases of both levels with their SPEF and
clock trees: every tile replayed at gate level at its ports, the top's
gate netlist simulated with the tiles' port activity, and power averaged
at TT over cycles 1,338 to 2,423 of each of the bench's ``workload``,
``idle`` and ``quarter`` runs (the windows in ``tests/cases/*.len``). The
SRAMs' figure is the macro's typical-only model.

The specification's 3% static drop per rail is shared as 1% inside the tile
and 2% in the top, and the chip's own drop up to the M9 straps comes on top
of that. The integration figures give both levels' drop from their sign-off
runs.

Scan
----

The block has 26 mux-D scan chains on ``SDFHx1`` flops, whose only output
is inverted, so each chain's polarity depends on its length and the
inverters on the way (``make scan-sim-top`` prints it for every chain).
Chain 2s+i starts at ``scan_in[2s+i]``, runs through chain i of the tile of
sector s and leaves on ``scan_out[2s+i]``. Chains 24 and 25 hold the top's
flops. No chain passes from the top's flops into a tile, so the block has
no lockup latch; the stitcher would add one (``DLLx1``, named
``scan_lockup_N``) if the top's flops outgrew chains 24 and 25. The
integration figures give each chain's length from the top's scan
simulation; the longest, a tile chain, has 1,863 flops.

Shift runs at 100 MHz with ``scan_en`` at 1 and ``rst_n`` high, so a full
load or unload of the longest chain takes 1,863 cycles, 18.6 us. Capture runs on ``clk`` in the
functional configuration with ``scan_en`` at 0.

``scan_en`` is not registered at either level. It drives the scan enable of
every flop and the test enable of every clock gate, through a buffer at
its pin and a fanout tree that the clock-tree stage builds. The functional
SDC holds it at 0 on the port. The shift SDC holds it at 1 on the SE pins
of the scan flops, found by their cell (``SDF*``), and leaves the port and
the clock gates' SE pins free: static timing passes no clock edge through
an ICG whose SE is held at 1 by case analysis, so a constant on the port
would leave every register behind a clock gate without a clock and without
a check. With the gates' SE pins free, every register is clocked in the
shift mode, and the gates' enable checks time ``scan_en`` from the port at
the shift period. A chip whose own scan enable also feeds clock gates needs
the same in its shift analysis. The hand-off shift files are written on the
model, which holds no scan flop, so they hold nothing and leave ``scan_en``
to the model's arcs. Its change at a scan flop's SE pin is timed in neither
mode. The models carry its arcs, which the integration figures give: it must reach
the pin about 1.1 ns (SS) or 0.5 ns (FF) before the next rising edge at the
``clk`` pin, and stay about 0.4 ns (SS) or 0.25 ns (FF) after it, which a
10 ns shift clock leaves ample room for.

Configuration after power-up
----------------------------

The weights arrive in-band on sector 0 as packets, in the configuration
window of each crossing slot (slot cycles 8 to the end, beats with
``in_valid[0]`` high). The packet format and the rules are in the interface
specification. After power-up the SRAMs hold no valid weights, set 0 is
active and weights-valid is clear, so every candidate is suppressed until
the first swap. The sequence is as follows.

1. Hold ``rst_n`` low for at least 5 cycles with ``clk`` running, then
   release it.
2. From pin cycle 4 on, send crossings on every sector at the bunch rate.
   The timer locks on two sector-0 first beats 26 or 27 cycles apart, and
   the crossings at those two beats give no output beat.
3. Load the crossing number, so that the block's abort gap (crossings 3445
   to 3563) falls in the machine's own.
4. Write the 48 rows of set 1 (three memories of 16 rows), one row write
   per slot. Each is a header and four data beats, bits 63:0 of the 256-bit
   word first. Rows go to the inactive set, which is set 1 after reset.
5. Arm a swap to set 1. Since weights-valid is clear, it takes effect at
   the next slot's start without waiting for the abort gap, and the
   crossings from that slot on carry candidates.

For example, memory 2 row 5 is written with the header
``0x1205_0000_0000_0000`` (tag 1 in bits 63:60, memory in bits 57:56, row
in bits 51:48) followed by its four data beats. A swap to set 1 is
``0x2001_0000_0000_0000`` (tag 2, set in bit 48), and a crossing-number load
of 3000 is ``0x3000_0000_0000_0BB8`` (tag 3, number in bits 11:0). A row
write and a swap arm fit in one window, so the whole load takes 48 slots,
about 1,272 cycles or 1.2 us.

Later loads write the inactive set in the same way and arm a swap to it.
That swap takes effect only in a slot whose crossing number is 3447 to 3563,
and the two crossings whose rounds straddle it carry the swap flag and no
candidates. Both lie inside the abort gap as the swap slot's number counts
it. A crossing keeps its number, so after a crossing-number load in either
of the two slots before the swap, they carry their numbers from before the
load.

Using the models
----------------

Each model was written with one corner loaded and the clock pin undriven,
and then read by OpenSTA on its own with the hand-off SDC of its corner.
Its port slacks were compared with the routed block's own, read without
derates, in the same session that wrote the model, against a tolerance of
5 ps; the integration figures give the largest difference at each corner.
Three limits of the models matter at the chip:

- The arcs are nominal. ``write_timing_model`` leaves the SDC's 5% derates
  out, and with them sign-off's reading costs up to 78 ps at the inputs and
  39 ps at the outputs at SS, and 50 and 23 ps at FF, against the model
  (top-n, an earlier top of 8473f5f, not measured again). That gap is the
  difference between the derated port slacks and a chip reading of the
  models.
- An output's delay and transition tables were measured again in the
  session that wrote the model, with each table load at the pin
  (``scripts/handoff/output_arcs.tcl``). ``write_timing_model`` adds a load
  to the driver's delay as if it sat on the driver, which reads early where
  a long wire follows the last buffer (``scan_out[25]`` has about 1.4 kohm,
  and read 6.4 ps early at SS at 10 fF). A table load below the pin's own
  capacitance keeps the written table's shape.
- An output has one arc per edge, its latest change. Its earliest change
  comes sooner by the output spread that the integration figures give for
  each output group (under 50 ps at SS), and hold at the receivers of
  ``out_*`` and ``scan_out`` must allow for that.
- ``scan_en`` has arcs at the functional period, which only its settling
  time above uses.

The hand-off SDC files are the committed SDCs of each mode as sign-off
reads them, written out by OpenSTA. The driver on ``clk`` is left out, and
every port delay counts from the ``clk`` pin: the reference register's late
arrival is added to each maximum delay and its early arrival to each
minimum delay (subtracted at outputs). The shift files take the arrivals of
the functional session of their corner, since both modes share the tree.
The files read on the model as well as on the netlists.

Checks of the views
-------------------

``make handoff`` ends with three checks of the views, which check the
views and nothing else. The sign-off of each level stays with the
``signoff`` command.

- The LEF against the database and the GDS (``scripts/handoff/check_lef.py``):
  the outline; every pin's name, direction, layer and rectangle against the
  final database; every signal pin on its edge and layer by the top's pin
  rules; a pin shape and label at each pin in the GDS; supply pins only on
  M9, matching the database's straps; an obstruction over the outline on
  every metal below M9 that the layout uses; no M9 shape outside the
  supply pins; the twelve tiles in the top GDS, with the same cell as the
  tile's own GDS.
- The Liberty models in OpenSTA (``scripts/handoff/model.tcl`` and
  ``compare_ports.py``): setup and hold slack at every port on the model
  with the hand-off SDC, against the routed database within 5 ps, with an
  output's hold compared after its spread between latest and earliest
  change; the area against the LEF's outline and a capacitance on every
  input pin.
- The netlists read back (``scripts/handoff/check_netlist.tcl``): the top
  linked against the tile's and the SRAM's Liberty and the tile against the
  cells, with no black box and no warning; 12 tiles and 3 SRAMs; the ports
  against the LEF (top) or the tile's Liberty; every driver with a load
  annotated by the level's SPEF; the four SDC files read onto the top's
  netlist without a warning.

``make handoff-negative`` gives each check a bad view (``out_valid`` moved
to M5 in the LEF, the FF model checked at SS, a tile instance connecting a
pin that the tile lacks) and passes only when each check fails with its own
finding.

What is not signed off or rests on an estimate
----------------------------------------------

=====================================  ==============================================================
Item                                   Status and reason
=====================================  ==============================================================
top level                              both levels are signed off with every register timed in the
                                       shift mode (SIGNOFF PASS for ``harrier_tile`` and
                                       ``harrier_top`` in the release 1.1 run, ``runs/release11.rst``);
                                       the item below stays open
power at 25% occupancy                 52.3% of full load against the specification's 45%: the
                                       spine's weight distribution switches in every round that any
                                       sector needs, and each tile's input register loads whenever
                                       its sector has a busy zone (``runs/power_groups.rst``); open
weight SRAMs                           ``fakeram7_64x256`` is an abstract with a typical view only,
                                       timed with a 10% derate at every corner; it has no layout, so
                                       its cells in the GDS are empty and the chip must supply the
                                       memory's layout
SRAM power                             an estimate from the typical-only model (about 3 mW each),
                                       which the IR analysis also uses
IR drop                                the analysis feeds every M9 strap over its length; a chip that
                                       feeds them at bump points sees more drop inside the block
models                                 nominal arcs, the latest output change only; the clock tree
                                       path arcs are not consistent; no transition limit on the
                                       pins, and ``VDD`` and ``VSS`` listed as plain input pins, as
                                       OpenSTA writes them; derived from the flow's extraction
``scan_en`` settling                   measured on the model only; sign-off times it only to the
                                       clock gates' SE pins, in the shift mode
SPEF                                   one extraction (OpenROAD's, with the kit's rules) serves both
                                       corners; sign-off extracts again
flat timing across both levels         FLAT PASS in the release 1.1 run (the project's own check, which
                                       joins both netlists and their SPEF; sign-off times the top on
                                       the tile's models)
LEF                                    no antenna data on the pins, since the abstract writer gives
                                       none; the M8 straps' edge stubs are left out
=====================================  ==============================================================
