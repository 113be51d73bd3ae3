Bench, mutants and coverage
===========================

The top bench passes its ten runs on the RTL against the model's vectors,
with a latency of 81 cycles, no spread and 26.5 cycles per crossing in the
workload run. The tile is judged by the same bench through its twelve
instances, and since 13c4081 also by a bench at its own ports
(``tb/harrier_tile_tb.sv``), which ``signoff/harrier_tile.toml`` names as an
extra bench. The sign-off command's mutant check draws 30 mutants over all
modules and 20 in control logic, and the extra bench counts for the tile's
mutant and coverage checks but not at a release.

=====  ==================  ========  ========  ===============  ======  ========
Level  Run                 All       Control   Out folder       Lines   Branches
=====  ==================  ========  ========  ===============  ======  ========
top    first               23 of 30  19 of 20  mutants/top      --      --
tile   first               27 of 30  16 of 20  mutants/tile     --      --
top    with new scenarios  27 of 30  19 of 20  top_final        100%    100%
tile   with new scenarios  28 of 30  16 of 20  tile_final       100%    100%
top    717e391             26 of 30  18 of 20  mut_top          100%    100%
top    5a3915a             26 of 30  18 of 20  mut_top          100%    100%
tile   f351e8a             28 of 30  16 of 20  mut_tile_base    100%    100%
tile   ac813f3             28 of 30  17 of 20  mut_tile         100%    100%
top    ac813f3             26 of 30  18 of 20  mut_top          100%    100%
top    4b048f3             26 of 30  18 of 20  mut_top_merged   100%    100%
tile   4b048f3             28 of 30  17 of 20  mut_tile_merged  100%    100%
=====  ==================  ========  ========  ===============  ======  ========

The bars are 26 of 30 and 14 of 20. The first four out folders are under
``build/mutants``, and the others are folders of ``build`` in each run's
work tree. The tile runs from ac813f3 on include the tile bench, and without
it they would give 28 of 30 and 16 of 20, which is what binds at a release.
The top runs on ac813f3 and 4b048f3 hold the RTL without the weight banks,
with the SRAM reads one cycle later and with registered ``in_*`` pins, and
4b048f3 also the read decision taken from the local need registers.

Each survivor of the first run got a scenario in the generator, whose
expected beats the model computes:

