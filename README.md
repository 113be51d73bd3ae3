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

The design is **not signed off**. Both levels are built at full size, to
GDS, and each has a recorded whole sign-off run. The tile, rebuilt on the
flow of c3d88fc (tile-e), is signed off: its whole run ends in SIGNOFF
PASS (`runs/tile_signoff.rst`). The top's recorded run is of top-i (sources
of 2d91d83, twelve instances of the older tile-d, routed on the flow of
b539f70 and finished from its routed database without an ECO round): it
ends in SIGNOFF FAIL with 23 checks passed and `slack`, `clocks`,
`electrical`, `drc` and `ir` failed (`runs/top_signoff.rst`); every miss
stands in `signoff/pending`. The flow after that run carries the fixes that
it called for (GDS stream paths, M5 to M8 via stacks, clock buffers without
a load, more rounds of port register alignment). The top rebuilt on it
(top-n, tile-e inside) is detailed-routed with no violations and finished
without an ECO round, with setup at -57.4 ps and hold at -78.9 ps on the
flow's extraction; it has no whole sign-off run yet (`runs/top_signoff.rst`).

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
| top clock tree | port registers within 5% of the period of the mean | top-i: 94.6 ps at SS after the tree, **117.5 ps** at sign-off (72 of 1,023 over); top-n: 75.5 ps at SS after the tree, skew 297.0 ps; designed tree, after the stage: top-n 29.1 ps at SS (skew 76.2 ps), top-o3 30.2 ps (skew 58.7 ps), not yet signed off | 2d91d83, top-i, `runs/top_clock_tree.rst`, `runs/top_signoff.rst`; 8473f5f, top-n, `runs/README.rst`; d8f344f, top-n and top-o3, `runs/top_clock_tree.rst` |
| top global route | no overflow | 0; setup -165.2 ps, hold -63.3 ps on global-route parasitics | 2d91d83, top-i |
| top detailed route | no violations | 0 after nine passes (2 h 13 min, 8 threads); setup -141.2 ps, hold -75.4 ps, 371 slew violations on the router's extraction | 2d91d83 (route stage of b539f70), top-i, `runs/top_route.rst` |
| top detailed route, rebuilt | no violations | 0 after six passes (2 h 7 min, 8 threads); setup -126.1 ps, hold -78.9 ps on the router's extraction; -57.4 ps and -78.9 ps after the final stage | 8473f5f, top-n, `runs/top_signoff.rst` |
| top ECO, GDS and sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: 23 checks passed; setup -182.1 ps, hold -65.4 ps, port registers 117.5 ps from the mean, 371 slew violations, 1,094 DRC markers at the M5 to M8 via stacks, IR 2.02% / 2.13% against 2%; the ECO round was not run | top-i (2d91d83, tile-d), configuration of 7cf1b3e, `runs/top_signoff.rst` |
| flat timing across the hierarchy | no negative slack | func setup -213.3 ps, hold -80.8 ps at FF, shift hold -75.9 ps | top-i with tile-d, `make flat-timing` |
| clock-tree slew at every pin | SDC and Liberty limits | tile: 81.2 ps worst against 320 ps; top-i: the check stops on 7 clock buffers without a load; top-n: **5 pins over** at SS, worst the SRAM clock pin `u_wram_c.u_ram/clk` at 428.6 ps against 227 ps | tile-e; top-i; top-n (8473f5f), `make clock-slew-top` |
| control outputs known after reset (four-state) | none unknown | pass in every bench run | 982b39a, `make xcheck` |
| idle power | at most 15% of full load | 3.1% | f33e998, `make power`, all 12 tiles (placed, before the tree) |
| 25% occupancy power | at most 45% of full load | **50.9%, missed**; 56.8% in the two-sector run on the placed netlists of 2d91d83 (overstated by counting ten tiles at the busier one's figure) | same run; 2d91d83, `make power` |
| flops behind clock gates | at least 90% | tile 98.3%, top 98.0% | 2d91d83, `make power` |
| SLVT share | at most 25% | 0% at both levels and in total | top-i final database with tile-d, `make check-slvt` |
| tile utilization | 58% | 51.9% routed (sign-off's count), 51.5% (`make check-utilization`) | 8e525c7 (tile-e), tile sign-off run |
| top channels | at most 12 um | 2.16 um | top-i final database, `make check-channels` |
| die outline | about 1.5:1 | 345.6 x 518.4 um (1.5:1) | top floorplan |
| scan chains | 26 balanced chains, lockup latches at the tiles | 24 x (314 top flops + latch + 1,863 in a tile), 2,173 and 2,172; shift and capture simulation passes all 26 (top-i final database) and both tile chains (routed tile), and fails a cut chain; the floorplan check fails a chain whose lockup latch is bypassed | 3f5fa59, `make scan-sim-top`, `scan-sim-tile`, `scan-sim-negative`; `make check-latch-negative` on top-i |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
review table (`doc/design_review.rst`), the reference model with its ten
bench runs, the RTL of both levels at full size (`ZONES` = 4), the
self-checking testbench with mutants and coverage, constraints for both
modes and levels, the flow from synthesis to GDS for both levels, scan with
balanced chains and lockup latches, the project's own checks (scan shift
simulation with a broken-chain negative test, four-state reset, power,
SLVT, utilization, channels, flat timing across the hierarchy, clock-tree
slew), `make signoff`, the tile's sign-off (tile-e, SIGNOFF PASS on
the sources of 8e525c7, `runs/tile_signoff.rst`), and a GDS and a recorded
whole sign-off run of the top (top-i, SIGNOFF FAIL with every miss listed,
`runs/top_signoff.rst`).

