Runs
====

One row per run that decided something. Figures are read from the stage
reports that the flow writes under ``build/LEVEL/reports``. Timing is at SS
(setup) and FF (hold) with OCV and uncertainty in, with placement parasitics
before routing. Overflow is the global router's total, DRC the router's
violation count. Area is the standard-cell area without taps and fill.

=====================  ========  ===============  ========  ==========  ========  ========  =====  ========
Run                    Commit    Stage reached    WNS ps    TNS ps      Hold ps   Overflow  DRC    Area um2
=====================  ========  ===============  ========  ==========  ========  ========  =====  ========
tile-a (98 x 82 um)    3ae52ba   placement        -8.5      -21.6       10.5      0         --     3,746
tile-a tree trial      57a51ce   global route     -12.0     -152.0      -29.9     0         --     4,001
top-a                  3ae52ba   placement        -1517.0   -5,833,771  -4.7      --        --     6,588
top-b                  d4e884f   placement        -78.0     -470.7      -4.3      --        --     --
top-c                  362f996   placement        -20.4     -34.4       -5.5      --        --     --
tile-b (106 x 71 um)   57a51ce   placement        -10.5     -24.7       21.3      --        --     3,794
=====================  ========  ===============  ========  ==========  ========  ========  =====  ========

Records:

- ``tile_outline.rst``: the tile's first outline and the change to 106 x 71 um.
- ``top_input_paths.rst``: the top's first placements and the RTL changes
  that brought its input paths into the budget.
- ``power_banks.rst``: the first power estimate and the bank per tile.
- ``bench_mutants.rst``: mutants and coverage of the bench.
