# Harrier-MPC

Harrier-MPC is the binary-neural-network muon classifier of a Level-1
endcap trigger ASIC. At every bunch crossing it takes the hit bitmaps of
the twelve 60-degree sectors of both endcaps, runs every busy zone through a
three-layer XNOR-popcount network, and sends the best four muon candidates
of the crossing on one 128-bit beat, 81 cycles after the crossing's last
input beat. It is built on ASAP7 for 1.06 GHz (0.9434 ns at SS, 0.63 V,
100 C) as twelve hardened sector tiles (`harrier_tile`) under a top level
(`harrier_top`) with three `fakeram7_64x256` weight SRAMs.

![Placed top level](runs/top_place.png)

The design is **not signed off**. Both levels are built at full size. The
tile, rebuilt on the flow of c3d88fc (tile-e), is routed with GDS and
final views and signed off: its whole sign-off run ends in SIGNOFF PASS
(`runs/tile_signoff.rst`). The top (top-i, sources of
2d91d83) is placed, clock-tree synthesized, globally routed without
overflow and detailed-routed with no violations (`runs/top_route.rst`),
with setup at -141.2 ps and hold at -75.4 ps on the router's extraction.
Its ECO round was stopped in its second route, so it has no GDS or whole
sign-off run yet; the rows below say which figures hold and which commit
and run made them. The flow after this pass carries three
changes that the top-i runs called for: a split tile clock trunk, outputs
held at a constant driven from beside their pins, and a slew margin on the
global-route repair.

## Targets and results

Each figure names the commit of the sources and the run that made it.
"open" means not measured yet.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| throughput | 26.5 cycles per crossing | 26.5 | 982b39a, bench `workload` |
| latency, last input beat to output beat | at most 84 cycles, constant | 81, spread 0 in every run | 982b39a, all ten bench runs |
| mutants, all / control | 26 of 30 / 14 of 20 | top 26 / 18, tile 28 / 16 | 982b39a (top), 8e525c7 (tile-e), `signoff run --only ...,mutants,coverage` and the tile's whole run |
| line and branch coverage | 90% | 100% / 100% at both levels | same runs |
| tile timing after routing, both modes | no negative slack | setup +10.1 ps at SS, hold +7.8 ps at FF | 8e525c7 (tile-e), `signoff run signoff/harrier_tile.toml --record` |
| tile static IR drop | 1% | 0.22% | same run |
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 26 checks passed, the rest not applicable | same run, `runs/tile_signoff.rst`; tile-d inside top-i (9f9daa1) was open on 3 slew violations |
| top placed timing at SS | WNS at least -47 ps | -21.6 ps, TNS -39.6 ps | 2d91d83, top-i in `runs/` |
| top clock tree | port registers within 5% of the period of the mean | **94.6 ps** at SS, 53.4 ps at FF; skew 339 ps | 2d91d83, top-i, `runs/top_clock_tree.rst` |
| top global route | no overflow | 0; setup -165.2 ps, hold -63.3 ps on global-route parasitics | 2d91d83, top-i |
| top detailed route | no violations | 0 after nine passes (2 h 13 min, 8 threads); setup -141.2 ps, hold -75.4 ps, 371 slew violations on the router's extraction | 2d91d83 (route stage of b539f70), top-i, `runs/top_route.rst` |
| top ECO, GDS and sign-off | SIGNOFF PASS | open: the ECO round (1,761 hold buffers, hold -25.4 ps on routed parasitics) was stopped in its second route | top-i, `runs/top_route.rst` |
| control outputs known after reset (four-state) | none unknown | pass in every bench run | 982b39a, `make xcheck` |
| idle power | at most 15% of full load | 3.1% | f33e998, `make power`, all 12 tiles (placed, before the tree) |
| 25% occupancy power | at most 45% of full load | **50.9%, missed**; 56.8% in the two-sector run on the placed netlists of 2d91d83 (overstated by counting ten tiles at the busier one's figure) | same run; 2d91d83, `make power` |
| flops behind clock gates | at least 90% | tile 98.3%, top 98.0% | 2d91d83, `make power` |
| SLVT share | at most 25% | 0% at both levels and in total | 2d91d83 (top-i at global route, tile-d), `make check-slvt` |
| tile utilization | 58% | 51.9% routed (sign-off's count), 51.5% (`make check-utilization`) | 8e525c7 (tile-e), tile sign-off run |
| top channels | at most 12 um | 2.16 um | 2d91d83, top-i, `make check-channels` |
| die outline | about 1.5:1 | 345.6 x 518.4 um (1.5:1) | top floorplan |
| scan chains | 26 balanced chains, lockup latches at the tiles | 24 x (314 top flops + latch + 1,863 in a tile), 2,173 and 2,172; shift and capture simulation passes all 26 (globally routed top) and both tile chains (routed tile), and fails a cut chain; the floorplan check fails a chain whose lockup latch is bypassed | 3f5fa59, `make scan-sim-top`, `scan-sim-tile`, `scan-sim-negative`; `make check-latch-negative` on top-i |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
review table (`doc/design_review.rst`), the reference model with its ten
bench runs, the RTL of both levels at full size (`ZONES` = 4), the
self-checking testbench with mutants and coverage, constraints for both
modes and levels, the flow from synthesis to GDS for both levels, scan with
balanced chains and lockup latches, the project's own checks (scan shift
simulation with a broken-chain negative test, four-state reset, power,
SLVT, utilization, channels, flat timing across the hierarchy, clock-tree
slew), `make signoff`, and the tile's sign-off (tile-e, SIGNOFF PASS on
the sources of 8e525c7, `runs/tile_signoff.rst`).

