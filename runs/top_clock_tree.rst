Top clock tree
==============

The top's clock is a structure that ``flow/harrier_top/clock.tcl`` builds
around the tree builder in the clock-tree stage (``flow/cts.tcl``). The
script finds everything from the database: the tile rows and the spine
from the tiles' places, the SRAMs and the clock pin from the netlist, and
the row of each top register and clock gate from its place. It names no
instance of the spine.

Structure
---------

A trunk of ``BUFx12f`` buffers about 80 um apart climbs the spine's centre
line from the south clock pin to a split midway between two hubs, one for
the three northern rows and one for the three southern ones. Two branches
of equal length and buffer count run from the split to the hubs, and three
from each hub to the row taps. The middle row of each half stands level
with its hub, so its branch makes an eastward detour as long as the other
two. A point that falls on a tile or an SRAM (with its halo) moves to the
nearer edge, which puts the split and the taps of rows 2 and 3 on the west
side of the SRAM stack. Every net from the first trunk buffer to the taps
carries the rule ``clock_trunk``, double width and spacing on M4 to M7 up to
top-r; since 5298edf the ECO stage, and from the following commit the rule
itself, keeps the doubled spacing at each layer's minimum width
(``runs/top_rebuild.rst``, section "Build top-r").

Each tap drives a buffer beside each of the row's two tile clock pins, a
root for the row's clock gates and a root for its ungated registers. Each
root has one level of cluster buffers, with at most 12 sinks in a 40 um
square. The builder makes only the leaf trees below the gates
(``-clk_nets`` with every gate's output net). A gate whose registers lie in
several rows gets a copy for each other row, beside that row's share, and a
gate placed more than 40 um from its registers moves beside them. The gates
and the structure's buffers are held while the builder runs, because it
moves the drivers of the nets that it is given towards their sinks, which
had taken row roots into the SRAM stack.

Once the trees are built and legalized, the stage measures the arrivals at
SS and balances by adding delay only. A group is the set of registers behind
one gate, or a row's ungated registers, and its handle is the gate's clock
pin or the root's input. The target is the arrival that 90% of the
registers reach, but no earlier than the latest group less 25 ps. Each
group gets ``BUFx2`` delay buffers (about 25 ps each at SS) at its handle,
with a shared chain at the row's gate root, in two rounds. Nothing moves up
the tree, so one group's buffers leave the others' loads as they were.

Each tile's buffer takes the latest point of its row's branch from which
the tile's registers, the view's insertion delay behind the pin, are a step
ahead of the target, and delay buffers make up the rest. The insertion delay
is the mean of ``min_clock_tree_path`` and ``max_clock_tree_path`` in the
tile's own view of each corner (at SS 217.2 and 313.0 ps, so 265.1 ps).

Each SRAM gets a ``BUFx4`` beside its clock pin, fed from its row's tap, and
delay buffers until it runs about 60 ps at FF ahead of the mean of the
registers that launch its address, enable and data (264 for each SRAM).
The macro's 50 ps of hold (55 ps with the typical view's derate) is then met
by the clock.

Last, the scan chains, which placement stitched by place, are ordered by
clock arrival in runs of 64 consecutive top flops, latest first. Inside a
run every hop goes from a later clock to an earlier one, so only the hop
between runs can miss hold. The stage's hold repair comes after all of this,
with its margin of 6 ps.

The stage loads TT as well as SS and FF, and writes a tap report after the
structure (``reports/5_cts_built_taps.txt``) and after repair and
legalization (``reports/5_cts_taps.txt``). A ``tap`` line gives, for one row
and corner, the registers, the arrival at the tap, the mean, earliest and
latest register, the port registers' worst distance from the mean of all
top registers, and each tile's registers against the row's mean. At SS it
adds the latency below the split; at TT the worst register clock slew and
the number of pins over 60 ps. The ``all`` lines hold skew to 80 ps and the
port registers to 47.2 ps, and the ``sram`` lines give each SRAM's clock
slew (limit 227 ps) and its lead at each corner.

Budgets across the spine
------------------------

The SDC derates cells and nets by 5% early and late. Common path
pessimism removal credits the shared part of two clock paths, so only the
part below the last shared buffer costs. For registers at the mean of
757 ps at SS on top-n's placement (run on d8f344f below), the split's output
arrives at 222.3 ps, the hubs' at 331.0 and 332.6 ps and the taps' at 432.7
to 468.3 ps. A path between a northern and a southern row therefore loses
about 0.05 x (535 + 535) = 54 ps to the derate, a path between two rows of one half about 0.05 x (425 + 425) = 43 ps,
and a path inside one row about 30 ps. The input and broadcast budgets
across the spine must carry these figures. The mean latency is about 90 ps
more than the first pass's (757 against 664 ps), so the cross-half figure
is about 9 ps higher.

