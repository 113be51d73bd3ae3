# Harrier-MPC

Harrier-MPC is the binary-neural-network muon classifier of a Level-1
endcap trigger ASIC. At every bunch crossing it takes the hit bitmaps of
the twelve 60-degree sectors of both endcaps, runs every busy zone through a
three-layer XNOR-popcount network, and sends the best four muon candidates
of the crossing on one 128-bit beat, 81 cycles after the crossing's last
input beat. It is built on ASAP7 for 1.06 GHz (0.9434 ns at SS, 0.63 V,
100 C) as twelve hardened sector tiles (`harrier_tile`) under a top level
(`harrier_top`) with three `fakeram7_64x256` weight SRAMs.

![Top level after the final stage (top-t, 974fa3e)](runs/top_final.png)

The design is **not signed off**. The tile is: tile-g, the resized
91.152 x 77.76 um tile with the weight budgets of the broadcast without
banks, ends its whole sign-off run in SIGNOFF PASS (`runs/tile_signoff.rst`;
run again with the same result in top-r's build folder, `runs/top_rebuild.rst`).
The top has been rebuilt on the RTL without the spine's weight banks and
with registered inputs, on a designed clock structure, a new supply grid,
boundary cells placed by script and a weight broadcast with its trunks
placed by script. The latest build, top-t (placement to detailed route on
953df95, ECO and final stage on 974fa3e, built by make), is the first top
whose whole sign-off run finds setup, hold and the port registers' clock
arrivals met at every corner and mode (the slack and clocks checks pass but
for their now empty pending rows; one short clock net, below, was timed
without its parasitics), with the grid, the sampled DRC deck, placement,
macros, bench, coverage and mutants passing too. Its hand-off Liberty
model agrees with the database at every port. The run is SIGNOFF FAIL all
the same:

- 13 pins over the 320 ps slew limit at SS (worst 402 ps), all inputs of
  western weight-column buffers in the rows farthest from their bridge;
- the ECO stage's new delay buffer for sector 11's port registers shared
  its name with its net, so the final netlist stopped sign-off's yosys
  reads (rtl, structure, crossings, equiv, gatesim, power, ir), and that
  net is open in LVS and has no parasitics;
- the ECO's router ended with 426 violations of its own, 413 on leaf clock
  nets, which the sampled DRC deck did not meet.

Each has a committed fix that has not been through a whole build yet:
6bb8d6a keeps the clock network's cells out of the ECO's changes,
9638658 names the new nets apart, and d80b0db moves each weight bridge to
the middle row of its half. The sources at HEAD have been built to global
route only (top-u; its detailed route was stopped by the machine's memory
while top-t's sign-off ran). Every figure below names its run and commit.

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
| top clock tree | port registers within 47.2 ps of the mean at every corner; clock slew 60 ps at TT; SRAM clock pins 227 ps; skew about 80 ps | port registers 23.4 / 18.7 / 21.1 ps from the mean at SS / TT / FF by the stage's placement estimate; skew 64.8 / 44.5 / 38.9 ps; SRAM clock slew 79.5 ps, SRAMs clocked 67.2 to 72.3 ps ahead of their launching registers at FF; after repair setup +7.3 ps, hold +2.2 ps at SS and -0.3 ps at FF, 2,372 hold buffers. In sign-off on the routed top-t, after the ECO stage delayed sector 11's low clock gate by one buffer, every port register is within the limit at SS, TT and FF (top-s: 47.25 ps against 47.17 ps at SS) | 953df95, top-t, `reports/5_cts_taps.txt`; sign-off on 974fa3e, `runs/top_rebuild.rst` "Whole sign-off run of top-t" |
| top global route | no overflow | overflow 0 (stage with repair, 21 min); 345 slew buffers; hold repaired again on the fresh route's parasitics (621 buffers); setup -11.8 ps, the weight paths +1.6 ps, hold -31.6 ps at SS and -20.8 ps at FF on global-route parasitics against the SDC read on placement parasitics (-15.0 / -13.6 ps with the SDC read again) | 953df95, top-t, `runs/top_rebuild.rst` "Build top-t" |
| top detailed route, ECO, sign-off | SIGNOFF PASS | **SIGNOFF FAIL**. top-t: detailed route clean at its 8th iteration; the ECO's flavour swaps take setup from -52.9 to +7.4 ps on the routed SPEF; final setup +8.6 ps at SS, hold +4.6 ps at SS and +4.9 ps at FF. Sign-off: slack and port-register clocks met (their pending rows empty); grid, sampled DRC deck (0 judged markers on 330 of 1,650 windows), placement, macros, exceptions, sdc pass; open: 13 slew pins (worst 402.0 ps, weight columns' far rows); failed: the netlist names `eco_port_delay_1_1` as cell and net (yosys stops rtl, structure, crossings, equiv, gatesim, power and ir; LVS finds that net open, parasitics finds it unextracted); 426 ECO router violations outside the deck's windows. top-s (efab318): setup -59.9 ps, IR 1.28% / 1.27%, power 196.6 mW. First pass (top-i, 2d91d83): setup -182.1 ps, hold -65.4 ps | top-t (953df95 / 974fa3e), `signoff run signoff/harrier_top.toml -j 10`, `runs/top_rebuild.rst` "Build top-t" and "Whole sign-off run of top-t"; top-s and top-i in the same file and `runs/top_signoff.rst` |
| flat timing across the hierarchy | no negative slack | **missed**: top-t: func setup -10.5 ps at SS top to tile (weight paths into the tiles' input registers) and -9.6 ps top only (`in_data[748]` into sector 11's front), 9 endpoints; +17.5 ps inside the tiles; hold +6.0 ps at FF (func) and +11.3 ps (shift); one driver unannotated (`eco_port_delay_1_1`). top-s: setup -77.8 ps | top-t with tile-g (953df95 / 974fa3e), `make flat-timing`, `runs/top_rebuild.rst` "Whole sign-off run of top-t" |
| clock-tree slew at every pin | SDC and Liberty limits | tile-g: 80.6 ps worst against 320 ps (CLOCK SLEW PASS); top-s: 162.7 ps worst at SS against that pin's 227 ps, no pin over its limit in either mode at SS, TT or FF (CLOCK SLEW PASS) | `make clock-slew-tile` on tile-g; `make clock-slew-top` on top-s's final database (efab318) |
| control outputs known after reset (four-state) | none unknown | pass in every bench run | e766451, `make xcheck` |
| idle power | at most 15% of full load | 8.9% of the block (tiles 8.0%, top 13.4%); full load 178.6 mW of standard cells, SRAMs 8.9 mW more (estimate) | tile-g and top-t (953df95 / 974fa3e) routed with their SPEF and trees, `scripts/power/run.py --sectors all` (17.6 min, three jobs), `runs/top_rebuild.rst` "Power of top-t"; top-r gave 8.9% and 178.1 mW (`runs/power_groups.rst`) |
| 25% occupancy power | at most 45% of full load | **53.4%, missed** (tiles 45.2%, top 96.5%: the spine distribution switches in every round); top-r: 53.3% | same run |
| flops behind clock gates | at least 90% | tile 98.3%, top 92.7% | same run |
| SLVT share | at most 25% | 0% at both levels | top-s with tile-g, `make check-slvt`; no SLVT cell is allowed in either flow |
| top channels | at most 12 um | 2.16 um | top-s's final database, `make check-channels` |
| scan chains | 26 chains, a lockup latch where a chain passes between the top and a tile | chains 0 to 23 are the tiles' chains (1,863 flops) and 24 and 25 the top's 3,371 flops, so no chain passes between the levels and none needs a latch; tile-g: both chains pass the shift simulation; top-s: all 26 chains pass (SCAN PASS) | `make scan-sim-tile` on tile-g, `make scan-sim-top` on top-s's final database (efab318) |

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

Open:

- Top sign-off (top-t, 953df95 / 974fa3e, whole run: SIGNOFF FAIL). Setup,
  hold and the port registers' clock arrivals are met in sign-off; what
  stays open, each with its cause and the committed fix that no whole build
  has run yet:
  - 13 slew pins at SS (worst `wt_row_0_west_122/A`, 402.0 ps) and the
    weight paths' dependence on the ECO's flavour swaps (-52.9 ps on the
    routed SPEF before them): each bridge stood beyond the stack's end, and
    its net ran up to 37 um to the western column and 116 um along it
    (204 ps into `wt_row_2_west_693`). d80b0db places each bridge in the
    column at the middle row of its half (top-u, built to global route:
    overflow 0, no weight path among the five worst).
  - the ECO stage's delay buffer and its net shared a name
    (`eco_port_delay_1_1`), which stopped sign-off's yosys reads, left the
    net open in LVS and unextracted, and stopped `make clock-slew-top` and
    the hand-off netlist check. 9638658 renames such nets.
  - 426 violations left by the ECO stage's router (413 on leaf clock nets,
    M2 spacing, at the sector fronts' gates and the weight store's groups),
    the same after its first route's second iteration and after the
    DRT-1231 restart that routed every net again; the routing stage had
    left those nets clean. The swaps had changed clock gates and leaf
    buffers; 6bb8d6a keeps every cell of the clock network out of the ECO's
    changes. Not yet tested. The sampled DRC deck did not meet the markers.
  - sign-off's IR and power checks did not run on top-t (yosys stopped);
    top-s's run gave IR 1.28% / 1.27% against 2%. The project's own power
    script ran on top-t (power rows).
  - flat timing: see the flat timing row.
