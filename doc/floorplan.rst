.. ===========================================================================
.. floorplan.rst
.. Tile and lane floorplan with derived budgets
.. ===========================================================================

=============================================
Easterly-NTT tile floorplan
=============================================

1 Tile grid
===========

The tile is a square 3x3 grid. The eight lanes fill the ring, and the centre
cell, which has the size of a lane, holds the crossbar, the pass sequencer,
the buffers of both register-file stations and the control registers.
Channels separate the lanes, and strips on all four edges hold the port
stations. The centre cell is not a channel, so the channel width does not
bound it. With a lane side L, a channel C and a strip S, the tile side is

    T = 3 L + 2 C + 2 S = 3 x 137.448 + 2 x 11.976 + 2 x 12.000 = 460.296 um.

The strip is set to 12 um. The channel, at most 12 um by the specification,
is 11.976 um, the widest within that limit that puts every lane origin on the
48 nm track grid of M4 and M5. The core keeps a margin of 1.08 um inside the
die. The centre cell spans 161.424 to 298.872 um on both axes.

In its own orientation a lane has all its signal pins and its clock pin
within 27 um of its south-east corner. The command, feed, reset and scan
inputs stand on the south edge on M5 (x from 110.5 to 136.1 um), and the
transmit, receive and scan outputs on the east edge on M4 (y from 2.8 to
26.9 um). Every lane is placed so that this corner faces the centre cell,
which brings two lanes to each corner of the centre cell. The lanes are
flipped, and none is turned by 90 degrees (S is the flip in both axes). The
placements, as read from the DEF of the routed tile (run ``release_2_1``,
commit ``b719cd6``), are listed in the following table.

=========== ============ ============= ===================== ===================
position    instance     orientation   origin (um)           pin corner at the
                                                             centre cell
=========== ============ ============= ===================== ===================
north-west  ``u_lane0``  N             12.000, 310.848       north-west
north       ``u_lane1``  FN            161.424, 310.848      north-west
north-east  ``u_lane2``  FN            310.848, 310.848      north-east
east        ``u_lane3``  S             310.848, 161.424      north-east
south-east  ``u_lane4``  S             310.848, 12.000       south-east
south       ``u_lane5``  FS            161.424, 12.000       south-east
south-west  ``u_lane6``  FS            12.000, 12.000        south-west
west        ``u_lane7``  N             12.000, 161.424       south-west
=========== ============ ============= ===================== ===================

The centre of one lane's transmit pins and that of another lane's receive
pins are at most 352.6 um apart (Manhattan), between ``u_lane0`` and
``u_lane4`` and between ``u_lane2`` and ``u_lane6``, in both directions.

2 Interfaces
============

Each interface has its pins on one edge of the tile. The edges and the
places of the first and last registers in the routed tile (run
``tile_paths``) are given in the following table.

===================== ======= ====== ==================================================
interface             edge    pins   registers
===================== ======= ====== ==================================================
register file in      north   458    port registers in the north strip, buffer and
                                     feed registers in and just above the centre cell
register file out     north   458    slot registers in the north strip, beat registers
                                     in and just above the centre cell
key stream in         west    513    first key-stream station, west strip
key stream out        east    513    second key-stream station, east strip
AHB-Lite              south   114    slave and control registers in the centre cell
clocks and resets     south   4      clock port at x = 235.2 um
scan                  south   217    chains of the lanes and the top
===================== ======= ====== ==================================================

The register-file ports are spread evenly over the north edge, inputs and
outputs alternating. The buses run between the north strip and the centre
cell down the two channels of the north row, which soft blockages keep clear
of the placer above their lowest 30 um. The key-stream pins are spread over
the middle row on both edges, each bit leaving the east edge at the height
at which it entered the west edge. Each bit crosses the middle row on M6
with a repeater in each channel beside the centre cell (1,026 repeaters in
all).

3 Routing layers
================