Development runs
----------------

Two databases were used, each copied into this work tree's build folder
and run out of make in the environment that ``Makefile.route`` gives the
stage (``FLOW_DESIGN=harrier_top``, ``FLOW_OUT=build/harrier_top``, eight
threads), in one session, with the tile views of the main build
(``harrier_tile.lef`` and ``harrier_tile_{ss,tt,ff}.lib`` of the 98.064 x
82.08 um tile). The driver was ``flow/cts.tcl`` with one added
``report_checks -path_delay min -format end`` after the structure, to sort
the hold misses by pin.

- top-n's placement (``3_place.odb`` of the main build, RTL and flow of
  8473f5f, with the weight banks, 345.6 x 518.4 um). The stage took 10
  minutes and at most 4.5 GB.
- top-o3's placement (``3_place.odb`` of the main build of 20:00, RTL of
  c69c1af without banks, 328.32 x 492.48 um, placed with the resized
  91.152 x 77.76 um tile). The main build had no views of the resized tile,
  so the tile's insertion delay is the old tile's, and the tile columns of
  these runs only show that the alignment works. The stage took 9 minutes
  and at most 3.9 GB.

The structure went through these trials on top-n's placement, on the work
tree between f351e8a and 2c90906 unless a commit is named. Figures are the
stage's own ``5_cts`` reports after repair and legalization.

==========================================  ========  ===========  ==========  ========  =========
Trial                                       SS skew   port offset  TT pins     hold      SS setup
                                            ps        SS ps        over 60 ps  buffers   WNS ps
==========================================  ========  ===========  ==========  ========  =========
first pass, top-n on 8473f5f                297.0     75.5         --          4,252     -33.5
builder trees below each row's gate root    269.2     168.0        --          131       -77.3
one cluster level, gates held, 90% target   338.8     228.1        --          --        -156.4
gates moved beside their registers          108.3     55.0         68          1,057     -64.3
ungated registers clustered (2c90906)       93.8      31.5         4           1,381     -84.7
trees legalized before balance (6372f4e)    75.9      29.1         4           1,496     -84.4
scan runs of 64 by arrival (e476433)        76.0      29.1         4           1,114     -90.7
scan hops through buffers (d8f344f)         76.2      29.1         4           873       -90.7
==========================================  ========  ===========  ==========  ========  =========

With the builder's trees below each row's gate root, the gates' clock pins
arrived 130 to 230 ps after the tap and spread over 40 to 130 ps in a row,
and the builder had moved some gates and roots towards their sinks, into
the SRAM stack and into other rows' bands. Gates whose registers lay in
several rows (the weight store's ``need`` gate, the out register's gates)
kept die-wide leaf trees, with up to 66 ps of spread inside one group. The
cluster level and the copies took the gates' spread out, but gates that
placement had put two rows away from their registers (``u_out``'s snapshot
and context gates, about 170 um) then reached 1,050 ps; moving them beside
their registers fixed that. Legalizing only at the end of the stage had
spread the skew from 63 to 94 ps, since the delay chains and moved gates
then shifted after they were measured. A trial that moved late gates up the tree
loaded the upper nets and made rows 2 and 4 late by 70 to 140 ps, and one
that hung the tiles on the hubs put 200 ps of slew on them at SS. Neither
stayed.

