Tile trial: routed and signed off whole
=======================================

The tile at 98.064 x 82.080 um was taken through the clock tree, global
and detailed routing, fill and GDS by ``Makefile.route`` and then through a
whole ``signoff run`` of ``signoff/harrier_tile.toml`` (out folder
``build/signoff_tile``). Its RTL is that of commit 1a1e291, which the tile
has kept since, and its flow lay between commits 57a51ce and ef65a16. The
database itself is not kept under the stage names, so this run is a trial
and not the tile's sign-off.

=====================================  ==============
Figure                                 Value
=====================================  ==============
cells, synthesized / placed            21,973 / 25,915
cell area, utilization                 4,061 um2, 51.5%
setup slack, func at SS                +1.7 ps
hold slack, func at FF                 +3.8 ps
setup / hold slack, shift              +5.51 ns / +3.8 ps
clock latency, skew, port skew         299 ps, 72 ps, 40 ps
clock slew                             36.7 ps
power (workload run, TT)               12.47 mW
static IR drop                         0.22% (limit 1%)
DRC and router violations              0 and 0
mutants, all / control                 93% / 80%
lines, branches                        100%, 100%
=====================================  ==============

Checks that passed: lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, crossings, placement, grid, routing, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical, constrained and
exceptions. Not applicable: frozen, macros, antenna (ASAP7 has no antenna
rules), rebuilt, levels, goals and faults.

Three failed:

::

  structure  constant_output: cand_data[13], cand_data[27]
             drivers: scan_out[0], scan_out[1]
  sdc        input_delay/func: scan_in[0], scan_in[1]: [0, 0] ns
             output_delay/func: scan_out[0], scan_out[1]: [0, 0] ns
  record     runs/signoff.csv has no row for signoff_trial

The constant outputs are bit 2 of each candidate's zone field, which is
always 0 at four zones; they are now listed under ``[[allow]]`` with that
reason. The two drivers on ``scan_out`` were a buffer of the synthesized
netlist that stitching left on the tied port's old net; the stitching
script now removes the whole dead cone (commit 41c8937). The scan ends had
no budget in the functional mode and now get 100 ps. ``record`` needs a
first recorded run, which only a whole run on the final database can give.

Not run: the same on the current database, whose outline and stitching
differ, and the tile's views from the routed database for the top.
