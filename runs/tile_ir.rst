.. =============================================================================
.. tile_ir.rst
.. Static IR drop of the tile and its supply mesh
.. =============================================================================

=======================================
Run tile_ir: static IR drop of the tile
=======================================

1 Setup
=======

The tile's supply reaches each lane through the M5 straps that the lane
brings out as pins, 25 a rail, where the tile's M6 straps cross them. The
bumps feed an M8 and M9 mesh, which feeds M7, M6 and the top's own M5
straps and rails in the strips and channels. The limits are the
specification's: 2.0% of 0.7 V at the tile, 1.0% at the lane and 3% for
both summed, per rail.

The layout read first is the routed tile after its ECO stage, the layout
of the recorded run ``tile_signoff`` (section 6, DEF digest ``8b797c21``).
The sign-off command's files of that layout were taken from the run folder
of that recorded ``make signoff`` in its clean checkout, because the
project's own ``build/signoff/ntt_tile`` had been emptied by a later whole
run that was stopped before it wrote anything. The command is version
1.6d.

2 Lane straps and tile vias
===========================

The lane's LEF and the routed tile's DEF were read by a short script that
places each lane's pin shapes by its orientation and counts the tile's
M5-M6 vias on each of them. The own check (``make own-ir-top``) now makes
the same count and fails on a strap without a via.

The counts are given in the following table. Each of the eight lanes gives
the same figures.

============================== ======== ========
item                           VDD      VSS
============================== ======== ========
pin shapes in the lane's LEF   25       25
M5-M6 vias on each lane        625      625
vias on each strap             25       25
vias inside a lane off a strap 0        0
============================== ======== ========

Both counts hold, so the tile's grid lands on every strap of every lane.
The rebuilt tile of section 6 gives the same counts.

3 The command's worst node
==========================

The worst row of the command's VDD voltage file is the lane instance
itself, not a node of the grid:

    u_lane5,VDD,M1,227.8440,80.7320,0.636075

It lies on the middle one of the lane's 25 VDD straps, at the height of
the lane's centre, 2.2 um from the nearest tile via. The current file shows
how the solver feeds it. On each of the 25 straps of ``u_lane5`` two M5
segments meet at that height and carry 3.3 to 4.5 mA into it, and the 625
M5-M6 vias of the lane carry 92.0 mA in all. The solver therefore ties the
lane to one node, joined to the middle of each strap, and draws the lane's
91.7 mA there. On the middle strap:

    M5,227.8440,77.5770,M5,227.8440,80.7330,1.704e-03
    M5,227.8440,80.7330,M5,227.8440,82.9770,1.947e-03
    M5,227.8440,77.5770,M6,227.8440,77.5770,1.063e-03
    M5,227.8440,82.9770,M6,227.8440,82.9770,1.378e-03

With the kit's 0.463 ohm a square on the 0.12 um strap and 11.8 ohm a cut
on the two-cut vias, the neighbours of the lane node read as follows.

=================================================== =========== ========
node                                                voltage (V) drop
=================================================== =========== ========
lane node ``u_lane5``                               0.6361      9.13%
tile via below it, 3.2 um away                      0.6568      6.2%
tile via above it, 2.2 um away                      0.6529      6.7%
M6 straps over those vias                           0.661-0.663 5.3-5.6%
top cells beside ``u_lane2``'s centre (worst top)   0.6629      5.3%
=================================================== =========== ========

Each strap thus carries its share along up to 68 um of M5 to the middle,
and the M6 straps over the lane's middle row gather nearly all of it. In
the lane itself the cells draw the current along the whole strap, and the
lane's own run feeds the straps over their whole length, so neither run
counts the strap between two tile vias. The reading at the lane node is a
fault of the command's model of a hardened block, and the item keeps its
'tool:' reason.

4 Calibration of the own check
==============================

``signoff/ntt_tile_top_ir.toml`` is the tile's configuration with each
lane at 1 pW, since the command takes no zero for a macro's power. Its run
(``signoff run signoff/ntt_tile_top_ir.toml --only ir``, in
``build/h_ir/top_ir``) read the top's own cells alone::

    PASS  ir           2 of 2 items passed, 1364 s
            drop/VDD: 1.6677 % (at most 2), 11.7 mV at output3072 (459.027, 301.05)
            drop/VSS: 1.5297 % (at most 2), 10.7 mV at output3050 (459.027, 300.78)

The own check read 0.94% (VDD) and 0.64% (VSS) for the same case. Its
instance powers came from an activity of 0.2, its M8 and M9 had 0.0089 ohm
a square, and its other layers took the platform's wire values. It now
takes the instance powers of the sign-off run's power table of the same
DEF (the check compares the DEF's digest), the kit's sheet and cut
resistances as the command's ir script sets them (M8 and M9 at 0.401 ohm
a square), and each feed point as a 1.6 um square pin on M9, with the
net's own pins turned into wires, as the command does.

