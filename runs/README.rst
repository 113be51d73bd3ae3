Runs
====

One row per run that decided something. Figures are read from the stage
reports that the flow writes under ``build/LEVEL/reports`` (``make
tile-place``, ``make top-place``, ``make top-groute``). Timing is at SS
(setup) and FF (hold) with OCV and uncertainty in, on placement parasitics
unless the stage says otherwise. Overflow is the global router's total,
DRC the detailed router's violation count, area the standard-cell area
without taps and fill. "Sources" is the commit whose RTL and flow the run
used; runs made while the flow was still being written name the last
commit before them.

=========================  ========  ===============  ========  =========  ========  ========  =====  ========
Run                        Sources   Stage            WNS ps    TNS ps     Hold ps   Overflow  DRC    Area um2
=========================  ========  ===============  ========  =========  ========  ========  =====  ========
tile-a, 98 x 82 um         3ae52ba   placement        -8.5      -21.6      10.5      0         --     3,746
tile-a, tree trial         1a1e291   global route     -12.0     -152.0     -29.9     0         --     4,001
tile trial, routed         57a51ce   final            1.7       0.0        3.8       0         0      4,060
top-a                      3ae52ba   placement        -1517.0   -5.8e6     -4.7      --        --     6,588
top-b                      d4e884f   placement        -78.0     -470.7     -4.3      --        --     --
top-c, 129 um spine        f33e998   placement        -20.4     -34.4      -5.5      0         --     --
tile-b, 106 x 71 um        57a51ce   placement        -10.5     -24.7      21.3      --        --     3,794
top-d, 70 um spine         6de558b   global route     -22.1     -90.7      -3.8      28,826    --     7,602
tile-c, 98 x 82 um         ef65a16   placement        0.6       0.0        21.9      0         --     3,791
top-e, 129 um spine        ef65a16   placement        -51.1     -150.9     -5.5      --        --     8,239
top-f, slew limit in SDC   7efd902   global route     -40.9     -102.8     -7.7      0         --     8,307
top-g, sorter stage        9f9daa1   placement        -25.6     -73.7      -6.9      --        --     8,385
top-g, tree trial 4        9f9daa1   clock tree       -130.9    -2,969.0   -38.0     --        --     --
tile-d, hold margin 12 ps  9f9daa1   final            6.3       0.0        4.4       0         0      4,077
top-h                      9f9daa1   placement        -25.6     -73.7      -6.9      --        --     8,385
top-i                      2d91d83   placement        -21.6     -39.6      -7.5      --        --     --
top-i                      2d91d83   clock tree       -82.9     -244.0     -16.8     --        --     --
top-i                      2d91d83   global route     -165.2    -3,597.1   -63.3     0         --     --
top-i                      2d91d83   detailed route   -141.2    -6,210.4   -75.4     0         0      9,662
top-j, split tile trunk    b539f70   clock tree       --        --         --        --        --     --
top-k, cell padding        b539f70   clock tree       -83.3     --         -39.1     --        --     --
top-l, no BUFx16f, BUFx24  b539f70   placement        -21.6     -37.0      -7.2      --        --     8,043
tile-e, margin at groute   8e525c7   final            10.1      0.0        7.8       0         0      4,090
top-i, finished            2d91d83   final            -138.1    -2,260.2   -65.4     0         0      9,662
top-i, sign-off run        7cf1b3e   sign-off         -182.1    -6,544.0   -65.4     --        --     9,664
top-m, tile-e inside       db4a100   clock tree       -77.1     --         -16.8     --        --     --
top-m, tile-e inside       db4a100   global route     -173.0    --         -45.4     0         --     --
top-n, six-row via stacks  8473f5f   clock tree       -33.5     --         -11.2     --        --     --
top-n, six-row via stacks  8473f5f   global route     -68.6     --         -73.5     0         --     --
top-n, six-row via stacks  8473f5f   detailed route   -126.1    --         -78.9     0         0      --
top-n, finished            8473f5f   final            -57.4     -516.4     -71.3     0         0      --
top-o, no weight banks     858f7f4   placement        -13.8     -330.6     -7.2      --        --     5,009
top-o2, enable copies      26f1c84   placement        -20.6     -20.6      -7.0      --        --     5,148
top-o3, local decision     c69c1af   placement        -3.5      -3.5       -7.1      --        --     5,164
top-n, designed clock      d8f344f   clock tree       -90.7     -251.6     3.1       --        --     9,282
top-o3, designed clock     d8f344f   clock tree       -11.7     -16.6      -0.6      --        --     5,485
tile-f, 91 x 78 um         0d8ae0d   placement        -9.2      -922.6     17.1      --        --     3,784
tile-f, 91 x 78 um         0d8ae0d   clock tree       18.3      0.0        9.5       --        --     4,121
tile-f, 91 x 78 um         0d8ae0d   global route     -13.9     -18.6      10.7      0         --     4,164
tile-f, 91 x 78 um         0d8ae0d   detailed route   -19.4     -67.6      9.0       0         0      4,164
top-p, tile-g inside       968c760   placement        4.8       0.0        -7.4      --        --     4,971
top-p, tile-g inside       968c760   clock tree       -22.1     -62.8      -2.5      --        --     5,306
top-p, 3 GR iterations     968c760   global route     --        --         --        311       --     --
top-q, weight trunks       0a8d1e0   placement        4.2       0.0        -7.9      --        --     5,379
top-q, weight trunks       0a8d1e0   clock tree       6.4       0.0        -0.2      --        --     5,727
top-q, weight trunks       0a8d1e0   global route     -34.3     -237.5     -15.2     0         --     5,933
top-q, weight trunks       0a8d1e0   detailed route   --        --         --        --        21-35  --
top-r, strong boundary     5298edf   placement        4.2       0.0        -7.9      --        --     5,379
top-r, strong boundary     5298edf   clock tree       6.4       0.0        -0.2      --        --     5,859
top-r, strong boundary     5298edf   global route     -20.4     -62.5      -17.7     0         --     6,064
top-r, strong boundary     5298edf   detailed route   (+5.3)    --         (-12.7)   --        39     6,064
top-r, strong boundary     5298edf   ECO, final       -57.3     -2,029.0   -20.2     --        0      6,084
top-s, trunk rule fixed    dbff06a   global route     -0.4      -0.4       -28.9     0         --     6,064
top-s, trunk rule fixed    104bb22   detailed route   -67.4     -2,238.1   -17.4     --        0      6,064
top-s, trunk rule fixed    efab318   ECO, final       -59.9     -597.1     5.5       --        506    6,108
top-t, BUFx12f bridges     953df95   clock tree       7.3       0.0        -0.3      --        --     6,076
top-t, BUFx12f bridges     953df95   global route     -11.8     -25.1      -20.8     0         --     6,204
top-t, BUFx12f bridges     953df95   detailed route   -52.9     -1,239.7   -11.8     --        0      6,204
top-t, BUFx12f bridges     974fa3e   ECO, final       8.6       0.0        4.9       --        426    6,216
top-u, bridges at mid row  d80b0db   placement        4.5       0.0        -7.9      --        --     5,726
top-u, bridges at mid row  d80b0db   clock tree       7.2       0.0        -0.3      --        --     6,195
top-u, bridges at mid row  d80b0db   global route     -13.0     -22.0      -20.8     0         --     6,262
top-u, bridges at mid row  555e9e2   detailed route   -45.6     -403.4     -11.1     --        0      6,262
top-u, bridges at mid row  555e9e2   ECO, final       -7.5      -13.3      5.4       --        470    6,271
top-v, tile models + OCV   b999664   placement        4.5       0.0        -7.9      --        --     5,726
top-v, tile models + OCV   b999664   clock tree       7.2       0.0        -0.3      --        --     6,197
top-v, tile models + OCV   b999664   global route     -16.8     -47.9      -20.3     0         --     6,267
top-v, tile models + OCV   6ea2a83   detailed route   -39.2     -552.1     -18.9     --        0      6,267
top-v, tile models + OCV   ad33c51   ECO, final       9.5       0.0        -11.3     --        0      6,277
top-w, ECO second round    45274ad   ECO, final       9.5       0.0        6.2       --        0      --
top-w, sign-off run        45274ad   sign-off         9.7       0.0        5.8       --        0      --
top-x, release run         ab5b5fc   placement        4.5       0.0        --        --        --     5,726
top-x, release run         ab5b5fc   clock tree       7.2       0.0        -0.3      --        --     6,197
top-x, release run         ab5b5fc   global route     -6.9      -8.8       -23.1     0         --     6,267
top-x, release run         ab5b5fc   detailed route   -54.7     -576.8     -11.7     --        0      6,267
top-x, release run         ab5b5fc   ECO, final       11.1      0.0        6.2       --        0      6,282
top-x, release run         ab5b5fc   sign-off         11.1      0.0        5.2       --        0      --
top-z, release 1.1 run     2f9ab76   placement        5.8       0.0        --        --        --     5,713
top-z, release 1.1 run     2f9ab76   clock tree       8.2       0.0        5.6       --        --     6,258
top-z, release 1.1 run     2f9ab76   global route     2.7       0.0        -11.2     0         --     6,310
top-z, release 1.1 run     2f9ab76   detailed route   -20.9     -113.9     -13.7     --        0      6,310
top-z, release 1.1 run     77cc35d   ECO, final       12.2      0.0        6.1       --        0      6,324
top-z, release 1.1 run     77cc35d   sign-off         12.2      0.0        6.1       --        0      --
tile-g, 91 x 78 um         035f681   clock tree       18.3      0.0        9.6       --        --     4,084
tile-g, 91 x 78 um         035f681   global route     4.6       0.0        7.0       0         --     4,138
tile-g, 91 x 78 um         035f681   detailed route   -0.3      -0.3       7.6       0         0      4,138
tile-g, L-twin swaps       035f681   final            3.4       0.0        7.6       0         0      4,138
tile-h, release run        ab5b5fc   clock tree       18.3      0.0        9.6       --        --     4,084
tile-h, release run        ab5b5fc   global route     4.6       0.0        7.0       0         --     4,138
tile-h, release run        ab5b5fc   detailed route   -0.6      -0.9       7.6       0         0      4,138
tile-h, release run        ab5b5fc   final            3.6       0.0        7.6       0         0      4,138
tile-k, release 1.1 run    2f9ab76   global route     -4.2      -4.2       9.3       0         --     4,035
tile-k, release 1.1 run    2f9ab76   detailed route   -2.5      -3.3       7.6       0         0      4,035
tile-k, release 1.1 run    2f9ab76   final            3.1       0.0        7.6       0         0      4,035
=========================  ========  ===============  ========  =========  ========  ========  =====  ========