Open:

- The top's sign-off. top-i's whole run (`runs/top_signoff.rst`) fails
  `slack` (setup -182.1 ps from `in_valid[3]`, hold -65.4 ps at FF on 1,092
  endpoints), `clocks` (port registers 117.5 ps from the mean against
  47.2 ps; clock slew at TT over 60 ps at 153 pins), `electrical` (371 slew
  violations, the worst the zero outputs `out_data[127:100]`), `drc` (885
  M6.W.2 and 209 V7.M7.EN.1 markers at the M5 to M8 via stacks) and `ir`
  (2.02% and 2.13% against 2%), and is open on `levels` (tile-d inside).
  The flow of 8473f5f holds the fixes for the slew on the zero outputs, the
  via stacks and the buffers without a load. top-n, built on it, reads in a
  sign-off run of part of the checks setup -102.6 ps, hold -71.3 ps at FF on
  414 endpoints and 71 slew violations; its `drc`, `clocks` and `ir`
  results were not reached, so the via stack fix is unconfirmed and fewer
  cuts per stack may raise the drop.
- The SRAMs' clock pins: on top-n they reach 428.6 ps of slew at SS against
  the SRAM's 227 ps (`make clock-slew-top`). They hang on a leaf net of the
  register tree; a buffer of their own is the next fix.
- The top's ECO round. Its repair after routing (1,761 hold buffers on
  top-i) reroutes most of the spine, and its router stopped in its third
  pass with DRT-1231 on two scan inputs that the patch had crowded; the
  second route, from 27,002 violations, was stopped. top-i was finished
  without it.
- Flat timing across the hierarchy on top-i: func setup -213.3 ps, hold
  -80.8 ps at FF from the top into the tiles; the tile's own paths read
  -1.1 ps setup flat against +6.3 ps alone.
- Slew on constant nets, which the resizer leaves alone: the tiles'
  `cand_data[13]` and `[27]`, which the SDC held at 0 by case analysis, ran
  unbuffered about 300 um to the sorter (777 ps at 7_route on top-i). Since
  e493913 the top feeds the sorter 0 for those bits and leaves the tile
  pins open; no top has been built from that RTL yet.
