Hand-off views of top-n and tile-e
==================================

``make handoff`` and ``make handoff-negative`` were run on commit 7810d8c
with ``HANDOFF_TOP`` at the folder of top-n's final database (sources of
8473f5f, finished without an ECO round, ``top_signoff.rst``) and
``HANDOFF_TILE`` at the folder of tile-e's (``tile_signoff.rst``), eight
threads. The three OpenROAD sessions on the top ran one after the other:
the LEF in 30 s and each corner's model in about 2.5 minutes, at 2.5 GB
each. The SDC files and the three checks took about a minute more.

Checks
------

::

    976 signal pins and 2 supply pins compared; metals used M1 M2 M3 M4 M5 M6 M7 M8 M9; 12 placements of harrier_tile
    LEF PASS
    LIBERTY PASS ss: 975 ports within 5.0 ps
    LIBERTY PASS ff: 975 ports within 5.0 ps
    50666 instances, 976 ports, macros: harrier_tile 12 fakeram7_64x256 3
    NETLIST PASS harrier_top
    26332 instances, 836 ports, macros:
    NETLIST PASS harrier_tile

The largest difference between the model and the routed block was 4.73 ps
(``in_valid[0]``, hold at SS), and every output within 0.8 ps once its
spread between latest and earliest change is taken off the hold side. The
netlist check found 1,021 drivers without parasitics in the top and 444 in
the tile, none of them with a load (tree dummy loads and open outputs).

Since 1957e1b the top's netlist check also reads the four SDC files onto
the netlist, and all four read without a warning.

``make handoff-negative`` passed, each check failing on its bad view::

    FAIL out_valid is on M5, its rule says M6
    LEF FAIL 4 findings
    LIBERTY FAIL ss: 947 of 975 ports differ by more than 5.0 ps or are missing
    FAIL link: Warning 201: build/handoff_work/negative/harrier_top.v line 155809, instance \g_sector[0].u_tile  port hit_abort not found.
    NETLIST FAIL harrier_top: 1 findings

Three causes found by the Liberty check
---------------------------------------

The first models missed the routed block at every output and at both ends
of every input.

``write_timing_model`` builds an output's table from the arrival that the
session measures, plus the delay of the output's driver into each table
load. The measured arrival already held the SDC's 10 fF, so every output
came 34 to 38 ps late at SS. The session now sets no load on the outputs
and reads the SPEF again before writing the model. The tile's own views
read the SDC before the SPEF, and their tables already agree with the
corrected form (``cand_data[26]``, 465.9 ps at 5.76 fF in both).

The SDC places the budgets on one register's clock, the late arrival for
maximum delays and the early one for minimum delays. The first hand-off SDC
added the mean arrival instead, which read 16 to 22 ps too well on both
setup and hold at every input. It now adds the reference register's own
arrivals. That register was first chosen from timing without parasitics,
because the session read the SDC before the SPEF, and lay 41 ps from the
mean. The SPEF is now read first.

``write_timing_model`` leaves the derates out. The models are therefore
compared with the routed block read without derates, and the cost of the
derates is recorded apart.

======================================  ==================  ==================
Largest difference, model minus block   first models (SS)   committed (SS)
======================================  ==================  ==================
``in_data`` setup / hold                +16.2 / +19.0 ps    -1.9 / +2.0 ps
``in_valid`` setup / hold               +16.2 / +21.8 ps    -4.5 / +4.7 ps
``out_data`` setup / hold               -54.7 / +66.3 ps    +0.8 / -0.8 ps
``scan_out`` setup / hold               -52.3 / +52.8 ps    +0.6 / -0.6 ps
======================================  ==================  ==================

The first column's outputs carry both the doubled load and the mean in
place of the reference arrivals, and their hold figures still include the
spread between latest and earliest change (50.8 ps at most at SS and
27.9 ps at FF). The committed comparison takes the spread off, because a
model holds only each edge's latest change.

Figures
-------

The sessions record the clock and the port slacks with and without the
derates (``build/handoff_work/harrier_top_CORNER*.ports``):

=====================================  ==================  ==================
Figure                                 SS                  FF
=====================================  ==================  ==================
mean register clock arrival            590.4 ps            354.8 ps
reference register, early / late       573.3 / 607.6 ps    345.6 / 364.0 ps
the same with the 5% derate            544.7 / 638.0 ps    328.3 / 382.2 ps
worst input setup, derated             -98.3 ps            +82.6 ps
worst input hold, derated              -15.0 ps            -30.5 ps
worst output setup, derated            +1.1 ps             +181.0 ps
derate cost at inputs / outputs        78 / 39 ps          50 / 23 ps
``scan_en`` setup and hold in model    12.45 / 0.54 ns     5.85 / 0.33 ns
=====================================  ==================  ==================

Open
----

