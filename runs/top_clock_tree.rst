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
