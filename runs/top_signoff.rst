Top: top-i finished, streamed and run through the whole sign-off
=================================================================

top-i is the top built from the sources of 2d91d83 (RTL of 982b39a) with
twelve instances of tile-d, through detailed routing on the flow of b539f70
(``top_route.rst``). Its ECO round had been stopped, so the routed database
went to the final stage without a repair round: a scratch step applied only
the ECO stage's renaming of the lockup latches' nets (24 nets), then
``flow/finish.tcl`` (``FLOW_STEP=final``, eight threads) wrote
``8_final.odb``, the netlist, DEF and SPEF, and ``scripts/stream_gds.py``
streamed the GDS with the tile's GDS inside. ``make top-gds`` on a later
commit does not make this database: it would run the ECO round.

==================  ====================  ==========  ===============================
Stage               SS setup WNS / TNS    FF hold     Other
==================  ====================  ==========  ===============================
7_route             -141.2 ps / -6.2 ns   -75.4 ps    0 router violations
8_final             -138.1 ps / -2.3 ns   -65.4 ps    52,065 cells, mean latency
                                                      672.7 ps and skew 247.7 ps at SS
==================  ====================  ==========  ===============================

The stage figures are the flow's, on its own extraction.

GDS
---

The first stream placed the twelve tiles off their places: KLayout read the
tile's LEF by a path relative to the DEF's folder, did not find it and made
a dummy macro with only a warning. The first sign-off run failed ``lvs``
(``gds/cells: 12 cells differ between the GDS and the database``) and was
stopped. ``scripts/stream_gds.py`` now takes every LEF and GDS by its
absolute path and stops on a missing one (7cf1b3e; run with a LEF path that
does not exist, it prints ``[ERROR] missing input`` and exits 1). The GDS
was streamed again and the whole run below read it.

The same first run failed ``structure`` on the 28 outputs ``out_data[127:100]``,
which the interface's beat format holds at zero, and ``equiv`` and ``rtl``
on the 24 tile ``scan_in`` pins that the chains reach through lockup
latches where the RTL ties them low. The configuration of 7cf1b3e lists the
outputs under ``[[allow]]`` and holds the tiles' ``scan_in`` pins at the
RTL's 0 under ``[[inserted]]``: the tile's own ``equiv`` and ``rtl`` checks
compare its outputs with ``scan_en`` at 0 and ``scan_in`` free. A run of
``--only lock,design,structure,equiv`` passed both before the whole run.

Whole sign-off run
------------------

``signoff run signoff/harrier_top.toml -j 8 --record``, out folder
``build/signoff_top``, configuration and stream script of 7cf1b3e, 73
minutes: **SIGNOFF FAIL**, 23 checks passed; failed ``ir``, ``drc``,
``slack``, ``clocks``, ``electrical``; open ``levels`` (tile-d's own run was
OPEN); not applicable ``frozen``, ``antenna``, ``rebuilt``, ``faults``,
``record``. ``runs/signoff.csv`` holds its 18 figures.

Passed: lock, size, design, structure, equiv, bench, coverage, rtl,
gatesim, crossings, placement, lvs, mutants, power (217.2 mW on the
workload), grid, parasitics, corners, macros, exceptions, constrained, sdc,
routing, goals.

