Flat shift timing through the clock gates
=========================================

The flat timing check's shift sessions read the top's shift SDC, which
holds ``scan_en`` at 1 by case analysis. On top-x and tile-h from the
release 1.0 run of ab5b5fc (``release.rst``), that left 47,070 of the
48,086 registers without a clock on their rising edge, 43,944 of them in
the tiles. OpenSTA passes only the falling edge through an ICG whose SE
is held at 1, so every register behind a clock gate had no setup or hold
check at all, and the release's shift hold figure of +12.5 ps covered the
1,016 ungated registers only. Among the unclocked ones were the 726 SRAM
output registers and the 276 field-enable registers of the weight
broadcast. The functional sessions had no unclocked register.

With 326d0e0 the session moves the case analysis from the ``scan_en`` port
to the SE pins of the 48,083 scan flops and leaves the 1,057 ICGs' SE pins
free (``doc/flat_timing.rst``, section "Clock gates in the shift mode").
Every session now reports ``unclocked_registers``, and the check fails
when it is not 0. Both runs below used the release run's ``signoff_tile``
and ``signoff_top`` folders with the scripts of 326d0e0, four sessions
side by side with one thread each::

  make -f Makefile.checks flat-timing \
    FLAT_TILE_DIR=<release build>/signoff_tile FLAT_TOP_DIR=<release build>/signoff_top
  python3 scripts/flat_timing/flat_timing.py --keep-scan-case ...

The second command is the old shift handling. Its functional figures and
its shift slacks equal the release run's ``checks/flat-timing.txt``.

Results
-------

All slacks are in ps.

==================================  ==================  ==============
Figure                              scan_en case kept   326d0e0
==================================  ==================  ==============
shift unclocked registers           47,070              0
shift unconstrained endpoints       48,856              0
shift hold worst slack (FF)         +12.5               +7.0
shift hold violating endpoints      0                   0
shift hold, in tile                 +16.8               +7.6
shift hold, tile to top             none                +72.3
shift hold, top to tile             +75.7               +11.3
shift hold, top only                +12.5               +7.0
shift setup worst slack (SS)        +5,521.5            +4,176.3
func unclocked registers            0                   0
verdict                             FLAT FAIL           FLAT PASS
==================================  ==================  ==============

The worst shift hold path now runs from a field-enable register of the
weight path to a gated register of the sector front end::

  Startpoint: u_weights.g_tile[6].g_field[2].field_enable_reg
  Endpoint: g_sector[6].u_front.data_low[17]_reg
                                 7.0   slack (MET)

The worst top-to-tile hold path (``tile_row[47]_reg`` to
``g_sector[11].u_tile/row[3]_reg/D``, +11.3 ps) and the worst in-tile and
tile-to-top paths are the same as in the functional FF session. The ASAP7
scan flop's checks on D and SI have no condition on SE, so both pins are
timed in either mode. The worst shift setup path is the gating check from
the ``scan_en`` port to the SE pin of
``g_sector[3].u_tile/u_zones.g_beat[5].u_gate.u_icg`` against the SDC's
4 ns input delay. Each session took 480 to 550 s, against about 140 s
before, because it now times all registers.

The broadcast window in the shift mode (``make -f Makefile.checks
broadcast-window BROADCAST_MODES="func shift"``, 326d0e0) now reaches
every ``wt_*`` pin. Its table ``broadcast_window_shift.csv`` is identical
to ``broadcast_window_func.csv``, because only the SE pins differ between
the two modes. The earliest FF arrival on ``wt_data`` is therefore the one
in ``broadcast_window.rst``, per tile as follows.

======  ============  =================
sector  FF pin (ps)   set by
======  ============  =================
0       +1.7          field enable
1       -17.4         field enable
2       -14.7         field enable
3       +4.0          field enable
4       +1.0          field enable
5       -2.3          field enable
6       +8.3          field enable
7       +15.1         field enable
8       -6.2          field enable
9       +10.1         field enable
10      -15.9         field enable
11      -22.6         field enable
======  ============  =================

Negative run
------------

``make -f Makefile.checks flat-timing-clock-negative`` runs the shift
session at FF with the case analysis left on ``scan_en``. It ended as it
must::

  shift_ff has 47070 unclocked registers (43944 in the tiles)
  the flat timing check failed the unclocked registers as it must

Not checked
-----------

- The hold of the gating check from ``scan_en`` to the ICGs' SE pins was
  not reported on its own. It is part of the shift FF totals, so it is at
  least +7.0 ps.
- The functional D paths are still timed in the shift mode, which is
  pessimistic there. The sign-off command times them the same way.
- ``flat-timing-negative`` (the cut period) was not run again.
- Nothing in the design or its limits was changed.
