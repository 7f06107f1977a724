.. =============================================================================
.. release_2_0_final.rst
.. Release 2.0 declared from a clean clone
.. =============================================================================

=====================================================
Run release_2_0_final: release 2.0 from a clean clone
=====================================================

1 Change
========

Run ``release_2_0`` (commit ``2d300c5``, ``runs/release_2_0.rst``) missed
two targets of release 2.0: the tile kept 1,687 hold buffers against at
most 1,104, and 292 of its 335 south-edge pins had moved against release
1.2. Three changes followed, each traced in run ``eco_rounds``:

- the pin script places the south edge from release 1.2's pin list
  (commit ``0e0c13e``);
- the tile's ECO repairs hold in two rounds, to 6 ps on the extraction of
  the routed base and to 8 ps on the extraction of the first round's
  layout, in place of one round to 16 ps (commit ``b01046d``);
- the leaves of the two input-port clock groups are trimmed to their
  group's latest leaf, and the groups aim 6% (north) and 3% (west) early
  (commit ``7a4a026``).

The lane's flow is unchanged, and its layout equals that of run
``release_2_0`` byte for byte. The RTL and the testbench are those of the
fold (commit ``1cc90c3``).

2 Run
=====

In a new clone of commit ``7a4a026`` with an empty build folder, ``make
signoff SIGNOFF_ARGS=--record`` ran in 110 minutes (6,603 s), the builds
from synthesis included; CI ran beside it for its first 15 minutes. ``make
handoff`` (363 s) and ``make handoff-rejects`` (241 s) then ran in the same
clone, and ``make picture-tile-route`` drew the routed tile. The tile's
final DEF equals that of trial t2 of run ``eco_rounds``. The make target
ended with 15 steps passed and 1 failed::

    PASS  build-lane
    PASS  signoff-lane
    PASS  build-tile
    FAIL  signoff-tile
    PASS  scan-tile
    PASS  scan-rejects
    PASS  probes
    PASS  probes-rejects
    PASS  xreset
    PASS  xreset-rejects
    PASS  own-checks
    PASS  own-checks-rejects
    PASS  hold-classes
    PASS  spare-lane
    PASS  spare-tile
    PASS  clock-budget

