Design review
=============

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits, errors and mode changes, and the budgets.
Each row gives the failing case found in the plan as it then stood, its
severity, the fix now in the plan and the specification, and the test or
run that covers it. Bench runs are named as in the testbench (``+test=``).
Rows 18 to 21 come from a second reading of the fixed plan, rows 22
and 23 from the first power estimate and the first global route of the
placed design, rows 24 to 28 from a reading of the changes made after
the first full pass (weight banks removed, input registers, the top's
clock structure), and rows 29 to 33 from a reading of the plan for
release 1.1 (area and power recovery on the weight path) against the
release 1.0 records.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Crossings n-3 to n-1 are empty and crossing n has one busy zone.
       Occupancy was known in L+3, but row 0 leaves the SRAMs in L+3, so the
       broadcast gate opened late and layer-1 neurons 0 to 7 used stale rows.
       The first crossing after every abort gap is this case. Banks chained
       row to row also gave the outer tiles their rows two cycles late.
     - serious
     - The read decision uses early busy flags known at L (any hit in beats
       0 to 5 of crossing n, n-1 or n-2). Every row bank is fed directly
       from the SRAM output register.
     - bench ``gap`` (empty train, one busy crossing, crossings after the
       wrap) against the model
   * - 2
     - A swap armed at crossing 3000 took effect at slot 3445, so crossings
       3443 and 3444 mixed the sets and lost their candidates outside the
       abort gap.
     - serious
     - A swap takes effect only in a slot numbered 3447 to 3563.
     - bench ``swap``: 3443 and 3444 keep their candidates, 3445 and 3446
       carry the swap flag
   * - 3
     - After reset the sender's slots ran 27, 26, 27 while the timer assumed
       26, 27, 26, and every other crossing was an alignment error.
     - serious
     - The timer measures the gap between two sector-0 flags and locks to
       it, and looks again after any other gap.
     - bench ``reset_phase26`` and ``reset_phase27``
   * - 4
     - Sector 0's flag slipped one cycle, its beat 7 fell in slot cycle 8
       and was decoded as a header. The tile also computed the misaligned
       crossing.
     - serious
     - A window is ignored when sector 0's crossing is not accepted.
       Packets start in slot cycle 8 and run back to back. A crossing that
       is not accepted is emptied in its tile by ``hit_cancel``.
     - bench ``align`` with header-like hit beats
   * - 5
     - Set 0 was active and unwritten after power-on, and candidates came
       from unknown SRAM contents until the first swap, with no flag.
     - serious
     - Weights-valid, cleared by reset, suppresses every candidate. The
       swap arm names its set and takes effect at the next round while
       weights-valid is clear.
     - bench ``reset_mid`` (reset after a swap, then a new arm), four-state
       reset simulation
   * - 6
     - 26,000 cells at 0.11 um2 grow 8 to 24% to routing, so a 5,000 um2
       tile would end at 62 to 71% utilization, not 58%.
     - serious
     - The tile is sized for its routed area.
     - first synthesis and placement in ``runs/``, the utilization check
   * - 7
     - A 55 um spine beside the SRAM stack left 21.75 um for the banks, the
       hold buffers and the sorter, and the far tile's bits crossed the
       SRAMs at 82% of the M6 tracks.
     - serious
     - The spine is about 70 um, rows 2 and 3 get a bank on each side of the
       stack, and the sorter moves beside tile row 4.
     - the top's first global route, congestion map and tile pin access
   * - 8
     - At 25% occupancy some zone is busy in practically every round, so the
       broadcast never gated off, and the 25% load came to 52 to 64% of
       full load.
     - serious
     - Banks are gated per row and per layer field, tile input registers per
       layer, and weights are isolated per zone in the tile.
     - power of the placed netlist for the three workloads
   * - 9
     - Gated flops missed their synchronous reset, so a row-valid bit kept
       its value through a mid-round reset.
     - minor
     - The registered reset forces every gate's enable. Row-valid is clocked
       one cycle after each round. The minimum reset length counts the
       enable stage.
     - bench ``reset_mid`` (5-cycle reset in mid-round), four-state reset
       simulation
   * - 10
     - A tile whose reset was one stage deeper than its data could take the
       first crossing while still in reset.
     - minor
     - The timer is armed only when every tile is out of reset, and data and
       reset pipelines have equal depth.
     - bench ``reset_phase26`` and ``reset_phase27`` (a first beat in the
       first cycle after reset)
   * - 11
     - A registered ``scan_en`` in the tile would switch two cycles after the
       top's, and chains crossing the boundary would lose or repeat bits.
     - minor
     - ``scan_en`` is the one tile port that is not registered.
     - scan shift simulation through every chain with capture cycles
   * - 12
     - A crossing-number load of 3600 or a row write to memory 3 was taken.
     - minor
     - Both are dropped and set the configuration error bit.
     - bench ``packet``
   * - 13
     - A row write whose header came before a swap but which was written
       after it went to the wrong set.
     - minor
     - The target set is latched when the header is decoded, and a staged
       row is written before the next slot's first read.
     - bench ``swap`` (row write in the last slot before the swap)
   * - 14
     - The layer-3 count with the argmax compare needed about 945 ps at SS
       against about 870 ps available.
     - minor
     - The argmax has its own stage. Latency was then 80 cycles; the sorter's
       pair-order register (top placement) later made it 81.
     - placed timing at SS
   * - 15
     - The top's own registers, hold buffers and port buffers come to about
       12,300 cells, so 18,000 for the top is low.
     - minor
     - The plan carries 20,000 to 23,000 cells for the top.
     - first synthesis cell count
   * - 16
     - The even sectors also cross the western tile, which the M6 budget
       had left out.
     - minor
     - Both sectors of a row are counted, 132 wires a row.
     - top global route and input-port timing
   * - 17
     - The SRAM supply pins are M4 stripes under an M1 to M4 obstruction
       with no path from the grid.
     - minor
     - M5 straps over each SRAM join its M4 stripes to the M8 and M9 grid.
     - sign-off grid and IR checks at the top
   * - 18
     - A stray flag in slot cycle 4 came after beats 0 to 2 had left the
       spine register, so the crossing could not be emptied. A crossing one
       cycle early put its error on the previous slot, and the next slot,
       with no flag in cycle 0, took beats 1 to 7 as beats 0 to 6.
     - serious
     - A crossing is accepted only with a flag in slot cycle 0 and none in
       cycles 1 to 7, and otherwise ``hit_cancel`` with beat 7 empties it in
       the tile. Later flags only set the error bit.
     - bench ``align``
   * - 19
     - The first swap after reset set weights-valid while crossing c-3,
       computed entirely on the unwritten set, was still in flight, and its
       beat left as valid.
     - serious
     - Each crossing samples weights-valid and the active set at its slot
       start and carries them to its beat.
     - bench ``swap`` and ``workload`` (first swap with traffic running)
   * - 20
     - An unknown tag gives no packet length, so the data beats of a damaged
       row write were parsed as commands.
     - serious
     - An unknown tag closes the window. Parsing starts again in slot cycle
       8 of the next slot.
     - bench ``packet`` (unknown tag followed by command-like beats)
   * - 21
     - It was not defined which crossing a number load applies to, nor
       whether crossings in flight are renumbered.
     - serious
     - A load numbers the next slot's crossing, and every crossing keeps
       the number it had at its slot start.
     - bench ``gap`` and ``swap``
   * - 22
     - At 25% zone occupancy a sector has a busy zone in about 68% of
       crossings but one of a row's two sectors in about 90%, so banks shared
       by a tile row and the tiles' input registers almost never switched
       off. The first estimate gave 49.3% of full load for the block against
       45% (tile 41.5%, top 89.5%).
     - serious
     - Every tile has its own bank, gated per layer field by its own
       sector's early flags. The estimate fell to 44.8% for the block (tile
       38.2%, top 72.8%), at the cost of 2,975 more flops in the top.
     - power of the placed netlist for the three workloads
   * - 23
     - With a bank per tile, a 70 um spine left about 18 um on each side of
       the SRAM stack for the SRAMs' 1,560 pins, the SRAM output register
       and four banks. Global routing overflowed there (28,826 in total, most
       on M6, M2 and M4).
     - serious
     - The spine is 128.7 um, with 98 x 82 um tiles for a 1.5:1 die. It
       routed globally with no overflow and every tile pin reachable.
     - the top's global route and pin-access report
   * - 24
     - Without the banks a row travels about 330 um from the SRAM output
       register to row 0's western tile. At the 1.6 ps/um measured across
       the western tile it arrives near 670 ps, while the tile was closed
       with 420 ps of input delay on ``wt_*``, and ``wt_en`` and
       ``wt_valid`` run through gates into the tile's clock-gate latches,
       which are clocked early.
     - serious
     - The tile's ``wt_data`` budget follows the measured spine delay (about
       650 ps) and the tile keeps its input register and gates at the pin
       edge. ``wt_en``, ``wt_valid`` and ``wt_row`` are registered per tile
       beside the pins. If rows 0 and 5 still miss after the clock tree, two
       copies of the SRAM output register at the stack's ends serve the
       north and south halves.
     - top placement and clock-tree timing from the SRAM output register to
       every tile's ``wt_*`` pins, and the tile's sign-off at its new budget
   * - 25
     - The distribution's 16 mW toggles in both loads, so the block reaches
       at best (47.5 + 16) / (118.2 + 16) = 47.3% at 25% occupancy. Without
       the banks every tile's pins and input register D pins would also
       toggle in every round, one crossing in three of which its sector is
       empty.
     - serious
     - The last stage before each tile is an AND gate per bit, enabled per
       layer field by the tile's registered ``wt_en``. The tiles must come
       down to about 35% of their full load, planned by group on a routed
       database with the clock tree.
     - power of the three loads by group after the clock tree and on the
       routed databases
   * - 26
     - With the port register exactly at the mean, ``in_valid[3]`` into
       sector 3's front still misses SS by about 65 ps (182.1 ps on top-i,
       with the register 117.5 ps early), because the pin feeds logic before
       the register and the route crosses the western tile. The port target
       still lets a register be 47.2 ps early.
     - serious
     - Every ``in_*`` pin of both sectors of a row meets a flop with no
       logic in front, placed at the spine's west edge. ``align_error`` is
       derived one cycle later, ``hit_cancel`` takes the flag of beat 7
       through one gate, and the error snapshot takes the alignment bits one
       cycle later, so the ports see no change.
     - top setup at SS on every ``in_*`` path, and bench ``align``,
       ``packet`` and ``workload`` after the change
   * - 27
     - The SRAM needs 50 ps of hold on address, enable and data (55 ps with
       the typical view's derate, plus 8 ps of uncertainty). Clocked at the
       launching registers' arrival, each of up to 792 pins misses by about
       33 ps at FF, and about 45 ps with a buffer of its own beside the pin.
     - serious
     - Each SRAM clock pin has its own buffer, taken from an earlier point
       of its tap's tree, about 60 ps ahead of the launching registers at
       FF.
     - hold at FF on the SRAM pins after the clock tree, without hold
       buffers on them
   * - 28
     - A symmetric tree brings every tap to the farthest one, about 390 ps,
       and the tile adds about 265 ps, so the mean latency stays near
       650 ps. Well under half the period cannot be met, and the derate on
       that latency costs about 33 ps on each input path.
     - minor
     - The latency target is dropped. Budgets across the spine count the
       derate on the unshared branches, with common path pessimism removed.
     - the clock stage's report per tap, and the input and broadcast paths
       at SS
   * - 29
     - The first plan for release 1.1 undid the ECO stage's early launch of
       the SRAM output register groups to raise the broadcast's minimum at
       FF. That launch is a setup fix: the broadcast into sector 0 was the
       top's worst setup path (-45.6 ps on top-u before it), and launching
       3 to 6 delay steps later for a 40 ps minimum would miss sector 0 by
       42 to 117 ps against +5.1 ps of flat setup on top-x.
     - critical
     - The window is measured per tile and pin first, and widened at its
       cause. The early launch stays. The measurement showed that the SRAM
       output register reaches no pin before +48.5 ps at FF, so its clock
       groups need no change.
     - broadcast window on top-x (``runs/broadcast_window.rst``), then the
       top's setup at SS and hold at FF and flat timing on the rebuilt top
   * - 30
     - Each tile's 23 field-enable registers launch into the same pins
       through the AND gates and arrive at about 0 ps at FF. Moving the SRAM
       output register's clock would leave every ``wt_data`` pin at that
       arrival against a raised minimum.
     - serious
     - The enable paths are part of the window. On top-x they set the
       earliest arrival on 8,679 of 8,712 pins (-22.6 ps), with the
       registers clocked 11.3 to 53.6 ps before their tile's mean at FF.
       The top's clock stage puts delay buffers behind each field-enable
       register until its clock and the chain stand 10 ps after the tile's
       mean. A first trial delayed the tiles' control gates instead, which
       raised the top's skew at SS to 134.6 ps.
     - broadcast window on top-x with the enable paths split out, the clock
       stage's report of the chains, and the broadcast window of the
       rebuilt top
   * - 31
     - The first plan counted about 1,600 hold buffers a tile on
       ``wt_data``. Taking out 95% of a smaller count would still leave the
       tile over 58%.
     - serious
     - The buffers behind the ``wt_*`` pins were counted on tile-h: 939 of
       1,725 (68.5 um2), less than the 84.6 um2 the tile must lose. The
       tile is widened from 211 to 214 steps of 0.432 um (92.448 um), and
       the top's die stays 328.32 x 492.48 um with a 122.688 um spine.
     - hold-buffer count per level on tile-h and top-x, the same count and
       ``make check-utilization`` on the rebuilt tile, and the top's global
       route on the narrower spine
   * - 32
     - The first plan called 45% at 25% occupancy out of reach from two
       bounds, but one of them lay under 45%, and branch-root gating was
       credited with more than the trunk columns' share of the wire allows
       (about 1.3 mW).
     - moderate
     - The power row states the condition the target needs (the input path
       following zone occupancy at no more full-load power, or a trunk that
       switches only in rounds some tile needs). Branch-root gating is
       tried at placement and kept only if the 25% load's own power falls.
     - power by group on the routed databases with their parasitics and
       trees, in the three loads, before and after each change
   * - 33
     - The tile's shift constraints kept ``wt_*`` at a 0 ps minimum. A scan
       flop's hold check on D holds whatever ``scan_en`` is, so raising
       only the functional minimum would leave about 726 endpoints a tile
       short in the shift mode, and repair would put the buffers back.
     - moderate
     - Both modes take the 25 ps minimum on ``wt_data`` with the same
       derivation. The shift SDCs of both levels hold ``scan_en`` at 1 on
       the scan flops' SE pins, not on the port, so the registers behind
       clock gates are clocked and timed in that mode; with the constant on
       the port OpenSTA left them unclocked (47,070 of 48,086 on release
       1.0), and the broadcast into the tiles was not timed in that mode
       at all.
     - the flow's constraint check, which fails on any register without a
       clock on its active edge in either mode (``make
       tile-constraints-negative`` and ``top-constraints-negative`` show it
       failing with the constant on the port), the sign-off of both levels
       in both modes and flat shift hold on the release 1.1 design
       (``runs/release11.rst``: both levels signed off in both modes,
       shift hold +7.6 ps in the tile and +6.1 ps in the top at FF, flat
       shift hold +5.8 ps at FF, 0 unclocked registers)
