Harrier-MPC plan
================

Harrier-MPC finds muon candidates in the twelve 60-degree sectors of both
endcaps at every bunch crossing. Each sector's hit bitmap is cut into zones,
every busy zone runs through a three-layer binary neural network, and the
best four candidates of the crossing leave the block on one 128-bit beat.
The block runs on one clock, ``clk``, at 1.06 GHz (0.9434 ns) at the SS
corner (0.63 V, 100 C) of ASAP7, with hold also closed at FF.

This page is the specification of the design, its floorplan and its
clocking. What is seen at the ports, with every format to the bit, is in
the interface specification (``doc/interface.rst``), and the figures that
runs produced are in ``runs/``.

Partitions and units
--------------------

The design has two levels. ``harrier_tile`` is hardened once and placed
twelve times, one per sector. ``harrier_top`` holds the spine logic, the
three weight SRAMs and the twelve tiles.

=====  ====================  =========================================================
Level  Unit                  Function
=====  ====================  =========================================================
tile   ``zone_former``       captures the eight beats, forms the zones and their
                             occupancy, loads the layer-1 activations at round start
tile   ``bnn_layer`` (3)     XNOR-popcount and threshold of one layer for all zones,
                             with double-buffered activations
tile   ``popcount``          carry-save compressor trees of 128, 64 and 32 inputs
tile   ``classifier``        running argmax during the layer-3 round
tile   ``sector_arbiter``    best two zones, into the tile output register
tile   ``tile_control``      busy flags of the crossings in flight, clock-gate enables,
                             per-zone isolation of the weights
top    ``sector_front``      spine sector registers, framing, alignment check, early
                             busy flags
top    ``config_decoder``    packet parsing, row staging, swap arm, number load, errors
top    ``slot_timer``        acquisition, slot cadence and phase, crossing number
top    ``weight_sequencer``  SRAM reads and writes, active set, weights-valid, the
                             broadcast pipeline and its gating
top    ``weight_ram`` (3)    wrapper of ``fakeram7_64x256``
top    ``rank_sorter``       best four of 24 candidates, two stages
top    ``out_beat``          beat format, per-crossing context, ``out_*`` register
both   ``clock_gate``        wrapper of ``ICGx1_ASAP7_75t_R``, test enable on
                             ``scan_en``
=====  ====================  =========================================================

Every tile port except ``scan_en`` is registered inside the tile, and the
spine registers the other end beside the tile edge, so every functional path
across the boundary runs flop to flop. ``scan_en`` is static in ``func`` and
reaches both levels unregistered, because a registered copy in the tile
would change two cycles after the top's and chains that cross the boundary
would lose or repeat bits.

Crossing schedule
-----------------

A slot is 26 or 27 cycles, alternating, so two slots take 53 cycles and the
block takes one crossing every 26.5 cycles. Every sector presents beats 0 to
7 of its crossing in slot cycles 0 to 7. Sector 0 carries configuration
packets in the rest of the slot.

The network is served by one weight row per cycle. Each layer is a 16-cycle
round, and row k holds layer-1 neurons 4k to 4k+3, layer-2 neurons 2k and
2k+1 and layer-3 neuron k. One round therefore serves layer 1 of crossing
n, layer 2 of crossing n-1 and layer 3 of crossing n-2 together, and the
three layers of a crossing run in three successive slots. This fixes most
of the latency.

Latency budget
--------------

Cycle numbers count from S, the first pin cycle of the slot. L = S+7 is the
cycle of the crossing's last beat at the pins, and R = S+13 is the cycle in
which row 0 of the crossing's layer-1 round is in the tile input register.

======================================================  =============  =========
Step                                                    Cycle          From L
======================================================  =============  =========
spine sector register holds beat 7 (``hit_cancel``)     S+8            L+1
tile input register holds beat 7                        S+9            L+2
bitmap complete                                         S+10           L+3
zone occupancy registered                               S+11           L+4
early flags in the read decision's registers            S+8            L+1
round start registered                                  S+9            L+2
row 0 address and enable at the SRAMs                   S+10           L+3
row 0 out of the SRAMs                                  S+11           L+4
row 0 in the SRAM output register                       S+12           L+5
row 0 in the tile input register (R), layer-1 round     S+13           L+6
layer-2 round of the crossing starts                    R+26 or R+27
layer-3 round starts                                    R+53
last layer-3 count registered                           R+69
argmax registered                                       R+70
sector arbiter, tile output register                    R+71
spine candidate register                                R+72
sorter stage 1, pair order                              R+73
sorter stage 2, rank among the first four               R+74
sorter stage 3, ``out_*`` register                      R+75           L+81
======================================================  =============  =========