The tile trial was routed by ``Makefile.route`` (clock tree, global and
detailed route, fill) and run through a whole ``signoff run``. Every check
but structure, sdc and record passed on it, drc and lvs included; its
items are in ``tile_trial_signoff.rst``. The top's worst path in top-e is
``scan_in[2]`` to the tile of sector 1, an unbuffered 500 um wire with a
1.9 ns slew that repair did not see, because the tiles' timing models set
no transition limit; the top's SDC now sets the kit's 320 ps on every net,
and in top-f (the commit that adds this row) the worst path is the rank
sorter's first stage at -40.9 ps, followed by a sector front's early busy
flag at -24.3 ps. Hold is judged after the clock tree; the placed figures
use ideal clocks.

The top-f global route had no overflow (M2 17%, M3 29%, M4 18%, M5 25%,
M6 8%, M7 6% of the resources used), and pin access found every pin of the
tiles and SRAMs reachable (``pins without access point 0``). The load sat
along the tiles' pin walls and beside the SRAM stack, and the tiles show as
blocked. ``top_groute_congestion.png`` is now the congestion map of top-i
(``top_route.rst``), which looks the same with more load south-east of the
SRAMs. ``top_place.png`` is the placed floorplan (top-q, with placement density; made by ``scripts/layout_picture.tcl``).
``top_final.png`` is top-z's final database (the release 1.1 run of ``release11.rst``;
``8_final.png`` of its build, written by the flow's final stage), and ``tile_final.png``
is tile-k's from the same run; it was top-x's and tile-h's (``release.rst``), and top-v's, top-u's, top-t's, top-s's and
top-r's before, and top-i's until top-r.

