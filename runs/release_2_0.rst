.. =============================================================================
.. release_2_0.rst
.. Release 2.0 run from a clean clone
.. =============================================================================

=============================================
Run release_2_0: new base layout, release 2.0
=============================================

1 Change
========

Release 2.0 lays both levels out again from the revision 2 sources, which
release 1.2 had carried as patches and which now stand in ``rtl/`` and
``tb/`` (commit ``1cc90c3``). Before the fold the tile's sign-off ran lock,
design, bench, coverage and mutants on the folded sources (run ``fold``):
16 of 16 bench items, 98.5% of lines and 98.4% of branches, and 93.3% and
85% of the mutants caught, with mutant 13 surviving as in release 1.2.

Both clock trees were designed from the measurements of run
``clock_budget`` and built by scripts of the tree stage (floorplan note,
section 5), and both levels gained spare cell groups after global placement
(hand-off notes, section 8). The trials are in run ``clock_trees``.

This was the first whole run of release 2.0. Its two misses (section 4)
were mended in run ``eco_rounds``, and the release is declared from run
``release_2_0_final`` (``runs/release_2_0_final.rst``).

2 Run
=====

In a new clone of commit ``2d300c5`` with an empty build folder, ``make
signoff SIGNOFF_ARGS=--record`` ran in 91 minutes (5,447 s), the builds from
synthesis included, and ``make handoff`` and ``make handoff-rejects`` then
ran in the same clone. The make target ended with 14 steps passed and
2 failed::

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
    FAIL  hold-classes
    PASS  spare-lane
    PASS  spare-tile
    PASS  clock-budget

The lane's sign-off gave::

    PASS  drc          3 of 3 items passed, 627 s
    PASS  power        3 of 3 items passed, 875 s
    PASS  ir           2 of 2 items passed, 948 s
    SIGNOFF PASS ntt_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the tile's::

    PASS  slack        36 of 36 items passed, 322 s
    PASS  power        4 of 4 items passed, 821 s
    OPEN  ir           0 of 2 items passed, 1292 s
            fail drop/VDD: 6.1363 % (at most 2), 43 mV at u_lane5 (227.844, 80.732)
            fail drop/VSS: 5.3749 % (at most 2), 37.6 mV at u_lane3 (382.212, 230.212)
    PASS  clocks       16 of 16 items passed, 1507 s
    PASS  drc          3 of 3 items passed, 3295 s
    SIGNOFF OPEN ntt_tile (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

3 Figures
=========

The main figures of the run are given against release 1.2 in the
following table. The README's table of release 2.0 holds the rest.

================================================ ============== ==============
figure                                           release 1.2    release 2.0
================================================ ============== ==============
top registers from ``clk_core``, slow / fast     477.0 / 300.3  369.8 / 248.4
lane registers from the lane pin, slow / fast    229.2 / 142.3  163.5 / 109.2
clock power, lane / tile (mW)                    2.971 / 5.844  2.622 / 4.975
power, lane / top's own cells (mW)               64.19 / 42.04  63.89 / 41.61
clock buffers, lane / top                        155 / 902      109 / 324
tile hold buffers                                2,208          1,687
port registers from the mean, tile (ps)          27.2           42.3
spare cells, lane / top                          none           528 / 1,232
================================================ ============== ==============

The pictures show the routed tile and the trees of both levels of the run,
the clock nets over the dimmed cells.

.. image:: images/ntt_tile_route.png
   :width: 360

.. image:: images/ntt_lane_clock_release_2_0.png
   :width: 360

.. image:: images/ntt_tile_clock_release_2_0.png
   :width: 360

The clock budget of the run's layouts (``make clock-budget``, a step of
``make signoff``) gives the following stages at the slow corner.

The lane's registers are reached over the stages of the following table,
in ps, with the cell and the mean wire delay of each.

====== ======================= ======= ====== ============ =========== =======
stage  cell                    cells   fanout cell         wire        arrival
====== ======================= ======= ====== ============ =========== =======
0      port and its wire       --      1      --           10.5        10.5
1      clock gate ICGx1        1       1      25.6         0.2         36.3
2      root BUFx24 (SLVT)      1       8      28.4         20.3        85.0
3      group BUFx16f (SLVT)    8       11.8   30.2         3.6         118.9
4      leaf BUFx8 (SLVT)       88      63.5   41.8         2.8         163.5
====== ======================= ======= ====== ============ =========== =======

The top's inner group (4,661 of its 8,559 registers) is reached over the
stages of the following table. Stages 1 to 4 are the spine and its hub,
stage 5 the detour's driver, stage 6 the balance buffer and stages 7 to 10
the group's root, branches, taps and leaves.

====== ======================= ======= ====== ============ =========== =======
stage  cell                    cells   fanout cell         wire        arrival
====== ======================= ======= ====== ============ =========== =======
0      port and its wire       --      1      --           5.1         5.1
1      spine root BUFx16f      1       1      20.2         15.5        40.8
2      spine BUFx16f           1       2      26.4         21.2        88.4
3      spine BUFx16f           1       2      27.5         0.4         116.4
4      hub BUFx16f             1       2      20.6         9.5         146.5
5      detour BUFx16f          1       2      28.1         17.9        192.5
6      balance BUFx6f          1       1      26.5         0.2         219.1
7      group root BUFx16f      1       4      26.5         10.5        256.1
8      branch BUFx12f          4       3.8    29.8         2.5         288.4
9      tap BUFx8               15      7.8    37.3         2.0         327.6
10     leaf BUFx4f, 8, 10      117     39.8   45.3         1.4         374.3
====== ======================= ======= ====== ============ =========== =======

4 Misses
========

The tile's sign-off step fails on the open IR row, a fault of the command
that stands in ``signoff/pending`` (``ntt_tile:ir``): it reads 6.14% (VDD)
and 5.37% (VSS) at the lanes' single draw nodes with command 1.6d, tried
again. The project's own check reads 1.33% and 1.49% at the top's cells and
the summed drop 1.95% of 3% on the worse rail, and both pass.

The ``hold-classes`` step fails on the count: the tile keeps 1,687 hold
buffers (classes a 355, d 1,050, e 282) against the target of at most
1,104, and 2,208 in release 1.2. The causes and the attempts are in run
``clock_trees`` (section 2.6) and the row ``ntt_hold_classes``.

``make handoff`` failed twice in the clone. The first call stopped in the
readback on 1,761 warnings from the spare cells' open outputs, a fault of
the readback that was fixed at commit ``d43853e``. The second call, at that
commit on the same databases, read every view back with no unexpected
message and then failed its comparison with release 1.2: the lane's pins
and the tile's die and north, east and west edges are equal, and 292 of the
335 pins of the tile's south edge took other places along it (row
``ntt_tile_pins``). The manifest was therefore not written.

Every margin of the floorplan note (section 10) is kept: lane setup +28.5
and hold +10.0 ps, tile setup +66.1 and hold +15.7 ps, flat registers
+28.4 and +10.0 ps, flat ports +86.9 and +15.9 ps, and the worst lane
budget 408.7 of 515.6 ps (``u_lane0``, ``cmd_prime[0]``).

5 Not checked
=============

The SRAM is an abstract, typical-only model, so every figure that touches
it (bank paths, power and IR drop) is an estimate. The spare cells were
listed and held to their rules, but no metal-only ECO took one. The hand-off
reads the ``shift`` mode back without timing it.
