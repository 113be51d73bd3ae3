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

The design is **not signed off**. Both levels are placed and globally
routed at full size, a trial of the tile was routed and run through the
whole sign-off, and the targets below say which figures hold.

## Targets and results

Each figure names the commit of the sources and the run that made it.
"open" means not measured yet.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| throughput | 26.5 cycles per crossing | 26.5 | 2a50685, bench `workload` |
| latency, last input beat to output beat | at most 84 cycles, constant | 80, spread 0 in every run | 2a50685, all ten bench runs |
| mutants, all / control | 26 of 30 / 14 of 20 | top 26 / 18, tile 28 / 16 | 4920f80, `.ci/run` rehearsal on a clean clone |
| line and branch coverage | 90% | 100% / 100% at both levels | 4920f80, same run |
| tile placed timing at SS | WNS at least -47 ps | +0.6 ps, TNS 0 | ef65a16, tile-c in `runs/` |
| top placed timing at SS | WNS at least -47 ps | -40.9 ps, TNS -102.8 ps | 7efd902, top-f in `runs/` |
| top global route | no overflow, every tile pin reachable | 0 overflow, 0 pins without access | 7efd902, `make top-groute` |
| idle power | at most 15% of full load | 3.1% | f33e998, `make power`, all 12 tiles (placed, before the tree) |
| 25% occupancy power | at most 45% of full load | **50.9%, missed** | same run (56.8% in the two-sector run of 7efd902) |
| flops behind clock gates | at least 90% | tile 98.3%, top 97.9% | 7efd902, `make power` |
| SLVT share | at most 25% | 0% at both levels | 7efd902, `make check-slvt` |
| tile utilization | 58% | 47.7% placed, 51.5% on the routed trial | 7efd902, `make check-utilization` |
| top channels | at most 12 um | 2.16 um | 7efd902, `make check-channels` |
| die outline | about 1.5:1 | 345.6 x 518.4 um (1.5:1) | 7efd902, top floorplan |
| scan chains | every flop on a chain, shift and capture | 2 tile chains, 26 top chains pass | 2a50685, `make scan-sim-tile scan-sim-top` |
| static IR drop | tile 1%, top 2% | tile 0.22%, top open | tile sign-off run, `runs/tile_signoff.rst` |
| setup and hold after routing, both modes | no negative slack | tile +3.9 ps / +1.85 ps, top open | same run |
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS** (26 checks passed, the rest not applicable) | fe04e7b, `signoff run signoff/harrier_tile.toml --record` |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
review table (`doc/design_review.rst`), the reference model with its ten
bench runs, the RTL of both levels at full size (`ZONES` = 4), the
self-checking testbench with mutants and coverage, constraints for both
modes and levels, the flow from synthesis to global route at both levels,
the scan swap and stitching with the scan shift simulation, the power and
four-state reset scripts, and the early sign-off runs of both levels, which
pass.

Open:

- Power at 25% occupancy is 50.9% of full load against 45%
  (`runs/power_banks.rst`, `signoff/pending`). The spine's weight
  distribution toggles in every round that any sector needs, and each
  tile's input register loads whenever its sector has a busy zone.
- The tile's utilization ends near 51%, below the 58% target, because its
  height follows from the die shape and the 129 um spine that routing needs
  (`runs/tile_outline.rst`).
- The tile is routed with GDS and final views and gives SIGNOFF PASS
  (`runs/tile_signoff.rst`, figures in `runs/signoff.csv`); its hold
  margin is 1.85 ps. The block as a whole is not signed off. Open: the top's clock tree, routing and GDS, the top's
  whole sign-off run, flat timing across the hierarchy and RTL freeze.
- Scan chains 24 and 25 hold all 11,604 of the top's flops (5,802 each)
  while chains 0 to 23 each run through one tile chain of 1,863 flops, with
  no top flops and so no lockup latches. Balancing the chains is open.
- The top's worst placed paths are the rank sorter's first stage (-40.9 ps)
  and a sector front's early busy flag (-24.3 ps).
- The mutant that holds `candidate_load` at 1 changes the tile's output only
  after the top has sampled it, and needs a bench at the tile's ports.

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

Other targets: `make vectors`, `make tile-place`, `make top-place`,
`make top-groute`, `make tile-gds`, `make power`, `make xcheck`,
`make scan-sim-tile`, `make scan-sim-top`, `make check-slvt`,
`make check-utilization`, `make check-channels`.

## Layout

| Folder | Content |
|---|---|
| `doc/` | specification, interface, review table |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | top-level testbench and unit benches |
| `model/` | bit-exact Python model and the generator of `tests/cases/` |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow, with setup, floorplan, clock and ECO files per level |
| `scripts/` | the project's own checks: power, scan, reset, SLVT, utilization, channels |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table and records |