The failures, as the command printed them::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 371 pins over; worst out_data[119] 2.015 ns (at most 0.32), out_data[110] 1.855 ns (at most 0.32)
        fail slew/func/FF: 66 pins over; worst out_data[119] 1.796 ns (at most 0.32), out_data[110] 1.643 ns (at most 0.32)
        (the same in shift mode, and at TT 89 pins)
    FAIL  slack        27 of 36 items passed
        fail setup/func/SS: -0.18209 ns (at least 0), in_valid[3] to g_sector[3].u_front.align_error_reg/D; 196 of 34571 endpoints miss, by 6.544 ns in all
        fail output_setup/func/SS: -0.034867 ns (at least 0), out_data[72]_reg/QN to out_data[72]; 3 of 127 endpoints miss, by 0.0395 ns in all
        fail hold/func/SS: -0.035172 ns (at least 0), g_sector[8].u_front.align_error_reg/QN to g_sector[8].u_front.early_open_reg/SI; 161 of 34571 endpoints miss, by 1.683 ns in all
        fail setup/func/TT: -0.039595 ns (at least 0), in_valid[3] to g_sector[3].u_front.align_error_reg/D; 3 of 34571 endpoints miss
        fail hold/func/TT: -0.055321 ns (at least 0), g_sector[10].u_front.early_now_reg/QN to g_sector[10].u_front.first_seen_reg/SI; 610 of 34571 endpoints miss
        fail hold/func/FF: -0.065367 ns (at least 0), g_sector[10].u_front.early_now_reg/QN to g_sector[10].u_front.first_seen_reg/SI; 1092 of 34571 endpoints miss, by 24.07 ns in all
        (hold the same in shift mode)
    FAIL  drc          3 of 5 items passed
        fail rule/M6.W.2: 885 of 'Max. vertical width of M6 : 640nm' at (206.20, 304.94) in harrier_top ... and 882 more; stock blocks have none
        fail rule/V7.M7.EN.1: 209 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (206.39, 188.56) in harrier_top ... and 206 more; stock blocks have none
        note: the deck ran on 364 of the die's 1820 windows
    FAIL  clocks       5 of 10 items passed
        fail port_skew/func/SS/clk: 0.1175 ns (at most 0.04717), g_sector[3].u_front.hit_cancel_reg/CLK at 0.5552, mean 0.6727; 72 of 1023 port registers over
        fail port_skew/func/TT/clk: 0.081021 ns (at most 0.04717); 14 of 1023 port registers over
        fail port_skew/func/FF/clk: 0.060203 ns (at most 0.04717); 8 of 1023 port registers over
        fail slew/func/TT: 279.4 ps (at most 60), u_weights.need_oldest[11]_reg/CLK; 153 of 11905 pins over
        (slew the same in shift mode)
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.0243 % (at most 2), 14.2 mV at bank_data[4930]_reg (111.375, 197.37)
        fail drop/VSS: 2.134 % (at most 2), 14.9 mV at load_slew3572 (111.24, 297)
    OPEN  levels       0 of 1 items passed
        fail harrier_tile: build/signoff_tile/report.json says OPEN [open: listed at the block's level]

Worst paths, from ``build/signoff_top/timing/MODE/CORNER``:

==========================================================  ===================================  =========
Start                                                       End                                  Slack
==========================================================  ===================================  =========
``in_valid[3]``                                             ``g_sector[3].u_front.align_error``  -182.1 ps
``in_valid[3]``                                             ``g_sector[3].u_front.hit_cancel``    -136.7 ps
``in_valid[10]``                                            ``g_sector[10].u_front.align_error`` -116.0 ps
``in_data[204]``                                            ``g_sector[3].u_front.data_low[12]`` -113.8 ps
``g_sector[10].u_front.early_now`` (FF hold)                ``g_sector[10].u_front.first_seen``  -65.4 ps
``bank_data[3475]`` (FF hold)                               ``g_sector[4].u_tile`` ``wt_data``   -55.9 ps
``g_sector[8].u_front.align_error`` (SS hold)               ``g_sector[8].u_front.early_open``   -35.2 ps
==========================================================  ===================================  =========

Causes, as far as the reports show them:

- Setup at the inputs: the port register alignment leaves ``hit_cancel``
  and ``align_error`` of sector 3 117.5 ps ahead of the registers' mean at
  SS, and the 470 ps input budget counts from that mean, so the early
  capture costs the path what the route across the western tile needs.
- Hold: the scan-input hops inside the sector fronts (``SI`` pins) and the
  weight banks' outputs into the tiles, where the tile trunk is aligned at
  SS only and the repair at global route works on placement parasitics.
- Slew: ``out_data[127:100]``, held at zero and driven from the middle of
  the spine, reach 2.0 ns at the pins. The flow of c3d88fc drives them from
  beside the pins; top-i predates it.
- DRC: the M5 to M8 via stacks under the 1.6 um M8 straps had 20 rows of V5
  and V6 and 21 of V7, so the M6 pads were 1.54 um tall and the end cuts of
  V7 lay outside the M7 pads. The flow of 8473f5f caps the stacks at six
  rows; a floorplan trial gives 0.44 um pads and as many V7 rows as V6 rows
  in every stack. The drop will read higher with fewer cuts; the next run
  shows by how much.
- IR: both worst points lie at x = 111 um, the wall column along the west
  tiles' pin edge.
- Clock slew at TT (60 ps there): 153 register clock pins, the worst behind
  the weight store's ``need_clock`` gate.

Own checks on this database
---------------------------

Run in the work tree of this build, with ``CHECKS_TOP_DB`` and
``CHECKS_TILE_DB`` at the ``8_final.odb`` files:

- ``make scan-sim-top``: SCAN PASS, all 26 chains (24 of 2,177 flops with
  the lockup latch, 2,173 and 2,172), no flush or shift error after capture.
- ``make check-slvt``: 0% SLVT at both levels and in total (limit 25%).
- ``make check-channels``: 2.16 um between tile rows (limit 12 um).
- ``make flat-timing``: FLAT FAIL. Func SS setup -213.3 ps (top only),
  -26.4 ps top to tile, -1.1 ps inside the tiles; func FF hold -80.8 ps (top
  to tile), -65.4 ps (top only), -8.1 ps (tile to top), +4.4 ps inside the
  tiles; shift FF hold -75.9 ps (top to tile). 10,026 nets joined across the
  tile boundary at each corner.
- ``make clock-slew-top``: stopped in every mode and corner: ``8_final.spef
  leaves 7 drivers of the clock tree without parasitics``, naming
  ``load_slew12587`` and ``port_clock_delay_0_3_1``, ``_0_4_1``, ``_0_7_1``
  and ``_0_9_1``. These buffers drive nothing: delay buffers of the port
  register alignment whose groups a later round moved up the tree, and a
  slew buffer that repair put on the clock net before the tree, whose loads
  were the tiles' clock pins. The clock stage of 3b28bba removes such
  buffers; a clock-tree trial on the placement of 7cf1b3e removed seven,
  the five named among them.

Layout picture: ``top_final.png`` (the final database).

Rebuild on the flow of 8473f5f (top-n)
--------------------------------------

top-n is the top rebuilt with ``make top-gds`` on the sources of 8473f5f
(RTL of 982b39a) with twelve instances of tile-e, eight threads. Its
floorplan caps the M5 to M8 via stacks at six rows, its clock stage removes
buffers without a load and aligns the port registers in up to twelve
rounds, and its placement drives the zero outputs from beside their pins.
Make was stopped before the ECO round, and a copy of the routed database
was finished and streamed as top-i's was (only the ECO stage's net
renaming, 48 nets, then ``flow/finish.tcl`` and ``scripts/stream_gds.py``).

