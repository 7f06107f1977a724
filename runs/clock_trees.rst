.. =============================================================================
.. clock_trees.rst
.. Trials that led to the clock trees of release 2.0
.. =============================================================================

===================================================
Run clock_trees: clock trees of release 2.0
===================================================

1 Lane
======

1.1 Tree as kept
----------------

The lane's clock pin sits on the south edge at 110.6 um, and placement puts
the one clock gate 24 um north of it. The tree below the gate is built by
``flow/scripts/lane_clock_tree.tcl`` before the tree builder runs. A root
buffer (BUFx24, SLVT) stands beside the gate and drives eight group
buffers (BUFx16f, SLVT) on wires of twice the width and spacing. Each group
buffer drives the leaf buffers (BUFx8, SLVT) of its clusters. The gated
registers are cut into eight groups and then into clusters of at most 64
registers by recursive bisection of their places, each time across the
longer side, so the clusters are compact and 88 leaves serve 5,589
registers. The tree builder then times only the pin's own net, where the
gate and the two ungated registers (``reset`` and ``stall_q``) sit, and
pads those two with six small LVT buffers to the depth of the gated
registers. The SRAM clock pins hang on their own buffers from the nearest
leaf net, as in release 1.2.

The gate stays where placement put it (it is FIRM during the tree stage),
because a free builder moved it to the middle of the registers and put two
root buffers ahead of it, which cost about 60 ps in release 1.2.

1.2 Figures
-----------

The kept tree was judged on a trial build of the lane from the release 1.2
placement to GDS with sign-off's extraction and power check (``signoff run
--only parasitics,clocks,slack,power,electrical``), trial ``g3`` below. Its
figures against release 1.2 are given in the following table.

================================== ================= =================
figure                             release 1.2       trial g3
================================== ================= =================
mean register arrival, SS          229.2 ps          162.3 ps
mean register arrival, TT / FF     173.7 / 142.3 ps  127.1 / 108.3 ps
register arrivals, SS              223.3 to 241.0    147.6 to 189.5
clock_power_mw                     2.971             2.620 (-11.8%)
lane power                         64.19 mW          63.91 mW
clock buffers                      155               109
setup / hold slack                 +26.2 / +7.8 ps   +33.7 / +9.5 ps
clock-pin slew, typical            32.1 ps           49.6 ps
port registers from the mean       11.5 ps           26.8 ps
hold buffers, tree and route       4,762             4,488
================================== ================= =================

The stages at SS are the port and its wire (10.4 ps), the gate (25.8 ps),
the root with the wires across the lane (47.9 ps, of which 19.6 ps wire),
the group buffers (33.7 ps) and the leaves (44.6 ps). The tree has one
stage less than release 1.2's below the gate and none above it.

Of the clock power, 1.434 mW is the switching of the registers' clock pins,
which no tree changes. The leaves' internal power fell with their number,
from 122 leaves of 45.8 registers to 88 of 63.5, and the ungated branch
takes six small LVT buffers, where the builder's trees with SLVT cells
took nine SLVT ones. The registers spread
over 42 ps at SS, against 18 ps, because the groups near the gate get the
clock first. Setup and hold slack and the port registers stay within their
margins.

1.3 Trials
----------

Each idea was first timed at the tree stage on the release 1.2 placement,
with the tree alone and wires estimated from placement, at the slow corner
with its derates (mean register arrival) and at the typical corner (the
timer's clock group power, default activity). The candidates were then
built to GDS and read by sign-off. The estimates run 10 to 13% above
sign-off's arrivals, the own trees' more than the builder's, so the routed
figures decided.

The tree-stage trials are listed in the following table, with release 1.2's
settings first.

===== ========================================================== ======= ========
trial change                                                     SS ps   TT mW
===== ========================================================== ======= ========
t0    release 1.2: builder's cells, slew 50 ps                    265.5   1.66
t3    builder, LVT BUFx24, 16f, 12f only                          226.2   --
t4    as t3, clock wires estimated on M5                          226.2   --
t6    builder, SLVT BUFx24, 16f, 12f only                         191.8   --
u1    builder, given root and sink cells                          251.6   --
v1    builder, clock inverters only                               288.1   --
w6    builder, SLVT BUFx12f, 10, 8, slew 60 ps                    190.6   1.56
x1    w6 with the gate held in place                              192.7   1.58
x4    x1 with slew 65 ps                                          223.3   1.60
d1    own tree, driver at the gate, root at the middle            198.1   1.47
e1    own tree, gate driving the root at the middle               236.3   1.48
f2    d1 with root BUFx24, groups BUFx16f, 56 registers a leaf    194.4   1.49
g1    own tree, root beside the gate, 56 registers a leaf         176.6   1.49
g3    own tree, root beside the gate, 64 registers a leaf         178.6   1.43
===== ========================================================== ======= ========

The builder's own trees were nine levels deep (t0), and its choice of cells
and slew moved both the depth and the place of the gate from run to run.
With the gate free it sometimes moved it to the middle and added root
buffers ahead of it (u1, w2, x4). The estimate of wire on M5 changed
nothing (t4), because the builder prices its trunks by the layers they will
use. Inverter trees cost less internal power but more switching at their
large inputs (v1).

The routed trials are listed in the following table.

===== =================== ========== ========== ================ ============
trial mean SS / TT / FF   clock mW   lane mW    setup / hold     pin slew TT
===== =================== ========== ========== ================ ============
x1    166.6 / 128.2 / 107.4 2.815    64.05      +36.2 / +9.5 ps  39.5 ps
x1n   166.8 / 128.4 / 107.7 2.802    64.00      +31.8 / +9.0 ps  39.8 ps
d1    176.0 / 136.0 / 114.7 2.644    63.89      +42.3 / +9.1 ps  51.9 ps
g1    160.8 / 125.8 / 107.3 2.730    63.90      +34.5 / +8.8 ps  43.6 ps
g3    162.3 / 127.1 / 108.3 2.620    63.91      +33.7 / +9.5 ps  49.6 ps
===== =================== ========== ========== ================ ============

The builder's best tree (x1) met the arrival but cut the clock power by
5.3% only, because its 115 leaves of 50.8 registers carry 0.56 of its
0.77 mW of internal power. Twice the spacing on every tree net (x1n) took
0.4% off the clock power and was dropped. The own tree with its root at the
middle (d1) met the power but not the arrival: its driver and its root's
wires to the groups cost 64 ps. With the root beside the gate (g1, g3) that
stage went away. Leaves of 64 registers (g3) gave the power with 7.7 ps of
arrival to spare.
