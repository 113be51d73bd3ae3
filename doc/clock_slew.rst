Clock tree slew check
=====================

The clock enters ``harrier_top`` at the ``clk`` pin and passes through the top's
buffers, inverters and ``ICGx1`` clock gates to the registers, the ``DLLx1``
lockup latches, the clock pins of the three ``fakeram7_64x256`` SRAMs and the
``clk`` pins of the twelve ``harrier_tile`` blocks, inside which the tile's own
tree takes it on to the tile's registers. The slew on those pins is judged by
the project's own check, which sign-off does not make. For one level it reads
the final database ``build/LEVEL/8_final.odb`` with its parasitics
``build/LEVEL/8_final.spef`` and runs one OpenROAD session per corner (SS, TT
and FF) and mode (``func`` and ``shift``), three at a time, each with the
level's SDC for that mode. Every pin from ``clk`` to the sinks is held to the
smaller of the SDC's ``set_max_transition`` and the Liberty ``max_transition``
of the pin. The top's SDCs set 320 ps, while the tile's set none, so at the tile
only the Liberty limits apply. A library's ``default_max_transition`` also
counts on input pins, which STA leaves out there, and this holds the SRAM clock
pins to 227 ps. The check fails on any pin over its limit, and also when a
session stops or leaves no result, when the walk finds no sinks or reaches a
pin that is not a clock pin, or when a net of the tree has no parasitics. It is
run as ``make clock-slew-tile`` or ``make clock-slew-top`` (other files are
named with ``CLOCK_SLEW_TILE_DB``, ``CLOCK_SLEW_TOP_DB`` and the matching
``_SPEF`` variables), writes a table per session and
``build/checks/clock_slew/LEVEL/summary.txt``, and ends with ``CLOCK SLEW
PASS`` or with ``CLOCK SLEW FAIL`` and the reason. ``make clock-slew-negative``
adds a 20 ps limit to the tile's functional SDC and passes only if the check
then fails on pins over their limit.