- The first detailed route of the top spends most of its 2 h 13 min in
  two 5 um columns along the tiles' pin walls, which legalization fills
  with the weight broadcast's wire buffers, the banks' registers and hold
  buffers (`runs/top_clock_tree.rst`); padding and smaller buffers did not
  empty them. top-i's worst IR drop points lie in the western column.
- The top's clock tree is a designed structure (`runs/top_clock_tree.rst`).
  After repair it gives 76.2 ps of skew and 29.1 ps of port register offset
  at SS on top-n's placement (d8f344f) and 58.7 and 30.2 ps on top-o3's. The
  trunk is not held to M7, and top-o3 was timed with the old tile's views.
- The top's inputs `in_valid` and `in_first` miss setup into the sector
  fronts' alignment registers: the 470 ps budget counts from the registers'
  mean, the alignment leaves those registers early, and the route crosses
  the western tile.
- Power at 25% occupancy is 50.9% of full load against 45%
  (`runs/power_banks.rst`, `signoff/pending`). The spine's weight
  distribution toggles in every round that any sector needs, and each
  tile's input register loads whenever its sector has a busy zone.
- The tile's utilization ends near 52%, below the 58% target, because its
  height follows from the die shape and the 129 um spine that routing needs
  (`runs/tile_outline.rst`).
- Mutant survivors, within the bars: `candidate_load` stuck at 1 in the
  tile (needs a bench at the tile's ports), `reset_row[1]` stuck at 1 at the
  top, and reset values of weight and threshold registers and of
  `layer1_shift` and `slot_step`, which later loads overwrite before any
  output depends on them.

## RTL freeze

The RTL is frozen at 982b39a, the sources of the routed tile (whose RTL
has not changed since e8f0565) and of the top that the flow builds from it.
A later RTL change needs a reason from a report, a review or a failing
test, and is recorded with it.

| Commit | Change | Reason |
|---|---|---|
| e493913 | the sorter takes 0 for bit 2 of both zone fields, the tile pins `cand_data[13]` and `[27]` stay open, and their case analysis leaves the SDCs | top-i's 7_route slew report: 777 ps at `held_zone[2]`'s D pin, on nets that repair leaves alone because the SDC holds them constant |
| 858f7f4 | the twelve weight banks leave the spine: the SRAM output register drives every tile's `wt_data` through one AND gate per bit, enabled per layer field by the tile's registered `wt_en`, and the SRAM reads move one cycle later (addresses in S+10 to S+25), so the latency stays 81 | the top synthesized to 29,767 cells against the estimate of 18,000 (8,712 bank flops and their gates); the banks' flops and repair buffers filled 5 um columns along the tiles' pin walls, where detailed routing spent most of its 2 h and the worst IR drop lay; bank to tile was the worst hold path at FF (-55.9 ps, top-i sign-off); the banks loaded in both power loads. The top now synthesizes to 19,770 cells |
| 858f7f4 | every `in_data`, `in_valid` and `in_first` pin meets a flop with no logic in front; `align_error` is derived one cycle later and the error entry takes the alignment bits one cycle later, so the ports see no change | `in_valid[3]` into sector 3's front missed SS by 182.1 ps (top-i sign-off) and 102.6 ps (top-n), and would still miss by about 65 ps with its register at the mean clock arrival, because the pin fed logic before the register |

CI runs the bench with mutants and line and branch coverage at both levels,
and fails below 90% coverage.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. It also uses Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3.11 with its standard library, and the Python that carries the
KLayout module (`$PYTHON_EXE`) for the hand-off LEF check. The ASAP7 platform of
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
`make check-channels`, `make handoff` (the hand-off views in
`build/handoff` with their own checks, `doc/integration.rst`) and
`make handoff-negative`.

## Layout

| Folder | Content |
|---|---|
| `doc/` | specification, interface, review table, integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | top-level testbench and unit benches |
| `model/` | bit-exact Python model and the generator of `tests/cases/` |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow, with setup, floorplan, clock and ECO files per level |
| `scripts/` | the project's own checks (power, scan, reset, SLVT, utilization, channels, flat timing, clock-tree slew) and the hand-off views with their checks |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table and records |