The lanes stop at M5, so everything that crosses the tile runs on M6 and M7
over them. The layers are assigned as in the following table.

======== ================ ==================================================
level    layers           use
======== ================ ==================================================
lane     M1 to M5         signals and supply, supply pins on M5
top      M2 to M7         signals, mostly on M6 and M7 over the lanes
top      M6 and M7        supply straps down to the lane supply pins on M5
top      M8 and M9        supply mesh, fed from bump points on M9
======== ================ ==================================================

The bump pitch on M9 is set by the IR-drop analysis against the shares of
section 11.

4 Lane
======

4.1 SRAM placement
------------------

Every SRAM is a ``fakeram_256x64`` of 16.72 x 42.0 um with its 139 signal pins
on M4 along one 42 um edge and its supply pins as M4 stripes across its full
width every 0.768 um. Unturned, it stands 42 um tall with its pins on a
vertical edge, so the pins leave on horizontal M4 and the lane's vertical M5
straps cross its supply stripes.

In the lane's own orientation (routed lane of run ``release``), five SRAMs
stand unturned in a row along the north edge, their tops at 136.368 um, with
gaps of 6 um through which their pins escape. The row runs from x = 7.08 to
114.68 um, which is 5 x 16.72 + 4 x 6 = 107.6 um. The sixth SRAM
(``g_table[0]``) stands on the west edge below the row at (1.08, 46.368) um,
flipped so that its pins face east. The logic fills the rest of the lane
toward the pin corner.

No SRAM is turned by 90 degrees. A turned SRAM would have its M4 pins on a
horizontal edge, along which M4 cannot leave, and its supply stripes would run
parallel to the M5 straps, which would then not cross them.

4.2 Outline
-----------

The lane is square and starts at 52% utilization, counted as the standard
cells of the synthesized netlist and the six SRAMs over the core area:

    A_core = (A_cells + 6 x 702.2 um2) / 0.52,     L = sqrt(A_core).

The planned 28,000 cells gave a lane of 121 um. The outlines were fixed at
RTL freeze (commit ``5c3c3ee``) from the frozen RTL's synthesis, and are held
by the floorplan rules. They are listed in the following table.

====== ============================================== ============ ==============
level  from                                           side (um)    die (um2)
====== ============================================== ============ ==============
lane   38,390 cells of 5,301.3 um2 and six SRAMs at   137.448      18,891.95
       52%, a core of 135.27 um with 1.08 um margins
tile   3 x 137.448 + 2 x 11.976 (channels) +          460.296      211,872.41
       2 x 12 (strips)
====== ============================================== ============ ==============

The routed lane fills 57% of its outline (run ``release``).

5 Clock
=======

Both trees of the core clock are designed for insertion delay and clock
power and built by scripts of the tree stage. Release 1.2's trees, built by
the tree builder, put the lane's registers 229.2 ps after its clock pin and
the top's 477.0 ps after ``clk_core`` at the slow corner, and the stages
that made up those delays are measured in run ``clock_budget``. The trials
that led to the trees below are recorded in run ``clock_trees``.

5.1 Lane tree
-------------

The lane's clock pin sits on its south edge, 27 um from the pin corner, and
placement puts the lane's one clock gate beside it. The gate holds all but
two of the lane's 5,591 registers, so the tree below it carries the lane's
insertion delay and nearly all of its clock power. It is designed for both
and built by ``flow/scripts/lane_clock_tree.tcl`` ahead of the tree builder.

A root buffer (BUFx24, SLVT) stands beside the gate and drives eight group
buffers (BUFx16f, SLVT) across the lane on M4 and M5 wires of twice the
width and spacing. Each group buffer drives the leaf buffers (BUFx8, SLVT)
of its clusters. The registers are cut into eight groups and then into
clusters of at most 64 registers by recursive bisection of their places,
each cut across the longer side, so the clusters are compact and 88 leaves
serve 5,589 registers. Leaves of 64 registers keep the clock-pin slew under
sign-off's 60 ps at the typical corner and cost fewer leaves than the
builder's 46, which carried most of the tree's internal power. The gate is
held in place while the tree is built, since a free builder moved it
toward the middle and put two root buffers ahead of it.

