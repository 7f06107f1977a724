.. =============================================================================
.. runs.rst
.. Implementation runs of the lane and the tile
.. =============================================================================

===================
Implementation runs
===================

1 Runs
======

Each level is taken through synthesis, floorplan, global and detailed
placement by the top-level Makefile, four threads a run. Timing is read at
placement with ideal clocks, 5% derates and the uncertainties of the
constraints. Setup is taken at the slow corner and hold at the fast corner.
Overflow comes from a trial global route of the placed cells, which is not
kept. No level has been routed, so no DRC count exists yet.

The runs are listed in the following table. Slacks and totals are in ps, area
in um2 (standard cells and macros), and cells count taps, buffers and macros.

========================= ========== ======== ========== ====== ========= ==== ======= =======
run                       stage      WNS      TNS        hold   overflow  DRC  area    cells
========================= ========== ======== ========== ====== ========= ==== ======= =======
``lane_place``            placement  -48.6    -48.6      +0.8   1         --   10,046  41,251
``tile_place``            placement  -369.7   -1,032,368 +0.4   7         --   157,116 52,065
``tile_stations`` north   placement  -1,458.2 -2,751,053 --     1,118,021 --   158,991 65,676
``tile_stations`` W and E placement  -441.4   -912,851   +0.5   4         --   157,540 54,261
========================= ========== ======== ========== ====== ========= ==== ======= =======

The two station rows are trials whose settings were dropped. The records are
``lane_place.rst``, ``tile_place.rst``, ``tile_stations.rst`` and
``scan_swap.rst``, and the pictures of the placed levels are in ``images``.

2 Run times
===========

The times of each make target, with every stage redone, are listed in the
following table.

=============== ====== ======
target          lane   tile
=============== ====== ======
synthesis       18 s   3 s
floorplan       35 s   16 s
gpl             34 s   23 s
place           12 s   14 s
report          7 s    10 s
abstract        6 s    --
picture         2 s    7 s
=============== ====== ======