The latency from L to the output beat is 81 cycles for every crossing,
against 84 allowed, which leaves 3 cycles for stages that timing closure
may add. One of the four that the first schedule left was spent on the
sorter's pair-order register: comparing and counting in one cycle missed
SS by 41 ps at the top's placement (run top-f in the run table). The popcount pipelines of layers 1 and 2 add no latency as long as
a round and its pipeline end before the next round starts (16 plus the
depth at most 26). Every stage of layer 3 and after adds one cycle.

The top decides in L+1 whether a round reads at all. Exact occupancy is
known only in L+4, when row 0 leaves the SRAMs, so the decision uses a
superset known at L: the round is read if any sector had a
hit in beats 0 to 5 of crossing n, n-1 or n-2 (the early busy flags). A
zone with hits in two stations always has one in stations 0 to 2, so a busy
round is never skipped, and an idle load with no hits gates everything off.

Weight broadcast
----------------

The broadcast is two registers deep for every tile: the SRAM output
register and the tile input register. The SRAM output register drives all
twelve tiles through a repeater tree in the spine, designed for one cycle
at SS, whose last stage before each tile is an AND gate per bit, enabled
per layer field by that tile's registered ``wt_en``. A tile's pins and its
input register's D pins therefore hold still while its sector needs no
field. The per-tile ``wt_en``, ``wt_valid`` and ``wt_row`` flops stand in
the spine beside the tile's pins. A row carries 726 bits (512 layer-1
weights, 128 layer-2, 32 layer-3, 36 layer-1 and 18 layer-2 threshold bits)
with the row index, a row-valid bit and three layer enables. The row
layout and the SRAM word layout are given in the interface specification,
section Weight memories.

Each SRAM read of a round falls in slot cycles S+11 to S+26, with address
and enable in S+10 to S+25. The other 10 or 11 cycles of a slot are free for
the one row write that a slot may carry. The macro has no write mask, so a
row is always written whole. Reads of ``u_wram_a`` and ``u_wram_b`` are
enabled only when some sector may need layer 1.

Configuration and weight sets
-----------------------------

The packet format, the error rules, the swap rules and the output beat are
specified in the interface specification. In short, a row write always goes
to the inactive set as it stood when its header was decoded, so the weights
in use never change under a running crossing. A swap takes effect between
two rounds, only in a slot whose crossing number is 3447 to 3563, so that
the two crossings whose rounds straddle it (which are suppressed and carry
the swap flag) lie inside the abort gap of crossings 3445 to 3563 as the
swap slot's number counts it. A crossing keeps its number, so after a
crossing-number load in either of the two slots before the swap, they carry
their numbers from before the load.
Each crossing samples weights-valid and the active set at its slot start
and carries them, with its crossing number, to its output beat.

After reset, set 0 is active and unwritten and weights-valid is clear. The
first load writes set 1, and while weights-valid is clear a swap arm takes
effect at the next round, which sets weights-valid. Every candidate of a
crossing that carries a clear weights-valid is suppressed.

Reset
-----

There is one clock domain and one synchronous reset, ``rst_n``. It is
registered once in the top, once per tile row in the spine, and once in
each tile, three stages in all. The sector data reach the tile input
register in two stages, and the slot timer is armed only from pin cycle 4
after reset ends, so no crossing reaches a tile that is still in reset. A
flop behind a clock gate sees its reset because the registered reset forces
every gate's enable on. The minimum reset length at the pin is therefore
5 cycles: three reset stages, the enable stage and one cycle for the gated
flops to take the reset. The broadcast's row-valid bits are clocked one
cycle after every round so that they clear.

Reset clears the crossing pipeline, so crossings in flight give no beat.
SRAM contents survive reset, so a reset followed by a swap arm (of either
set) brings the last written weights back into use.

Clock gating, isolation and power
---------------------------------

At least 90% of the flops of each level sit behind ``clock_gate`` instances.
Broadcast power must follow occupancy, because at 25% occupancy some zone is
busy in almost every round:

- the broadcast's last stage before every tile is an AND gate per bit,
  enabled per layer field from the early flags of that tile's sector, and
  the same enables travel to the tile as ``wt_en``;
- every tile input register is gated per layer from ``wt_en`` and
  ``wt_valid``;