The builder then times only the pin's own net, where the gate and the two
ungated registers (``reset`` and ``stall_q``) sit, and pads those two with
small LVT buffers to the depth of the gated registers, so the paths from
them to the gated registers need no hold delay. The six SRAM clock pins
hang on buffers of their own from the nearest leaf net, on wires of twice
the width and spacing, as in release 1.2.

5.2 Top tree
------------

The core clock enters on the south edge. ``flow/scripts/tile_clock_trunk.tcl``
builds its tree, and the tree builder builds only the fabric clock. A spine
of SLVT buffers (BUFx16f) runs north from the port, with its root in the
south strip, one buffer in each channel that it crosses and one in the
north strip. Each spine buffer but the last also drives a hub beside it,
which feeds the groups and lane clock pins of that row, so the spine's own
stages stay lightly loaded. Each lane clock pin has a driver (BUFx12f)
beside it, fed from the nearest hub.

The top's registers are split into groups by place and by role, as given in
the following table. A register belongs to an early group when a
functional input port reaches its D.

============ ========= ======================================= =======================
group        registers place                                   feed
============ ========= ======================================= =======================
inner        4,661     centre cell and channels                hub 1, 150 um detour
gate         1,491     behind the datapath clock gate          hub 1, the same detour
north        912       north strip, output registers           spine 2, 100 um detour
north_early  469       north strip, input-port registers       spine 2
east         513       east strip, second key-stream station   hub 0, 50 um detour
west_early   513       west strip, first key-stream station    hub 0
============ ========= ======================================= =======================

Every group is built the same way below its root: branches (BUFx12f), taps
(BUFx8) and leaves of about 40 registers, found by clustering of about
equal size. A leaf stands at the centroid of its registers and every buffer
above it in the middle of the box of its loads, so the wires to the far
ends are even. Each leaf takes the size that comes nearest 50 ps to its
registers at the slow corner with their clock edge under 65 ps. The
datapath clock gate stands in place of its group's root.

The groups are balanced by wire, not by buffers. A group that must arrive
later takes a detour on its feed, half its length out along the channel and
back, because wire delay scales alike over the corners where added buffers
would not: groups trimmed to each other by buffers at the slow corner drifted
32 ps apart at the fast one. ``flow/scripts/tile_clock_lanes.tcl`` then
times each group's mean register arrival below its root and each lane's as
its pin arrival plus the mean register latency of the lane's view at that
corner, and puts buffers ahead of group roots and lane pins until each
meets one aim on average over the slow and fast corners.

The input-port registers are clocked early on purpose, so that their hold
needs fewer buffers: the north-strip input registers aim 6% and the west
strip's first key-stream station 3% of the aim earlier than the rest
(``CLOCK_PORT_EARLY``). This is useful skew on the paths from ``coef_in_*``
and ``ks_in_*`` to their first registers, within the 46.9 ps that every port
register keeps from the mean. A group can only stand as early as its
earliest leaf allows, so before the groups are balanced the leaves of these
two groups are brought to their group's latest leaf (``CLOCK_LEAF_TRIM``):
each leaf first takes the size of its own that leaves its gaps at both
corners least, with its registers' clock edge under 65 ps, and takes a
delay buffer ahead of it only where that still leaves it more than 4 ps
early. In release 2.0 (run ``release_2_0``) the north group's leaves spread
over 40 ps at the slow corner and its twelve earliest registers met the
bound first; with the trim they stand within 4.3 ps at placement and over
19 ps after routing, because routing moves the branches against each
other (run ``eco_rounds``). The tree stage leaves the hold of those port
paths to the ECO stage, which repairs them on sign-off's extraction
(section 10), because the stage's wire estimate reads them about 20 ps
worse.

