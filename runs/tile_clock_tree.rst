.. =============================================================================
.. tile_clock_tree.rst
.. Core and fabric clock trees of the tile
.. =============================================================================

=====================================
Run tile_clock_tree: tile clock trees
=====================================

1 Setup
=======

The trees were built on the placement of ``tile_channels``. The trials ran
with the placed lane abstract, whose views give no clock insertion delay.
The kept tree was built again on a new placement with the routed lane views
of ``lane_route``, which give an insertion delay of 212 to 227 ps at the
slow corner, 168 to 175 ps at the typical corner and 144 to 147 ps at the
fast corner. After the tree, the constraints are read again so that the
port budgets count from the mean arrival, and setup (slow) and hold (fast,
10 ps margin) are repaired.

2 Trials
========

The trials are compared in the following table. Skew and slew are the
builder's figures at the slow corner, the spread is that of the core
registers by the timer with derates, and the slacks are those after repair,
all in ps.

========================================= ====== ====== ====== ======= ====== ========
tree                                      skew   slew   spread WNS     hold   hold
                                                                              buffers
========================================= ====== ====== ====== ======= ====== ========
own trunk to the centre, four corner      <= 130 228    308    -43.4   +10.0  9,756
branches, key-stream branches
own trunk to the centre, key-stream       <= 89  141    372    -115.0  -206.5 9,977
branches
builder from the port, skew limit 20      95     204    152    -39.1   +9.9   7,283
as above, slew aim 50, 16 sinks a leaf    103    121    167    -9.1    +10.0  9,333
as above, skew limit 75                   195    113    262    -71.7   +5.9   8,199
slew aim 50, 16 sinks a leaf, tree        113    121    --     -0.3    +10.0  8,054
evened out after building
========================================= ====== ====== ====== ======= ====== ========

The trunk trials followed the floorplan note: a repeated trunk from the
south edge to the middle of the centre cell, and either a branch to each
corner of the centre cell or the whole rest below the centre, with the
key-stream stations on branches of their own. The tree builder balances each
net that it is given on its own. The sequencer's clock gate, with 1,490
registers behind it, therefore had to be listed as a net of its own, and its
registers were clocked 90 to 180 ps before the rest. In the second trial the
key-stream branches came out about 200 ps early as well. Hold repair then took about 10,000 buffers and
setup still failed. Given the whole clock from its port, the builder
balances the gated branch with the others, so the trunk was dropped.

The worst slews were at the stations of the edge strips, which the builder
reaches last and through long leaf wires. Leaves of 16 sinks and a slew aim
of 50 ps cut the worst slew from 204 to 121 ps. A skew limit of 75 ps was
taken as room for skew on purpose and widened the spread, so the limit stays
at 20 ps. A pass that evens out the built tree then brought setup to
-0.3 ps.

The key-stream stations were left on the common tree. The port budgets
count from the mean arrival of the registers, so a station near the mean
loses no time at its ports. They were nonetheless the last sinks of the
tree (section 3), which is the opposite of the early branch that the
floorplan note plans.

3 Results
=========

The kept tree on the routed lane views is described in the following
table. Latency and slew at the typical corner come from a timing session of
that corner alone.

=============================== =================== ===================
item                            ``clk_core``        ``clk_fabric``
=============================== =================== ===================
sinks                           8,562               33
clock buffers                   626                 6
latency, slow (builder)         285 to 650 ps       168 ps
latency, typical                186 to 498 ps       119 to 135 ps
spread of registers, timer      248 ps              22 ps
skew after evening out          162 ps              4 ps
worst slew at a register,       115 ps              13 ps
slow (builder)
clock pins above 60 ps,         993 (worst 107.7    0
typical                         ps)
=============================== =================== ===================

The earliest core sinks are the lane clock pins, which the builder reaches
ahead of the top's registers by the lanes' insertion delay. The latest is
``u_key_stream.west_data[237]`` in the west strip. The slews above 60 ps are
at the register-file port registers and head slots in the north strip and
at both key-stream stations.

Timing after the tree is listed in the following table. The slow and fast
figures come from a session with both corners, the typical ones from a
session of its own, both on the project constraints. Slacks are in ps.

=============================== ============ ============ ============
item                            slow         fast         typical
=============================== ============ ============ ============
setup WNS, TNS                  -44.4, -842  --           +28.0, 0.0
hold WNS, TNS                   --           -5.6, -136   +0.3, 0.0
``ks_out_*`` against 470 ps     +96.0        --           +186.5
hold buffers added              7,106
=============================== ============ ============ ============

The failing setup ends are scan paths from the ports into the lanes' scan
inputs and ``scan_out[106]``, with half a period each:

    u_lane0/scan_in[10] (ntt_lane)       1157.06 1201.46  -44.39 (VIOLATED)

The repair session itself ended at -57.3 ps and +10.0 ps. The reporting
session reads the constraints afresh on the finished tree, and its mean
arrival differs.

A tree of BUFx12f, BUFx16f and BUFx24 cells alone, tried on the same
placement, narrowed the spread from 248 to 195 ps and the worst slew from
115 to 101 ps. Setup after repair, however, fell from -57.3 to -73.3 ps and
hold repair took 9,111 buffers, so it was not kept.

4 Not checked
=============

The tree fails sign-off's clock rules. The core registers on port paths
spread over 248 ps against 30 ps, and 993 clock pins exceed 60 ps at the
typical corner. Setup fails by 44 ps and hold by 6 ps after repair. The
cause, the late and slow leaves in the edge strips, is not mended, and the
early branch of the key-stream stations is not built. The tree has not
been routed.
