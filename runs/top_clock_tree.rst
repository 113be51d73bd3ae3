Top clock tree
==============

The top's clock tree was worked out in four trials on one placed top, in a
scratch folder with four threads, on the working tree between e8f0565 and
9f9daa1, with the tile views of e8f0565 (the tile before its rebuild with a
12 ps hold margin). The placement of these trials (top-g in the run table)
already had the sorter's pair-order register. Figures are the stage's own
reports at SS, with placement parasitics.

Trial 1: the builder with the tiles among its sinks
---------------------------------------------------

The builder split the clock net into a macro tree and a register tree::

    [INFO CTS-0011]  Clock net "clk" for macros has 383 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 243 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 196.1 um.

The 383 macro sinks are the 12 tiles and 371 clock gates. The macro tree
was balanced against the tiles' insertion delay, so the gates were clocked
early, and their 200 um clusters gave long leaf wires. After repair the
mean register latency was 736 ps with 308 ps of skew, and setup missed by
301 ps.

Trial 2: tiles off the net, a second builder call for them
----------------------------------------------------------

With the tiles' and SRAMs' clock pins taken off the net, the builder made
the register tree alone. A second call for the tiles' own net stopped::

    [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

Trial 3: the tiles behind a root buffer of their own
----------------------------------------------------

With the tiles on a net behind one buffer, the builder took that buffer for
a macro sink and balanced the whole tree against the tiles' insertion
delay (266 delay buffers). The top's registers ended 1217 ps behind the
pin.

Trial 4: a trunk for the tiles, and the gates clustered like registers
----------------------------------------------------------------------

The builder serves the top's registers and gates with the registers'
clustering (20 sinks within 40 um). The tiles get a trunk up the spine's
centre line with a branch buffer per row, delay buffers bring the rows
together and then line the tiles' registers up with the top's, and the
port register groups are moved toward the mean::

    clock: round 0, tile rows 148.1 to 404.3 ps at SS, 25 delay buffers
    clock: round 2, tile rows 424.7 to 446.1 ps at SS, 2 delay buffers
    clock: round 0, top registers 578.9 ps, tile registers 708.8 ps at SS, 4 delay buffers
    clock: round 1, top registers 712.3 ps, tile registers 704.8 ps at SS, 0 delay buffers
    clock: round 0, 71 port register groups, worst 79.1 ps from the mean of 712.3 ps at SS, 20 delayed, 17 moved up
    clock: round 5, 71 port register groups, worst 60.1 ps from the mean of 714.4 ps at SS, 0 delayed, 3 moved up

=======================  ===========  ===========
After repair             Trial 1      Trial 4
=======================  ===========  ===========
mean latency SS ps       736.1        712.2
skew SS ps               307.6        212.1
port offset SS ps        149.9        49.7
setup WNS SS ps          -301.1       -130.9
hold WNS FF ps           -8.8         -38.0
=======================  ===========  ===========

Trial 4 is what the flow does from 9f9daa1 on. On the placement of top-i
(2d91d83) the same procedure left the port registers 94.6 ps from the mean
at SS after repair, because the group moves did not settle in six rounds. Its worst setup paths run
from ``rst_n`` to the out register and its clock gates, which take the
reset straight from the pin: about 400 ps of wire from the middle of the
south edge to the out register level with tile row 4. The pin now stands
at the east end of the south pins. The port register alignment moves a
group in steps of one tree level (about 35 ps) and so settles near 50 ps
rather than inside the 30 ps it aims at.

Where top-i's latency and skew come from
----------------------------------------

The clock paths of top-i's tree (``5_cts.odb``, placement parasitics, SS)
were read with ``report_checks -format full_clock_expanded``. The register
tree's root carries eleven delay buffers that the builder added to balance
the ungated registers against the clock gates' branches (about 300 ps),
and three more (``register_clock_delay_0_*``, about 120 ps) line the top's
registers up with the tiles' registers behind the serial tile trunk. The
registers' arrivals at SS, in 25 ps bins:

=========  =========  =========  =========  =========  =========  =========
< 650 ps   650-675    675-700    700-725    725-750    750-800    >= 800
=========  =========  =========  =========  =========  =========  =========
54         1,823      2,026      3,368      2,989      1,512      133
=========  =========  =========  =========  =========  =========  =========

The latest registers are ungated ones at the ends of long leaf wires
(``u_weights.g_bank[11].control_load_reg`` at 975 ps) and those beside the
SRAM stack (``ram_address``, the SRAM write and enable registers, 860 to
916 ps). The gate groups spread from 646 to 838 ps: the builder balances
the gates' branches coarsely, as it did in trial 4.

Trial 5: the tile trunk split at the middle of the rows (top-j)
---------------------------------------------------------------

The serial trunk puts the northern row 256 ps behind the southern one. In
trial 5 the trunk climbs from the clock pin to the middle of the rows and
there splits into a northern and a southern chain. It ran in a scratch
work tree on the sources of b539f70 with only ``flow/harrier_top/clock.tcl``
changed, with eight threads; its placement ran again with the same figures
as top-i's::

    clock: round 0, tile rows 304.8 to 397.9 ps at SS, 8 delay buffers
    clock: round 1, tile rows 392.7 to 402.6 ps at SS, 0 delay buffers
    clock: round 0, top registers 619.9 ps, tile registers 660.4 ps at SS, 1 delay buffers

=======================  ============  ==============
After repair             top-i         trial 5
=======================  ============  ==============
mean latency SS ps       714.6         664.6
skew SS ps               339.1         339.1
port offset SS ps        94.6          94.6
delay buffers on trunk   31 + 3        8 + 1
=======================  ============  ==============

A trial before it on the same placement gave each SRAM a clock buffer of
its own beside its leaf buffer and called the builder with
``-balance_levels``; every figure of the tree report came out as top-i's,
to the tenth of a picosecond, so neither went into the flow.

The split trunk takes 50 ps off every register's latency and 25 buffers off
the trunk. Skew and the port register offset stay as they were, since they
come from the register tree. This trunk is in the flow from the commit
after this record; the routed top of this pass (top-i) still has the
serial one.

Two placement trials for the pin walls
--------------------------------------

The first detailed route spent most of its time along the tiles' pin walls
(``top_route.rst``). In top-i's global-route database 372 of the 1,363
occupied 5 x 5 um bins hold more than 50% cell area, and the two 5 um
columns next to the walls are full from end to end. Those columns hold
1,733 ``BUFx16f`` wire buffers of the weight broadcast (7,011 in the whole
top; those read each drive two ``bank_data`` registers), 580 fanout and 462 hold
buffers, slew buffers, the clock buffers of the weight banks' gates and the
sector fronts' data registers. Two trials ran in the scratch work tree:

- Two sites of legalization padding on each side of every cell
  (``set_placement_padding -global -left 2 -right 2``): the cell area in
  the densest bins fell only from 1.05 to 0.90 of the bin, 370 bins stayed
  over 50%, hold after the tree read -39.1 ps against -16.8 ps, and the
  first global route had not finished after 47 minutes, so it was stopped.
- ``BUFx16f`` and ``BUFx24`` barred from repair: the placed cell area fell
  4% (8,043 against 8,390 um2) at the same setup slack (-21.6 ps), and the
  wall columns stayed full.

Neither went into the flow. The walls are full because the banks'
registers that drive the tiles' pins sit against the pins, with their
repair buffers; the weight broadcast itself is the load.
