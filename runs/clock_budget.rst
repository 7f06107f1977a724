.. =============================================================================
.. clock_budget.rst
.. Clock trees of release 1.2 measured on sign-off's extraction
.. =============================================================================

===================================================
Run clock_budget: clock trees of release 1.2
===================================================

1 Trees
=======

The lane's tree starts at its clock pin on the south-east corner. Two
buffers carry the clock to the one clock gate (``u_clock_gate.u_icg``, an
ICGx1 behind ``ntt_clock_gate``), which gates all but two of the 5,591
registers. Three levels of large buffers follow, then 122 leaf buffers
(BUFx10 and BUFx12) with 45.8 registers each. The six SRAM clock pins hang
on BUFx16f buffers from the last tree level. The two ungated registers sit
on a side branch of BUFx4 buffers that delays them to the gated ones.

The top's core clock enters on the south edge, runs up the middle to the
centre cell and branches there. Its own 8,559 registers are reached over
12 to 15 stages, 1,491 of them behind the datapath clock gate
(``u_sequencer.u_datapath_gate.u_icg``). The lane clock pins are reached
over seven tree stages and one to three lane pin buffers, which place each
lane's mean register arrival at the top's mean. The fabric clock has three
stages to its 33 registers.

The pictures show the routed clock nets over the dimmed cells, the lane in
its own orientation with the SRAMs and the tile with the lanes as abstracts.

.. image:: images/ntt_lane_clock_1_2.png
   :width: 360

.. image:: images/ntt_tile_clock_1_2.png
   :width: 360

2 Method
========

The layouts are those of run ``release_1_2``: the lane's final layout and
the revision 2 tile, with the lanes as macros described by the lane's
timing views. Each level was timed at SS, TT and FF in the ``func`` mode
on sign-off's extraction, with sign-off's constraints, libraries and
register library copies, one timer session per corner
(``scripts/clock_budget.tcl``). The session walks every clock net from the
port and writes each pin's arrival, slew and capacitance and each net's
wire and pin capacitance. At TT it also reads sign-off's activity and
writes the power of every clock cell and register. ``scripts/clock_budget.py``
traces each sink back to the port, tabulates the stages and reads the
routed length of the clock nets from the DEF.

Arrivals are midway between the early and late arrival, as sign-off takes
its clock arrival, so the derates cancel. The stage delay tables follow the
most common path shape of each sink group, and a stage's cell delay runs
from its input to its output pin and its wire delay from its output to the
next input. The port stage holds the driving cell of the SDC and the input
wire.

The run is repeated with the following command. The same target runs on a
new release's layouts when its variables are left at their defaults.

    make clock-budget picture-clock BUILD_DIR=build/h_clock CLOCK_NAME=release_1_2 \
      CLOCK_PICTURE_TAG=1_2 \
      CLOCK_LANE_RESULTS=/var/cache/rel13_build/ntt_lane/results/asap7/ntt_lane/base \
      CLOCK_TILE_RESULTS=/var/cache/rel13_build/ntt_tile/results/asap7/ntt_tile/rev2 \
      CLOCK_LANE_SIGNOFF=/var/cache/rel13_build/signoff/ntt_lane \
      CLOCK_TILE_SIGNOFF=/var/cache/rel13_build/signoff/ntt_tile_eco

3 Sink arrival
==============

The arrivals at the sinks from each level's clock port are given in the
following table, in ps as best, mean and worst. The mean at the registers
equals sign-off's ``clock_arrival`` of each level to 0.1 ps.

================================ ======= ======================= ======================= =======================
sinks                            count   SS                      TT                      FF
================================ ======= ======================= ======================= =======================
lane registers                   5,591   223.3 / 229.2 / 241.0   168.1 / 173.6 / 183.9   136.4 / 142.3 / 151.8
lane SRAM clock pins             6       240.0 / 249.3 / 259.6   186.6 / 194.9 / 204.9   156.6 / 164.4 / 174.2
top registers                    8,559   449.9 / 477.0 / 488.5   343.5 / 363.9 / 375.9   280.2 / 300.3 / 316.0
top registers, centre cell       4,434   469.4 / 480.1 / 488.5   354.5 / 366.0 / 371.7   289.9 / 302.2 / 307.6
top registers, channels          1,718   462.0 / 478.1 / 484.0   350.0 / 363.8 / 374.3   287.1 / 299.5 / 313.0
top registers, north strip       1,381   465.6 / 478.2 / 484.2   353.1 / 369.3 / 375.9   289.0 / 307.3 / 316.0
top registers, east strip        513     461.5 / 465.1 / 474.1   345.7 / 349.4 / 361.6   280.2 / 284.1 / 296.9
top registers, west strip        513     449.9 / 455.1 / 463.6   343.5 / 346.1 / 352.9   281.4 / 284.0 / 290.4
lane clock pins                  8       242.0 / 257.6 / 266.4   187.3 / 200.4 / 210.7   156.9 / 168.6 / 180.2
fabric registers (clk_fabric)    33      147.2 / 147.5 / 149.8   117.1 / 117.4 / 119.3   99.8 / 100.0 / 101.4
================================ ======= ======================= ======================= =======================