On top-n's placement, run on d8f344f, ``reports/5_cts_taps.txt``::

    tap 0 ss registers 1569 tap_ps 432.7 mean_ps 750.9 min_ps 741.7 max_ps 765.4 port_offset_ps 10.0 tiles_ps +18.5/+10.8 below_split_ps 528.6
    tap 1 ss registers 1756 tap_ps 453.0 mean_ps 755.2 min_ps 740.6 max_ps 776.6 port_offset_ps 19.5 tiles_ps -5.1/+12.1 below_split_ps 532.9
    tap 2 ss registers 2391 tap_ps 468.3 mean_ps 767.1 min_ps 754.8 max_ps 803.5 port_offset_ps 29.1 tiles_ps -15.4/-15.6 below_split_ps 544.8
    tap 3 ss registers 2280 tap_ps 438.9 mean_ps 764.1 min_ps 738.4 max_ps 779.4 port_offset_ps 17.0 tiles_ps -12.8/+1.5 below_split_ps 541.8
    tap 4 ss registers 2315 tap_ps 455.8 mean_ps 750.2 min_ps 727.3 max_ps 776.0 port_offset_ps 21.7 tiles_ps +3.2/+13.5 below_split_ps 527.9
    tap 5 ss registers 1594 tap_ps 465.3 mean_ps 750.3 min_ps 737.1 max_ps 776.3 port_offset_ps 16.7 tiles_ps +22.7/+22.9 below_split_ps 528.0
    all ss registers 11905 mean_ps 757.1 skew_ps 76.2 port_offset_ps 29.1 skew_met yes port_offset_met yes
    tap 0 tt registers 1569 tap_ps 321.5 mean_ps 548.1 min_ps 538.2 max_ps 564.3 port_offset_ps 10.9 tiles_ps +14.7/+7.4 slew_ps 16.8 slew_over_limit 0
    tap 1 tt registers 1756 tap_ps 340.5 mean_ps 552.6 min_ps 541.2 max_ps 572.1 port_offset_ps 13.9 tiles_ps +6.4/+5.8 slew_ps 50.2 slew_over_limit 0
    tap 2 tt registers 2391 tap_ps 351.3 mean_ps 560.0 min_ps 547.8 max_ps 592.3 port_offset_ps 23.5 tiles_ps -0.3/-0.6 slew_ps 44.8 slew_over_limit 0
    tap 3 tt registers 2280 tap_ps 324.0 mean_ps 552.3 min_ps 522.9 max_ps 576.3 port_offset_ps 17.7 tiles_ps -2.0/+10.5 slew_ps 78.8 slew_over_limit 2
    tap 4 tt registers 2315 tap_ps 342.2 mean_ps 549.1 min_ps 534.6 max_ps 570.2 port_offset_ps 15.5 tiles_ps +12.1/+6.2 slew_ps 62.0 slew_over_limit 2
    tap 5 tt registers 1594 tap_ps 351.9 mean_ps 552.0 min_ps 542.0 max_ps 580.7 port_offset_ps 8.9 tiles_ps +28.1/+28.3 slew_ps 41.6 slew_over_limit 0
    all tt registers 11905 mean_ps 552.7 skew_ps 69.4 port_offset_ps 23.5 skew_met yes port_offset_met yes
    tap 0 ff registers 1569 tap_ps 257.1 mean_ps 432.2 min_ps 420.0 max_ps 448.4 port_offset_ps 13.4 tiles_ps +11.7/+4.6
    tap 1 ff registers 1756 tap_ps 274.3 mean_ps 436.8 min_ps 427.6 max_ps 455.1 port_offset_ps 11.1 tiles_ps +11.2/+2.0
    tap 2 ff registers 2391 tap_ps 282.8 mean_ps 442.4 min_ps 430.1 max_ps 472.2 port_offset_ps 22.5 tiles_ps +5.8/+5.4
    tap 3 ff registers 2280 tap_ps 257.7 mean_ps 432.3 min_ps 401.5 max_ps 459.3 port_offset_ps 26.5 tiles_ps +2.7/+13.7
    tap 4 ff registers 2315 tap_ps 275.6 mean_ps 434.5 min_ps 421.2 max_ps 456.6 port_offset_ps 15.0 tiles_ps +15.1/+1.9
    tap 5 ff registers 1594 tap_ps 285.2 mean_ps 438.3 min_ps 430.2 max_ps 464.1 port_offset_ps 9.3 tiles_ps +29.2/+29.4
    all ff registers 11905 mean_ps 436.2 skew_ps 70.8 port_offset_ps 26.5 skew_met yes port_offset_met yes
    sram u_wram_a.u_ram tap 2 slew_ps 79.3 slew_met yes ss_lead_ps 135.4 tt_lead_ps 90.0 ff_lead_ps 67.9
    sram u_wram_b.u_ram tap 2 slew_ps 78.7 slew_met yes ss_lead_ps 133.4 tt_lead_ps 88.1 ff_lead_ps 66.4
    sram u_wram_c.u_ram tap 3 slew_ps 79.5 slew_met yes ss_lead_ps 95.8 tt_lead_ps 72.4 ff_lead_ps 61.4