- inside the tile the weights are isolated per zone (ANDed with the zone's
  busy flag for that layer's crossing), so an empty zone's XNOR and popcount
  trees do not toggle, and each layer's registers are gated per zone.

Exact occupancy is known only two cycles before the round, so the isolation
flags and gate enables are registered and replicated, and no enable flop
drives more than about 16 gates.

Power is standard-cell power from testbench activity at the typical corner
for three workloads: full load (every zone busy), idle (empty crossings at
the full rate) and 25% zone occupancy. The idle load must stay within 15%
of full load and the 25% load within 45%.

Floorplan
---------

The outline is 1.5 times as tall as wide. The tiles stand in two columns of
six, facing a north-south spine. Tile row r holds sector 2r in the west
column and sector 2r+1 in the east column, so each sector's pins are level
with its tile. The data of both sectors of a row cross the western tile on
M6 to reach the spine, which is 132 wires a row. West tiles are placed R0
with their pins on the east edge, east tiles MY.

The three SRAMs stand stacked in the spine beside tile rows 2 and 3, placed
MY so that their pins face east. East of the stack sit the sequencer and
the SRAM output register. Each bit reaches each of its twelve gates
through a buffer of its own, placed by script level with its gate, the
eastern gates' buffers in a column of the bit's own in the free strip east
of the SRAM stack and the western gates' in one west of it. The register's
net runs north and south in the eastern column on M5 and M7 and feeds the
western column through two bridge buffers, one beyond each end of the
stack, so that no weight wire crosses the stack, over which M6 is the only
horizontal layer and the clock nets of rows 2 and 3 need it. Left to the
repair's Steiner trees, the 726 nets ran along the eastern band and the pin
walls, which global routing could not clear. The last stage before each tile, an AND gate per bit,
is placed by script in a band along the tile's pin edge, in pin order. The
band is 8.6 um deep and 15% full: the bits reach their gates along the band
on the vertical layers, and a band 60% full (2.16 um deep) overflowed them
in global routing. Every ``in_*`` pin meets a flop at the spine's west edge,
level with its tile row, where the eastern sector's wires leave the
western tile. The rank sorter and ``out_beat`` sit beside tile row 4, level
with the ``out_*`` pins. Clock, reset and scan enter at the south end of
the spine. The reset register is left to the placer, near the centre of its
loads, since from the south pin its paths to the northern rows' clock gate
enables missed the cycle.

The sizes come from the first synthesis at ``ZONES`` = 4. The tile
synthesizes to 21,973 cells and 3,327 um2 with 3,726 flops, 3,599 um2 once
every flop is a scan flop, and places at 23,793 cells (tile-e).
``ZONES`` = 4 is kept because its placed count is the nearest to the
330,000 cells of the requirements: twelve tiles and the top's own placed
cells (41,330 in top-o3) come to about 327,000. With the same growth from synthesis to
placement (1.083), ``ZONES`` = 3 and 5 would place about 19,800 and 31,400
cells a tile, about 278,000 and 417,000 in all.

The spine must hold the SRAM stack with a strip on each side for the
SRAMs' 1,560 pins and the SRAM output register. A 70 um spine (with a
106 x 71 um tile and a bank per tile) overflowed in global routing in those
strips (28,826 in total), while a spine of 129 um routed with no overflow.
The tile is sized for 58% utilization: it routed at 4,090 um2 of cells in
the first pass (tile-e), so its core is about 7,050 um2, 91.152 x 77.76 um.
A 1.5:1 die then needs a spine of 125.28 um. The next tile height,
79.92 um, would need a spine of about 140 um and a die of 170,300 um2,
above the 168,000 um2 goal, so the tile row stays at 77.76 um.

==========================================  ==========================
Item                                        Size
==========================================  ==========================
tile cells, synthesized / placed            21,973 / about 23,800
tile outline                                91.152 x 77.760 um
top cells of its own, synthesized           20,088 (3,372 flops)
spine width                                 125.28 um
west and east margins                       10.368 um, port flops only
channels between tile rows                  2.16 um, no cells
die                                         328.320 x 492.480 um
==========================================  ==========================

The first pass gave every tile a weight bank of its own, 8,712 flops in
the spine and 29,767 synthesized top cells. The banks are gone, and the
placed top's cells are mostly the broadcast's repeaters and AND gates.

The tile's spine-facing edge carries about 830 pins on M4, 49% of its
1,710 tracks. Tiles route on M1 to M5 and have their supply pins on M5. The
top routes signals on M2 to M7, with the spine's vertical bus on M5 and M7
and the east-west crossings on M6. The top's grid is M8 and M9 straps with
via stacks down to the tiles' M5 pins and the spine's rails, and M5 straps
over each SRAM join its M4 supply stripes. The static IR-drop limit of 3%
is shared as 1% inside the tile and 2% in the top, with 3 mW per SRAM.

Port budgets
------------

The top's budgets are the specification's: 470 ps of input delay on
``in_*`` and 380 ps of output delay on ``out_*``, counted from the mean clock
arrival at the port registers. Reset and ``scan_en`` come from chip logic
as far away as the links and take the input budget too.

