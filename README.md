# Harrier-MPC

Harrier-MPC is the binary-neural-network muon classifier of a Level-1
endcap trigger ASIC. At every bunch crossing it takes the hit bitmaps of
the twelve 60-degree sectors of both endcaps, runs every busy zone through a
three-layer XNOR-popcount network, and sends the best four muon candidates
of the crossing on one 128-bit beat, 81 cycles after the crossing's last
input beat. It is built on ASAP7 for 1.06 GHz (0.9434 ns at SS, 0.63 V,
100 C) as twelve hardened sector tiles (`harrier_tile`) under a top level
(`harrier_top`) with three `fakeram7_64x256` weight SRAMs.

![Top level after the final stage of the release 1.1 run (top-z)](runs/top_final.png)

**Both levels are signed off with every register timed in both modes.**
One `make signoff FLOW_THREADS=12` on a clean checkout of 2f9ab76,
continued at 77cc35d after the session that started it ended (no stage
input changed, so make kept every finished stage; `runs/release11.rst`),
rebuilt the release 1.1 tile (tile-k) and top (top-z) from the RTL to GDS
and ended in **SIGNOFF PASS for `harrier_tile`** (26 checks passed; setup
+3.1 ps at SS, hold +7.6 ps at FF, IR drop 0.36%) and **SIGNOFF PASS for
`harrier_top`** (29 checks passed, levels reading the tile's PASS; setup
+12.2 ps at SS, hold +6.7 / +6.1 ps at SS / FF, port registers within
33.4 ps, IR drop 1.19%). The shift SDCs hold `scan_en` on the scan flops'
SE pins, so the shift mode times all 3,726 tile and 3,386 top registers
(shift hold +12.0 / +7.6 ps in the tile and +6.7 / +6.1 ps in the top at
SS / FF). The project's own checks pass on the same databases, flat timing
included, except one listed miss: **power at 25% occupancy, 52.3% of full
load against 45%** (`signoff/pending`). The hand-off views of that build,
made at e9cc40a, pass their checks, and `signoff run --release` on the
same databases ends in SIGNOFF PASS at both levels. Release 1.0 (ab5b5fc, see below) was
signed off with shift SDCs that left the gated registers untimed.

Every figure below names its run and commit.

## Targets and results

