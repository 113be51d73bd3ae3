Bench, mutants and coverage
===========================

The bench passes its ten runs on the RTL against the model's vectors, with a
latency of 81 cycles, no spread and 26.5 cycles per crossing in the
workload run. The sign-off command's mutant check draws 30 mutants over all
modules and 20 in control logic.

=====  ==================  =========  =======  ===========  ======  ========
Level  Run                 All        Control  Out folder   Lines   Branches
=====  ==================  =========  =======  ===========  ======  ========
top    first               23 of 30   19 of 20 mutants/top  --      --
tile   first               27 of 30   16 of 20 mutants/tile --      --
top    with new scenarios  27 of 30   19 of 20 top_final    100%    100%
tile   with new scenarios  28 of 30   16 of 20 tile_final   100%    100%
top    717e391             26 of 30   18 of 20 mut_top      100%    100%
top    5a3915a             26 of 30   18 of 20 mut_top      100%    100%
=====  ==================  =========  =======  ===========  ======  ========

The bars are 26 of 30 and 14 of 20. The first four out folders are under
``build/mutants``, and ``mut_top`` is ``build/mut_top`` of each run's work tree.
The run on 5a3915a, whose sorter takes 0 for the zone fields' bit 2
(e493913), left the same six survivors.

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

Those figures are from the RTL before commit 362f996 (the locking slot) and
f33e998 (the front's data gating). On the RTL after them, a rehearsal of
``.ci/run`` on a clean clone of commit 4920f80 gave the top 26 of 30 and 18
of 20 and the tile 28 of 30 and 16 of 20, with 100% of lines and branches
at both levels. The last row of the table repeats the top's run on the
current sources.

Survivors that no port shows
----------------------------

The top-level run on 717e391 left six survivors, and we went through each of
them against the interface to find a legal stimulus that would make it
change ``out_data`` or ``out_valid`` in a cycle where the interface defines
them. We found none, so no scenario was added and the model and the vectors
are unchanged. The reasons follow, one survivor at a time.

``reset_row[1]`` stuck at 1 (survivor 16, harrier_top.sv:34). Sectors 2 and
3 then lose the reset of their fronts, their bank control in the weight
sequencer and their tiles. The fronts' output registers follow the timer's
row registers, which reset_top clears a cycle earlier, so they go quiet in
the same cycle as a reset front would. Their alignment error events stop two
cycles after the timer enters reset, while the sticky bits in ``out_beat``
are cleared until it leaves, and the held early flag is cleared by the first
``hit_first`` before the first decide strobe reads it. A bank's row valid
bit may stay set across the reset, which only makes the tile reload its
input register from a bank that does not change. The tiles are the
interesting part. Crossings in flight keep running, and their busy flags
stay in the history, so their layers 2 and 3 are computed in the first two
rounds after the timer locks again. Those results reach ``cand_data`` at the
candidate loads of rounds 0 and 1, which the rank sorter captures in slots 1
and 2 for the crossings of the reference and locking flags. No beat exists
for them (``exists[3]`` and ``keep`` are low after reset), and crossing 0
runs on busy flags and weight rows of its own.

Lost reset of ``layer1_shift`` (survivor 11, tile_control.sv:126). During
reset the round counter is idle, so the shift enables go low instead of high
and the layer-1 result registers keep their pre-reset bits. A result
register reaches layer 2 only through ``layer1_load``, which is set for a
zone that was busy in the previous crossing, and in that crossing's round
the zone shifted sixteen times at four bits a row. That replaces all 64
bits, so a stale bit is never an operand.

Lost reset of ``slot_step`` (survivor 103, tile_control.sv:46). A crossing
whose ``hit_first`` reached the tile just before the reset goes on through
it and starts a round a few cycles after reset ends. The tile's input
register and bitmap are cleared by the reset, and the fronts, which reset a
cycle earlier, send no beat until the timer locks again (at least 57 cycles
later). The extra crossing is therefore empty. No zone is busy, every
compute and isolation enable stays off, the history shifts zeros over zeros,
and the output register loads the classifier's reset value, which is zero.

Wrong reset values of ``layer3_weights`` and ``layer1_thresholds``
(survivors 3 and 30, harrier_tile.sv:142 and :107). A zone computes only
while it is busy, and the bank enables of every layer that a busy zone needs
are on in its round, because the early flag covers beats 0 to 5 and a busy
zone has hits in two stations, one of them in stations 0 to 2. Row 0 is in
the input register before the first compute of the round and every later row
before its own, so the reset value never enters a tree or the threshold
pipeline. The same holds at the tile's own ports, because the interface
leaves a round out only when no sector can need it.

``candidate_load`` stuck at 1 (survivor 111, tile_control.sv:125). The
arbiter then loads every cycle, so ``cand_data`` follows the classifier. For
crossing n (slot start S) it changes from S+65, while the round that
classifies crossing n runs, holds crossing n's result from S+84, and changes
again from S+91 or S+92, when the busy flags shift for the crossing three
slots later. The rank sorter captures crossing n in S+84 and crossing n-1 in
S+57 or S+58, so it never samples a changed value, and at the top the mutant
cannot be seen. At the tile's ports it can, since ``cand_data`` is defined
for the whole slot from T+83, but the tile's sign-off runs the top's bench
through ``g_sector[*].u_tile`` and reads only the top's ports. A bench at
the tile's ports, with expected ``cand_data`` from the model, would catch
it. It would enter the tile's sign-off as an ``[[extra_bench]]`` in
``signoff/harrier_tile.toml``, and we have not written one.

What was run
------------

The row for 717e391 is one run of
``signoff run signoff/harrier_top.toml --only lock,design,bench,mutants,coverage -j 3 --out build/mut_top``
on the sources of that commit, which the commit that adds this section
leaves unchanged. It drew the same six survivors as before, each in a
single instance:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 170 s
   PASS  mutants      2 of 2 items passed, 1722 s
           note: survivor 3 (all): rtl/harrier_tile.sv:142: bit 16 of a constant inverted in 'if (!reset_n) begin', in the logic of g_sector[9].u_tile.layer3_weights (Yosys's $mux, pin A, bit 16 of 32)
           note: survivor 11 (all): rtl/tile_control.sv:126: g_sector[3].u_tile.reset_n stuck at 1 as the condition of 'if (!reset_n) begin', in the logic of g_sector[3].u_tile.u_control.layer1_shift
           note: survivor 16 (all): rtl/harrier_top.sv:34: reset_row[1] stuck at 1
           note: survivor 30 (all): rtl/harrier_tile.sv:107: bit 19 of a constant inverted in 'layer1_thresholds <= '0;', in the logic of g_sector[3].u_tile.layer1_thresholds (Yosys's $mux, pin A, bit 19 of 36)
           note: survivor 103 (control): rtl/tile_control.sv:46: g_sector[0].u_tile.reset_n stuck at 1 as the condition of 'slot_step <= '0;', in the logic of g_sector[0].u_tile.u_control.slot_step
           note: survivor 111 (control): rtl/tile_control.sv:125: g_sector[9].u_tile.u_control.candidate_load stuck at 1

Mutants 4, 14, 96 and 107 were set aside by rule and redrawn, and one was
proved equivalent. ``make model-test vectors-check unit`` passed, and so did
the ``lock,design,bench`` runs of both levels (``build/bench_top`` and
``build/bench_tile``, ten runs each).

To check the reasoning above, we also ran the mutant bench that this run
built on a scenario that is not in the tree. It resets the block at every
slot cycle from 10 to 22 (the model refuses a reset within 12 cycles before
a beat), for 5 to 9 cycles, with stray flags in sectors 2 and 3 in the slot
before each reset and a swap arm after every lock, so that the crossings
after the reset carry candidates. It passed with no mutant and with each of
the six survivors on, from the all-ones start that the mutant runs use, and
with mutants 16 and 103 also from two random starts.

Not run: the tile's mutant and coverage run (its bench and RTL are unchanged
since its last one), gate-level simulation, and any bench at the tile's own
ports.