- a row write cut by the end of its window to a set that is later swapped
  in (``config_decoder``'s staged-valid bit);
- a memory-c write in the last window cycles before a swap (the write must
  wait for the next free cycle and land before the swap's first read);
- a crossing with no flag in any sector, each sector with a zone that would
  give a candidate;
- a sweep of 137 crossings that makes every hit position of every sector
  decide an output beat;
- a layer-3 neuron whose weights match one hit pattern, so that two zones
  tie at quality 32.

Coverage missed only the timer's drop of a reference flag with no second
flag in 27 cycles, which ``reset_mid`` now has.

Tile bench
----------

The tile bench drives the tile's ports as the interface specification's
section on tile ports describes them and compares ``cand_data`` with a
reference in every cycle out of reset. The reference follows the
specification alone: zones and occupancy, three layers from the rows of the
crossing's own round and the next two, the argmax and the best two zones.
It expects the candidates of the latest crossing whose window has begun
(T+83, T being the cycle of ``hit_first``), and zero after a reset until the
first window of a crossing taken after it. The specification gives no value
for that stretch, so we take the one that ``out_data`` has at the top.

In the traffic runs crossings have no hits, hits in one station only, a few
hits per station, dense hits, or a pattern that repeats every 8 columns,
which ties the zones, and one in eight is cancelled. A round or a layer that
no crossing of the epoch needs is left out at random. The fields that
``wt_en`` leaves off are zero, and outside rounds ``wt_en`` is random and the
fields it enables carry random words. Thresholds are drawn near a real
count, so that a count equal to the threshold is common.

===========================  ===================================================
Run                          Resets
===========================  ===================================================
``test=traffic``, seeds 1-2  four resets of 5 to 10 cycles, each at a random
                             cycle of a slot, with the next crossing up to 40
                             cycles after ``rst_n`` rises
``test=reset_edge``,         eight resets of exactly 5 cycles, most of them in
seeds 1-2                    the first cycle of a crossing, with the next
                             crossing in the first cycle that the tile takes
                             and every round sent in full
===========================  ===================================================

The tile registers ``rst_n`` once, so the first ``hit_first`` it takes is in
the second cycle with ``rst_n`` high at its pin, and the reset_edge runs
send one there. Each run takes well under a second once built.

The bench was seen to fail on two mutants that we made by hand in copies of
the RTL under ``build/tile_tb``: ``candidate_load`` held at 1 fails every
run (1,212 and 1,386 wrong cycles in the traffic runs), and ``slot_step``
without its reset fails both reset_edge runs (133 and 157 wrong cycles)
while both traffic runs pass. In the second one a crossing whose
``hit_first`` came in the reset's first cycle goes on through the reset,
takes the first beats of the next crossing into its bitmap and puts a
candidate on ``cand_data`` one slot before the first real one.
``layer1_shift`` without its reset passes all four runs, as argued below.

Survivors
---------

We went through each survivor against the interface to find a legal
stimulus that changes an output in a cycle where the interface defines it.
Except where stated, we found none.

Tile, runs on ac813f3 and 4b048f3, which drew the same mutants:

``layer1_compute[3]`` stuck at 1 at the gate of one layer-1 tree (survivor
6) and ``layer1_window`` stuck at 1 (survivor 97). The layer-1 trees, and
with survivor 97 the threshold pipeline, are then clocked outside the round
as well. Their values are read only by the shifts of the result registers,
whose window is unchanged, and in those cycles the pipelines hold exactly
what the gated ones hold, because the gates are open in the two cycles
before as well. Only power changes.

The lower bound of ``layer3_window`` stuck (survivor 102). The layer-3 trees
and the classifier's row register are also clocked in the two cycles before
row 0 reaches them. Row 0 replaces both before the classifier's first step,
which starts the argmax on row 0, so the extra values are never used.

Reset value of ``layer2_weights`` (survivor 7). A zone computes layer 2 only
in the round after its own, when it is busy, and then its sector needs
layer 2, so the top must send the round with ``wt_en[1]`` set. Row 0 is in
the input register before the first compute of the round, and every later
row before its own, so the reset value never reaches a tree.

``isolate_load`` stuck at 0 (survivor 93). The isolation flags never load.
Mutant runs start with every register at 1, so no weight is ever isolated,
and isolation only saves power: a zone that is not busy has its trees
gated off anyway. From a start of zeros every weight would stay isolated and
the first busy crossing would fail, but no stimulus can reach a flop whose
clock never runs.

Top, runs on ac813f3 and 4b048f3, which drew the same mutants:

``reset_row[1]`` stuck at 1 (survivor 16, harrier_top.sv:34). Sectors 2
and 3 then lose the reset of their fronts, of their tiles and of their tile
control in the weight sequencer. The fronts' output registers follow the
timer, which ``reset_top`` resets a cycle earlier, so they go quiet as a
reset front would. Their alignment error events stop a few cycles after the
timer enters reset, while the sticky bits in ``out_beat`` are cleared until
it leaves, and the held early flag is cleared by the first ``hit_first``
before the first round decision reads it. The tile control keeps its row
valid bit, layer enables and field gates until the first round after reset
loads them, which only makes the tile reload its input register with a row
that does not change. The tiles keep running the crossings in flight, and
their busy flags stay in the history, so their layers 2 and 3 are computed
in the first two rounds after the timer locks again. Those results reach
``cand_data`` at the candidate loads of rounds 0 and 1, which the rank sorter
takes for the crossings of the reference and locking flags, and no beat
exists for them. Crossing 0 runs on busy flags and weight rows of its own.
The same holds for the all-ones start of the mutant runs, which the first
reset does not clear in these tiles.

``candidate_load`` stuck at 1 (survivor 110) and ``slot_step`` without its
reset (survivor 103). The tile bench catches both at the tile's ports, but
the top's mutant check runs only the top's bench. With ``candidate_load``
stuck, ``cand_data`` follows the classifier. For crossing n (slot start S)
it changes from S+65, holds crossing n's result from S+84 and changes again
from S+91 or S+92, and the rank sorter samples it only in S+84. The phantom crossing of the ``slot_step`` mutant needs
beats in the two cycles after the tile's reset ends, and the top sends none
until the timer locks again, at least 57 cycles later. The phantom is
therefore empty and shifts zeros into a history that the reset has cleared.

``layer1_shift`` without its reset (survivor 10). During reset the round
counter is idle, so the shift enables go low instead of high and the layer-1
result registers keep their bits from before the reset. A result register
reaches layer 2 only through ``layer1_load``, for a zone that was busy in
the previous crossing, and in that crossing's round the zone shifted sixteen
times at four bits a row. That replaces all 64 bits, so a stale bit is never
an operand.

Reset values of ``layer3_weights`` and ``layer1_thresholds`` (survivors 3
and 29). They survive for the same reason as ``layer2_weights`` in the tile's
run. A zone computes a layer only while it is busy in that layer's crossing,
and then its sector needs the layer, so the round is sent with the layer's
``wt_en`` bit set and each row reaches the input register before its own
compute. A reset value could reach a tree only if the top left out a round
that a busy zone needs, which the interface does not allow.

The tile bench passes with ``layer1_shift`` without its reset and with the
reset values of survivors 3 and 29, made by hand like the two mutants above,
as this reasoning predicts. On 717e391, before the weight banks were
removed, the top's mutant bench also ran a scenario that is not in the tree:
resets of 5 to 9 cycles at every slot cycle from 10 to 22, stray flags in
sectors 2 and 3 in the slot before each reset and a swap arm after every
lock. It passed with each of the six top survivors on.

What was run
------------

Each run was one command on the sources of its commit, with the out folder
named in the table, for example:

.. code-block:: text

   signoff run signoff/harrier_tile.toml --only lock,design,bench,mutants,coverage -j 6 --out build/mut_tile_merged
   signoff run signoff/harrier_top.toml --only lock,design,bench,mutants,coverage -j 6 --out build/mut_top_merged

Their mutant lines on 4b048f3:

.. code-block:: text

   tile  all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   tile  control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   top   all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   top   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 2 set aside)

The tile's coverage was 191 of 191 lines and 53 of 53 branches, and the
top's 525 of 525 and 155 of 155. In the tile's run the tile bench caught
survivor 107 of the earlier runs (``harrier_tile_tb.test=reset_edge,seed=2``
in ``mutants.csv``). The run ``mut_tile_base`` is the tile's run on f351e8a,
before the tile bench.

Not run: gate-level simulation of the tile bench (the sign-off command runs
an extra bench only for mutants and coverage), and the tile bench on any
other ``ZONES``, because a sign-off bench may not override parameters.