4 Stages
========

The lane's stages to its registers are listed in the following table
(5,589 of 5,591 registers, mean cell and wire delay in ps, with the spread
over the sinks at SS). The SRAM path shares stages 0 to 6 and ends on a
BUFx16f with 30.5 ps of cell and 19.9 ps of wire at SS (249.3 ps).

=== ================== ===== ====== ========================= ============== ============== ==============
no  stage              cells fanout cells used                SS cell / wire TT cell / wire FF cell / wire
=== ================== ===== ====== ========================= ============== ============== ==============
0   port, input wire   --    1      --                        -- / 2.6       -- / 2.0       -- / 1.6
1   root buffer        1     1      BUFx12                    25.6 / 5.7     18.5 / 5.5     14.4 / 5.6
2   root buffer        1     2      BUFx24                    27.6 / 0.2     21.3 / 0.2     17.3 / 0.2
3   clock gate         1     1      ICGx1                     23.7 / 0.3     16.8 / 0.3     13.0 / 0.3
4   tree buffer        1     4      BUFx24                    32.1 / 5.5     23.1 / 5.4     17.9 / 5.5
5   tree buffer        4     3.2    BUFx12f, 16f, 24          27.0 / 5.0     19.9 / 5.0     15.8 / 5.1
6   tree buffer        13    9.8    BUFx24 mostly             31.8 / 2.7     23.8 / 2.8     19.1 / 2.9
7   leaf buffer        122   45.8   BUFx10, BUFx12            37.8 / 1.7     27.4 / 1.8     21.5 / 2.0
--  arrival                                                   229.2          173.6          142.3
=== ================== ===== ====== ========================= ============== ============== ==============

Over the whole stage the spread at SS is 25.5 to 29.9 ps of cell delay at
stage 5, 27.7 to 33.2 ps at stage 6 and 34.6 to 41.9 ps at the leaves,
and at most 8.1 ps of wire delay below the gate.

The top's stages to its registers are listed in the following table, for
the most common path shape (4,839 of 8,559 registers, 14 buffers). The
other registers come over 15 stages with the clock gate (1,491), 13 buffers
(1,379) and 12 buffers (850). The lane pins share stages 0 to 3 and reach
the lane pin buffers at 223.8 ps at SS after seven tree stages, which add
19.2 ps and 16.5 ps of cell delay (259.9 ps).

=== ================== ===== ====== ========================== ============== ============== ==============
no  stage              cells fanout cells used                 SS cell / wire TT cell / wire FF cell / wire
=== ================== ===== ====== ========================== ============== ============== ==============
0   port, input wire   --    1      --                         -- / 2.0       -- / 1.5       -- / 1.2
1   trunk              1     1      BUFx12 (SLVT)              24.2 / 14.5    18.0 / 14.1    14.5 / 14.1
2   trunk              1     1      BUFx10 (SLVT)              28.4 / 7.1     21.6 / 6.8     17.6 / 6.9
3   trunk              1     2      BUFx16f (SLVT)             20.0 / 0.3     15.6 / 0.3     13.1 / 0.3
4   branch             1     2      BUFx8 (SLVT)               24.3 / 6.9     18.0 / 6.6     14.7 / 6.6
5   branch             2     1.0    BUFx12, BUFx2              26.3 / 1.0     20.0 / 1.1     16.3 / 1.1
6   branch             2     3.0    BUFx24, BUFx8              30.0 / 13.0    21.5 / 12.9    17.0 / 12.9
7   branch             2     1.5    BUFx12, BUFx6f             26.4 / 0.3     19.5 / 0.3     15.2 / 0.4
8   branch             2     2.0    BUFx24, BUFx6f             28.0 / 9.8     20.1 / 9.5     15.8 / 9.5
9   branch             4     1.2    BUFx4 to BUFx10            30.7 / 1.4     22.8 / 1.4     17.8 / 1.5
10  branch             5     1.6    BUFx2 to BUFx16f           32.9 / 5.8     23.0 / 5.6     17.4 / 5.7
11  branch             7     2.1    BUFx2 to BUFx12f           28.7 / 1.8     20.3 / 1.8     15.4 / 1.8
12  branch             15    2.1    BUFx2 to BUFx5             31.6 / 0.7     22.6 / 0.8     17.3 / 0.8
13  branch             32    12.8   BUFx3 to BUFx16f           38.6 / 1.8     27.0 / 1.8     20.3 / 1.9
14  leaf buffer        411   11.8   BUFx4 mostly               41.4 / 0.4     29.1 / 0.4     22.2 / 0.5
--  arrival                                                    478.4          364.1          299.9
=== ================== ===== ====== ========================== ============== ============== ==============