5.3 Scan and port budgets
-------------------------

The scan chains are stitched by location at placement, so a stitch often
joins flops of two leaves of the tree. Once the tree is built, each chain
keeps its flops, its ports and its last flop, and is stitched again leaf by
leaf, in the order of its first stitches, and within a leaf from the latest
clock to the earliest. The last flop stays in place because the buffers
between it and the scan output may drive functional loads too. A stitch inside a leaf then never runs into a later clock, and
only the stitches between leaves need hold delay.

The port budgets count from the mean clock arrival at the top's registers,
so the insertion delay takes nothing from them. Every register on a
functional port path must instead lie within 5% of the period (46.9 ps) of
that mean at every corner (design review, S2). Until release 1.2 the
stations therefore stayed on the common tree. Since release 2.0 the input
stations have groups of their own, which are fed from the same spine and
balanced at both corners, and aim a set share early inside that bound. The
station regions that hold them in the edge strips are released before the
tree is built, so that its leaves stand among the station registers.

The built trees give the figures of the following table, from run
``release_2_1``. The own check of the top's mean against the lanes' is
``make own-clock-report``, and the stage tables are those of ``make
clock-budget`` (run ``clock_budget`` for release 1.2).

============================================== ============ =================
item                                           release 1.2  release 2.1
============================================== ============ =================
lane registers from the lane pin, slow         229.2 ps     163.5 ps
top registers from ``clk_core``, slow          477.0 ps     373.2 ps
top registers from ``clk_core``, fast          300.3 ps     250.6 ps
top's mean arrival after the lanes', slow      -6.3 ps      -9.4 ps
top's mean arrival after the lanes', fast      -8.8 ps      -7.5 ps
port registers from the mean arrival, slow     27.2 ps      31.1 ps
clock-pin slew, typical, tile                  31.6 ps      44.4 ps
clock power, lane / tile                       2.97 / 5.84  2.622 / 5.148 mW
============================================== ============ =================

6 Bank latency
==============

A word must reach its destination bank at most 6 cycles after it leaves a
lane's engine (specification, 4.6). The registered edges on its path are
listed in the following table.

====== ============================== ==============================
edge   register                       place
====== ============================== ==============================
0      pair buffer output             source lane
1      transmit station               source lane, pin corner
2      crossbar station, after 8:1    centre cell, north half
3      receive station                destination lane, pin corner
4      bank write register            destination lane
5      SRAM write                     destination lane
====== ============================== ==============================

The SRAM writes the word 5 cycles after edge 0, so one cycle of the six is in
reserve. Each hop between two edges must close in one cycle. Its data path,
the clock skew it pays, the capturing register's setup time, the 30 ps of
uncertainty and its setup slack add up to the period of 937.5 ps. The top
has no register between a lane pin and the crossbar station, so hops 1 to 2
and 2 to 3 each run from a lane's pin corner to the centre cell or back.

The hops of the worst placement, measured flat at the slow corner (``make
own-path-classes``, run ``release``), are listed in the following table.
Each row is the placement or lane pair with the least setup slack, and the
hold slack is the least of all placements at the fast corner. Times are in
ps, and lib is the capturing register's setup time.

======== ======================= =========== ======= ====== ======= ======== ======
hop      placement               span (um)   delay   skew   lib     slack    hold
======== ======================= =========== ======= ====== ======= ======== ======
0 to 1   every lane              15          136.2   17.7   24.0    +729.5   +19.0
1 to 2   ``u_lane6`` to          328         485.2   6.9    36.3    +379.2   +47.1
         ``u_lane5``
2 to 3   ``u_lane4``             349         449.6   100.2  21.6    +336.1   +101.0
3 to 4   every lane              26          181.3   12.6   26.6    +687.0   +20.0
4 to 5   every lane              126         506.7   12.7   50.0    +338.1   +30.5
======== ======================= =========== ======= ====== ======= ======== ======