The two readings of the top's cells alone are compared in the following
table.

========= ================= ============= ========== ====================
rail      command (top_ir)  own, before   own, now   own against command
========= ================= ============= ========== ====================
VDD       1.668%            0.936%        1.707%     +2.4%
VSS       1.530%            0.639%        1.637%     +7.0%
========= ================= ============= ========== ====================

Both worst pins lie in the east strip, at the corners of the channels
beside ``u_lane3``.

5 Tile figure and sum on the recorded layout
============================================

With each lane's power spread over its 625 vias a rail, the calibrated own
check gives the tile's figure on the recorded layout:

    FAIL  ntt_ir_top: VDD 2.33% over 2.0%, VSS 2.11% over 2.0%; VDD 2.33%, VSS 2.11% (top alone VDD 1.71%, VSS 1.64%)
    PASS  ntt_ir_sum: worst rail VSS 2.29% of 3% (lane 0.67, top 1.62)

The lane's own figures, 0.51% (VDD) and 0.67% (VSS), come from its
sign-off run (``lane_scan_budget``). The worst drop at the lane pins is
1.51% (VDD) and 1.62% (VSS), and the
worst of all, 2.33% and 2.11%, lies on port buffers in the east strip at
the channel corner below ``u_lane3`` (459.1, 160.1 um). The tile fails its
2.0% there.

6 Grid change
=============

Two causes were found. The east strip holds the output port buffers in
rows of ``BUFx2`` cells, about 0.26 mW in the four rows at the corner
between x = 444 and 459 um. The last M5 pair of the 5.4 um pitch stops
about 4 um short of the east core edge, so their current runs along the
18 nm M1 and M2 rails (with those rails ideal the top alone read 0.65%). The lanes' 734 mA a rail cross the
M8 and M9 mesh, of which only every second strap has bumps, and which gave
about 7 mV of the 10.6 mV at the lane pins (with M8 and M9 ideal it read
3.5 mV).

The trials redrew the grid on the recorded routed layout with pdngen and
read it with the own check (figures in percent).

===================================== ======== ======== ======== ======== ======== ========
grid                                  VDD      VSS      VDD top  VSS top  VDD pins VSS pins
===================================== ======== ======== ======== ======== ======== ========
as built                              2.33     2.11     1.71     1.64     1.51     1.62
one more M5 pair at the east edge     1.99     1.87     1.09     1.11     1.51     1.62
M8 and M9 pitch 10.8 um               1.90     1.68     1.58     1.52     0.82     0.93
both                                  1.33     1.29     0.98     0.96     0.82     0.93
===================================== ======== ======== ======== ======== ======== ========

Both were taken. M8 and M9 now have a pair of straps every 10.8 um rather
than 21.6 um, with the same width, spacing and offset, so every bump still
lands on a strap of its rail and the bump plan is unchanged. One more M5
pair stands 1.4 um inside the east core edge. No layer above M7 carries
signals, and the extra M5 pair takes a few M5 tracks at the east edge.

A clean clone of ``main`` was built from the floorplan through routing,
the ECO stage and the GDS with the new grid, on the lanes of the project's
build folder. The own check and the command's ``ir``, ``grid`` and
``routing`` groups then read it::

    PASS  ntt_ir_top: VDD 1.24%, VSS 1.58% (top alone VDD 0.92%, VSS 1.17%)
    PASS  ntt_ir_sum: worst rail VSS 1.59% of 3% (lane 0.67, top 0.92)
    PASS  grid         7 of 7 items passed, 388 s
    PASS  routing      6 of 6 items passed, 911 s
    OPEN  ir           0 of 2 items passed, 1088 s
            fail drop/VDD: 6.1653 % (at most 2), 43.2 mV at u_lane5 (227.844, 80.732)
            fail drop/VSS: 5.4006 % (at most 2), 37.8 mV at u_lane3 (382.212, 230.212)

The figures before and after the change are compared in the following
table.

=========================================== ================= =================
item                                        before            after
=========================================== ================= =================
own check, tile VDD                         2.33%             1.24%
own check, tile VSS                         2.11%             1.58%
own check, top cells alone VDD / VSS        1.71 / 1.64%      0.92 / 1.17%
own check, at the lane pins VDD / VSS       1.51 / 1.62%      0.82 / 0.92%
lane and top summed VDD / VSS               2.01 / 2.29%      1.32 / 1.59%
command, VDD / VSS                          9.13 / 7.97%      6.17 / 5.40%
command, top cells alone VDD / VSS          1.67 / 1.53%      0.85 / 0.99%
M8-M9 via arrays a rail, VDD / VSS          441 / 484         1,764 / 1,849
grid and routing groups                     pass              pass
flow's setup / hold at the final report     +67.8 / +10.5 ps  +87.0 / +10.6 ps
=========================================== ================= =================

