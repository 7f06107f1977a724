.. =============================================================================
.. tile_channels.rst
.. Register-file buses at the tops of the vertical channels
.. =============================================================================

===========================================================
Run tile_channels: register-file buses through the channels
===========================================================

1 Cause
=======

The placement of ``tile_ports`` was repeated on the same RTL and lane
abstract. Its trial route overflowed by 2,009 tracks (2,231 in the record),
and the congestion report put about 1,000 of them at the top of the east
channel and about 200 at the top of the west channel:

    [INFO GRT-9011] Tightest area (308.9, 445.7) (311.2, 448.0) um: 130% of what detailed routing can fill; 0.3% of the die is above 100%.

The placer had filled both vertical channels beside ``u_lane1`` with logic
of the register file. The cells found there are
listed in the following table.

=============================== ============ ============
cells                           west channel east channel
=============================== ============ ============
output buffer registers         841          663
repair and slew buffers         781          1,241
unnamed gates                   1,665        1,341
port buffers                    194          266
=============================== ============ ============

Every pin of these cells takes M2 to M5 inside a 12 um channel, beside the
buses that come down from the north strip, while the lanes leave only M6 and
M7 on either side.

2 Fix
=====

Soft placement blockages now cover both vertical channels beside the north
lane from 30 um above the lane's lower edge, which keeps the lanes' M4 pins
beside the corners of the centre cell reachable, up to the north strip. With
the channels closed, the placer moved the same logic into the west and east
strips beside the north row (2,018 unnamed gates and 1,153 output buffer
registers), from where it reached the north strip through its two ends. No
interface uses those two strips, so they are blocked as well.

The trials are compared in the following table. Each was judged at the
trial route of the placed tile with the platform's layer reserve of 0.25.
Slacks are in ps.

=============================== ======= ====== ========== ====================
placement                       WNS     hold   overflow   fullest spot
=============================== ======= ====== ========== ====================
``tile_ports`` repeated         -11.7   +0.4   2,009      130% (308.9, 445.7)
upper channels blocked          +19.4   +0.3   1,658      115% (11.4, 452.6)
side strips blocked as well     +17.7   -0.1   1,135      113% (299.8, 446.9)
output buffer held in the       -116.5  -0.1   1,111,589  stopped
north strip
output buffer held in the top   +3.5    -0.1   1,958      117% (305.5, 446.9)
of the centre cell
=============================== ======= ====== ========== ====================

The third row is kept. The two regions for the output buffer were dropped,
since each crowded a narrower area than the placer chose.

3 Layer reserve
===============

After the clock tree, the global route step was run with the reserve of each
layer judged on its own. The results are listed in the following table, the
first from the global route step and the others from trial routes of the
same tree, all with the placed lane abstract.

=========================================== ========= ====================
reserve                                     overflow  fullest spot
=========================================== ========= ====================
0.25 on M2 to M5, 0.10 on M6 and M7         222       124% (311.2, 445.7)
0.25 on M2 to M5, none on M6 and M7         227       121% (296.4, 445.7)
as the first, and 0.6 more on M3 and M5 in  6,425     125% (294.1, 445.7)
the upper channels
0.15 on M4 and M5                           158       121% (311.2, 445.7)
0.15 on M3 to M5                            99        120% (311.2, 445.7)
=========================================== ========= ====================

M6 and M7 carry no cell pin at the top, and M3 to M5 take the reserve with
which the lane routed clean, so the last row is kept. Taking capacity out of
the upper channels pushed their buses onto no other layer and was dropped.

4 Results
=========

With the routed lane views the placement gave a WNS of -1.9 ps and a trial
route overflow of 1,061 tracks at the platform's reserve. The global route
step after the tree, with the kept reserve, ended as follows:

    M3             2274481        395859           17.40%             0 /  3 / 66
    M5             1649624        269569           16.34%             0 /  1 / 34
    M7             4462208        658950           14.77%             0 /  1 / 16
    [INFO GRT-9010] 106 gcell edges exceed the adjusted capacity by 119 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (311.2, 445.7) (313.5, 448.0) um: 122% of what detailed routing can fill; 0.8% of the die is above 100%.

The overflow before and after is compared in the following table.

=============================== ============== ============== ==============
item                            tile_ports     trial route    global route
                                repeated       after fix      after the tree
=============================== ============== ============== ==============
overflow (tracks)               2,009          1,061          119
fullest spot                    130%           113%           122%
setup WNS, slow (ps)            -11.7          -1.9           -74.6
=============================== ============== ============== ==============

5 Not checked
=============

The goal of no overflow was not reached. What remains is vertical, on M3
and M5, where the upper channels meet the north strip (445 to 449 um). Of
the 1,279 nets through those edges, 214 run from slew buffers at the top of
the centre cell to the head slots of the output buffer in the strip.
Detailed routing was not run, so whether it clears these tracks is open.