The hops of the farthest lane pair, ``u_lane4`` to ``u_lane0``, are listed
in the following table (run ``release``). Of the four pairs farthest apart,
it has the least setup slack on hop 1 to 2.

======== ======================= =========== ======= ====== ======= ======== ======
hop      placement               span (um)   delay   skew   lib     slack    hold
======== ======================= =========== ======= ====== ======= ======== ======
0 to 1   ``u_lane4``             15          136.2   17.7   24.0    +729.5   +19.0
1 to 2   ``u_lane4`` to          301         489.6   -0.7   31.2    +387.4   +105.1
         ``u_lane0``
2 to 3   ``u_lane0``             233         349.7   99.2   33.9    +424.7   +101.0
3 to 4   ``u_lane0``             26          181.3   12.6   26.6    +687.0   +20.0
4 to 5   ``u_lane0``             126         506.7   12.7   50.0    +338.1   +30.5
======== ======================= =========== ======= ====== ======= ======== ======

The span is the Manhattan length through the placed cells of the path. The
crossbar station stands in the north half of the centre cell (its registers
from y = 265 to 305 um), so the hops of the south row are longer than those
of the farthest pair, and hop 2 to 3 into ``u_lane4`` keeps the least slack.
Hop 4 to 5 runs from the bank write enable through the bank's address
select to the SRAM, and its setup of 50 ps comes from the abstract SRAM
model, so its slack is an estimate. Every hop keeps more than 336 ps, so the
five edges hold with a cycle in reserve at every placement. The project's
probe check reads 5 cycles from a lane's engine to the bank write over all
64 lane pairs, on the RTL, the tile's final netlist and both levels' final
netlists (``make check-probes``, run ``release``). That check carries the
bound, since the sign-off command's bench does not look inside the tile,
and ``make signoff`` fails when a lane pair takes more than 6 cycles.

7 Key-stream budget
===================

The key stream is registered once in the west strip and once in the east
strip, and it must cross the tile in exactly two cycles. Both stations are
sinks of the common tree like every other top register (section 5), so they
are clocked late by the lane insertion delay, which the port budgets do not
pay. The port budgets leave the times of the following table inside the
tile, each less 30 ps of uncertainty, against which the measured segments
are set (``make own-path-classes``, run ``flat_ports``, setup at the slow
corner and hold at the fast one). Times are in ps.

============================ ======== ======== ======= ====== ======= ======== ======
segment                      budget   inside   delay   skew   lib     slack    hold
============================ ======== ======== ======= ====== ======= ======== ======
west port to first station   515.0    392.5    198.2   81.5   15.5    +97.3    +17.5
first to second station      --       907.5    511.8   25.1   33.5    +337.2   +88.9
second station to east port  470.0    437.5    284.9   25.2   --      +127.3   +56.8
============================ ======== ======== ======= ====== ======= ======== ======

The hop between the stations spans 523 um through its two repeaters. The
skew of a port segment is that of its register against the register from
which the port budgets count, derates on the clock path included. That
register is the one nearest the mean clock arrival of the top's own
registers, in flat timing as in the tile's sign-off (run ``flat_ports``).
The least hold slack is at the west ports, where the input's minimum delay
is 0.

8 Register-file budget
======================

The register-file ports have an input and an output delay of 375 ps, which
leaves 937.5 - 375 - 30 = 532.5 ps inside the tile each way. The port
registers and the output slot registers stand in the north strip, and the
buses to and from the lanes are registered at both ends, by the feed
registers and the beat registers in and just above the centre cell. The
segments measured flat (``make own-path-classes``, run ``flat_ports``) are
listed in the following table, with the worst lane for the buses. Times are
in ps.

