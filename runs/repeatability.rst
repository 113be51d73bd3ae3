Repeatability of the stages
===========================

A rebuild of the same sources must reproduce the recorded figures. The
release run (``release.rst``) and a second clean-checkout rebuild of the
same sources made the same tile, but the top's global-route stage, given
the same figures at the clock tree, ended at 51,018 and 50,963 cells and
-6.9 and -1.3 ps of setup. Each stage below was run twice or more from one
database, at eight threads and with the release flow (8bf42b1) unless
noted, and the results were compared instance by instance: name, cell,
orientation and place of every instance, written from each database by
``scripts/flow/instance_list.tcl``::

  LIST_DB=build/harrier_top/6_groute.odb LIST_OUT=a.txt \
    openroad -no_init -no_splash -exit scripts/flow/instance_list.tcl

Tile placement
--------------

Four placement stages from release 1.0's ``2_floorplan.odb`` of the tile,
run side by side, gave four identical databases, and all four equal
tile-h's ``3_place.odb``. The one-cell difference between tile-g and
tile-h (``_23004_``, R180 against MX) did not come back in these runs.

Top global route
----------------

Two global-route stages from top-x's ``5_cts.odb``, side by side, with
the release flow:

=====  ======  =====  =========  =========  ========
run    cells   setup  hold SS    hold FF    overflow
=====  ======  =====  =========  =========  ========
top-x  51,018  -6.9   -30.4      -23.1      0
A      51,018  -6.9   -30.4      -20.6      0
B      51,018  -7.3   -30.1      -20.4      0
=====  ======  =====  =========  =========  ========

Slacks in ps at SS and FF on global-route parasitics, from each run's
``6_groute_figures.txt``. All three final databases differ.

The logs of A and B are equal up to the first ``optimize_mirroring``
after the repair's legalization, which mirrored 23,084 cells in A and
23,081 in B. Two more sessions that wrote every instance before and after
each step found the databases equal after global routing, after
``repair_design`` and after ``detailed_placement``, and 13 sector-front
input registers mirrored differently after ``optimize_mirroring``
(for example ``g_sector[0].u_front.data_high[3]_reg``, MX in one session
and R180 in the other). From that step on the runs diverge.

``optimize_mirroring`` on the legalized database written to disk repeated
exactly in six sessions, three at one thread and three at eight. The
difference therefore comes from the state of the session that made the
database, not from the thread count, and no thread setting pins it.

Two more global-route stages from the same ``5_cts.odb`` with every
``optimize_mirroring`` taken out of the stage matched after each of its
seven steps, in the final database and in every figure, and their logs
differ only in run times. They ended at 50,982 cells, setup -13.7 ps,
hold -15.2 ps at SS and -14.5 ps at FF, overflow 0.

Since cdfe0a5 the flow runs no ``optimize_mirroring`` in the placement,
clock-tree and global-route stages. It had shortened the wire length by
0.6%.

Not run
-------

The clock-tree, detailed-route, ECO and final stages were not run twice
from one database. The top's placement and clock-tree stages gave the
same figures in both rebuilds, and detailed routing at a fixed thread
count is meant to repeat, but neither was compared instance by instance.
Whether a rebuild of release 1.1 reproduces its recorded figures is
judged by the ``record`` check of its sign-off runs.
