.. =============================================================================
.. tile_stations.rst
.. Trial of station regions in the tile's edge strips
.. =============================================================================

===================================================
Run tile_stations: port stations in the edge strips
===================================================

1 Aim
=====

The floorplan plan puts the register-file stations' first and last
registers in the north strip and the two key-stream stations in the west and
east strips. Without guidance the placer put them near the centre cell, and
the port paths of both interfaces failed. This trial bound the stations'
registers to their strips by inclusive placement regions, created after the
lanes were placed.

2 Trials
========

The three placements are compared in the following table. The free placement
ran on the RTL of a few minutes earlier, with one flop fewer, so small
differences between it and the others are not significant.

=============================== =========== ============== ============
item                            free        north, W and E W and E only
=============================== =========== ============== ============
registers bound to strips       0           6,517          1,026
cells after placement           47,602      65,676         54,261
setup WNS (ps)                  -313.2      -1,458.2       -441.4
setup TNS (ps)                  -594,826    -2,751,053     -912,851
key stream, west to east (ps)   met         --             -168.8
``ks_out_data`` ports (ps)      -118.6      --             -126.3
``coef_in`` to input buffer     -44.5       --             -127.3
trial route overflow            1           1,118,021      4
=============================== =========== ============== ============

With the 5,491 buffer registers of both register-file stations in the 11 um
north strip, the trial route reported 26.1% of the die above capacity and
repair added 18,000 cells. Every beat bit then had to travel from the north
strip to the lanes' pin corners around the centre cell.

With only the key-stream stations bound, the 390 um hop between them failed
by 169 ps, because nothing yet repeats it on M6 across the middle row, and the
east ports still failed by 126 ps.

3 Decision
==========

The regions were dropped and the stations are placed freely. The register
file's port paths need a register between each port and the wide buffer
logic, which is a change of the RTL, and the key stream needs planned
repeaters on its hop before its stations can be pinned to the strips.
