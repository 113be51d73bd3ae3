Power at 25% occupancy
======================

Standard-cell power at TT from the bench's activity, averaged over the
window of each run (``make power``, ``scripts/power/run.py``). The tiles'
ports are recorded in the RTL bench and replayed into the placed tile
netlist at gate level, and the placed top netlist runs under the bench with
the tiles replayed. The databases are placed, before the clock tree, with
the placement wire estimate, so clock-tree power is not in these figures.
SRAM power (8.9 mW in every run) is left out.

=====================================  ======  ======  =======
Ratio to full load at 25%              tile    top     block
=====================================  ======  ======  =======
banks per tile row (first run)         41.5%   89.5%   49.3%
bank per tile, synthesized top         38.2%   72.8%   44.8%
bank per tile, placed top, 12 tiles    40.2%   87.3%   50.9%
same, 7efd902, sectors 0 and 5         48.8%   87.2%   56.8%
limit                                                  45%
=====================================  ======  ======  =======

The third row simulated all twelve tiles (``--sectors all``, about 20
minutes) on the placed databases of commit f33e998's sources. The fourth
is the default run on the databases of commit 7efd902 (tile placed 20:58,
top 21:25), which simulates sectors 0 and 5 and counts the ten others at
the busier one's figure (sector 5, 4.87 mW at 25% against a spread of 2.8
to 4.8 mW over the twelve), so it overstates the block's ratio. The
all-sector figure, 50.9%, is the one carried in the README.

The first run used the placed tile and the synthesized top without wires.
A sector has a busy zone in about 68% of crossings at 25% zone occupancy,
but one of a tile row's two sectors in about 90%, so banks shared by a row
and the tiles' input registers almost never switched off. Every tile now
has its own bank gated by its own sector's early flags (commit d4e884f),
which brought the synthesized estimate to 44.8%.

The placed top undid most of that. Its power by instance shows about
16 mW, 47% of the top, in some 10,800 repeaters that carry the SRAM output
register's rows along the spine to the twelve banks. They toggle in every
round that any sector needs, and at 25% occupancy that is every round, so
the top's quarter load stays at 87% of its full load:

::

  top              workload       19.263     15.437      0.012     34.712
  top              quarter        16.154     14.127      0.012     30.293
  block            workload       87.915     64.906      0.068    152.889
  block            quarter        42.912     34.819      0.069     77.800
  block            idle            3.754      0.837      0.086      4.678

The tiles' quarter load is 40% of full rather than 25%, because each
tile's input register and its fan-out to the zones' isolation gates load
whenever the tile's sector has any busy zone. Idle is 3.1% of full load and
98% of the flops of both levels are behind clock gates, both within their
limits.

The 25% limit is missed, and the item stands open in ``signoff/pending``.
Gating the spine distribution by region does not help, since at 25%
occupancy every region has a busy sector in nearly every round. What is
left is the tile side: a weight register per zone, gated by the zone's busy
flag, instead of one input register and isolation gates.