Each figure names the commit of the sources and the run that made it.
"open" means not measured yet.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| throughput | 26.5 cycles per crossing | 26.5 | release 1.1 run (2f9ab76 continued at 77cc35d, clean checkout, `make signoff FLOW_THREADS=12`, `runs/release11.rst`): bench in both sign-off runs |
| latency, last input beat to output beat | at most 84 cycles, constant | 81, spread 0 in every run | release 1.1 run (2f9ab76 continued at 77cc35d, clean checkout, `make signoff FLOW_THREADS=12`, `runs/release11.rst`): both sign-off runs |
| mutants, all / control | 85% / 70% of the draw | top 86.7% / 90%; tile 93.3% / 85% | release 1.1 run (2f9ab76 continued at 77cc35d, clean checkout, `make signoff FLOW_THREADS=12`, `runs/release11.rst`); survivors argued in `runs/bench_mutants.rst` |
| line and branch coverage | 90% | 100% / 100% at both levels | release 1.1 run (2f9ab76 continued at 77cc35d, clean checkout, `make signoff FLOW_THREADS=12`, `runs/release11.rst`) |
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 26 checks passed; setup +3.1 ps at SS, hold +7.6 ps at FF and +12.0 ps at SS in both modes over all 3,726 registers, shift setup +5,205.0 ps at SS, IR drop 0.36%, port registers within 28.1 ps | release 1.1 run (2f9ab76 continued at 77cc35d, clean checkout, `make signoff FLOW_THREADS=12`, `runs/release11.rst`): tile-k, `signoff-tile`, `runs/signoff.csv` |
| tile utilization | 58% | **56.9%**, met (`make check-utilization`, 4,034.9 of 7,088.9 um2; 57.3% by sign-off's count) | release 1.1 run (2f9ab76 continued at 77cc35d, clean checkout, `make signoff FLOW_THREADS=12`, `runs/release11.rst`): tile-k |
| die outline | 1.5:1, at most 168,000 um2 | 328.32 x 492.48 um, 161,691 um2 (sign-off's goals pass) | release 1.1 run (2f9ab76 continued at 77cc35d, clean checkout, `make signoff FLOW_THREADS=12`, `runs/release11.rst`): top-z |
| top placed timing at SS | WNS at least -47 ps | +5.8 ps; 45,684 top cells | release 1.1 run (2f9ab76 continued at 77cc35d, clean checkout, `make signoff FLOW_THREADS=12`, `runs/release11.rst`): top-z, `reports/3_place_figures.txt` |
| top clock tree | port registers within 47.2 ps of the mean at every corner; clock slew 60 ps at TT; SRAM clock pins 227 ps; skew about 80 ps | clock stage: port registers within 25.8 ps, skew 53.9 ps at SS. Sign-off on the routed top-z: port registers within **33.4 / 24.4 / 22.7 ps** at SS / TT / FF, register clock slew 42.3 ps at TT, SRAM clock pins within 227 ps (worst clock pin 175.2 ps at SS, `make clock-slew-top`); register skew **91.0 ps at SS**, above the review's "about 80 ps" | release 1.1 run (2f9ab76 continued at 77cc35d, clean checkout, `make signoff FLOW_THREADS=12`, `runs/release11.rst`): top-z, `signoff-top` |
| top global route | no overflow | overflow 0 (40 min); setup +2.7 ps, hold -5.0 / -11.2 ps at SS / FF on global-route parasitics | release 1.1 run (2f9ab76 continued at 77cc35d, clean checkout, `make signoff FLOW_THREADS=12`, `runs/release11.rst`): top-z |
| top detailed route, ECO, sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed. Detailed route clean after 9 iterations (2 h 49 min at twelve threads); ECO stage 79 min (175 hold buffers, router 0); final setup +12.2 ps, hold +8.0 / +6.1 ps. Sign-off: setup +12.2 ps at SS, hold +6.7 / +10.2 / +6.1 ps at SS / TT / FF in both modes over all 3,386 registers, shift setup +4,336.2 ps at SS, routing, LVS, DRC, IR drop 1.19% pass | release 1.1 run (2f9ab76 continued at 77cc35d, clean checkout, `make signoff FLOW_THREADS=12`, `runs/release11.rst`): top-z, `signoff-top` (2 h 16 min at -j 8), `runs/signoff.csv` |
| flat timing across the hierarchy | no negative slack | **FLAT PASS**: func setup +3.1 ps at SS (top to tile +14.1 ps), func hold +5.8 ps at FF, shift setup +4,315.5 ps at SS, shift hold +5.8 ps at FF, 0 unclocked registers in every session; the negative run fails as it must | release 1.1 run (2f9ab76 continued at 77cc35d, clean checkout, `make signoff FLOW_THREADS=12`, `runs/release11.rst`): `flat-timing` on both sign-off folders |
| clock-tree slew at every pin | SDC and Liberty limits | CLOCK SLEW PASS at both levels: tile 81.3 ps worst against 320 ps; top 175.2 ps worst at SS against the SRAM pins' 227 ps | release 1.1 run (2f9ab76 continued at 77cc35d, clean checkout, `make signoff FLOW_THREADS=12`, `runs/release11.rst`): `clock-slew-tile`, `clock-slew-top` |
| control outputs known after reset (four-state) | none unknown | XCHECK PASS | release 1.1 run (2f9ab76 continued at 77cc35d, clean checkout, `make signoff FLOW_THREADS=12`, `runs/release11.rst`): `xcheck` |
| idle power | at most 15% of full load | 8.3% of the block (tiles 7.2%, top 13.7%); full load 169.0 mW of standard cells, SRAMs 8.9 mW more (estimate) | release 1.1 run (2f9ab76 continued at 77cc35d, clean checkout, `make signoff FLOW_THREADS=12`, `runs/release11.rst`): `power` on both routed databases with their SPEF and trees, every sector |
| 25% occupancy power | at most 45% of full load | **52.3%, missed** (twelve tiles 43.3%, busiest tile 51.5%, top 96.8%: the spine distribution switches in every round) | same run; pending row with three attempts |
| flops behind clock gates | at least 90% | tile 98.3%, top 92.7% | same run |
| SLVT share | at most 25% | 0% at both levels | release 1.1 run (2f9ab76 continued at 77cc35d, clean checkout, `make signoff FLOW_THREADS=12`, `runs/release11.rst`): `check-slvt` |
| top channels | at most 12 um | 2.16 um | release 1.1 run (2f9ab76 continued at 77cc35d, clean checkout, `make signoff FLOW_THREADS=12`, `runs/release11.rst`): `check-channels` |
| scan chains | 26 chains, a lockup latch where a chain passes between the top and a tile | chains 0 to 23 are the tiles' chains (1,863 flops) and 24 and 25 the top's 3,371 flops, so no chain passes between the levels and none needs a latch; all chains pass the shift simulation at both levels (SCAN PASS), and a cut chain fails | release 1.1 run (2f9ab76 continued at 77cc35d, clean checkout, `make signoff FLOW_THREADS=12`, `runs/release11.rst`): `scan-sim-tile`, `scan-sim-top`, `scan-sim-negative` |
| hand-off views | each view's check passes | LEF PASS; LIBERTY PASS at SS and FF (975 ports within 4.67 / 2.36 ps); NETLIST PASS at both levels; each check fails its bad view | `make handoff` and `make handoff-negative` at e9cc40a on the release 1.1 run's final files (`runs/release11.rst`, section "Hand-off") |
| release bars | `signoff run --release` at both levels | **SIGNOFF PASS** at both levels: tile 27 passed, top 30 passed | `signoff run --release` at abdc563 on the release 1.1 run's final databases (`runs/release11.rst`, section "Release bars") |

## Status

Closed:

- Specification, interface, review table (rows 24 to 28 for the changes
  after the first full pass, rows 29 to 33 for release 1.1), the model with its ten bench runs, and the
  RTL of both levels with the changes recorded in the freeze table below.
  The bench and the unit benches pass on the RTL of c69c1af, and the
  four-state reset simulation on that of e766451.
- A tile bench at the tile's own ports (`tb/harrier_tile_tb.sv`), run by
  sign-off as the tile's extra bench, which catches `candidate_load` stuck
  at 1. The survivors left, with their reasons, are in
  `runs/bench_mutants.rst`.
- The tile at its new outline and budgets, signed off (tile-g).
- The flow's routed stages read the SDC after the parasitics, so the port
  budgets take sign-off's reference register, and the ECO stage swaps cells
  between their R and L twins before any repair that needs routing.
- The top's clock structure (`flow/harrier_top/clock.tcl`,
  `runs/top_clock_tree.rst`), its supply grid and boundary placement
  (`flow/harrier_top/floorplan.tcl`, `flow/harrier_top/place.tcl`,
  `runs/top_floorplan.rst`), and the hand-off target with its own checks
  (`make handoff`, `doc/integration.rst`, `runs/handoff.rst`), run on the
  release run's databases with every view's check passing.
- The top's weight broadcast placed by script in trunk columns with
  bridges beyond the SRAM stack, and the top's west and east pins on M6
  tracks clear of the grid's stacks: top-q routes globally without
  overflow (`runs/top_rebuild.rst`).
- Both levels signed off in one `make signoff` from a clean checkout of
  ab5b5fc (the release run, `runs/release.rst`): SIGNOFF PASS for the
  tile (tile-h) and the top (top-x), flat timing, scan, four-state reset,
  clock-tree slew, SLVT and channel checks passing on the same databases.
  The ECO stage's second round, which repairs what the SDC read again after
  extraction finds, closed top-v's port-reference hold miss (top-w, then
  top-x: 24 hold buffers in the second round).