``scan_en`` reaches the scan enables through a chain of single buffers,
12.5 ns long at SS with the derate to the last of them (the weight banks'
flops), and 10.7 ns to the ``scan_en`` pin of the tile of sector 0.
Sign-off holds it constant in each mode and the flow false-paths it, so
nothing judges it. A shift clock of 10 ns then needs a period without an
edge after every change of ``scan_en``, as the integration notes say.

The models' clock tree path arcs, as OpenSTA writes them, put the latest
rise below the earliest at SS (416.2 against 448.9 ps). They are left as
written, and the integration notes give the measured arrivals instead.

The SRAMs stay empty cells in the top GDS, as in the sign-off stream. Not
run: the views of a signed-off top, which does not exist yet.

Hand-off views of top-r and tile-g
----------------------------------

``make handoff`` was run on the flow of 5298edf with ``HANDOFF_TOP`` and
``HANDOFF_TILE`` at copies of top-r's and tile-g's final files
(``runs/top_rebuild.rst``, section "Build top-r"), eight threads; the LEF
and the two models took about three minutes together. top-r is not signed
off and misses setup by 57.3 ps inside the block, so these views describe
a block that does not yet meet its targets. The Liberty check stopped the
target at SS; its FF step was then run with the same commands (printed by
``make -n``), and the netlist check with ``make -k handoff-check``::

    976 signal pins and 2 supply pins compared; metals used M1 M2 M3 M4 M5 M6 M7 M8 M9; 12 placements of harrier_tile
    LEF PASS
    FAIL scan_en setup: model -1128.25 ps, database -1115.61 ps, -12.64 ps
    FAIL scan_en hold: model 168.30 ps, database 156.52 ps, +11.78 ps
    LIBERTY FAIL ss: 1 of 975 ports differ by more than 5.0 ps or are missing
    FAIL scan_en setup: model -342.43 ps, database -336.91 ps, -5.52 ps
    FAIL scan_en hold: model 71.27 ps, database 65.76 ps, +5.51 ps
    LIBERTY FAIL ff: 1 of 975 ports differ by more than 5.0 ps or are missing
    49997 instances, 976 ports, macros: harrier_tile 12 fakeram7_64x256 3
    NETLIST PASS harrier_top
    27287 instances, 836 ports, macros:
    NETLIST PASS harrier_tile