- Global routing does not hold clock nets to their layer range where the
  upper layers are full (`runs/top_rebuild.rst`); top-q avoids the case by
  keeping the weight wires off the SRAM stack, and no check of the
  project's own reports clock wiring below M4.
- Power at 25% occupancy, 53.3% against 45% with both levels routed and
  extracted (tile-g, top-r; 52.8% with top-q after its tree, 50.4% on
  tile-e and the placed top of c69c1af; `runs/power_groups.rst`). Each
  tile's input register and what feeds it load whenever the sector has a
  busy zone (69% of rounds at 25% occupancy), and the spine distribution
  (16.3 mW) and the tiles' clock trunks switch in every round. Gating from
  exact occupancy gains nothing on the bench's workload, whose early flags
  already equal exact occupancy. Three changes have been made or measured
  (a bank per tile, the broadcast without banks with per-tile field gates,
  exact-occupancy gating), and none reaches 45%.
- Tile utilization 59.2% against 58%, from the hold buffers on the
  `wt_data` paths; tile-g's setup margin at SS is +1.7 ps.
- The hand-off views and power figures have been built on top-n and tile-e,
  and the views also on top-r, top-s, top-t and tile-g (`runs/handoff.rst`),
  never on a signed-off top. On top-t the LEF and Liberty checks pass at
  both corners: the buffer at the `scan_en` pin (953df95) brought that
  port's model within 4.68 ps of the database at SS and 2.37 ps at FF
  (top-s: 12.6 and 5.5 ps). Its netlist check fails on the unextracted
  net above. Power on top-t's routed databases: see the power rows.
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