- Repeatability: the top's global-route stage did not repeat on identical
  databases, because `optimize_mirroring` after legalization mirrored
  different cells from one session to the next. Without it two runs of
  the stage matched instance by instance, and the flow no longer runs it
  (cdfe0a5, `runs/repeatability.rst`). The tile's placement repeated in
  four runs. The clock-tree, detailed-route, ECO and final stages were
  not run twice from one database.
- The broadcast's window (`runs/broadcast_window.rst`): on top-x the
  tiles' field-enable registers set the earliest `wt_data` arrival at FF
  (-22.6 ps), and 939 of tile-h's 1,725 hold buffers stood behind the
  `wt_*` pins.
- Shift-mode constraints (2f9ab76): both shift SDCs hold `scan_en` at 1
  on the scan flops' SE pins, found by their cell, and leave the port and
  the clock gates' SE pins free, so every register is clocked in that mode
  (`doc/integration.rst`, section "Scan"). The flow's constraint check
  (`flow/check_constraints.tcl`) checks both modes alike and fails any
  register without a clock on its active edge; `make
  tile-constraints-negative` and `top-constraints-negative` show it
  failing with the constant on the port (3,662 of 3,726 tile registers and
  3,126 of 3,386 top registers unclocked). The flat timing check and the
  hand-off SDC files read the SDCs as committed.