Every port but ``scan_en`` agrees within 5 ps (the next largest difference
is 4.24 ps, ``scan_out[25]`` hold at SS). ``scan_en`` misses the tolerance
by 7.6 ps at SS and 0.5 ps at FF. The check times it as a data input of
the functional mode, where it fans out to every top scan flop and reads
-1,115.6 ps of setup slack at SS; sign-off holds it at 0 by case analysis
in that mode, so the slack is not a sign-off miss, but the model's arc for
it does not follow the database within the tolerance. The Liberty check
is a listed miss of the hand-off on top-r; its cause (the model's table
for a pin with that fan-out, or the check's treatment of a case-held pin)
was not investigated.

Hand-off views of top-s and tile-g
----------------------------------

``make handoff`` was run on the flow of efab318 with ``HANDOFF_TOP`` and
``HANDOFF_TILE`` at copies of top-s's and tile-g's final files
(``runs/top_rebuild.rst``, section "Build top-s"), after top-s's whole
sign-off run had been started beside it. top-s is not signed off (setup
-59.9 ps inside the block). The Liberty check stopped the target at SS;
``make -k handoff`` then ran the netlist checks, and the Liberty check of
the Makefile of the commit after efab318, which compares every corner even
when another fails, gave the FF figures::

    976 signal pins and 2 supply pins compared; metals used M1 M2 M3 M4 M5 M6 M7 M8 M9; 12 placements of harrier_tile
    LEF PASS
    FAIL scan_en setup: model -1131.85 ps, database -1119.23 ps, -12.62 ps
    FAIL scan_en hold: model 171.13 ps, database 159.36 ps, +11.77 ps
    LIBERTY FAIL ss: 1 of 975 ports differ by more than 5.0 ps or are missing
    FAIL scan_en setup: model -343.64 ps, database -338.13 ps, -5.51 ps
    FAIL scan_en hold: model 72.67 ps, database 67.16 ps, +5.51 ps
    LIBERTY FAIL ff: 1 of 975 ports differ by more than 5.0 ps or are missing
    50289 instances, 976 ports, macros: harrier_tile 12 fakeram7_64x256 3
    NETLIST PASS harrier_top
    27287 instances, 836 ports, macros:
    NETLIST PASS harrier_tile

Every other port agrees within 4.27 ps at SS and 4.65 ps at FF (both
``scan_out[25]``). A look at the database (not a test) found ``scan_en``
on a 72 um wire from its pin at x = 164.2 um on the south edge to its first
buffer (``fanout15230``, BUFx6f, at x = 105.5 um), while ``rst_n``, which
``buffer_ports`` buffers, meets its input buffer at the pin; the flow's
``buffer_ports`` skips inputs under case analysis, as ``scan_en`` is in the
functional SDC. A model that lumps that wire into the pin's capacitance
would explain a difference of this size; a buffer at the pin, placed by
script, would test it. Not done yet.

Hand-off views of top-t and tile-g
----------------------------------

``make handoff`` was run on the flow of 974fa3e with ``HANDOFF_TOP`` and
``HANDOFF_TILE`` at copies of top-t's and tile-g's final files
(``runs/top_rebuild.rst``, section "Build top-t"), beside top-t's whole
sign-off run. top-t has a BUFx12f at the ``scan_en`` pin (953df95), the
test named in the section above::

    976 signal pins and 2 supply pins compared; metals used M1 M2 M3 M4 M5 M6 M7 M8 M9; 12 placements of harrier_tile
    LEF PASS
      scan_en    hold    +4.38 ps at scan_en (database slack 183.91 ps)
      scan_en    setup   -4.68 ps at scan_en (database slack -1186.12 ps)
    LIBERTY PASS ss: 975 ports within 5.0 ps
      scan_en    hold    +2.36 ps at scan_en (database slack 86.55 ps)
      scan_en    setup   -2.37 ps at scan_en (database slack -386.81 ps)
    LIBERTY PASS ff: 975 ports within 5.0 ps
    FAIL 1 loaded drivers without parasitics from build/handoff_t/harrier_top_ss.spef, for example eco_port_delay_1_1/Y
    NETLIST FAIL harrier_top: 1 findings

With the buffer at the pin, ``scan_en``'s model agrees with the database
within 4.68 ps at SS and 2.37 ps at FF (top-s: 12.62 and 5.51 ps), so the
pin's wire was the cause, and the Liberty check passes at both corners.
The other ports agree within 4.29 ps (``scan_out[25]``). The netlist check
found the net of the ECO stage's new delay buffer without parasitics in
the SPEF: the net had its buffer's name, which the SPEF reader takes for
the instance (see "ECO stage of top-t" in ``runs/top_rebuild.rst``);
9638658 gives such nets names of their own. The tile's netlist check was
not reached, since the target stops at the top's.

Hand-off views of top-u and tile-g
----------------------------------

``make handoff`` with ``HANDOFF_TOP`` and ``HANDOFF_TILE`` at copies of
top-u's and tile-g's final files (``runs/top_rebuild.rst``, section "Build
top-u: detailed route, ECO and final stage"), beside top-u's whole sign-off
run::

    LEF PASS
    LIBERTY PASS ss: 975 ports within 5.0 ps
    LIBERTY PASS ff: 975 ports within 5.0 ps
    FAIL 1 loaded drivers without parasitics from build/handoff_u/harrier_top_ss.spef, for example eco_port_delay_1_1/Y
    NETLIST FAIL harrier_top: 1 findings

The net has its own name since 9638658, and it still has no parasitics:
it was never routed. The ECO stage's level hook made it before the
incremental global route started, so it got no guides; 70cbcb7 starts that
route before the hook. The earlier explanation above (the name shared with
the buffer) was one fault, and this was the other. The tile's netlist
check was not reached.

Hand-off views of the release run (tile-h and top-x)
----------------------------------------------------

``make handoff`` and then ``make handoff-negative`` in the clean checkout of
ab5b5fc, right after its ``make signoff`` (``release.rst``), with the
default folders (``build/harrier_tile``, ``build/harrier_top``,
``build/handoff``): 3 min 52 s and 36 s.

::

    976 signal pins and 2 supply pins compared; metals used M1 M2 M3 M4 M5 M6 M7 M8 M9; 12 placements of harrier_tile
    LEF PASS
    LIBERTY PASS ss: 975 ports within 5.0 ps
    LIBERTY PASS ff: 975 ports within 5.0 ps
    51223 instances, 976 ports, macros: harrier_tile 12 fakeram7_64x256 3
    NETLIST PASS harrier_top
    27287 instances, 836 ports, macros:
    NETLIST PASS harrier_tile

``make handoff-negative``::

    LEF FAIL 4 findings
    the LEF check failed the moved pin as it must
    LIBERTY FAIL ss: 943 of 975 ports differ by more than 5.0 ps or are missing
    the Liberty check failed the wrong corner's model as it must
    NETLIST FAIL harrier_top: 1 findings
    the netlist check failed the unknown pin as it must

The figures of these views, of both sign-off runs, of the power check and
of the top's scan simulation are in ``doc/integration_figures.rst``,
written by ``scripts/handoff/figures.py`` (``make handoff-figures``) from
that checkout's build folder; the generator stops with ``FIGURES FAIL`` on
a missing file (seen with a missing power folder).

