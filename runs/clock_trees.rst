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

===== ===================== ========== ========== ================ ============
trial mean SS / TT / FF     clock mW   lane mW    setup / hold     pin slew TT
===== ===================== ========== ========== ================ ============
x1    166.6 / 128.2 / 107.4 2.815      64.05      +36.2 / +9.5 ps  39.5 ps
x1n   166.8 / 128.4 / 107.7 2.802      64.00      +31.8 / +9.0 ps  39.8 ps
d1    176.0 / 136.0 / 114.7 2.644      63.89      +42.3 / +9.1 ps  51.9 ps
g1    160.8 / 125.8 / 107.3 2.730      63.90      +34.5 / +8.8 ps  43.6 ps
g3    162.3 / 127.1 / 108.3 2.620      63.91      +33.7 / +9.5 ps  49.6 ps
===== ===================== ========== ========== ================ ============

The builder's best tree (x1) met the arrival but cut the clock power by
5.3% only, because its 115 leaves of 50.8 registers carry 0.56 of its
0.77 mW of internal power. Twice the spacing on every tree net (x1n) took
0.4% off the clock power and was dropped. The own tree with its root at the
middle (d1) met the power but not the arrival: its driver and its root's
wires to the groups cost 64 ps. With the root beside the gate (g1, g3) that
stage went away. Leaves of 64 registers (g3) gave the power with 7.7 ps of
arrival to spare.

2 Top
=====

2.1 Method
----------

The trials below start from the placement of the revision 2 tile, built
from synthesis at commit ``f4e73b3`` with the lane rebuilt at that commit
(mean register latency 154.0, 120.1 and 102.0 ps at SS, TT and FF). The
tree trials ran the tree stage alone on a copy of the placement and were
timed on estimated wires in two sessions, slow with fast and typical
alone. Arrivals are midway between the early and late arrival, and groups
are given as their mean from the top's mean. Clock power is the timer's
clock group at TT with its default activity. Hold buffers are classed by
the first driver ahead of each chain: d an input port, a a register whose
chain ends on a scan input, e the rest.

The routed candidates ran the tile's flow from placement through the ECO
stage (``make eco-tile``) and were timed on the open extractor's SPEF of
the final layout, which sign-off reads.

2.2 Trials
----------

The trials are listed in the following table, arrivals in ps. Lanes is the
top's mean less the lanes' mean at SS and FF, early the worse mean of the
two early groups from the top's mean at SS and FF. The hold counts of the
routed rows are those of the final layout, with the 84 of placement.

===== ============================================== ======= ======= ======= ======= ====== ====== ===========
id    change                                         top SS  top FF  lanes   early   clock  clock  hold
                                                                     SS/FF   SS/FF   cells  mW     a/d/e
===== ============================================== ======= ======= ======= ======= ====== ====== ===========
a1    spine, groups, taps of 240, builder leaves     408.7   273.9   -8/-8   -39/-8  613    7.02   --
a2    own leaves of 32 under taps and branches       414.0   273.9   -8/-10  -38/-7  415    5.50   112/956/361
a4    inner group fed over a 150 um detour           382.5   256.8   -6/-7   -37/-17 352    4.82   117/918/359
a6    detours for inner, north, east, none for gate  442.5   301.1   -10/-2  -44/-30 386    5.13   245/750/2,061
a8    lanes on one hub for each spine buffer         454.1   307.6   -8/0    -41/-33 403    5.25   111/600/554
b6    a hub beside each spine buffer, buffers in     389.2   262.7   -7/-7   -44/-26 354    4.96   --
      the middle of their loads' box
b9    buffer beside the gate, leaves sized to 46 ps, 369.4   252.1   -7/-6   -40/-23 338    5.19   110/519/590
      early share 0.12
b11   b9 with inner and gate on one detour           369.6   253.7   -9/-6   -40/-26 338    5.16   102/632/282
c2    b11 routed                                     355.8   242.8   -7/-5   -51/-37 341    5.04   103/638/288
c3    c2, repeaters every 100 um, west share 0.08    366.1   248.6   -6/-4   -43/-38 354    5.17   104/687/279
c4    c3, shares 0.09/0.065, input ports kept from   364.4   246.9   -7/-5   -36/-30 --     --     93/1,220/270
      the tree stage's hold pass
