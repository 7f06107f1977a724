.. =============================================================================
.. tile_key_stream.rst
.. Key-stream pins spread and planned hop repeaters
.. =============================================================================

========================================================
Run tile_key_stream: key stream straight across the row
========================================================

1 Cause
=======

In ``tile_scan_enable`` the key stream met its budgets, but the trial route
overflowed by 530 tracks in the west strip at both ends of the middle row,
at up to 114% of what detailed routing can fill. The picture showed the west
station registers at the two ends of the strip and none in its middle. The
pin placer had put the pins where the first, pinless placement had left the
registers, and the repair buffers of the 390 um hops had been legalized from
over the lanes into the channels above and below the middle row, so that the
hops detoured through them. Holding the repeaters in channel regions alone
did not help, because the placer drew them to the ends of the regions too.

2 Fix
=====

Three changes decided the run:

1. The 513 key-stream pins on each side are placed before global placement,
   evenly over the middle row in the order of their names (0.240 um apart).
   Each bit leaves the east edge at the height at which it entered the west
   edge.
2. Each hop gets a repeater (BUFx4f) in each of the two channels beside the
   centre cell, placed at the height of its pins on a free site, so that
   every hop runs straight over the lanes on M6. The repeaters are fixed for
   the placers and kept from the repairs.
3. The gate that feeds each hop joins the west station, so that it stays
   beside its register instead of drawing the repeaters along.

3 Results
=========

The steps on the old RTL are compared in the following table. Slacks are in
ps, and the hop is the path from the west to the east station.

=============================== ============= ============= =============
item                            scan_enable   pins spread   with the feed
                                              repeaters     gate, sites
                                              in regions    planned
=============================== ============= ============= =============
setup WNS (slow)                +27.4         +33.0         +36.6
hold WNS (fast)                 +1.6          +1.4          +2.9
trial route overflow            530           122           5
fullest spot                    114%          104%          104%
cells                           52,348        52,757        51,511
=============================== ============= ============= =============

In the last run the hop met by +289 ps, the west ports by +189 ps and the
east ports by +157 ps, against -169 ps and -126 ps in the west and east
trial of ``tile_stations``. Its worst hop reads:

    u_key_stream.ks_out_data[262]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  884.42  595.67  288.75 (MET)

4 Not checked
=============

Both stations are still clocked by the ideal clock. The early branch that
the floorplan gives them is a task of the clock tree.