- The release 1.1 run (`runs/release11.rst`): tile-k and top-z signed
  off with every register timed in the shift mode, the project's checks
  passing but power, flat timing passing, and the hand-off views passing
  their checks. `signoff run --release` on the same final databases (at
  abdc563) ends in SIGNOFF PASS at both levels (tile 27 passed, top 30
  passed). The hand-off model measures each clocked output's tables
  with the table load at the pin (e9cc40a), since `write_timing_model`
  read `scan_out[25]` 6.4 ps early behind its long wire.

Open:

- The top's register skew is 91.0 ps at SS on top-z (88.0 ps on top-x)
  against the review's "about 80 ps" (53.9 ps after the clock stage); the
  ECO stage clocks SRAM output register groups one balance buffer earlier
  for the broadcast's setup, and sign-off judges no skew limit.
- Global routing does not hold clock nets to their layer range where the
  upper layers are full (`runs/top_rebuild.rst`); top-q avoids the case by
  keeping the weight wires off the SRAM stack, and no check of the
  project's own reports clock wiring below M4.
- Power at 25% occupancy, 52.3% against 45% on the release 1.1 run's
  tile-k and top-z (twelve tiles 43.3%, busiest tile 51.5%, top 96.8%);
  53.5% on the release run's tile-h and top-x (also tile-g with top-w,
  top-v and top-u; 53.3% on top-r, 52.8% with top-q after its tree, 50.4%
  on tile-e and the placed top of c69c1af; `runs/power_groups.rst`). The
  top's spine distribution (21.5 mW of the top's 28.6 mW at full load on
  top-z) switches in every round that any sector needs, and each tile's
  input register and what feeds it load whenever the sector has a busy
  zone. Gating from exact occupancy gains nothing on the bench's
  workload, whose early flags already equal exact occupancy. Three
  changes have been made or measured (a bank per tile, the broadcast
  without banks with per-tile field gates, exact-occupancy gating), and
  none reaches 45%. The release 1.1 work (merged clock gates, hold
  buffers out of the tiles) took the twelve tiles from 45.2% to 43.3%;
  the block stays at 52.3% because the top's share did not change.
- Tile utilization was 59.2% against 58% in release 1.0 (tile-h); the
  release 1.1 tile meets it (56.9%).
- `make check-latch-negative` cannot run on the present top: it bypasses
  chain 0's lockup latch, and no chain has one now (see the scan row).

