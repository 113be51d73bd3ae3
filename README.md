# Harrier-MPC

Harrier-MPC is the binary-neural-network muon classifier of a Level-1
endcap trigger ASIC. At every bunch crossing it takes the hit bitmaps of
the twelve 60-degree sectors of both endcaps, runs every busy zone through a
three-layer XNOR-popcount network, and sends the best four muon candidates
of the crossing on one 128-bit beat, 81 cycles after the crossing's last
input beat. It is built on ASAP7 for 1.06 GHz (0.9434 ns at SS, 0.63 V,
100 C) as twelve hardened sector tiles (`harrier_tile`) under a top level
(`harrier_top`) with three `fakeram7_64x256` weight SRAMs.

![Top level after the final stage (top-v, b999664 / ad33c51; top-w shares its layout but for 22 hold buffers)](runs/top_final.png)

The design is **not signed off** yet. The tile is: tile-g, the resized
91.152 x 77.76 um tile with the weight budgets of the broadcast without
banks, ends its whole sign-off run in SIGNOFF PASS (`runs/tile_signoff.rst`).
The top has been rebuilt on the RTL without the spine's weight banks and
with registered inputs, on a designed clock structure, a new supply grid,
boundary cells placed by script and a weight broadcast placed by script.
The latest top, top-w (placement to global route on b999664, detailed
route on 6ea2a83, ECO, final stage and GDS on 45274ad, built by make),
meets **every item that its whole sign-off run judged on the design**:
setup +9.7 ps and hold +5.8 ps at SS (+6.2 ps at FF), port registers within
39.2 ps of the mean, no pin over a slew or capacitance limit, routing, LVS,
DRC, IR drop (1.28%) and the rest. The run still ends in SIGNOFF FAIL (28
passed) on one item: the checkout it ran from (45274ad) carried the pending
row `harrier_top:electrical`, which covers nothing and which c3d7d3a
removed. Flat timing across both levels passes on top-w (FLAT PASS), and so
do the project's scan, clock-slew, channel, SLVT and hand-off checks. The
ECO stage's second round, which repairs what the SDC read again after
extraction finds, closed top-v's one hold miss (-20.1 ps). Records:
`runs/top_rebuild.rst`, sections "Build top-v: detailed route, ECO and
final stage", "top-w: top-v's route with the ECO stage of 45274ad" and
"Whole sign-off run of top-w". What is still open: the top's SIGNOFF PASS
in one `make signoff` from a clean checkout, power at 25% occupancy (53.5%
against 45%) and tile utilization (59.2% against 58%).

Every figure below names its run and commit.

## Targets and results