============================== ============= ======= ======= ====== ======= ======== ======
segment                        placement     inside  delay   skew   lib     slack    hold
============================== ============= ======= ======= ====== ======= ======== ======
input ports to first registers north strip   532.5   360.8   81.7   36.5    +53.5    +16.9
last registers to output ports north strip   532.5   427.2   21.5   --      +83.8    +36.0
feed registers to lane         ``u_lane6``   907.5   418.4   102.5  43.8    +342.8   +80.0
lane to beat registers         ``u_lane4``   907.5   348.3   -0.1   31.9    +527.4   +14.2
============================== ============= ======= ======= ====== ======= ======== ======

In flat timing the worst input is ``coef_in_data[294]`` into its port
register, and the worst output is ``coef_out_data[305]``, whose path from
the slot pointer (``read_slot[4]``) through the output multiplexer spans
207 um. The hold figures of the table come from the router's extraction of
the tile, which read the port hold about 10 ps above sign-off's (section
10). On the release 1.1 layout the tile's sign-off reads the worst input of
these ports at +132.4 ps (``coef_out_ready`` into the slot pointer) and
``coef_out_data[305]`` at +144.6 ps at the slow corner, and their least
hold at +6.5 ps (``coef_in_tag[3]``) at the fast corner (run
``release_1_1_final``).

9 Lane I/O budget
=================

One set of lane I/O budgets serves all eight placements. Lane inputs arrive
55% of the period after the mean clock arrival at the lane's registers
(515.6 ps), and the outside of a lane output takes 75% of it (703.1 ps). The
lane's constraints charge the 30 ps of setup uncertainty to the lane on both
sides. A scan input feeds the first register of its chain alone, so its
outside may take 75% of the period, which covers the wire from the tile's
south-edge scan ports to the far lanes. The following table shows the time
that each side then has, and the worst outside share measured in the eight
placements (``make own-lane-budgets``, run ``release_2_1``).

================= ============================== ============= ==================================
side              path                           time (ps)     worst measured (ps)
================= ============================== ============= ==================================
lane, input       lane pin to first register     391.9         --
lane, output      clock to lane pin              204.4         --
lane, scan input  lane pin to first scan         204.4         --
                  register
top, input        top register to lane pin       515.6         410.1 (``u_lane6/cmd_tw_addr[4]``)
top, output       lane pin to top register       703.1         578.5 (``u_lane2/scan_out[10]``)
top, scan input   scan port to lane pin          703.1         533.3 (``u_lane2/scan_in[3]``)
================= ============================== ============= ==================================

The registers that drive the lanes' ``rst_n`` and ``cmd_*`` pins, and the
inverters at their outputs, are placed at the centre of those pins, where
the pin corners of the lanes meet (run ``closure``, section 3). The worst
input, ``cmd_tw_addr[4]`` of ``u_lane6``, keeps 105.5 ps of its budget, the
least margin of any lane pin in the eight placements (run ``release_2_1``).

10 Margins
==========

A figure that meets its limit must also keep the margins of the following
table, so that a rebuild with small changes does not fail. The figures of
run ``release_2_1`` are listed against them. Flat timing judges every mode
and corner, and its rows give the worst.

=============================== ============ ================================= ===========================
item                            margin       measured                          read by
=============================== ============ ================================= ===========================
lane port budget, each lane     20 ps        105.5 ps, ``u_lane6``               ``make own-lane-budgets``
hold, lane                      5 ps         +10.0 ps, fast                    sign-off of the lane
hold, tile                      5 ps         +6.3 ps, fast                     sign-off of the tile
hold, flat, between registers   5 ps         +9.3 ps, fast                     ``make own-flat-timing``
hold, flat, port paths          5 ps         +6.3 ps, fast                     ``make own-flat-timing``
setup, lane                     10 ps        +28.5 ps, slow                    sign-off of the lane
setup, tile                     10 ps        +120.1 ps, slow                   sign-off of the tile
setup, flat, between registers  10 ps        +28.4 ps, slow                    ``make own-flat-timing``
setup, flat, port paths         10 ps        +82.9 ps, slow                    ``make own-flat-timing``
signal slew, lane               10% below    255.5 of 320 ps, 20.2% below      sign-off of the lane
                                the cells'
                                limit