On top-o3's placement, run on d8f344f::

    tap 0 ss registers 151 tap_ps 420.0 mean_ps 751.5 min_ps 738.4 max_ps 767.7 port_offset_ps 11.6 tiles_ps +8.9/+2.2 below_split_ps 535.7
    tap 1 ss registers 295 tap_ps 438.7 mean_ps 749.6 min_ps 734.6 max_ps 766.3 port_offset_ps 16.7 tiles_ps -14.2/+0.4 below_split_ps 533.8
    tap 2 ss registers 1037 tap_ps 455.2 mean_ps 765.0 min_ps 725.9 max_ps 784.6 port_offset_ps 30.2 tiles_ps +0.8/-0.0 below_split_ps 549.2
    tap 3 ss registers 731 tap_ps 425.1 mean_ps 752.0 min_ps 736.8 max_ps 776.6 port_offset_ps 20.5 tiles_ps +6.1/-9.4 below_split_ps 536.2
    tap 4 ss registers 940 tap_ps 443.1 mean_ps 753.1 min_ps 730.1 max_ps 774.1 port_offset_ps 26.0 tiles_ps -13.8/+0.7 below_split_ps 537.4
    tap 5 ss registers 217 tap_ps 450.1 mean_ps 752.2 min_ps 740.6 max_ps 765.8 port_offset_ps 14.5 tiles_ps +4.9/+5.1 below_split_ps 536.4
    all ss registers 3371 mean_ps 756.1 skew_ps 58.7 port_offset_ps 30.2 skew_met yes port_offset_met yes
    tap 0 tt registers 151 tap_ps 311.4 mean_ps 543.4 min_ps 533.6 max_ps 552.7 port_offset_ps 6.8 tiles_ps +11.5/+4.6 slew_ps 20.9 slew_over_limit 0
    tap 1 tt registers 295 tap_ps 328.9 mean_ps 546.2 min_ps 534.5 max_ps 558.5 port_offset_ps 13.2 tiles_ps +0.7/-1.6 slew_ps 54.2 slew_over_limit 0
    tap 2 tt registers 1037 tap_ps 339.6 mean_ps 559.5 min_ps 524.1 max_ps 572.5 port_offset_ps 26.8 tiles_ps +6.2/+5.7 slew_ps 27.1 slew_over_limit 0
    tap 3 tt registers 731 tap_ps 313.2 mean_ps 543.4 min_ps 529.5 max_ps 558.3 port_offset_ps 21.4 tiles_ps +9.2/+1.2 slew_ps 26.7 slew_over_limit 0
    tap 4 tt registers 940 tap_ps 331.7 mean_ps 549.0 min_ps 528.8 max_ps 563.4 port_offset_ps 22.0 tiles_ps +0.5/-1.9 slew_ps 35.5 slew_over_limit 0
    tap 5 tt registers 217 tap_ps 339.4 mean_ps 554.1 min_ps 545.2 max_ps 562.1 port_offset_ps 9.9 tiles_ps +12.7/+12.9 slew_ps 30.0 slew_over_limit 0
    all tt registers 3371 mean_ps 550.9 skew_ps 48.4 port_offset_ps 26.8 skew_met yes port_offset_met yes
    tap 0 ff registers 151 tap_ps 248.5 mean_ps 423.8 min_ps 415.7 max_ps 429.4 port_offset_ps 7.8 tiles_ps +13.2/+6.2
    tap 1 ff registers 295 tap_ps 264.5 mean_ps 429.0 min_ps 418.7 max_ps 439.3 port_offset_ps 11.8 tiles_ps +8.7/-1.5
    tap 2 ff registers 1037 tap_ps 272.0 mean_ps 441.8 min_ps 408.5 max_ps 450.9 port_offset_ps 24.9 tiles_ps +7.7/+7.3
    tap 3 ff registers 731 tap_ps 248.9 mean_ps 425.1 min_ps 408.5 max_ps 439.1 port_offset_ps 24.9 tiles_ps +9.6/+5.9
    tap 4 ff registers 940 tap_ps 266.6 mean_ps 432.2 min_ps 413.1 max_ps 443.3 port_offset_ps 20.4 tiles_ps +7.5/-2.8
    tap 5 ff registers 217 tap_ps 274.5 mean_ps 439.2 min_ps 431.6 max_ps 445.0 port_offset_ps 10.3 tiles_ps +16.7/+16.9
    all ff registers 3371 mean_ps 433.4 skew_ps 42.4 port_offset_ps 24.9 skew_met yes port_offset_met yes
    sram u_wram_a.u_ram tap 2 slew_ps 79.0 slew_met yes ss_lead_ps 114.0 tt_lead_ps 85.4 ff_lead_ps 71.0
    sram u_wram_b.u_ram tap 2 slew_ps 79.0 slew_met yes ss_lead_ps 106.0 tt_lead_ps 80.3 ff_lead_ps 67.5
    sram u_wram_c.u_ram tap 3 slew_ps 79.1 slew_met yes ss_lead_ps 78.4 tt_lead_ps 69.4 ff_lead_ps 64.5