The tile's own figure now meets 2.0% on both rails. The worst VSS pin
moved to a clock buffer in the west strip (10.5, 186.8 um), and the port
buffers of the east strip read 1.24% (VDD). The command's reading falls by
a third but stays over the limit at the lane nodes, for the reason of
section 3. In the same run its worst top cell reads 2.66% (VDD), beside the
middle of ``u_lane2``, where the single node pulls the M6 straps down.

The command's top-only figures after the change come from the clone's
first run, in which the lanes drew no power. The lane's GDS had been merged
anew there, so the command found no sign-off run of that GDS. With the
build folder's GDS put back, the second run gave each lane its 64.2 mW.
Against that top-only reading the own check reads 0.92% (VDD, +8%) and
1.17% (VSS, +19%).

7 Not checked
=============

The deck check (``drc``) was not run on the new grid, because it runs
fourteen windows at a time. The router's checker, which reads the supply
wires too, found no marker, and the new vias are the arrays already in the
grid, at the same cut pitches. Timing of the new layout was read only in
the flow's final report, and the build folder's layout still has the old
grid until the tile is built again.

The clone was taken at commit ``da40d3d``, whose ECO rule names
``flow/scripts/tile_eco.tcl``, a file that the same history had renamed
to ``eco.tcl``. The clone's run used a copy under the old name, so its ECO
stage is that of commit ``b947b98``, as in the recorded layout.

The own check reads the worst cell of the rebuilt tile 1.3 mV (VSS)
higher than the command with the lanes at zero, at one large clock buffer
(``clkbuf_9_2__f_clk_core``), so its calibration holds within 10% on the
recorded layout only. Averaged over all pins, the two solvers differ by
0.003 mV (VSS) and 0.3 mV (VDD). The own check's solver
reads the lanes drawn at their instances as if spread (2.31% VDD on the
recorded layout), so it cannot reproduce the command's lane-node figure,
and the check spreads the lanes' power itself. The make target
``own-checks-rejects`` was not run whole. Its three IR rejects were run one
by one with the recorded run's files and each failed as intended.

8 Release layout: run tile_ir_release
=====================================

8.1 Cause
---------

Run ``tile_ir_release`` read the release layout of the tile (run
``release``, DEF digest ``9e91e390``) with the lanes' power where the lanes
draw it. Each lane's six SRAMs draw 36.0 of its 64.2 mW, so spreading the
lane evenly over its 625 vias a rail, as the own check did, understates the
current at the vias over the SRAMs. The lane's power now comes from its
sign-off power table, with the configuration's 3.0 mW added to each SRAM,
and must add up to the lane report's 64.19 mW within 1%. The figures of
sections 8.4 and 8.6 come from the check of commit ``44389cf`` (``make
own-ir-top``, ``make own-ir-sum`` and ``make own-checks-rejects``, which
gave 9 passed, 0 failed).

8.2 Calibration
---------------

The command's top-only configuration was run on the release layout
(``signoff run signoff/ntt_tile_top_ir.toml --only ir``, version 1.6d)::

    PASS  ir           2 of 2 items passed, 962 s
            drop/VDD: 1.0543 % (at most 2), 7.38 mV at output2688 (452.655, 160.11)
            drop/VSS: 1.172 % (at most 2), 8.2 mV at clkbuf_10_0__f_clk_core (10.476, 187.92)

The own check with the lanes drawing nothing is compared with it in the
following table. Both find their worst drop at the same cells.

========= ========================= ==================== ====================
rail      command, top only         own, top alone       own against command
========= ========================= ==================== ====================
VDD       1.054%                    1.058%               +0.4%
VSS       1.172%                    1.221%               +4.2%
========= ========================= ==================== ====================

The calibration thus holds within 10% on the release layout, on which it
had not been checked (section 7).

8.3 One via a bank
------------------