signal slew, tile               as above     280.3 of 320 ps, 12.4% below      sign-off of the tile
=============================== ============ ================================= ===========================

The lane budget margin was set to cover the shift of the top's mean clock
arrival against the lanes' (17.1 ps at the slow corner in run
``tile_signoff``). In run ``release_2_1`` the top's mean arrival
lies 9.4 ps before the lanes' at the slow corner (section 5), within the
margin.
The budgets are measured flat, so the shift is contained in the figures of
section 9.

The lane's ECO stage repairs hold to 8 ps on the router's extraction, the
policy's 5 ps and the 3 ps by which that extraction read the lane's hold
better than sign-off (run ``closure``). Since release 1.1 the tile's ECO
stage times the routed tile on sign-off's own extraction. Only the wires
of its own new buffers are estimated, and in release 2.0, with the input
ports' hold left to it, sign-off read an end that one round had repaired to
12 ps at 3.5 ps, so that round repaired every end to 16 ps (run
``clock_trees``, section 2.6) and padded 529 ends that held without their
buffers. The tile's ECO now runs in two rounds (run ``eco_rounds``): the
first repairs hold to 6 ps on the extraction of the routed base, and the
second, on the extraction of the first round's layout, which reads its new
wires, mends the ends that the estimate read too well to 8 ps, so that its
own few buffers still leave the policy's 5 ps. The tree stage before them
repairs hold to 0 on estimated wires, since the estimate reads the input
ports some 20 ps worse than sign-off. The setup and slew margins cover the
router's extraction, for which sign-off read the worst slew about 10%
slower (run ``tile_signoff``, section 6).

Flat timing judges the paths between registers and macros and the tile's
port paths. Its port budgets count from the register nearest the mean
clock arrival of the top's own registers, as in the tile's sign-off, which
times the lanes as macros (run ``flat_ports``). On the router's extraction
of the tile, which flat timing read up to release 1.0.1, the flat port hold
stood about 10 ps above sign-off's. Since release 1.1 flat timing reads
sign-off's extraction of both levels. In run ``release_1_1_final`` flat
port hold reads +10.7 ps at the slow corner and +7.0 ps at the fast one,
where the tile's sign-off reads +10.7 ps (``coef_in_data[348]``) and
+6.5 ps (``coef_in_tag[3]``). The worst flat port slacks of the ``func``
mode come within 0.5 ps of sign-off's.

A figure that keeps less than its margin is a miss. Misses are listed with
their figures in the run records. Every figure in the table above keeps its
margin.

The revision 2 ECO of release 1.2 (run ``release_1_2``) keeps every margin
too. Its tile reads hold +6.4 ps at the fast corner and setup +71.3 ps at the
slow one, flat timing +6.4 ps of hold between registers and on the port
paths and +28.8 and +71.4 ps of setup, and the lane budgets keep 62.9 ps at
``cmd_tw_write``, whose net the ECO's new register loads. The other rows are
unchanged.

11 IR drop
==========

The static IR-drop limit is the specification's 3% per rail. Because the
drops of the two levels add, the limit is shared out between them as in the
following table, with the drops of the release 1.1 layout (run
``release_1_1_final``).

========= ======= ====================================== ================== =========================
level     share   measured from                          drop               read by
========= ======= ====================================== ================== =========================
lane      1.0%    the lane's supply pins on M5           VDD 0.51%,         sign-off of the lane
                                                         VSS 0.67%
top       2.0%    the bumps on M9 to the lane supply     VDD 1.33%,         ``make own-ir-top``
                  pins                                   VSS 1.41%
top       2.0%    the bumps on M9 to the top's own       VDD 1.36%,         ``make own-ir-top``
                  cells                                  VSS 1.45%
sum       3%      the bumps to the lane's cells          VDD 1.84%,         ``make own-ir-sum``
                                                         VSS 2.08%
========= ======= ====================================== ================== =========================

