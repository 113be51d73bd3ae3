# Harrier-MPC

Harrier-MPC is the binary-neural-network muon classifier of a Level-1
endcap trigger ASIC. At every bunch crossing it takes the hit bitmaps of
the twelve 60-degree sectors of both endcaps, runs every busy zone through a
three-layer XNOR-popcount network, and sends the best four muon candidates
of the crossing on one 128-bit beat, 81 cycles after the crossing's last
input beat. It is built on ASAP7 for 1.06 GHz (0.9434 ns at SS, 0.63 V,
100 C) as twelve hardened sector tiles (`harrier_tile`) under a top level
(`harrier_top`) with three `fakeram7_64x256` weight SRAMs.

![Top level after the final stage (top-u, 555e9e2)](runs/top_final.png)

The design is **not signed off**. The tile is: tile-g, the resized
91.152 x 77.76 um tile with the weight budgets of the broadcast without
banks, ends its whole sign-off run in SIGNOFF PASS (`runs/tile_signoff.rst`;
run again with the same result in top-r's build folder, `runs/top_rebuild.rst`).
The top has been rebuilt on the RTL without the spine's weight banks and
with registered inputs, on a designed clock structure, a new supply grid,
boundary cells placed by script and a weight broadcast placed by script.
top-t (953df95 / 974fa3e) was the first top whose whole sign-off run found
setup, hold and the port registers' clock arrivals met. The latest whole
build, top-u (placement to global route on d80b0db, detailed route to GDS
on 555e9e2, built by make), took the weight-column slew pins away
(13 on top-t, none now) but ends at -7.5 ps of setup on three weight paths
into sector 0 after the ECO's router restarted, with 6 slew pins on input
wires, 470 ECO router violations on clock nets, and the ECO's delay buffer
driving its clock gate over a net that was never routed. Its whole
sign-off run is in `runs/top_rebuild.rst`, section "Whole sign-off run of
top-u".

Found and changed since, none of it through a whole top build yet:

- the tile's Liberty models carried no on-chip variation, since
  `write_timing_model` leaves the derates out, so the top read the tile's
  boundary paths 15 to 20 ps better than flat timing does; the tile's
  views now add each port's derate cost to its arcs (b999664);
- the ECO stage's new nets got no global-route guides when the level's
  hook made them before the incremental route started (70cbcb7);
- flat timing took its port reference over the tiles' registers as well,
  unlike sign-off (01bcd6b).

top-v (b999664: tile-g with the corrected models) is built to global route.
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
| top clock tree | port registers within 47.2 ps of the mean at every corner; clock slew 60 ps at TT; SRAM clock pins 227 ps; skew about 80 ps | port registers 23.4 / 18.7 / 21.1 ps from the mean at SS / TT / FF by the stage's placement estimate; skew 64.8 / 44.5 / 38.9 ps; SRAM clock slew 79.5 ps, SRAMs clocked 67.2 to 72.3 ps ahead of their launching registers at FF; after repair setup +7.3 ps, hold +2.2 ps at SS and -0.3 ps at FF, 2,372 hold buffers. In sign-off on the routed top-t, after the ECO stage delayed sector 11's low clock gate by one buffer, every port register is within the limit at SS, TT and FF (top-s: 47.25 ps against 47.17 ps at SS); on top-u the ECO treated sector 10's high gate instead and sector 11's low gate ends **55.2 ps** from the mean at SS; top-u's tree gave 23.3 / 18.9 / 21.2 ps | 953df95, top-t, `reports/5_cts_taps.txt`; sign-off on 974fa3e and on 555e9e2 (top-u), `runs/top_rebuild.rst` "Whole sign-off run of top-t" and "... of top-u" |
| top global route | no overflow | overflow 0 (stage with repair, 21 min); 345 slew buffers; hold repaired again on the fresh route's parasitics (621 buffers); setup -11.8 ps, the weight paths +1.6 ps, hold -31.6 ps at SS and -20.8 ps at FF on global-route parasitics against the SDC read on placement parasitics (-15.0 / -13.6 ps with the SDC read again) | 953df95, top-t, `runs/top_rebuild.rst` "Build top-t" |
| top detailed route, ECO, sign-off | SIGNOFF PASS | **SIGNOFF FAIL**. top-u: detailed route clean; the ECO's swaps take setup from -45.6 to +3.0 ps on the routed SPEF, but its router stopped on DRT-1231, routed every net again and ended with 470 violations on clock nets; final setup -7.5 ps at SS (three weight paths into sector 0), hold +5.4 ps at FF. Sign-off: 23 checks pass, among them rtl, structure, equiv, gatesim, power, grid, drc (0 judged markers on 330 of 1,650 windows), IR 1.28% and placement; failed: slack (-7.5 ps), clocks (sector 11's low-gate port registers 55.2 ps from the mean against 47.17 ps), routing, lvs and parasitics (one open net, `eco_port_delay_1_1_net`, which the ECO never routed; 70cbcb7 fixes the cause); open: 6 slew pins on input wires (worst 337.3 ps). top-t (953df95 / 974fa3e): setup +8.6 ps, hold +4.9 ps, port registers met, 13 slew pins, the same open net. First pass (top-i, 2d91d83): setup -182.1 ps, hold -65.4 ps | top-u (d80b0db / 555e9e2), `signoff run signoff/harrier_top.toml -j 10`, `runs/top_rebuild.rst` "Build top-u: detailed route, ECO and final stage" and "Whole sign-off run of top-u"; top-t, top-s and top-i in the same file and `runs/top_signoff.rst` |
| flat timing across the hierarchy | no negative slack | **missed**: top-u: func setup **-31.0 ps** at SS top to tile (`sram_data[686]_reg` into sector 0's `layer1_thresholds[14]_reg`; the top's own sign-off with tile-g's nominal models reads that path at -7.5 ps, see b999664), 56 endpoints; top only +6.9 ps, inside the tiles +17.5 ps; hold met (+5.2 ps at FF in the functional mode, +11.3 ps in the shift mode); one driver unannotated (the open `eco_port_delay_1_1_net`). The port reference is now taken over the top's registers, as in sign-off (01bcd6b); on top-t that turned its top-only -9.6 ps into +14.1 ps. top-t: -10.5 ps | top-u with tile-g (d80b0db / 555e9e2, script of 01bcd6b), `flat_timing.py --jobs 4` on both sign-off folders, `runs/top_rebuild.rst` "Whole sign-off run of top-u" |
| clock-tree slew at every pin | SDC and Liberty limits | tile-g: 80.6 ps worst against 320 ps (CLOCK SLEW PASS); top-s: 162.7 ps worst at SS against that pin's 227 ps, no pin over its limit in either mode at SS, TT or FF (CLOCK SLEW PASS) | `make clock-slew-tile` on tile-g; `make clock-slew-top` on top-s's final database (efab318) |
| control outputs known after reset (four-state) | none unknown | pass in every bench run | e766451, `make xcheck` |
| idle power | at most 15% of full load | 8.9% of the block (tiles 8.0%, top 13.4%); full load 178.7 mW of standard cells, SRAMs 8.9 mW more (estimate) | tile-g and top-u (555e9e2) routed with their SPEF and trees, `scripts/power/run.py --sectors all --jobs 3` (24.6 min), `runs/top_rebuild.rst` "Whole sign-off run of top-u"; top-t gave 8.9% and 178.6 mW |
| 25% occupancy power | at most 45% of full load | **53.5%, missed** (tiles 45.2%, top 96.5%: the spine distribution switches in every round); top-t: 53.4% | same run |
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

- Top sign-off (top-u, d80b0db / 555e9e2, whole run: SIGNOFF FAIL, 23
  checks passed). What stays open, with its cause:
  - setup -7.5 ps at SS on three weight paths into sector 0. The register's
    net reaches its bridge through repair's chain of seven BUFx3 (333 ps),
    and the ECO's swaps (to +3.0 ps) did not survive its router's restart.
    The tile's models also read the boundary 15 to 20 ps too well until
    b999664, so the next build sees these paths about 18 ps worse. Four
    placement trials on the broadcast (a trunk per row, a root buffer, a
    scan buffer, a latency at placement) did not gain
    (`runs/top_rebuild.rst`); what they point to is a wire estimate at
    placement that holds for these nets and scan successors kept beside
    the weight registers.
  - port registers of sector 11's low gate 55.2 ps from the mean at SS
    (limit 47.17 ps): the ECO's hook measured before the restart and
    treated sector 10's high gate only.
  - one open net, `eco_port_delay_1_1_net`: the hook's new net got no
    global-route guides because the incremental route started after it.
    70cbcb7 starts it before the hook (a session showed 0 guides before,
    2 after); routing, LVS, parasitics, `make clock-slew-top` and the
    hand-off netlist check all stop on this net.
  - 470 violations left by the ECO stage's router, on clock nets against
    VDD, VSS and weight row nets (M2 and M1 spacing), the same from its
    first route's second iteration through the DRT-1231 restart's 30th;
    the routing stage leaves those nets clean, and 6bb8d6a (clock cells
    kept out of the ECO's changes) did not remove them. The cause is not
    found. The sampled DRC deck did not meet them.
  - 6 slew pins on input wires at SS (worst 337.3 ps); the weight columns'
    far rows are clear since d80b0db.
  - flat timing: see the flat timing row.
- top-v (b999664, the tile's models with their derates) is built to global
  route: overflow 0, setup -16.8 ps on input paths; no detailed route yet.
- Global routing does not hold clock nets to their layer range where the
  upper layers are full (`runs/top_rebuild.rst`); top-q avoids the case by
  keeping the weight wires off the SRAM stack, and no check of the
  project's own reports clock wiring below M4.
- Power at 25% occupancy, 53.5% against 45% with both levels routed and
  extracted (tile-g, top-u; 53.3% on top-r, 52.8% with top-q after its tree, 50.4% on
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
  (top-s: 12.6 and 5.5 ps). On top-u the LEF and Liberty checks pass
  again (975 ports within 5.0 ps) and the netlist check fails on the open
  net above. Power on top-u's routed databases: see the power rows.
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