A first version placed each lane cell by the lane's DEF and the lane's
orientation and drew its power at the nearest tile via of the nearest strap
of each rail. Each SRAM then drew its whole 6.0 mW at the one via nearest
its centre (8.6 mA a rail), and the check read 5.57% (VDD, at ``u_lane6``'s bank
``g_table[1]``) and 5.46% (VSS, at ``u_lane7``'s ``u_bank_b``), over 2.0%. That rule is
wrong in kind. In the lane's DEF each SRAM's M4 supply stripes, one every
0.768 um across its full width, are joined by V4 vias to every M5 strap
that crosses the SRAM, 55 vias a strap. An SRAM of 16.72 um is crossed by
three straps a rail (four for ``g_table[0]``), which carry its current up
their whole length inside the outline, so it reaches the tile through 21 to
32 vias a rail and never through one alone.

8.4 Outline rule
----------------

The check now draws each standard cell's power at the nearest tile via of
the nearest strap, which feeds its row, and shares each SRAM's power evenly
among the tile vias on the straps that cross its outline. The SRAM's
abstract gives no current map, so no via inside the outline is taken as
nearer the load than another. The report counts the vias of each bank,
24 a rail in ``u_lane0`` to ``u_lane3``, 21 in ``u_lane4`` to ``u_lane7``
and 28 to 32 for ``g_table[0]``, because the tile's via rows fall
differently on each lane.

The run on the release layout gave::

    PASS  ntt_ir_top: VDD 1.35%, VSS 1.47% with the lanes at their cells, 1.33% and 1.42% at the lane pins (spread 1.41% and 1.63%, 0.82% and 0.93% at the lane pins; top alone 1.06% and 1.22%)
    PASS  ntt_ir_sum: worst rail VSS 2.09% of 3% (lane 0.67, top 1.42)

The worst drops at the lane pins lie inside SRAM outlines, in ``u_bank_b``
of ``u_lane5`` (VDD, at 244.0, 34.4 um) and in ``g_table[2]`` of
``u_lane1`` (VSS, at 254.3, 444.4 um). At the top's own cells the worst
drops lie on the same port buffer (VDD) and clock buffer (VSS) as in the
spread reading. An earlier trial cut each SRAM into 0.5 um squares, each
drawn at its nearest via, and read 1.27% (VDD) and 1.45% (VSS) at the lane
pins and 1.38% and 1.47% at the top's cells. The readings are compared in the following table, in percent
of 0.7 V, as the worst drop at the lane pins, at the top's own cells and at
the lane pins with the lane's own 0.51% (VDD) and 0.67% (VSS) added.

=============================== ======= ======= ======= ======= ======= =======
lanes drawn                     pins    pins    top     top     sum     sum
                                VDD     VSS     VDD     VSS     VDD     VSS
=============================== ======= ======= ======= ======= ======= =======
spread over 625 vias (before)   0.82    0.93    1.41    1.63    1.32    1.60
each SRAM at one via            5.57    5.46    1.32    1.48    6.08    6.13
SRAMs in 0.5 um squares (trial) 1.27    1.45    1.38    1.47    1.78    2.12
SRAMs over their outline (now)  1.33    1.42    1.35    1.47    1.84    2.09
top cells alone                 --      --      1.06    1.22    --      --
=============================== ======= ======= ======= ======= ======= =======

The top's share meets 2.0% at the lane pins and at its own cells, and the
sum meets 3% on both rails. The sum (``make own-ir-sum``) now takes the
outline reading and also holds the top's share at the lane pins to 2.0%.

8.5 The command's reading
-------------------------

The full tile configuration's ``ir`` check (``signoff run
signoff/ntt_tile.toml --only ir``, version 1.6d) reads the release layout
as the release run did::

    OPEN  ir           0 of 2 items passed, 861 s
            fail drop/VDD: 6.1653 % (at most 2), 43.2 mV at u_lane5 (227.844, 80.732)
            fail drop/VSS: 5.4011 % (at most 2), 37.8 mV at u_lane3 (382.212, 230.212)

Its single node per lane is that of section 3, so the item keeps its
'tool:' reason.

8.6 Bad inputs
--------------

The check was run on one bad input at a time, and each failed with the
reason of the following table.

=============================================== ==================================================
input                                           reason given
=============================================== ==================================================
lane power table missing                        missing input
lane DEF missing                                missing input
tile DEF missing                                missing input
``u_lane7`` turned to E in a copy of the tile   u_lane7 placed E, only N, FN, S and FS are read
lane LEF with one VDD strap                     SRAM g_table[0].u_bank.u_ram of u_lane0 falls on
                                                no VDD strap
one SRAM at 40 times its power                  the lane's cells add up to 181.618 mW, its
                                                sign-off to 64.194 mW
=============================================== ==================================================

The last one is a reject of ``make own-checks-rejects``. With the same
table and the lane report's total raised to match, the check read 13.47%
(VDD) at that SRAM in ``u_lane7``, where the spread reading gave 2.29%.

8.7 Not checked
---------------

The command cannot take the outline rule, since it draws each lane at one
node, so the calibration covers the top's cells alone. Sharing each SRAM in
proportion to the part of its outline nearest each via was tried only as
the trial of 0.5 um squares, whose squares could also reach vias outside
the outline. The SRAM's own power and the 3 mW a bank are estimates of an
abstract model (floorplan note, section 11), and the current inside an
SRAM's outline is unknown.