top-r is the top built by make on the sources of 5298edf (tile-g inside,
eight threads). Its detailed-route row reads the SPEF with the parasitics
of over a thousand nets dropped (their names were also instance names), so
its figures in brackets are too good; the ECO row is the final stage's
own report on a fresh extraction with unique names. The route, the cause
of its 39 violations and of the ECO's blind repair are in
``top_rebuild.rst``, section "Build top-r".

top-s is the top built by make on the trunk rule without doubled width
and with the nets renamed before the routing stage's SPEF (placement to
global route on dbff06a, detailed route on 104bb22, ECO and final stage on
efab318). Its detailed route ends clean at its seventh iteration, and its
ECO stage meets hold but leaves setup at -59.9 ps on the weight bridges and
506 router violations after a restart (``top_rebuild.rst``, section "Build
top-s").

top-t is top-s with BUFx12f bridges, a second hold repair in the
global-route stage on the fresh route's parasitics and a buffer at the
``scan_en`` pin (953df95), and an ECO stage that delays clock gates whose
port registers run early (974fa3e). Its final stage meets setup and hold;
its sign-off run, the ECO's 426 router violations and the faults found in
them are in ``top_rebuild.rst``, section "Build top-t". top-u moves the
bridges into the western column at the middle row of each half (d80b0db);
its detailed route and ECO ran on 555e9e2 (records and 01bcd6b's flat-timing
script do not touch the flow), section "Build top-u" there. top-v is top-u's
sources with the tile's Liberty models carrying the derates (b999664), built
to global route; the four placement trials on the weight broadcast that
followed are recorded there and were not kept.

top-g ran in a scratch folder with four threads on the working tree just
before 9f9daa1, with the tile views of e8f0565; its clock tree trials are in
``top_clock_tree.rst``. tile-d is the tile rebuilt with eight threads and a
hold margin of 12 ps. Its whole sign-off run fails only on three slew
violations at SS (``tile_signoff.rst``). top-h is the top's placement with
the final views of tile-d; its clock tree missed setup by 136 ps on
``rst_n``'s route to the out register, and its hold repair at global route
(on global-route parasitics) had not finished a pass after 30 minutes, so
it was stopped. top-i is the build of the sources of 2d91d83 (RTL of
982b39a) with the same tile, and the rows after it come from that build.
Hold at global route is read on global-route parasitics after a repair on
placement parasitics, which is why it reads worse there than after the
tree.

top-i's detailed route (2 h 13 min, eight threads) read its timing on the
router's own extraction, so hold there is the worst of both corners (-75.4
ps at SS, -72.0 ps at FF). top-j, top-k and top-l are trials in a scratch
work tree on the sources of b539f70 with one file changed each, described
in ``top_clock_tree.rst``: top-j splits the tile trunk at the middle of the
rows (mean latency 664.6 ps against 714.6 ps, skew unchanged; its slack
figures were not kept), top-k pads
every cell by two sites at legalization, and top-l bars the two largest
buffers from repair. Only top-j's change went into the flow. tile-e is the
tile rebuilt on the flow of c3d88fc in a scratch build folder; its whole
sign-off run ended in SIGNOFF PASS (``tile_signoff.rst``, layout in
``tile_final.png``).