c5    c4, ports kept from both repair passes, L-Vt   373.8   252.3   -5/-3   -47/-36 346    4.99   78/34/341
      roots and feeds, leaves to 50 ps
c6    c5, 160 um repeaters, leaves of 40, shares     372.6   249.3   -4/-3   -35/-28 326    4.87   56/186/180
      0.09/0.035
c7    c6, west share 0.025, east detour 50 um, ECO   374.3   252.0   -5/-4   -35/-30 323    4.88   90/452/153
      hold margin 12 ps
===== ============================================== ======= ======= ======= ======= ====== ====== ===========

The first trials, on the release 1.2 lane (223.0 ps inside at SS), are
listed in the following table. They are given for the cause they show and
are not comparable with the rows above.

===== ============================================ ======= ======= ======= ====== ======= ======
id    change                                       SS      TT      FF      clock  clock   hold
                                                                           cells  mW      cells
===== ============================================ ======= ======= ======= ====== ======= ======
T0    release flow on the new placement            498.6   382.0   315.6   858    5.78    2,358
T1b   builder alone, lanes left off, leaves of 30  428.5   327.9   270.2   447    5.26    --
      within 40 um
T4    own trunk, every tap trimmed at SS           446.1   345.5   288.7   600    6.93    4,490
===== ============================================ ======= ======= ======= ====== ======= ======

2.3 Findings
------------

The spine sets the insertion delay. Its three stages reach the north strip
at about 170 ps at SS, and a group's own four levels take about 110 ps
more. Loading each spine buffer only with the next one and a hub (b6
against a8) took about 15 ps from each spine stage.

Own leaves cost far less power than the builder's below taps (a2 against
a1, 7.02 to 5.50 mW). The builder's leaves held 15.6 registers on average,
and its tree under the clock gate took 153 ps. Leaves of 36 to 40
registers with taps and branches of the regular Vt bring the clock group
to 4.9 to 5.2 mW on the timer. In sign-off's table of c2 the leaves draw
3.84 of 5.15 mW, most of it the switching of the registers' clock pins.

Trim buffers are cell delay, and a group fed over a long wire has more
wire delay, so a group trimmed to another at SS drifts apart at FF (T4).
Feeding the inner group over a detour (a4) gave it the strips' make-up,
and the early groups' lead at FF grew from 8 to 17 ps. A group that lacks
the detour of its data partner drifts the other way: in a6 the gated
registers lay 19 ps before the mean at FF and 8 ps after it at SS, and
the feed registers behind the gate took 2,061 hold buffers of class e.
With the gate on the inner group's detour (b11) class e fell to 282.

The estimate of the tree stage reads the long horizontal feeds to the
east and west strips slower than the routed layout. On c2 the west strip's
root was reached 25 ps earlier at SS on the extraction than on the
estimate, against 8 ps at the end of the spine, and the west strip's input
registers ended 57.6 ps before the mean at SS, where sign-off allows
46.9 ps. The west share was therefore cut to 0.025 and the east detour to
50 um.

The tree stage repaired hold to 0 on the estimate, which reads the input
ports worse than the extraction, and class d stayed at 630 to 690 buffers
(c2, c3) although the early groups lay 21 to 37 ps before the mean at FF
on the extraction. Keeping the input ports from the tree stage's hold pass
alone did not help (c4, 1,220), since the router's setup pass pads hold
too. Kept from both passes (c5), the ports were left to the ECO, which
found 270 ends under 6 ps on sign-off's extraction and mended them with
36 buffers and 242 resized cells. The hold buffers fell to 453, and to
422 on c6. Sign-off then read one port end of c6 that the ECO had mended
to 6 ps at -0.4 ps (``ks_in_data[484]`` into ``u_key_stream.west_data``,
fast corner), behind a port buffer that the same ECO had added, so the
ECO's margin was raised to 12 ps. On c7 it found 708 ends under that
margin and mended them with 623 buffers and 211 resized cells.

The tree stage's setup pass removed the 84 hold buffers that placement had
put at the input ports, so the tree stage of c7 leaves 72.

2.4 Routed candidate c7
-----------------------

