Bench, mutants and coverage
===========================

The bench passes its ten runs on the RTL against the model's vectors, with a
latency of 80 cycles, no spread and 26.5 cycles per crossing in the
workload run. The sign-off command's mutant check draws 30 mutants over all
modules and 20 in control logic.

=====  ==================  =========  =======  ===========  ======  ========
Level  Run                 All        Control  Out folder   Lines   Branches
=====  ==================  =========  =======  ===========  ======  ========
top    first               23 of 30   19 of 20 mutants/top  --      --
tile   first               27 of 30   16 of 20 mutants/tile --      --
top    with new scenarios  27 of 30   19 of 20 top_final    100%    100%
tile   with new scenarios  28 of 30   16 of 20 tile_final   100%    100%
=====  ==================  =========  =======  ===========  ======  ========

The bars are 26 of 30 and 14 of 20. Out folders are under ``build/mutants``.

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

Survivors left within the bars, none of which changes an output that the
bench sees: wrong reset values of the tiles' weight registers (reloaded
before use), a lost reset of the layer-1 shift register and of the top's
slot step, compute enables stuck on (power only), the classifier's window
opening early, isolation flags that never load (seen only from an all-ones
start), and ``candidate_load`` stuck at 1, which changes ``cand_data`` 11
cycles after the top has sampled it. The last one needs a bench at the
tile's own ports to be caught; no such bench exists yet.

These figures are from the RTL before commit 362f996 (the locking slot)
and f33e998 (the front's data gating). On the RTL after them, a rehearsal
of ``.ci/run`` on a clean clone of commit 4920f80 gave the top 26 of 30 and
18 of 20 and the tile 28 of 30 and 16 of 20, with 100% of lines and
branches at both levels; the top's new survivor holds ``reset_row[1]`` at
1. CI runs the mutants and coverage again on every landing.