5 Cells and wires
=================

The clock cells of both levels are counted in the following table, with
the input-pin capacitance of one cell and the mean load that it drives at
TT (fF).

======= ================================ ======= ========= ==========================
level   cells                            count   pin (fF)  load (fF), fanout
======= ================================ ======= ========= ==========================
lane    BUFx10 leaves                    117     1.25      27.9, 45.8
lane    BUFx12 (root and leaves)         7       1.25      8.2 to 27.5
lane    BUFx24 (root and tree)           13      2.45      3.1 to 22.1
lane    BUFx16f (tree, SRAM pins)        9       2.44      14.2 to 29.5
lane    BUFx12f, BUFx6f, BUFx4           9       0.56-2.44 0.6 to 18.8
lane    ICGx1                            1       2.27      2.6, 1
top     BUFx4 (422 leaves)               618     0.56      7.5, 11.7 at the leaves
top     BUFx3                            142     0.65      7.5, 11.1 at the leaves
top     BUFx5                            40      0.65      7.6 to 14.0
top     other buffers, x2 to x24         95      0.55-2.53 0.7 to 44.9
top     ICGx1                            1       2.27      1.3, 1
top     clk_fabric buffers               7       0.68-2.45 0.7 to 30.8
======= ================================ ======= ========= ==========================

The clock nets' capacitance at TT and their routed length by layer, read
from the DEF, are given in the following table.

============ ====== ========= ========= ========= ====== ====== ====== ====== ====== ====== ========
clock        nets   wire fF   pin fF    total fF  M2 um  M3 um  M4 um  M5 um  M6 um  M7 um  all um
============ ====== ========= ========= ========= ====== ====== ====== ====== ====== ====== ========
lane core    157    857.3     3,116.5   3,973.7   1,229  2,138  2,210  1,469  --     --     7,046
top core     897    2,363.8   4,805.8   7,169.7   4,041  4,450  2,109  1,832  2,946  1,736  17,115
top fabric   8      54.1      26.5      80.6      18     14     0      1      53     311    398
============ ====== ========= ========= ========= ====== ====== ====== ====== ====== ====== ========

The leaf nets of the lane hold 682.0 fF of wire and 2,895.4 fF of pins, and
those of the top 1,346.5 fF and 4,220.8 fF.

6 Power
=======

Sign-off's power check sums, at TT with its simulated activity, the power
of every cell that has a clock on an output (``clocks.tcl`` lists them and
``power.tcl`` times them). Its ``clock_power_mw`` thus holds the tree's
buffers and clock gates, with the switching power of the clock nets that
they drive, flop clock pins included. The flops' own internal power on the
clock pin stays in ``sequential_power_mw``. The timer session summed the
same cells to 2.9706 mW for the lane (sign-off 2.9705 mW) and 5.8462 mW for
the top (sign-off 5.8436 mW, 0.04% more).

The split is given in the following table, in mW at TT. The switching power
of each net is divided by its wire and pin capacitance and the pin part by
the loads' pin capacitance. The flops' clock-pin power was read with every
other register pin held still.

========================================= ========= =========
item                                      lane      top
========================================= ========= =========
tree buffers, internal                    0.894     2.079
clock nets, wire                          0.448     1.248
clock nets, flop clock pins               1.434     2.203
clock nets, tree buffer and gate pins     0.115     0.307
clock nets, SRAM and lane clock pins      0.078     0.007
clock gates                               0.002     0.002
clock_power_mw (sign-off)                 2.971     5.844
flops' clock pins, internal (sequential)  6.084     9.282
sequential_power_mw (sign-off)            11.282    14.908
power_mw (sign-off)                       64.194    555.593
========================================= ========= =========

The lane's SRAMs take 17.2 mW of internal power with their data held
still, which sign-off counts as the macros' power. Sign-off's activity has
every gated clock toggling at the full 2.13 transitions per ns, so the clock
gates save nothing in these figures.

