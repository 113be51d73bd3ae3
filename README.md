# Harrier-MPC

Harrier-MPC is the binary-neural-network muon classifier of a Level-1
endcap trigger ASIC. At every bunch crossing it takes the hit bitmaps of
the twelve 60-degree sectors of both endcaps, runs every busy zone through a
three-layer XNOR-popcount network, and sends the best four muon candidates
of the crossing on one 128-bit beat. It is built on ASAP7 for 1.06 GHz
(0.9434 ns at SS, 0.63 V, 100 C) as twelve hardened sector tiles
(`harrier_tile`) under a top level (`harrier_top`) with three
`fakeram7_64x256` weight SRAMs.

The design is **not signed off**. Status and figures are below.

## Targets and results

Figures come from the commit and run named in each row. "open" means not
measured yet.

| Target | Limit | Result | Run |
|---|---|---|---|
| throughput | 26.5 cycles per crossing | 26.5 | bench `workload`, commit 3ae52ba |
| latency, last input beat to output beat | at most 84 cycles, constant | 80, spread 0 in every run | bench, all ten runs, commit 3ae52ba |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
review table (`doc/design_review.rst`), the reference model with its ten
bench runs, the RTL of both levels at full size (`ZONES` = 4), and the
self-checking testbench, which passes every run.

Open: everything from placement on is in progress.

## Tools

The project needs the installed tools `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3.11 with its standard library. The ASAP7 platform of
OpenROAD-flow-scripts is read in place from `/opt/orfs/flow/platforms/asap7`.

## Test command

```
bash .ci/run
```

It runs the model's self-test, checks the committed vectors against a fresh
generation, and runs `make ci-checks`.

## Layout

| Folder | Content |
|---|---|
| `doc/` | specification, interface, review table |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | top-level testbench and unit benches |
| `model/` | bit-exact Python model and the generator of `tests/cases/` |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow, with setup, floorplan, clock and ECO files per level |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table and records |
