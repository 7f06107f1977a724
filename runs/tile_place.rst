.. =============================================================================
.. tile_place.rst
.. Tile through detailed placement with the lane abstract
.. =============================================================================

===========================
Run tile_place: tile placed
===========================

1 Setup
=======

The run took the tile RTL and constraints of commit ef1ed91, with the edits
then in the working tree, and the placed lane of ``lane_place`` as the
abstract and the slow, typical and fast timing views of all eight lanes. The
lane was a black box in synthesis.

2 Outline
=========

The tile is a 3x3 grid of lane-sized cells with the centre cell free. The
figures that set it are listed in the following table.

=============================== =============================
item                            value
=============================== =============================
lane                            137.448 um square
channel between lanes           12.024 um
strip on each edge              12.000 um
die                             2 x 12 + 3 x 137.448 + 2 x 12.024 = 460.392 um square
=============================== =============================

The channel is widened from 12 um to the next value that puts every lane
origin on the 48 nm track grid. The floorplan step then checks that each of
the 1,840 lane pins lies on a track of its layer, and stops otherwise. Each
lane is flipped, never turned, so that its pin corner faces the centre cell.

3 Results
=========

The placed results are listed in the following table.

=============================== =============================
item                            value
=============================== =============================
cells after synthesis           27,414 (8,108 flops)
cells after placement           52,065, lanes included
area, utilization               157,116 um2, 75% with the lanes
setup WNS, TNS (slow)           -369.7 ps, -1,032,368 ps
hold WNS (fast)                 +0.4 ps
trial route overflow            7
scan chains                     11 core chains of 725 to 735 flops, one fabric chain of 33
=============================== =============================

Of the 9,783 failing endpoints, 8,071 are scan enable pins of flops and 8 the
lanes' scan enable pins. The flow constraints leave ``scan_en`` free so that
the shift paths get hold repair, so its buffer tree is timed against the
functional period. The other failing groups are listed in the following
table.

=============================== ========= ========= ==========================
endpoints                       count     worst     cause
=============================== ========= ========= ==========================
input buffer, from ports        1,104     -135 ps   ``coef_in_valid`` reaches the write enables of 1,824 flops after its 375 ps budget
output buffer                   230       -75 ps    ``coef_out_ready`` reaches the head of the output buffer after its budget
key stream to ``ks_out_data``   275       -216 ps   east station placed far from the east edge
clock crossings                 44        -240 ps   held bus data between the clocks timed as synchronous
=============================== ========= ========= ==========================

Lines of the report for the two port groups read:

    u_input_station.u_buffer.head_data[159]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  883.20 1018.25 -135.06 (VIOLATED)
    ks_out_data[69] (output)              437.50  653.72 -216.22 (VIOLATED)

Paths between registers of the core clock, which leave out ports, scan enable
and crossings, reach -99 ps, all at the head of the input buffer. The fullest
spot of the trial route is at (163.0, 336.3) um, in the channel between
``u_lane0`` and ``u_lane1``, at 103% of what detailed routing can fill. Track
usage is 11% on M2 to M7.

4 Not checked
=============

Clock tree, routing and sign-off were not run. The lane views carry no clock
insertion delay, so the top registers that are to be clocked late by that
delay could not be balanced. The supply grid was checked for connection only.