## Release 1.0

Release 1.0 is commit **ab5b5fc**: its sources, constraints and flow are
what the release run built and signed off. The commits after it add
records (this README, `runs/`, `doc/integration_figures.rst` and
`doc/integration.rst`, `runs/signoff.csv`), the figures generator
`scripts/handoff/figures.py` with its make target, and the project's own
rows of `signoff/pending`, which the sign-off command does not judge; up
to c4fd1bc no RTL, constraint, flow or sign-off configuration file
changes after it. The release 1.1 work changes all four (below), so
release 1.0 is rebuilt from its own commit: `git clone` the repository,
`git checkout ab5b5fc`, link `build` to an empty folder and run `make
signoff FLOW_THREADS=8`.

- Run: `git clone` of main at ab5b5fc into an empty folder, `build`
  linked to an empty folder, `make signoff FLOW_THREADS=8` (signoff 1.6d):
  5 h 20 min, SIGNOFF PASS for `harrier_tile` and for `harrier_top`, 18 of
  20 steps passed, exit 2 on the two listed misses (power, utilization).
  Every figure of the targets table above marked "release run" was read
  from that run's logs and reports, and `runs/signoff.csv` is its
  `--record` output (`runs/release.rst`).
- Hand-off views: `make handoff` in the same checkout after `make signoff`
  writes them to `build/handoff` (GDS of both levels, the top's LEF, SS
  and FF Liberty models, both netlists, SPEF per corner for both levels,
  SDC per mode and corner) and checks them; `make handoff-negative` shows
  each check failing on a bad view. Results (4 min): LEF PASS (976 signal and 2 supply pins against the
  database and the GDS, 12 tile placements); LIBERTY PASS at SS and FF
  (975 ports within 5.0 ps of the routed database; largest difference 4.67
  ps at SS, 4.61 ps at FF); NETLIST PASS for both levels; and each check
  failed its bad view in `make handoff-negative` (`runs/handoff.rst`).
  `make handoff-figures FIGURES_SOURCE="..."` then wrote
  `doc/integration_figures.rst`, which `doc/integration.rst` explains.
- Open at release: power at 25% occupancy (53.5% against 45%) and tile
  utilization (59.2% against 58%), each in `signoff/pending` with its
  three attempts (rows of the project's own, which the sign-off command
  does not judge); `signoff run --release` was not run. The shift SDCs
  of ab5b5fc held `scan_en` at 1 on the port, so the shift mode of both
  sign-off runs and of the hand-off SDC files left the registers behind
  clock gates unclocked (see "Status"). SRAM power and timing rest on the macro's typical-only
  model, and the SRAMs have no layout in the GDS (`doc/integration.rst`,
  last section).

## Release 1.1 work

Release 1.1 recovers area and power on the weight broadcast with the
function, ports, schedule and latency unchanged. It is not released yet. What main holds so far
(`runs/release11_work.rst`):