top-i was then finished from its routed database without the ECO round and
run through the whole sign-off (``top_signoff.rst``, layout in
``top_final.png``); its "sign-off" row gives the command's own slack on its
own extraction (TNS is the command's sum over failing endpoints at SS).
top-m is the top rebuilt from floorplan on the sources of db4a100 with
twelve instances of tile-e; it was stopped after global route to leave the
memory to the sign-off run. top-n is the top rebuilt on 8473f5f, whose
floorplan caps the M5 to M8 via stacks at six rows and whose clock stage
removes buffers without a load and aligns the port registers in up to
twelve rounds: port registers 75.5 ps from the mean at SS after the tree
(94.4 ps in top-m), skew 297.0 ps (338.7 ps). It was detailed-routed by make
(2 h 7 min, no violations), stopped before the ECO round, and a copy was
finished as top-i was (``top_signoff.rst``).

tile-f is the tile at its 58% outline of 91.152 x 77.760 um with the
weight budgets of the bankless spine (``wt_data`` at 650 ps), rebuilt from
synthesis in a work tree of its own. Its placement figures include
the reset chains that the clock stage rebuilds, and its misses from the
tree on are ``wt_data`` bits into the input register
(``tile_signoff.rst``).

Records:

- ``tile_outline.rst``: the tile's outline and the spine width.
- ``top_input_paths.rst``: the top's first placements and the RTL changes
  that brought its input paths into the budget.
- ``power_banks.rst``: the power estimates and the bank per tile.
- ``power_groups.rst``: power by group after the clock tree, and what one
  input register per tile leaves reachable at 25% occupancy.
- ``bench_mutants.rst``: mutants and coverage of the bench.
- ``tile_trial_signoff.rst``: the whole sign-off run of the routed trial tile.
- ``tile_signoff.rst``: the routed tile and its whole sign-off runs.
- ``top_clock_tree.rst``: the top's clock tree trials.
- ``top_route.rst``: the top's clock tree, global and detailed route and
  ECO of top-i, and what the final stages and sign-off gave.
- ``top_signoff.rst``: top-i finished, streamed and run through the whole
  sign-off, with the project's own checks on its final database.
- ``handoff.rst``: the hand-off views of top-n and tile-e and their checks.
- ``top_rebuild.rst``: the top rebuilt on the new sources (top-p), its
  trials, placement, clock tree and global route.
- ``top_weight_path.rst``: the first placements without weight banks.
- ``top_floorplan.rst``: the top's supply grid for the resized tile, its
  drop and window DRC, and the boundary cells seeded before placement.
- ``broadcast_window.rst``: when the weight row reaches each tile's pins on
  top-x, by source, and the hold buffers behind those pins on tile-h.
- ``flat_shift_clocks.rst``: the flat shift sessions with the clock gates
  passing the clock, before and after, on the release run.

- ``repeatability.rst``: stages run twice from one database, where the top's
  global-route stage stopped repeating and why the flow dropped
  ``optimize_mirroring``.
- ``release11_work.rst``: the release 1.1 changes (merged clock gates,
  delay behind the field-enable registers, the tile's new budgets and
  width) and the builds that tried them (tile-i, tile-j, top-y).
- ``release11.rst``: the clean-checkout ``make signoff`` of 2f9ab76 with
  the shift SDCs holding ``scan_en`` on the scan flops' SE pins: the tile
  signed off (tile-k) with every register timed in the shift mode, before
  and after figures of the shift mode, the constraint check and its
  negative at both levels, the top (top-z) signed off, the checks, flat
  timing and the hand-off of that build.