==================  ====================  ==========  ===============================
Stage               SS setup WNS / TNS    FF hold     Other
==================  ====================  ==========  ===============================
5_cts, repaired     -33.5 ps              -11.2 ps    port registers 75.5 ps from the
                                                      mean at SS, skew 297.0 ps
6_groute            -68.6 ps              -73.5 ps    no overflow
7_route             -126.1 ps             -76.3 ps    0 router violations after six
                                                      passes (2 h 7 min); SS hold
                                                      -78.9 ps
8_final             -57.4 ps / -0.5 ns    -71.3 ps    50,620 cells, mean latency
                                                      618.3 ps, skew 246.4 ps at SS
==================  ====================  ==========  ===============================

Against top-i at the same stage, setup at the final stage is 80.7 ps better
and the TNS a fifth; hold is no better, since the ECO round that would
repair it was not run in either.

``make clock-slew-top`` on its final database now runs in every mode and
corner (the buffers without a load are gone) and fails on five pins at SS
and two at TT and FF::

    u_wram_c.u_ram/clk        sink   428.6   415.2   227.0   -201.6
    u_wram_b.u_ram/clk        sink   374.4   360.3   227.0   -147.4
    u_slot_timer.reference_count[4]_reg/CLK   sink   336.3   314.5   320.0   -16.3

The SRAMs' clock pins hang on the leaf net of the nearest ungated flop, so
that leaf buffer also drives the wire to the SRAM's pin, and the SRAM's
Liberty allows only 227 ps there. A buffer of its own beside each SRAM clock
pin is the next fix. The other three pins over at SS are the slot timer's
``reference_count`` flops, 16 ps over 320 ps; their leaf was not examined.

A sign-off run of part of the checks on top-n (``signoff run
signoff/harrier_top.toml -j 6 --only lock,design,drc,ir,clocks,electrical,slack,placement,grid,parasitics``,
out folder ``build/signoff_top_partial``, configuration of 717e391) gave,
by the time the records were written (31 minutes in)::

    PASS  grid, placement, parasitics
    OPEN  electrical   fail slew/func/SS: 71 pins over; worst u_sorter.g_sector[0].g_candidate[1].held_zone[2]_reg/D 0.7563 ns (at most 0.32)
    OPEN  slack        fail setup/func/SS: -0.10255 ns, in_valid[3] to g_sector[3].u_front.align_error_reg/D; 96 of 34571 endpoints miss
                       fail hold/func/SS: -0.078869 ns, g_sector[2].u_front.hit_cancel_reg/QN to g_sector[2].u_front.early_open_reg/SI; 63 endpoints miss
                       fail hold/func/FF: -0.071255 ns, u_weights.g_bank[0].u_fields.g_group[10].u_gate.enable_reg/QN to bank_data[671]_reg/SI; 414 endpoints miss

Against top-i: setup -102.6 ps against -182.1 ps, output setup now met, 71
slew violations against 371 (the zero outputs are gone from the list, and
the worst are now the ``held_zone[2]`` pins that e493913 removes), hold at
FF on 414 endpoints against 1,092. ``drc``, ``clocks`` and ``ir`` had not
finished and are not recorded; the via stack fix has no sign-off figure
yet. This is not a whole run, so ``runs/signoff.csv`` keeps top-i's
figures.