=============================  =============  ===============  ===============
Clock stage, after repair      first pass     this structure   this structure
                               top-n          top-n            top-o3
=============================  =============  ===============  ===============
mean latency SS ps             663.7          757.1            756.1
skew SS / TT / FF ps           297.0 / -- /   76.2 / 69.4 /    58.7 / 48.4 /
                               163.8          70.8             42.4
port offset SS / TT / FF ps    75.5 / -- /    29.1 / 23.5 /    30.2 / 26.8 /
                               74.1           26.5             24.9
register pins over 60 ps (TT)  --             4                0
SRAM clock slew ps             --             79.5             79.1
SRAM lead FF ps                --             61.4 to 67.9     64.5 to 71.0
hold buffers                   4,252          873              457
setup WNS SS ps                -33.5          -90.7            -11.7
hold WNS FF ps                 -11.2          3.1              -0.6
=============================  =============  ===============  ===============

The first pass's stage reported neither TT nor slew; top-i's sign-off found
153 register pins over 60 ps at TT and 428.6 ps at an SRAM clock pin
(``top_signoff.rst``). Its 5% port limit was missed by 75.5 ps at SS.

After the structure and before repair, no SRAM or tile pin was among the
hold misses. On top-n they were 419 ``D`` pins (input paths with 0 ps of
``-min`` delay at the mean arrival into port registers later than the
mean, at SS) and 86 ``SI`` pins, against 362 ``SI`` pins with the chains
in placement order, 235 with runs of 16 and 178 with runs of 64 that
skipped hops through buffers. On top-o3 they were 224 ``D`` and 22 ``SI``
pins (166 before the chain walk looked through buffers).

The setup misses on top-n are the inputs that feed logic before their
register (``in_valid[1]``, -90.7 ps), which top-o3's RTL registers at the
pins. On top-o3 the misses run from ``reset_top_reg`` into clock gate
enables (``u_out.g_out[3]``, -11.7 ps, one of the gates moved beside their
registers), and in the run on e476433 into the ``need`` gate, whose enable
net also feeds its copies in rows 2 and 3.

Open points
-----------

- The trunk is not held to M7. This OpenROAD (26Q2) has no layer range per
  net for the global router, so the trunk nets carry the doubled rule on
  M4 to M7 and are routed within the flow's clock layers. Forcing M7 needs
  the route stage to rewrite their guides, or prewired trunk nets.
- Skew reaches 76 ps at SS on top-n. What is left comes from the delay
  step of about 25 ps and from the spread inside the builder's trees below
  the gates. Four register pins on top-n, in rows 3 and 4, have 62 to 79 ps
  of slew at TT; they were not traced in the last run, and in an earlier
  trial the worst one sat behind a copy of the ``need`` gate.
- Balancing is done at SS only. TT and FF follow within the limits on both
  databases, but the SRAM lead is set at FF and so reads 79 to 135 ps at SS,
  which the SRAM input paths must allow for.
- Port registers later than the mean miss hold on their input paths (419
  ``D`` pins on top-n, 224 on top-o3) and take hold buffers, because the SDC's ``-min 0`` counts
  from the mean. The scan ordering leaves 86 ``SI`` misses on top-n and 22
  on top-o3, at the hops between runs.
- Moving a gate beside its registers and copying gates lengthen their
  enable nets. Repair closes most of it, but the worst setup path on
  top-o3 ends on such an enable.
- Top-o3 was timed with the old tile's views. The tile alignment must be
  read again once the resized tile's views are in the main build.
- Global and detailed routing of the structure, and sign-off's own
  ``clocks`` check, were not run.

First pass
----------

The top's clock tree was worked out in four trials on one placed top, in a
scratch folder with four threads, on the working tree between e8f0565 and
9f9daa1, with the tile views of e8f0565 (the tile before its rebuild with a
12 ps hold margin). The placement of these trials (top-g in the run table)
already had the sorter's pair-order register. Figures are the stage's own
reports at SS, with placement parasitics.

Trial 1: the builder with the tiles among its sinks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the tiles' and SRAMs' clock pins taken off the net, the builder made
the register tree alone. A second call for the tiles' own net stopped::

    [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

Trial 3: the tiles behind a root buffer of their own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the tiles on a net behind one buffer, the builder took that buffer for
a macro sink and balanced the whole tree against the tiles' insertion
delay (266 delay buffers). The top's registers ended 1217 ps behind the
pin.

Trial 4: a trunk for the tiles, and the gates clustered like registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