The top's figures come from the project's own check, which draws each lane
cell's power at the tile's M5-M6 vias on the lane's M5 straps. A standard
cell draws at the nearest via of the nearest strap, and an SRAM evenly over
the vias on the straps that cross its outline (21 to 32 a rail), since the
SRAM's M4 supply stripes join every strap that crosses it. The lane's power
is its sign-off power table with 3 mW added to each SRAM, 64.19 mW a lane.
The worst drops at the lane pins lie inside SRAM outlines of ``u_lane5``
(VDD) and ``u_lane1`` (VSS), and those at the top's cells on a port buffer
of the east strip (VDD, at 452.8, 159.6 um) and on a clock buffer of the
north strip (VSS, at 264.8, 457.9 um).

With each lane's power spread evenly over its 625 vias a rail, the check
reads 0.82% (VDD) and 0.92% (VSS) at the lane pins and 1.41% and 1.34% at
the top's cells (run ``release_1_1_final``). On the release 1.0 layout,
with each SRAM drawn at the single via nearest its centre, it read 5.57%
and 5.46% at the lane pins, although the layout gives each SRAM 21 to 32
vias a rail (run ``tile_ir_release``, section 8.3).

The check is calibrated on the sign-off command's reading of the top's
cells alone, with each lane at 1 pW. On the release 1.0 layout the command
read 1.05% (VDD) and 1.17% (VSS) and the check 1.06% and 1.22%, 0.4% and
4.2% higher (run ``tile_ir_release``, section 8.2). The tile's grid has an
M8 and M9 mesh of 10.8 um pitch a rail and one more M5 pair at the east
core edge (run ``tile_ir``, section 6).

The sign-off command draws each lane's whole power at one node of its
supply pins. It reads 6.17% (VDD) at ``u_lane5`` and 5.40% (VSS) at
``u_lane3`` (run ``release_1_1_final``, version 1.6d), against 2.0%. This
reading stays open as a fault of the command, so the tile is not signed
off.

The sign-off command adds the specification's 3 mW a bank to the SRAM
model's own power, so each lane carries 36.0 mW of SRAM power (run
``release``). That is twice the 18 mW of six banks at 3 mW, which earlier
issues of this note gave. If the model's power was meant as the whole, the
lane power and both drops are pessimistic. All of these figures are
estimates, since the SRAM model is abstract.

12 Sources of the figures
=========================

The figures of this note come from the runs of the following table. Each
run has its record under its name.

=============================== ============================ =================================
run                             target                       layout read
=============================== ============================ =================================
``release``, commit ``dffdbee`` ``make own-path-classes``    routed tile after its ECO stage,
                                                             database sha256
                                                             ``9fe45463c0477be1``, DEF sha256
                                                             ``9e91e3901fe2f84c``, with the
                                                             routed lane, database sha256
                                                             ``0bfd54288a4c55ea``
``release``                     ``make signoff``, with the   the same tile and lane
                                own checks
``release``                     ``make check-probes``        the RTL and the final netlists
``flat_ports``, commit          ``make own-flat-timing``,    the same tile and lane
``09a7fef``                     ``make own-path-classes``
``tile_ir_release``, commit     ``make own-ir-top``,         the same tile and lane
``44389cf``                     ``make own-ir-sum``, the
                                command's ``ir`` check
``release_1_1_final``, commit   ``make signoff``, with the   routed tile of release 1.1 after
``bfb107a``                     own checks                   its ECO stage, database sha256
                                                             ``702712d00c01ccee``, DEF sha256
                                                             ``35b6ad3991c207b9``, with the
                                                             same lane
``closure``, ``tile_ir``        trials of the margins and of earlier layouts of the tile
                                the grid
``tile_paths``                  ``make own-path-classes``    the places of section 2, on an
                                                             earlier layout of the tile
=============================== ============================ =================================

Every figure that rests on the SRAM model, its timing and its power, is an
estimate, because the model is abstract and characterized at the typical
corner only.