Open:

- The top's ECO, GDS and whole sign-off run, and the flat timing and
  clock-tree slew checks on its final layout (the tile's clock-tree slew
  check passes at every corner and mode, worst 81.2 ps at SS against
  320 ps). The ECO round's router stopped in its third pass with DRT-1231
  on two scan inputs that the patch had crowded, and the stage routes
  again from the start, which at this size takes over an hour a round;
  the second route was stopped. top-i's routed database and stage inputs
  stand in the build folder as the flow of b539f70 made them.
- Slew on constant nets, which the resizer leaves alone: the outputs
  `out_data[100]` to `[127]`, which the RTL holds at 0, were driven from
  the middle of the spine (up to 2.0 ns at the pin); the flow now drives
  them from beside their pins (trial at placement: none left over the
  limit). The tiles' `cand_data[13]` and `[27]`, which the SDC holds at 0
  by case analysis, run unbuffered about 300 um to the sorter (777 ps at
  7_route); the top could take 0 for those bits instead of the tile pins,
  an RTL change with this report as its reason.
- The first detailed route of the top spends most of its 2 h 13 min in
  two 5 um columns along the tiles' pin walls, which legalization fills
  with the weight broadcast's wire buffers, the banks' registers and hold
  buffers (`runs/top_clock_tree.rst`); padding and smaller buffers did not
  empty them.
- The top's clock tree: the builder gives the top's registers 339 ps of
  skew at SS, and the port registers end up to 94.6 ps from the mean
  against the 5% of the period that sign-off allows. The port register
  alignment moves a group one tree level at a time and does not settle.
  The tiles' clock arrives late at FF against the weight banks, so hold at
  the tiles' inputs reads -63 ps at global route (`runs/top_clock_tree.rst`).
- The top's inputs `in_valid` and `in_first` miss setup into the sector
  fronts' alignment registers by up to 83 ps after the tree: the 470 ps
  budget leaves little for the route across the western tile.
- top-i holds tile-d, whose whole run was open on three slew violations
  at SS; tile-e, on the flow that repairs with a 20% slew margin at global
  route, has none and passes. The top has not been built with tile-e yet.
- Power at 25% occupancy is 50.9% of full load against 45%
  (`runs/power_banks.rst`, `signoff/pending`). The spine's weight
  distribution toggles in every round that any sector needs, and each
  tile's input register loads whenever its sector has a busy zone.
- The tile's utilization ends near 52%, below the 58% target, because its
  height follows from the die shape and the 129 um spine that routing needs
  (`runs/tile_outline.rst`).
- In top-i a lockup latch and its output net share a name
  (`scan_lockup_N`), which Verilog forbids; the ECO stage, the scan
  simulation and the power script each rename such nets. The stitching in
  `flow/scan.tcl` now names the net `scan_lockup_N_q`, from the next
  rebuild of the top.
- Mutant survivors, within the bars: `candidate_load` stuck at 1 in the
  tile (needs a bench at the tile's ports), `reset_row[1]` stuck at 1 at the
  top, and reset values of weight and threshold registers and of
  `layer1_shift` and `slot_step`, which later loads overwrite before any
  output depends on them.

## RTL freeze

The RTL is frozen at 982b39a, the sources of the routed tile (whose RTL
has not changed since e8f0565) and of the top that the flow builds from it.
A later RTL change needs a reason from a report, a review or a failing
test, and is recorded with it. CI runs the bench with mutants and line and
branch coverage at both levels, and fails below 90% coverage.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. It also uses Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3.11 with its standard library. The ASAP7 platform of
OpenROAD-flow-scripts is read in place from `/opt/orfs/flow/platforms/asap7`.

## Test command

```
bash .ci/run
```

It runs the model's self-test, checks the committed vectors against a fresh
generation, and runs `make ci-checks`: the unit benches, the bench with
mutants and coverage at both levels, the tile's flow through placement
with the floorplan and scan check (and that check failing on an unplaced
database), and `signoff run --early` at both levels.

`make signoff` rebuilds both levels to GDS, runs the whole sign-off
command on each, and runs the project's own checks on the final databases.
It takes a few hours and runs outside CI.

Other targets: `make vectors`, `make tile-place`, `make top-place`,
`make tile-gds`, `make top-gds`, `make signoff-tile`, `make signoff-top`,
`make power`, `make xcheck`, `make scan-sim-tile`, `make scan-sim-top`,
`make scan-sim-negative`, `make check-latch-negative`, `make flat-timing`, `make clock-slew-tile`,
`make clock-slew-top`, `make check-slvt`, `make check-utilization`,
`make check-channels`.

## Layout

| Folder | Content |
|---|---|
| `doc/` | specification, interface, review table |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | top-level testbench and unit benches |
| `model/` | bit-exact Python model and the generator of `tests/cases/` |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow, with setup, floorplan, clock and ECO files per level |
| `scripts/` | the project's own checks: power, scan, reset, SLVT, utilization, channels, flat timing, clock-tree slew |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table and records |