The lane's sign-off gave::

    PASS  drc          3 of 3 items passed, 857 s
    PASS  power        3 of 3 items passed, 1120 s
    PASS  ir           2 of 2 items passed, 1214 s
    SIGNOFF PASS ntt_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the tile's::

    PASS  slack        36 of 36 items passed, 294 s
    PASS  power        4 of 4 items passed, 757 s
    OPEN  ir           0 of 2 items passed, 1279 s
            fail drop/VDD: 6.1361 % (at most 2), 43 mV at u_lane5 (227.844, 80.732)
            fail drop/VSS: 5.375 % (at most 2), 37.6 mV at u_lane3 (382.212, 230.212)
    PASS  lvs          7 of 7 items passed, 1524 s
    PASS  clocks       16 of 16 items passed, 1813 s
    PASS  drc          3 of 3 items passed, 3868 s
    SIGNOFF OPEN ntt_tile (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The own checks and the count of hold buffers gave::

    PASS  ntt_flat_timing: reg setup 28.4 ps (func_slow), reg hold 8.2 ps (func_fast), port setup 104.4 ps (func_slow), port hold 8.8 ps (func_fast)
    PASS  ntt_lane_budgets: worst input 416.6 ps of 515.6 (u_lane0), worst scan 544.9 ps of 703.1 (u_lane3), worst output 556.3 ps of 703.1 (u_lane0)
    PASS  ntt_clock_report: top mean -5.3 ps from the lanes' at fast, lane skew 42.5 ps at fast (recorded 42.5)
    PASS  ntt_ir_top: VDD 1.34%, VSS 1.49% with the lanes at their cells, 1.33% and 1.42% at the lane pins
    PASS  ntt_ir_sum: worst rail VSS 1.95% of 3% (lane 0.54, top 1.42)
    PASS  ntt_slvt_share: lane 6.3% of the area (9.2% of the cells), tile 0.5% of the area (0.7% of the cells), at most 25%
    hold buffers: 782 (a 49, b 0, c 0, d 626, e 107), at most 1,104

``make handoff`` read every view back and compared both levels with
release 1.2::

    PASS  sta session: exit 0, 17 steps done, ended, 0 unexpected message kinds, 244 s
    PASS  sta figures: 12 of 12 slacks read
    PASS  ntt_lane: 230 pins, their order and the die equal release 1.2's
    PASS  ntt_tile: 2277 pins, their order and the die equal release 1.2's

Timed from the hand-off views alone, the tile reads setup +140.9 ps at the
slow corner and hold +8.1 ps at the fast one, against sign-off's +141.5
and +8.2 ps; every slack of both levels lies within 0.9 ps of sign-off's.

3 Figures
=========

The main figures of the run are given against release 1.2 and the first
run of release 2.0 in the following table.

================================================ ============== ============== ==============
figure                                           release 1.2    release_2_0    this run
================================================ ============== ============== ==============
top registers from ``clk_core``, slow / fast     477.0 / 300.3  369.8 / 248.4  368.8 / 247.6
lane registers from the lane pin, slow / fast    229.2 / 142.3  163.5 / 109.2  163.5 / 109.2
clock power, lane / tile (mW)                    2.971 / 5.844  2.622 / 4.975  2.622 / 5.032
power, lane / top's own cells (mW)               64.19 / 42.04  63.89 / 41.61  63.89 / 41.03
clock buffers, lane / top                        155 / 902      109 / 324      109 / 327
tile hold buffers                                2,208          1,687          782
port registers from the mean, tile (ps)          27.2           42.3           36.6
tile setup slow / hold fast (ps)                 +71.3 / +6.4   +66.1 / +15.7  +141.5 / +8.2
tile south-edge pins moved against release 1.2   --             292            0
================================================ ============== ============== ==============

The tile's clock power is 13.9% below release 1.2's, against 14.9% in run
``release_2_0``: the tree, built again on the new placement with the leaf
trim's seven delay buffers and resized leaves, takes 0.06 mW more. The
hold buffers fell by 905 against run ``release_2_0``, most of them in the
scan stitches (355 to 49) and on the input ports (1,050 to 626), because
the ECO no longer pads ends that hold without a buffer.

The pictures show the routed tile and the top's tree of the run, the clock
nets over the dimmed cells. The lane's tree is that of run
``release_2_0``.

.. image:: images/ntt_tile_route.png
   :width: 360

.. image:: images/ntt_tile_clock_release_2_0.png
   :width: 360

The clock budget of the run's layouts (``make clock-budget``) gives the
top's registers on the most common path shape (5,631 of its 8,559
registers) over the stages of the following table at the slow corner, in
ps, with the mean cell and wire delay of each. The lane's stages are those
of run ``release_2_0``.

====== ======================= ======= ====== ============ =========== =======
stage  cells                   count   fanout cell         wire        arrival
====== ======================= ======= ====== ============ =========== =======
0      port and its wire       --      1      --           4.7         4.7
1      spine root BUFx16f      1       1      20.1         15.5        40.3
2      spine BUFx16f           2       2      26.1         17.7        84.1
3      spine and hubs          4       2.5    26.6         3.7         114.3
4      hubs and feeds          4       1.5    22.3         11.4        148.0
5      detours and feeds       4       1.2    28.5         16.0        192.5
6      balance buffers         4       1.2    25.6         0.3         218.4
7      group roots             5       2.6    26.8         8.1         253.4
8      branches                9       3.0    28.9         2.8         285.1
9      taps                    24      6.1    36.4         1.7         323.2
10     leaves                  142     39.7   44.7         1.5         369.4
====== ======================= ======= ====== ============ =========== =======

4 Misses
========

The tile's sign-off step fails on the open IR row alone, a fault of the
command that stands in ``signoff/pending`` (``ntt_tile:ir``): with command
1.6d, tried again, it reads 6.14% (VDD) and 5.38% (VSS) at the lanes'
single draw nodes. The project's own check reads 1.34% and 1.49% at the
top's cells and the summed drop 1.95% of 3% on the worse rail, and both
pass. No other step failed.

Every margin of the floorplan note (section 10) is kept: lane setup +28.5
and hold +10.0 ps, tile setup +141.5 and hold +8.2 ps, flat registers
+28.4 and +8.2 ps, flat ports +104.4 and +8.8 ps, the worst lane budget
416.6 of 515.6 ps (``u_lane0``), and the worst signal slew 209.7 ps at the
tile and 255.5 ps at the lane, of 320 ps.

5 Not checked
=============

The SRAM is an abstract, typical-only model, so every figure that touches
it (bank paths, power and IR drop) is an estimate. The spare cells were
listed and held to their rules, but no metal-only ECO took one. The hand-off
reads the ``shift`` mode back without timing it. The input stations' own
clock groups, which depart from design review S2's fix, have had no
independent review (design review, section 4).