Candidate c7 is the design of the floorplan note (section 5.2), routed through the ECO stage
(``make eco-tile``) and checked by ``signoff run signoff/ntt_tile.toml
--only slack,clocks,electrical,power``. Its figures on the extraction of
the final layout are given in the following table.

=============================================== ========= ========= =========
figure                                          SS        TT        FF
=============================================== ========= ========= =========
top registers, mean from ``clk_core`` (ps)      374.3     295.7     252.0
lanes' registers, mean (ps)                     379.6     298.7     255.5
top less lanes (ps)                             -5.3      -3.0      -3.6
input-port registers from the mean (ps)         -46.6 to  -40.2 to  -37.4 to
                                                -17.5     -10.4     -6.2
output-port registers from the mean (ps)        -32.0 to  -27.0 to  -24.6 to
                                                +10.0     +14.2     +16.7
clock-pin slew, worst (ps)                      --        43.5      --
worst hold, func (ps)                           +15.9     +11.5     +9.7
clock cells                                     323
sign-off's ``clock_power_mw``                   --        4.99      --
hold buffers, all classes                       695
hold buffers, scan stitches (a)                 90
hold buffers, input ports (d)                   452
hold buffers, the rest (e)                      153
=============================================== ========= ========= =========

The worst input-port register of c7 lies 46.6 ps before the mean at SS,
0.3 ps inside the bound, in the west strip, whose registers spread over
21 ps. The groups' own spread, not their mean, is what is left to gain.

2.5 Not checked
---------------

Sign-off's slack, clocks, electrical and power checks passed on c7. Its port skew is 46.55 ps against the bound of
46.875 ps, so a small change of the layout can fail it. No other check was
run, nor flat timing (``make own-flat-timing``), the lane budgets or the
hand-off. The hold buffers were classed by the script of this record, not
by ``make own-hold-classes``, which needs a sign-off run of the new lane as
well. The trials ran on a placement without the spare groups that the flow
gained since, and with the lane of ``f4e73b3``, not that of ``ce9f687``.

2.6 With the spare groups and the kept lane
-------------------------------------------

The kept flow adds the spare groups after global placement and takes the
lane of trial g3, so the top's placement and the lanes' latency differ
from c7's. Two builds of that flow were read by sign-off before the
release run. With c7's early shares (9% north, 2.5% west) the clocks check
failed: 17 of 2,423 port registers lay over the bound at the slow corner,
the worst, ``u_input_station.port_data[12]``, 64.5 ps before the mean. The
north strip's input registers then spread from 64.5 to 3.3 ps before the
mean. With shares of 2.5% north and 1.5% west the worst port register lies
42.4 ps before the mean. Twelve of the north group's registers lie 40 to
45 ps before it and the next ones 10 ps later, so those twelve set the
bound. The top's mean fell from 377.6 to 369.9 ps at the slow corner,
because the north group had set the aim of the balance.

The input registers then lie close to the mean at the fast corner (median
+2.4 ps in the north strip), so their hold needs delay again. The ECO
inserted 1,136 hold buffers, 1,199 stand in the final netlist (660 on
``coef_in_data``, 287 on ``ks_in_data``, 252 on register paths), and the
tile's hold is +3.5 ps at the fast corner (``ks_in_data[446]``), under the
5 ps margin, where the ECO had repaired to 12 ps on its own reading. Flat
timing reads the port hold at +4.5 ps. These are misses of release 2.0 and
are listed with their figures in ``runs/release_2_0.rst``. Clocking those
twelve registers later would let the group as a whole stand earlier, which
is the next step.


2.7 After release 2.0
---------------------

That next step was taken in run ``eco_rounds``. The leaves of both input
groups are now trimmed to their group's latest leaf before the groups are
balanced, by the leaf's own size and, where needed, a delay buffer ahead
of it, and the groups aim 6% (north) and 3% (west) early. On trial t2 of
that run the worst port register lies 36.6 ps before the mean at the slow
corner, against 42.3 ps in run ``release_2_0``. The hold buffers fell
mainly because the ECO now repairs in two rounds to 6 and 8 ps instead of
one round to 16 ps, not because of the shares: trial t4 clocked the north
group at its own delay, 30.7 ps before the mean, and took the hold buffers
from 782 to 541, but left its worst register only 4.2 ps inside the bound.