| Change | Commit | Figure so far |
|---|---|---|
| the tile's clock gates with one enable merged (54 instead of 79) | d37cbda to fc50758 | tiles' clock trunk 8.21 to 6.43 mW in every load (tile-i); flops behind gates 98.3%; bench, unit benches, mutants and coverage pass (86.7% / 90% top, 93.3% / 85% tile, 100% coverage) |
| delay buffers behind the 276 field-enable registers in the top's clock stage | 59ea6e0 | earliest `wt_data` arrival at FF from -23.8 to +29.4 ps on the clock stage's estimate (top-x's placement); top-y: 896 buffers, skew 53.9 ps at SS |
| `wt_data` minimum 25 ps in both modes, maximum 680 ps; tile 92.448 um wide; M5 straps from 1.5 um | fb4535c, 2ada0d9, 980df05 | tile-j: 775 hold buffers (1,725 in tile-h), 40 behind `wt_*` (939), 56.9% utilization, every sign-off check but `record` passing, setup +3.1 ps, hold +7.6 ps |
| no `optimize_mirroring` | cdfe0a5 | the top's global-route stage repeats (`runs/repeatability.rst`) |
| flat shift mode times gated registers | 6c8039e | release 1.0 folders: shift hold +7.0 ps, 0 unclocked |
| shift SDCs hold `scan_en` on the scan flops' SE pins; constraint check without a shift exemption | 2f9ab76 | tile-k signed off with 0 of 3,726 registers unclocked in the shift mode (3,662 with the constant on the port), shift hold +12.0 / +7.6 ps at SS / FF (`runs/release11.rst`) |

The release 1.1 run (`runs/release11.rst`) built and signed off all of
the above at both levels. Open for release 1.1: power at 25% occupancy
(52.3%) and branch-root gating (not tried). No
script or patch in the tree serves one layout only: the ECO stages are
stages of the flow and run in every build.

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
| e766451 | `out_valid` takes the registered reset, so `rst_n` meets a single flop at its pin | the out register stands beside tile row 4 and `rst_n` enters at the south end. A beat that is due in the first cycle with `rst_n` low at the pins therefore still leaves, as the interface specification says (section "Reset"); the model's reset guard keeps the bench's beats at least 12 cycles clear of a reset, so no bench case has one |
| 26f1c84 | each 32-bit field group of a tile's weight gates has its own copy of the layer enable (276 flops) | first placement without banks (top-o): one enable flop per tile reached 548 gates through 15 buffers and missed SS by 13.8 ps |
| c69c1af | the read decision reduces the local need registers one cycle after they load, instead of the twelve fronts' early flags | top-o2: sector 8's `early_busy` across the spine into `decide_c` missed SS by 20.6 ps |
| 21e0a83 to 0e3585b | the tile's clock gates with the same enable are merged, one gate for each zone's trees (16 to 4 in layer 1, 8 to 4 in layer 2), for the input register's layer-1 weights and thresholds (5 to 1), for each zone's activations (8 to 4), and for the occupancy register and its history (2 to 1), so the tile has 54 gates instead of 79 with the same 3,662 of 3,726 flops behind them | the clock trunks of the twelve routed tiles, 8.24 mW in every load (tile-e, `runs/power_groups.rst`), drive one gate per field, neuron or half where a single gate per enable serves |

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
command on each (with `--record`, so that `runs/signoff.csv` takes that
run's figures), and runs the project's own checks on the final databases:
the scan simulations, the four-state reset simulation, power on the routed
databases with their parasitics and every sector, SLVT share, tile
utilization, channels, clock-tree slew and flat timing, with the negative
runs of the scan, clock-slew and flat-timing checks, and after each level's
placement the constraint check on a bad input (`scan_en` held on the port),
which must fail. The tile's sign-off
runs beside the top's build, and the checks beside the top's sign-off
(`scripts/flow/make_signoff.sh`); each step logs to `build/signoff_all/`.
It took 5 h 20 min on 8 threads for release 1.0 and runs outside CI. Any later make target on the same build must be given the build's `FLOW_THREADS`, since the thread count is part of each stage's input hash; otherwise the stages rerun. After it,
`make handoff` writes and checks the hand-off views, and
`make handoff-figures FIGURES_SOURCE="..."` writes `doc/integration_figures.rst` from
them and from the sign-off runs and checks.

Other targets: `make vectors`, `make tile-place`, `make top-place`,
`make tile-gds`, `make top-gds`, `make signoff-tile`, `make signoff-top`,
`make power`, `make xcheck`, `make scan-sim-tile`, `make scan-sim-top`,
`make scan-sim-negative`, `make check-latch-negative`, `make flat-timing`,
`make broadcast-window`, `make broadcast-window-negative`, `make broadcast-hold-buffers`,
`make flat-timing-clock-negative`, `make tile-constraints-negative`, `make top-constraints-negative`,
`make shift-case` (shift timing of the final databases with `scan_en` on the SE pins and on the port, a measurement),
`make clock-slew-tile`,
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