7 Causes
========

The top's insertion delay is set by the lanes. The top's registers are
balanced with the lanes' registers, and a lane's registers lie 229.2 ps
after its clock pin at SS. The lane pins are reached at 257.6 ps, so the
lanes' registers sit at 486.8 ps and the top's at 477.0 ps. Stages 1 to 12
of the top's common path have a mean fanout of 1.0 to 2.1 and distribute
nothing. They are delay, 396 ps of the 478 ps at SS.

The lane's insertion delay is cell delay. Seven stages of 24 to 38 ps make
205.6 of its 229.2 ps at SS, and wire 23.7 ps. Two stages stand before the
clock gate (53.2 ps of cell and 5.9 ps of wire at SS). The ICGx1 costs 23.7
ps at SS although it drives 2.45 fF with 0.19 fF of wire, and the BUFx24
behind it then drives 19.5 fF in 32.1 ps.

The top's clock power comes from the count of its leaves. Its 752 leaf
nets hold 11.4 registers each against the lane's 45.8, so 902 buffers, 618
of them BUFx4, take 2.08 mW of internal power, and the 17.1 mm of clock
wire takes 1.25 mW.

Both levels' clock power is dominated by the flops. Their clock pins take
1.43 mW (lane) and 2.20 mW (top) of net switching and 6.08 mW and 9.28 mW of
internal power, more than each tree's own buffers and wires.

8 Candidate changes
===================

The figures support the following changes.

* Lane gate at the clock pin: the two buffers before the gate cost 59.1 ps
  at SS, and the first drives 5.7 fF of wire from the pin to the gate. A
  gate placed at the pin, in a larger size of the kit (ICGx2 to ICGx5,
  which the flow's don't-use list keeps from the tree builder), could drive
  the tree's first level directly and remove the BUFx24 of stage 4 as well
  (32.1 ps and 5.5 ps at SS).
* Lane tree one level shorter: 122 leaves are reached over three levels
  with a fanout of 4, 3.2 and 9.8. Two levels of fanout 11 serve them, which
  saves one stage of about 32 ps at SS.
* Top delay from the lanes: every ps taken from the lanes' mean register
  arrival (229.2 ps at SS) can leave the top as fewer delay stages, since
  stages 1 to 12 have a fanout of about 2.
* Top leaves of lane size: 752 leaves of BUFx3 and BUFx4 with 11.4
  registers, at 41.4 ps of cell delay at SS, against BUFx10 leaves with
  45.8 registers at 37.8 ps in the lane. About 190 larger leaves would take
  some 560 buffers and a stage out of the tree, and with them most of the
  2.08 mW of buffer internal power.
* Clock gating of the registers: the flops' clock pins take 6.08 mW per
  lane and 9.28 mW in the top. A tree change cannot reach this power, and
  only a workload with the gates closed shows what the gates save.

9 Figures of release 1.2
========================

The new release is judged against the figures in the following table.
Arrivals are the mean at the registers, midway between early and late.

=============================================== ========= ========= =========
figure                                          SS        TT        FF
=============================================== ========= ========= =========
lane registers from the lane clock pin (ps)     229.2     173.6     142.3
top registers from ``clk_core`` (ps)            477.0     363.9     300.3
lane ``clock_power_mw``                         --        2.971     --
tile ``clock_power_mw`` (top's own tree)        --        5.844     --
lane total power (mW)                           --        64.2      --
power of the top's own cells (mW)               --        42.04     --
tile hold buffers                               2,208
=============================================== ========= ========= =========

10 Checks and what is unchecked
===============================

``make clock-budget`` fails on a missing input or an unparsed line. With the
lane's FF extraction taken out of a copy of the sign-off folder it stopped
with ``FAIL  ntt_clock_budget: lane FF: missing input .../parasitics/FF.spef``,
and with one arrival of the lane's SS tree table replaced by text the
tabulator stopped with ``unparsed value 'abc'``. It also fails when the
clock power it sums differs from sign-off's by more than 1%.

The timer has no setter for a pin's activity by density, which sign-off's
activity file calls, so the session passes the same figures through
``set_power_activity``. The picture tool drew no highlight in its offscreen
mode, so the pictures show the clock nets by their net type over all cells
dimmed, and the tree's buffers are not marked. The flops' clock-pin split
holds their leakage (0.015 mW in the lane and 0.023 mW in the top). The
stage tables show the most common path shape of each group, and the other
shapes are counted but not tabulated here. Neither level was rebuilt.