Every tile port except ``scan_en`` meets a spine register on the other side,
so each crossing is a flop-to-flop path of 943.4 - 28 = 915 ps. For the
sector stream, reset and candidates the outside holds the spine flop's
clock-to-output (about 115 ps at SS with the derate), a buffered route of
up to 100 um (about 100 ps) and up to 30 ps of skew, about 245 ps, and the
inside a route of up to 160 um between pin and flop (about 180 ps) and the
flop's setup (about 45 ps), about 225 ps. The outside gets 420 ps and the
tile 495 ps, which leaves each side about 200 ps.

``wt_data`` comes from the SRAM output register through the broadcast's
repeater tree. The farthest tile is about 330 um away, which at the
1.6 ps/um measured across a tile is about 530 ps, and the register's
clock-to-output adds about 115 ps, so the outside takes 650 ps and the tile
265 ps. The tile's input register and its clock gates are therefore placed
in a band at the pin edge. ``wt_en``, ``wt_valid`` and ``wt_row`` come from
the tile's control flops beside its pins (115 ps of clock-to-output, 15 ps
of route and 30 ps of skew), so the outside takes 160 ps, and the longer
inside share goes to the enable latches of the input register's gates,
which are clocked ahead of the registers.

===================================  ==========  ==========
Tile ports                           input ps    output ps
===================================  ==========  ==========
``hit_*``, ``rst_n``                 0 to 420
``wt_data``                          0 to 650
``wt_en``, ``wt_valid``, ``wt_row``  0 to 160
``cand_data``                                    0 to 420
``scan_in``, ``scan_out`` (func)     0 to 100    0 to 100
===================================  ==========  ==========

In the functional mode the scan ends hold still, so they get only a short
route. The shift mode at 10 ns gives them their shift budgets.

Clocking
--------

The clock enters at the south pin and reaches the rows through a structure
of the project's own (``flow/harrier_top/clock.tcl``). A trunk up the
centre line of the spine splits midway between two hubs, and branches of
equal length and buffer count run from the split to the hubs and from each
hub to one tap per tile row. The trunk's nets have double spacing at each
layer's minimum width: the kit's deck forbids a width that is an even
multiple of the minimum (M4.W.3 to M7.W.3), so the doubled width of the
first builds is not used. Each tap drives a buffer beside each of its row's tile clock pins
and two roots, one for the row's clock gates and one for its ungated
registers, each with one level of cluster buffers. The tree builder makes
only the leaf trees below the gates. A gate whose registers lie in several
rows gets a copy for each of them, and a gate placed far from its registers
moves beside them.

Once the trees are legalized, each group of registers (those behind one
gate, or a row's ungated ones) is brought to one arrival at SS by delay
buffers at its gate or root, and nothing moves up the tree. A tile's buffer
hangs on the point of its row's branch from which the tile's registers, the
mean of its view's clock tree paths behind the pin (265 ps at SS for the
tile of this commit), reach that arrival with delay buffers. Each SRAM has a
clock buffer of its own, about 60 ps ahead at FF of the registers that
launch its inputs, so that the clock and not hold buffers meets the macro's
hold. Sign-off holds the registers on port paths within 5% of the period of
the mean arrival, which the common arrival gives. The scan chains are then
ordered by clock arrival in runs of 64 flops, and hold repair follows. The
inserted buffers are held against repair. Port buffers in the margins need
no clock.

Test
----

Scan is full and mux-D on ``SDFHx1``, whose chains invert. The project's own
scripts swap the flops after floorplan and stitch by placement after global
placement. Each tile has two chains of 1,863 flops. The top has 26 chains.
Chain 2s+i starts at ``scan_in[2s+i]``, enters chain i of the tile of
sector s and leaves that tile on ``scan_out[2s+i]``. Chains 24 and 25 take
the top's flops. Where the top's flops outnumber what chains 24 and 25 can
hold at a tile chain's length, the stitcher puts the rest into chains 0 to
23 ahead of their tiles, each through a lockup latch (``DLLx1``, open while
the clock is low, named ``scan_lockup_N``) into the tile chain, so that a
tile's clock may arrive up to half a cycle after the top's last flop
without a shift hold race. The design has no synchronizer, so no chain can
end on one. Resets are held inactive during shift.

Since the weight banks left the spine the top has 3,371 flops, and the
placement stage's chain report gives chains 24 and 25 1,686 and 1,685 of
them: chains 0 to 23 carry no top flop and need no lockup latch, and the
longest chain is a tile chain of 1,863 flops (top-s's chain report).