Each figure names the commit of the sources and the run that made it.
"open" means not measured yet.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| throughput | 26.5 cycles per crossing | 26.5 | c69c1af, bench `workload` (`make bench-top`) |
| latency, last input beat to output beat | at most 84 cycles, constant | 81, spread 0 in every run | c69c1af, all ten bench runs; tile-g's sign-off run |
| mutants, all / control | 85% / 70% of the draw | top 26 of 30 / 18 of 20; tile 28 of 30 / 17 of 20 (16 of 20 by the main bench alone) | 4b048f3 (RTL of c69c1af), `signoff run --only lock,design,bench,mutants,coverage`, `runs/bench_mutants.rst`; tile also in tile-g's sign-off run |
| line and branch coverage | 90% | 100% / 100% at both levels | same runs |
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 26 checks passed, the rest not applicable; setup +1.7 ps at SS, hold +7.6 ps at FF, IR drop 0.31% | tile-g (035f681), `signoff run signoff/harrier_tile.toml --record`, `runs/tile_signoff.rst`; again in top-r's build folder (27 passed, same slack), `runs/top_rebuild.rst` |
| tile utilization | 58% | **59.2%** (`make check-utilization`), 59.6% (sign-off's count) | tile-g |
| die outline | 1.5:1, at most 168,000 um2 | 328.32 x 492.48 um, 161,690 um2 | top floorplan from tile-g's LEF |
| top placed timing at SS | WNS at least -47 ps | +4.2 ps, hold -7.9 ps at FF before the tree; 44,217 top cells; weight paths +51.3 ps (sector 4) to +373 ps | 0a8d1e0, top-q |
| top clock tree | port registers within 47.2 ps of the mean at every corner; clock slew 60 ps at TT; SRAM clock pins 227 ps; skew about 80 ps | by the clock stage's placement estimate (top-v): port registers 23.3 / 18.9 / 21.2 ps from the mean at SS / TT / FF, skew 65.4 / 45.1 ps at SS / TT; SRAM clock slew 79.5 ps and SRAMs clocked 67.2 to 72.3 ps ahead of their launching registers at FF (top-t). In sign-off on the routed top-v, after the ECO stage delayed sector 10's high and sector 11's low clock gates by one buffer each: port registers within **39.2 / 25.3 / 19.7 ps** at SS / TT / FF, clock slew at TT within 60 ps; on the final database skew is 99.0 ps at SS and 58.3 ps at FF (the ECO stage clocks eleven SRAM output register groups one buffer earlier, see the sign-off row); top-u: 55.2 ps at SS | top-v (b999664 / ad33c51), `reports/5_cts_taps.txt`, `reports/8_final_figures.txt`, sign-off run; `runs/top_rebuild.rst` "Build top-v ..." and "Whole sign-off run of top-v" |
| top global route | no overflow | overflow 0 (stage with repair, 24 min); 177 slew buffers; setup -16.8 ps, hold -24.8 ps at SS and -20.3 ps at FF on global-route parasitics | b999664, top-v, `runs/top_rebuild.rst` "Build top-v to global route" |
| top detailed route, ECO, sign-off | SIGNOFF PASS | **top-w: SIGNOFF FAIL, 28 passed; the only failed item is the checkout's stale pending row `harrier_top:electrical` (removed in c3d7d3a)**; setup +9.7 ps, hold +5.8 / +8.3 / +6.2 ps at SS / TT / FF, no pin over a limit, port registers within 39.2 ps, routing, LVS, DRC, IR 1.28% / 1.27% pass (top-w, 45274ad, `signoff run -j 7 --record`, 70 min, `runs/top_rebuild.rst` "Whole sign-off run of top-w"). top-v: SIGNOFF FAIL, 27 passed, one endpoint's hold. top-v: detailed route clean after 9 iterations (82 min; setup -39.2 ps, hold -20.4 ps on its SPEF); ECO (48 min): 258 flavour swaps, the hook's two port-register delays, one balance buffer out in front of 12 gates (11 SRAM output register groups), 20 held boundary wires' drivers sized up, 15 slew and 93 hold buffers, router 0 violations after its 4th iteration with no restart; final setup +9.5 ps, hold -19.5 ps at SS on one endpoint. Sign-off: slack fails on hold only, -20.1 / -14.2 / -11.3 ps at SS / TT / FF on `in_data[587]` into `g_sector[9].u_front.data_low[11]_reg` (the port reference, see the text above); setup +9.7 ps at SS; electrical: no pin over any limit (the pending row that covered top-u's 6 slew pins is removed); clocks, routing, LVS, parasitics, DRC, IR (1.28% / 1.27%), grid, power and the rest pass. top-u (d80b0db / 555e9e2): 23 passed, setup -7.5 ps, port registers 55.2 ps, 6 slew pins, one open net. First pass (top-i, 2d91d83): setup -182.1 ps, hold -65.4 ps | top-v (b999664 / 6ea2a83 / ad33c51), `signoff run signoff/harrier_top.toml -j 10 --record`, `runs/signoff.csv`, `runs/top_rebuild.rst` "Build top-v: detailed route, ECO and final stage" and "Whole sign-off run of top-v"; earlier tops in the same file and `runs/top_signoff.rst` |
| flat timing across the hierarchy | no negative slack | **FLAT PASS on top-w** (func setup +9.8 ps at SS, func hold +6.2 ps at FF, shift hold +12.0 ps at FF; top-w with tile-g, 45274ad, `flat_timing.py --jobs 4`). Missed on one endpoint on top-v: func hold -11.4 ps at FF on the sign-off row's endpoint; func setup met at SS (+9.8 ps; top to tile +11.9 ps, top-u -31.0 ps), shift hold +12.0 ps at FF, no unannotated driver | top-v with tile-g (b999664 / ad33c51), `flat_timing.py --jobs 4` on both sign-off folders, `runs/top_rebuild.rst` "Whole sign-off run of top-v" |
| clock-tree slew at every pin | SDC and Liberty limits | tile-g: 80.6 ps worst against 320 ps (CLOCK SLEW PASS); top-v: 157.4 ps worst at SS against that pin's 227 ps, 0 of 5,703 clock pins over in either mode at SS, TT or FF (CLOCK SLEW PASS) | `make clock-slew-tile` on tile-g; `make clock-slew-top` on top-v's final database (ad33c51) |
| control outputs known after reset (four-state) | none unknown | pass in every bench run | e766451, `make xcheck` |
| idle power | at most 15% of full load | 8.9% of the block (tiles 8.0%, top 13.4%); full load 178.6 mW of standard cells, SRAMs 8.9 mW more (estimate) | tile-g and top-v (ad33c51) routed with their SPEF and trees, `scripts/power/run.py --sectors all --jobs 3` (30 min), `runs/top_rebuild.rst` "Whole sign-off run of top-v"; top-u gave 8.9% and 178.7 mW |
| 25% occupancy power | at most 45% of full load | **53.5%, missed** (tiles 45.2%, top 96.5%: the spine distribution switches in every round); top-u: 53.5% | same run |
| flops behind clock gates | at least 90% | tile 98.3%, top 92.7% | same run |
| SLVT share | at most 25% | 0% at both levels | top-v with tile-g, `make check-slvt`; no SLVT cell is allowed in either flow |
| top channels | at most 12 um | 2.16 um | top-v's final database, `make check-channels` |
| scan chains | 26 chains, a lockup latch where a chain passes between the top and a tile | chains 0 to 23 are the tiles' chains (1,863 flops) and 24 and 25 the top's 3,371 flops, so no chain passes between the levels and none needs a latch; tile-g: both chains pass the shift simulation; top-v: all 26 chains pass (SCAN PASS) | `make scan-sim-tile` on tile-g, `make scan-sim-top` on top-v's final database (ad33c51) |

## Status

Closed:

- Specification, interface, review table (rows 24 to 28 for the changes
  after the first full pass), the model with its ten bench runs, and the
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
  (`make handoff`, `doc/integration.rst`, `runs/handoff.rst`, run on top-n
  and tile-e).
- The top's weight broadcast placed by script in trunk columns with
  bridges beyond the SRAM stack, and the top's west and east pins on M6
  tracks clear of the grid's stacks: top-q routes globally without
  overflow (`runs/top_rebuild.rst`).
- Top hold, IR drop and the supply grid in sign-off (top-s's whole run):
  hold met in both modes at every corner (+5.5 ps at FF), IR drop 1.28% /
  1.27% against 2%, grid, LVS, routing and macros pass. The ECO stage sees
  every net's parasitics since the routing stage renames nets named like
  instances (5e6f128).
- Top setup, port registers, slew and capacitance, routing, LVS and
  parasitics in sign-off (top-v's whole run), with the ECO stage's router
  ending clean without a restart, and the project's own scan, clock-slew,
  channel, SLVT and hand-off checks passing on top-v.

Open:

- Top sign-off. top-w (b999664 / 6ea2a83 / 45274ad) meets every item that
  its whole run judged on the design, and fails only on the pending row of
  its checkout that c3d7d3a removed; no whole run with the present pending
  file has been made on it, so the top is not signed off. The closing run is
  one `make signoff` from a clean checkout (`scripts/flow/make_signoff.sh`),
  which rebuilds both levels; on the same inputs and eight threads the
  tile's detailed placement mirrored one cell differently from tile-g's run
  (`_23004_`, R180 against MX), so such a run builds its own tile and top
  rather than repeating tile-g and top-w byte for byte.
  - top-v's one hold miss (`in_data[587]` into sector 9's
    `data_low[11]_reg`, -20.1 ps at SS) came from the port reference: the
    SDC's port budgets take the register nearest the mean clock arrival when
    it is read, and the ECO stage read it before its hook moved eleven SRAM
    output register groups one buffer earlier. 45274ad reads the SDC again
    after the ECO's extraction and runs a second round where that read finds
    a miss; on top-w it added 22 hold buffers and the endpoint is met.
  - The four ECO changes that top-v carried are recorded in
    `runs/top_rebuild.rst` ("ECO stage: four causes found on top-u's
    databases"): the tree builder's clock rules, which the ECO's router
    marked on wires identical to the routing stage's clean ones (top-u: 470
    markers and a DRT-1231 restart; top-v: 0 after its 4th iteration); the
    port-register hook's loop that treated only the first gate; the SRAM
    output registers launched one balance buffer earlier (their SRAM reads
    keep about 600 ps); and the held boundary wires' drivers.
- Global routing does not hold clock nets to their layer range where the
  upper layers are full (`runs/top_rebuild.rst`); top-q avoids the case by
  keeping the weight wires off the SRAM stack, and no check of the
  project's own reports clock wiring below M4.
- Power at 25% occupancy, 53.5% against 45% with both levels routed and
  extracted (tile-g, top-v and top-u; 53.3% on top-r, 52.8% with top-q after its tree, 50.4% on
  tile-e and the placed top of c69c1af; `runs/power_groups.rst`). Each
  tile's input register and what feeds it load whenever the sector has a
  busy zone (69% of rounds at 25% occupancy), and the spine distribution
  (16.3 mW) and the tiles' clock trunks switch in every round. Gating from
  exact occupancy gains nothing on the bench's workload, whose early flags
  already equal exact occupancy. Three changes have been made or measured
  (a bank per tile, the broadcast without banks with per-tile field gates,
  exact-occupancy gating), and none reaches 45%.
- Tile utilization 59.2% against 58%, from the hold buffers on the
  `wt_data` paths; tile-g's setup margin at SS is +1.7 ps. Hold repair
  with the kit's HB1xp67 to HB4xp67 saved 3 um2 and lost 26.6 ps of setup
  at the clock tree (not kept), and the top delivers the weight bits at
  the tile's mean register clock at FF, so the 0 ps minimum budget cannot
  grow (`runs/tile_outline.rst`).
- The hand-off views and power figures have been built on top-n and tile-e,
  and the views also on top-r, top-s, top-t and tile-g (`runs/handoff.rst`),
  never on a signed-off top. On top-t the LEF and Liberty checks pass at
  both corners: the buffer at the `scan_en` pin (953df95) brought that
  port's model within 4.68 ps of the database at SS and 2.37 ps at FF
  (top-s: 12.6 and 5.5 ps). On top-v every view's check passes: LEF,
  Liberty at SS and FF (975 ports within 5.0 ps) and both netlists (top-u's
  netlist failed on its open net). Power on top-v's routed databases: see
  the power rows.
- `make check-latch-negative` cannot run on the present top: it bypasses
  chain 0's lockup latch, and no chain has one now (see the scan row).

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
| e766451 | `out_valid` takes the registered reset, so `rst_n` meets a single flop at its pin | the out register stands beside tile row 4 and `rst_n` enters at the south end; the interface and the model's reset guard leave the first cycle of a reset free of beats |
| 26f1c84 | each 32-bit field group of a tile's weight gates has its own copy of the layer enable (276 flops) | first placement without banks (top-o): one enable flop per tile reached 548 gates through 15 buffers and missed SS by 13.8 ps |
| c69c1af | the read decision reduces the local need registers one cycle after they load, instead of the twelve fronts' early flags | top-o2: sector 8's `early_busy` across the spine into `decide_c` missed SS by 20.6 ps |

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
runs of the scan, clock-slew and flat-timing checks. The tile's sign-off
runs beside the top's build, and the checks beside the top's sign-off
(`scripts/flow/make_signoff.sh`); each step logs to `build/signoff_all/`.
It takes about six hours on 8 threads and runs outside CI. After it,
`make handoff` writes and checks the hand-off views, and
`make handoff-figures FIGURES_SOURCE="..."` writes `doc/integration_figures.rst` from
them and from the sign-off runs and checks.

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
