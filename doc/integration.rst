.. ===========================================================================
.. integration.rst
.. Tile clocks, supply, pins, views and scan for chip integration
.. ===========================================================================

=============================================
Easterly-NTT tile integration notes
=============================================

1 Design
========

The tile is one hard block of 460.296 um square in ASAP7, routed to GDS. It
holds eight instances of the hardened lane partition ``ntt_lane`` (137.448 um
square, six ``fakeram_256x64`` SRAMs each, 48 in all) in a ring around the
top, which holds the transpose crossbar, the pass sequencer, the control
registers and the 512-bit key-stream pass-through. The tile has two clocks,
two resets, one supply pair on M9 and 2,277 signal pins on its four edges.
Its functions and registers are defined in the tile specification and the
tile interface, and its floorplan in the floorplan note.

The lane is signed off. The tile is not signed off, because the sign-off
command's static IR reading of it is open (sections 4.3 and 11). Every
figure below names its run, as listed in the implementation runs, and the
commit it was made from. Most come from run ``release_2_1``, which
declares release 2.1 of the tile. In a new clone of commit ``b719cd6``, both
levels were built from synthesis, and ``make signoff`` and ``make handoff``
then read the same layouts. Figures that later releases left unchanged,
such as the pin places along the edges, still name run ``release``, which
is release 1.0 of the tile, built in a clean checkout of commit
``dffdbee``.

2 Clocks
========

2.1 Clock ports
---------------

The tile takes two clocks, which are asynchronous to each other. Both enter
on the south edge, at the places that the routed tile of run ``release``
(commit ``dffdbee``) gives them. They are listed in the following table.

============== ========= ============ ========== ================== ==================================
port           layer     x (um)       functional shift              synchronous to it
============== ========= ============ ========== ================== ==================================
``clk_core``   M5        235.164      937.5 ps   10 ns (100 MHz)    coefficient ports, key stream
``clk_fabric`` M5        294.492      2.0 ns     10 ns (100 MHz)    AHB-Lite slave, ``rst_fabric_n``
============== ========= ============ ========== ================== ==================================

The core clock runs at 1.067 GHz. Its tree is built over the whole tile from
the port, which stands near the middle of the south edge, below the centre
cell where the tree branches. The control registers
sit in the core domain, and the AHB-Lite slave reaches them by a request
and acknowledge handshake through two-flop synchronizers. The two clocks
therefore need no phase relation at the chip. In shift mode both clock
ports carry the 100 MHz shift clock (section 9).

2.2 Memory controller and key stream
------------------------------------

The specification relates the core clock to the memory side in one place
only. It gives the core clock as one sixth of the 6.4 Gb/s HBM3 pin rate
(specification, section 1). It names no memory controller, says nothing of
that controller's clock or of its phase against ``clk_core``, and gives the
key stream no timing against any clock but ``clk_core`` (specification,
section 5.8, and the tile interface, section 4). The key stream has no
ready and no synchronizer, so a source in another clock domain needs its
crossing outside the tile.

2.3 Insertion delay
-------------------

The port budgets count from the mean clock arrival at the tile's own
registers, not from the clock port (section 8). The chip must therefore
know the tile's insertion delay. Release 2.0 built both clock trees for it
(floorplan note, section 5), and the mean arrivals from the clock port are
listed in the following table, in ps.

============================== ======= ======= ======= =====================================
item                           slow    typical fast    run
============================== ======= ======= ======= =====================================
``clk_core``, top registers    373.2   294.3   250.6   ``release_2_1``, ``b719cd6``
``clk_core``, lanes' registers 382.6   301.1   258.0   ``release_2_1``, ``b719cd6``
``clk_fabric``, top registers  161.1   122.8   101.5   ``release_2_1``, ``b719cd6``
port registers from the mean   31.1    26.5    24.8    ``release_2_1``, ``b719cd6``
worst clock-pin slew           --      44.4    --      ``release_2_1``, ``b719cd6``
============================== ======= ======= ======= =====================================

Release 1.2 clocked the top's registers 477.0, 363.9 and 300.3 ps after
``clk_core`` (run ``release_1_2``), so the spread between the corners that
the chip must balance fell from 177 ps to 122.6 ps. Every port register
must lie within 5% of the period (46.9 ps) of the mean, and every clock pin
within 60 ps of slew at the typical corner. The input-port registers of the
north and west strips are clocked a few percent early on purpose, so their
worst lies 31.1 ps before the mean at the slow corner.

Both levels hold spare cells for metal-only changes: 48 groups in each lane
and 112 in the top, each of two NAND2, two NOR2, two inverters, a buffer,
an AO21, an OA21, an AO22 used as a multiplexer and a plain flop, tied low
with outputs open, so that no site lies more than 40 um from a spare of
each kind. The hand-off notes (section 8) list them and say how a
metal-only ECO takes one. The spare flops' clock pins are tied low, so they
are no sinks of the trees above.

3 Resets
========

Both resets are active low, and both clocks must run during either reset.
The resets are listed in the following table.

================ ================================== =================================== ==============================
port             timing                             minimum length                      constraint
================ ================================== =================================== ==============================
``rst_core_n``   asynchronous, both edges           16 core cycles and 4 fabric cycles  one core period, no hold check
``rst_fabric_n`` released synchronously, HRESETn    8 fabric cycles                     900 ps input delay, fabric
================ ================================== =================================== ==============================

``rst_core_n`` is synchronized by two flops in the core domain, which then
use it as a synchronous reset, and by two flops in the fabric domain for the
ERROR response of the slave. ``rst_fabric_n`` comes from the fabric with the
bus and is used as a synchronous reset.

The effect of each reset alone is given in the following table
(specification, section 6.1, and the tile interface, sections 6.2 and 6.3).

================ ==========================================================================
reset            effect alone
================ ==========================================================================
``rst_core_n``   Empties the input and output buffers, stops every pass, loses every
                 transform in flight, invalidates both table sets and returns the
                 registers to their reset values. ``coef_in_ready`` and
                 ``coef_out_valid`` are low, and AHB-Lite transfers end with ERROR in
                 the windows of the tile interface, section 6.2. Afterwards the input
                 station drops beats up to the first beat with the first mark. The key
                 stream is not affected.
``rst_fabric_n`` Returns the AHB-Lite slave to idle. A transfer in progress gets no
                 response, and a write that had reached the core domain may still take
                 effect there. Core registers, passes, coefficient ports and key stream
                 are not affected.
================ ==========================================================================

The exact windows of both resets, edge by edge, are those of the tile
interface, section 6.

4 Supply
========

4.1 Grid
--------

The tile has one voltage domain with the nets ``VDD`` and ``VSS`` at 0.7 V.
Its supply pins are the M9 straps of the top's mesh, 42 of ``VDD`` and 43 of
``VSS``, which run the full height of the tile. The lanes bring their
supplies out as 25 M5 straps a rail, which the top's M6 straps cross. The
grid is given in the following table.

====== ============== ========= ========== ==================================================
layer  direction      width     pitch      use
====== ============== ========= ========== ==================================================
M1, M2 rails          0.018 um  0.54 um    standard cell rows of the top
M5     vertical       0.12 um   5.4 um     top's cells in strips, channels and centre cell,
                                           and the lanes' own straps and supply pins. One
                                           more pair stands 1.4 um inside the east core
                                           edge, under the output port buffers.
M6     horizontal     0.288 um  5.4 um     straps over everything, down to the lanes' M5
M7     vertical       0.544 um  10.8 um    straps over everything
M8     horizontal     1.6 um    10.8 um    mesh
M9     vertical       1.6 um    10.8 um    mesh and the tile's supply pins, fed by the bumps
====== ============== ========= ========== ==================================================

A pitch is that of one rail, and the other rail's strap stands beside it.
On M8 and M9 the ``VSS`` strap lies 2.6 um west of or below its ``VDD``
strap (1.0 um of space). The grid is that of the routed tile of run
``release``. The M8 and M9 pitch was halved from 21.6 um, and the east M5
pair added, to bring the tile's own IR drop within its share (run
``tile_ir``).

4.2 Bump plan
-------------

The bumps sit on the M9 straps. Each rail has a bump on every fourth strap
of its own and every 43.2 um along it, so the bump pitch is four strap
pitches each way. The ``VSS`` grid is staggered against the ``VDD`` grid by
half a bump pitch along the straps (21.6 um) and by 19.0 um across them,
which places each ``VSS`` bump near the middle of a square of four ``VDD``
bumps. A bump feeds its strap at three points 6 um apart, along the 16 um
of strap that its pad covers. The plan is given in the following table,
with bump centres in tile coordinates.

====== ======= ================================ ================================ ============
rail   bumps   x of the columns (um)            y of the rows (um)               feed points
====== ======= ================================ ================================ ============
VDD    121     5.68 to 437.68, 11 columns       14.2 to 446.2, 11 rows           363
VSS    110     24.68 to 456.68, 11 columns      35.8 to 424.6, 10 rows           330
====== ======= ================================ ================================ ============

The plan has one generator, ``scripts/bump_plan.py`` (``make bump-plan``).
It writes the feed points into ``signoff/ntt_tile_bumps.toml``, which the
tile's sign-off configuration includes and the project's own IR check reads,
and the M8 and M9 mesh pitch and offset into ``flow/ntt_tile/bumps.tcl``,
which the tile's grid script sources, so that bumps and mesh cannot drift
apart. ``make bump-plan`` fails where the generated files differ from those
committed. The generated points equal, coordinate for coordinate, the list
that the tile's sign-off read in run ``release``. A chip bump map must put a
bump of the right rail at each centre above, or the IR figures of section
4.3 no longer apply.

4.3 Power and IR drop
---------------------

The static IR limit is the specification's 3% a rail, shared out as 1.0%
for the lane from its M5 supply pins and 2.0% for the top from the bumps to
the lane supply pins (floorplan note, section 11). The power and the
readings of run ``release_2_1`` are listed in the following table.

================================ ========= ================================== ================================
item                             limit     figure                             run
================================ ========= ================================== ================================
lane power                       --        63.9 mW, 36.0 mW of it SRAM        ``release_2_1``, b719cd6
tile power, lanes included       --        552.3 mW (8 x 63.9 mW and 41.2 mW  ``release_2_1``, b719cd6
                                           of the top)
lane IR drop, VDD                1.0%      0.55%                              ``release_2_1``, b719cd6
lane IR drop, VSS                1.0%      0.54%                              ``release_2_1``, b719cd6
tile IR drop, sign-off, VDD      2.0%      6.14% at ``u_lane5`` (open)        ``release_2_1``, b719cd6
tile IR drop, sign-off, VSS      2.0%      5.35% at ``u_lane3`` (open)        ``release_2_1``, b719cd6
tile IR drop, own check, VDD     2.0%      1.33% (lane pins 1.33%, top alone  ``release_2_1``, b719cd6
                                           1.02%)
tile IR drop, own check, VSS     2.0%      1.51% (lane pins 1.41%, top alone  ``release_2_1``, b719cd6
                                           0.98%)
lane and top summed, VDD         3%        1.88% (lane 0.55, top 1.33)        ``release_2_1``, b719cd6
lane and top summed, VSS         3%        1.95% (lane 0.54, top 1.41)        ``release_2_1``, b719cd6
================================ ========= ================================== ================================

Power is that of the workload test at the typical corner, about 0.80 A a
rail for the tile at 0.7 V. The lane's power holds the specification's
3 mW a bank, which the sign-off command adds to the SRAM model's own power
(section 10).

The sign-off command's reading of the tile is a fault of the command. Its
static solver draws each lane's whole power at one node of the lane's supply
pins (6.14% at ``u_lane5`` at 227.8, 80.7 um), while the lane's own sign-off
feeds the lane over all 25 of its straps. The project's own check (``make
own-ir-top``) stands in for it. It draws each lane's current where the
lane's cells draw it, from the lane's power table and its DEF moved by the
lane's placement: a standard cell at the nearest point where a tile M6 strap
lands on the lane strap that feeds its row, and an SRAM evenly over the 21
to 32 such points a rail inside its outline, since the SRAM's M4 supply
stripes join every lane strap that crosses it. The worst drop at those
points is the top's part of the sum. Spread evenly over all 625 points a
rail, as the check did in run ``release``, the lanes read 0.81% (VDD) and
0.92% (VSS) in run ``release_2_1``. With each SRAM at the one point
nearest its centre they read 5.57% and 5.46% on the release 1.0 layout (run
``tile_ir_release``), a current path that the lane's DEF does not have.

The own check is calibrated on the command's reading of the top's cells
alone, with each lane at 1 pW, and takes the workload's instance powers of
the sign-off run and the kit's sheet and cut resistances. The two readings
of the top alone are compared in the following table, from run
``tile_ir``. That run also halved the M8 and M9 pitch to 10.8 um and added
the east M5 pair (section 4.1).

================================ ============= ============= ============ ============
layout                           rail          command       own check    difference
================================ ============= ============= ============ ============
earlier tile, 21.6 um mesh       VDD           1.67%         1.71%        +2.4%
earlier tile, 21.6 um mesh       VSS           1.53%         1.64%        +7.0%
rebuilt tile, 10.8 um mesh       VDD           0.85%         0.92%        +8%
rebuilt tile, 10.8 um mesh       VSS           0.99%         1.17%        +19%
release 1.0 layout               VDD           1.054%        1.058%       +0.4%
release 1.0 layout               VSS           1.172%        1.221%       +4.2%
================================ ============= ============= ============ ============

The own check reads higher than the command on every layout, so its figure
is the more pessimistic one. The calibration on the release 1.0 layout
comes from run ``tile_ir_release``, in which the command's whole reading of
the tile, with command version 1.6d, stayed at 6.17% and 5.40%. In run
``release_2_1`` it reads 6.14% and 5.35%, and the own check's worst drop
lies on a lane sink of ``u_lane6`` for VDD (73.0, 34.4 um) and on a clock
spine buffer of the north strip for VSS (235.8, 453.1 um). Every figure of the
own check meets its limit, but the tile's static IR drop stays open on the
command's figure.

5 Edges and pins
================

5.1 Pin groups
--------------

Each interface has its pins on one edge and its first or last registers in
the 12 um strip along that edge (floorplan note, section 2). The pin groups
of the routed tile (``eco/6_final.def`` of run ``release``, commit
``dffdbee``) are listed in the following table.

====== ====================================== ====== ====== ============================ =========
edge   ports                                  pins   layer  span along the edge (um)     status
====== ====================================== ====== ====== ============================ =========
north  ``coef_in_*``, ``coef_out_*``          916    M5     x 21.804 to 439.020          fixed
west   ``ks_in_data``, ``ks_in_valid``        513    M4     y 168.732 to 291.612         fixed
east   ``ks_out_data``, ``ks_out_valid``      513    M4     y 168.732 to 291.612         fixed
south  ``ahb_*``, clocks, resets, scan        335    M5     x 0.732 to 459.612           fixed
all    ``VDD``, ``VSS``                       85     M9     full height, 10.8 um pitch   fixed
====== ====================================== ====== ====== ============================ =========

On the north edge the bits of ``coef_in_data`` and ``coef_out_data``
alternate, bit 0 at the west end, and the valid, ready and tag pins follow
at the east end. The key-stream pins stand at 0.24 um pitch beside the
middle row of lanes, bit 0 lowest, and bit n of ``ks_out_data`` lies at the
same height as bit n of ``ks_in_data``. Every pin stands at its place along
its edge in release 1.2's pin list, at the boundary of the die, and is
fixed. The pin order of the hand-off folder (tile hand-off notes, section 6)
gives every pin.

5.2 South edge
--------------

The south edge carries the bus, the clocks, the resets and the scan ports.
Its groups are listed in the following table.

==================================== ====== ==============================
ports                                pins   x (um)
==================================== ====== ==============================
``clk_core``                         1      235.164
``scan_en``                          1      236.028
``clk_fabric``                       1      294.492
``rst_core_n``, ``rst_fabric_n``     2      301.500, 301.308
``ahb_*``                            114    0.732 to 459.612
``scan_in``                          108    4.572 to 384.156
``scan_out``                         108    8.988 to 384.060
==================================== ====== ==============================

The AHB-Lite pins in use gather between about 290 and 302 um. The inputs
that the slave never reads (``ahb_haddr[31:12]``, ``ahb_hburst``,
``ahb_hprot`` and most write-data bits) and the constant read-data bits
stand elsewhere on the edge, most of them toward its ends.

6 Key stream
============

The key stream passes through exactly two registered stations, one in the
west strip next to the input pins and one in the east strip next to the
output pins. ``ks_out_valid`` at core edge n + 2 equals ``ks_in_valid`` at
edge n, and ``ks_out_data`` then equals ``ks_in_data`` of edge n. The
stations have no reset and no clock gate, so the stream passes unchanged,
exactly two core cycles late, through core resets, fabric resets and stalls
(specification, section 5.8). Between the stations the stream crosses the
middle row on M6, through one repeater in each channel beside the centre
cell (floorplan note, section 2).

The contract and its budgets are listed in the following table.

=============================== ====================== ============================
item                            value                  source
=============================== ====================== ============================
edge to edge                    exactly 2 core cycles  specification, section 5.8
measured edge to edge           2 cycles               testbench run ``keystream``
                                                       in ``release``, dffdbee
west pin to west station        422.5 ps less 30 ps    floorplan note, section 7
west station to east station    937.5 ps less 30 ps    floorplan note, section 7
east station to east pin        467.5 ps less 30 ps    floorplan note, section 7
=============================== ====================== ============================

The times inside follow from the port budgets of section 8.1, and the
segments as measured flat are given in the floorplan note, section 7 (run
``release``). Both stations are port registers on the common core tree,
so their budgets count from the mean clock arrival like those of every
other port (section 2.3). Wherever the chip connects the stream, the tile's
insertion delay must be counted.

7 Timing views
==============

7.1 Views and corners
---------------------

The tile is timed on the lanes' Liberty views, not flat, and setup is judged
at the slow corner and hold at the fast one. The views are listed in the
following table.

=================== ======================================== ===========================================
view                slow, typical, fast                      note
=================== ======================================== ===========================================
standard cells      ASAP7 NLDM, SS, TT and FF                LVT and SLVT cells
lane                ``ntt_lane_slow.lib``,                   written from the routed lane, one session
                    ``ntt_lane_typical.lib``,                a corner, with the lane's view constraints
                    ``ntt_lane_fast.lib``
SRAM                ``fakeram_256x64.lib`` at every corner   the kit's only view, typical (section 10)
parasitics          a SPEF a corner from the sign-off        one set of RC rules for all three corners
                    extraction
constraints, func   ``constraints/ntt_tile_func.sdc``        ``scan_en`` held low
constraints, shift  ``constraints/ntt_tile_shift.sdc``       ``scan_en`` held high, both clocks 10 ns
=================== ======================================== ===========================================

Both mode files source ``constraints/ntt_tile.sdc``, and the lane has the
same pair (``ntt_lane_func.sdc``, ``ntt_lane_shift.sdc``) and a third for
its views. The project's constraints take their reference pins from the
sign-off command's SDC procedure (``at_mean_arrival``), and they name
instances of the tile's netlist in their crossing exceptions, so they need
the tile's own netlist and that procedure. The kit's extraction rules hold
one process model, so the three SPEF files of sign-off carry the same wire
parasitics (209.4 pF of wire in the tile in run ``release_2_1``), and
only the cells differ between corners.

Chip integration receives each level as a Liberty timing model a corner, a
SPEF a corner, an abstract, the GDS, the netlists and stand-alone
constraints a mode, in which every port delay is written out against its
reference pin and no procedure of the command is sourced. These files, how
they were made and how they were read back are described in the tile
hand-off notes, sections 2 to 7. The tile's timing models leave out the
exceptions of the AHB-Lite handshake that are given with ``-to``, so they
are tighter than its constraints on those crossing paths (tile hand-off
notes, section 4).

7.2 Slack by corner
-------------------

The slacks of both modes are listed in the following table, in ps.

============================== ======= ======= ======= =====================================
item                           slow    typical fast    run
============================== ======= ======= ======= =====================================
tile setup, func               +120.1  +222.9  +256.6  ``release_2_1``, b719cd6
tile hold, func                +20.5   +14.1   +6.3    ``release_2_1``, b719cd6
tile setup, shift              +4477.9 +4624.0 +4688.6 ``release_2_1``, b719cd6
lane setup, func               +28.5   +85.4   +109.0  ``release_2_1``, b719cd6
lane hold, func                +24.3   +17.3   +10.0   ``release_2_1``, b719cd6
flat, registers, setup         +28.4   --      +407.8  ``release_2_1``, b719cd6, own
flat, registers, hold          +27.5   --      +9.3    ``release_2_1``, b719cd6, own
flat, ports, setup             +82.9   --      +256.6  ``release_2_1``, b719cd6, own
flat, ports, hold              +20.1   --      +6.3    ``release_2_1``, b719cd6, own
============================== ======= ======= ======= =====================================

The flat rows come from the project's own check (``make own-flat-timing``),
which times the routed lanes and the top together, on the layouts of run
``release_2_1``. It judges the paths between registers and macros and
the port paths, with the margins of the floorplan note (section 10). A
port's budget counts from the register nearest the mean clock arrival of
the top's own registers, in flat timing as in the tile's sign-off (run
``flat_ports``). Since release 1.1 flat timing reads sign-off's extraction
of both levels. In run ``release_2_1`` its worst port hold of the ``func``
mode comes within 0.3 ps of sign-off's, and its worst port setup at the
slow corner reads 82.9 ps against the 120.0 ps of sign-off's worst output,
so flat timing is the stricter of the two there. On the router's extraction of the tile, which
it read up to release 1.0.1, the port hold had stood 9.7 to 14.1 ps above
sign-off's and the port setup 5.6 to 9.2 ps below it (run ``flat_ports``).

7.3 Hand-off
------------

``make handoff`` wrote the views of both levels from the final databases of
run ``release_2_1`` and read them back (tile hand-off notes, section 7). It
ran in the same new clone of commit ``b719cd6``, and its manifest gives that
commit, with the sign-off figures and the tree picture that the run renewed
as the two modified files of the tree. The readback, written to ``readback.txt`` in the
hand-off folder, passed with 36 of 36 files present and 12 of 12 slacks
read. Its slacks of the ``func`` mode are listed in the following table
beside those of sign-off in run ``release_2_1``, in ps.

========== ====== ========= ========== ==========
level      check  corner    readback   sign-off
========== ====== ========= ========== ==========
ntt_lane   setup  slow      +28.5      +28.5
ntt_lane   setup  typical   +85.2      +85.4
ntt_lane   setup  fast      +108.6     +109.0
ntt_lane   hold   slow      +24.0      +24.3
ntt_lane   hold   typical   +17.5      +17.3
ntt_lane   hold   fast      +10.0      +10.0
ntt_tile   setup  slow      +120.2     +120.1
ntt_tile   setup  typical   +223.1     +222.9
ntt_tile   setup  fast      +256.6     +256.6
ntt_tile   hold   slow      +20.1      +20.5
ntt_tile   hold   typical   +14.4      +14.1
ntt_tile   hold   fast      +6.4       +6.3
========== ====== ========= ========== ==========

The hand-off parasitics carry sign-off's net capacitance, 33.359 pF in the
lane and 209.421 pF in the tile, and every slack lies within 0.4 ps of
sign-off's.

8 Budgets
=========

8.1 Derivation
--------------

Port budgets are external delays counted from the clock at the register
nearest the mean clock arrival, with a minimum of 0 ps on every input and
output. No input may therefore change before the clock reaches the tile's
registers, which is 373.2 ps after the edge at the clock port on average at
the slow corner and 250.6 ps at the fast one (section 2.3). Every input is
driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF. Setup
uncertainty is 30 ps on the core clock and 60 ps on the fabric clock (30 ps
in shift mode), hold uncertainty 8 ps on both. Cells and wires take a 5%
derate, and the SRAM cells 10%.

The tile's port budgets in functional mode are listed in the following
table. Inside is the period less the external delay.

=================== ======== ========= ========= ==================================================
ports               clock    input     output    reason
=================== ======== ========= ========= ==================================================
``coef_*``          core     375 ps    375 ps    562.5 ps inside each way, first and last registers
                                                 in the north strip (floorplan note, section 8)
``ks_in_*``         core     515 ps    --        422.5 ps to the west station (section 6)
``ks_out_*``        core     --        470 ps    467.5 ps from the east station (section 6)
``ahb_*``           fabric   900 ps    900 ps    1,100 ps inside
``rst_fabric_n``    fabric   900 ps    --        comes with the bus
``scan_*``          core     25%       25%       held still, 234.4 ps, which bounds the wires to
                                                 the far lanes
``scan_*[107]``     fabric   25%       25%       held still, 500 ps
``rst_core_n``      --       --        --        one core period to its synchronizers
=================== ======== ========= ========= ==================================================

In shift mode every port takes half the 10 ns period (5 ns).

8.2 Lane budgets
----------------

One set of lane budgets serves all eight placements and is set by the
longest, whose hops are 172 um (floorplan note, section 9). It is given as a
share of the period after the mean clock arrival at the lane's registers.
The budgets and the worst use across the eight placements are listed in
the following table.

=================== ============ ========== ==================================== ===========================
lane ports          outside      ps         worst use (ps)                       run
=================== ============ ========== ==================================== ===========================
inputs              55%          515.6      410.1 (``u_lane6/cmd_tw_addr[4]``)   ``release_2_1``, own
scan inputs         75%          703.1      533.3 (``u_lane2/scan_in[3]``)       ``release_2_1``, own
outputs             75%          703.1      578.5 (``u_lane2/scan_out[10]``)     ``release_2_1``, own
=================== ============ ========== ==================================== ===========================

The use is read by the project's own check (``make own-lane-budgets``) on
the flat routed tile. The worst input keeps 79.7 ps of its budget. The
registers that drive the lanes' ``rst_n`` and ``cmd_*`` pins are placed at
the centre of those pins, where the pin corners of the lanes meet (run
``closure``, section 3).

9 Scan
======

9.1 Chains
----------

Each level stitches its chains by location after global placement. The
tile's 108 chains are listed in the following table (``make check-scan-tile
SCAN_STAGE=6_final`` in run ``release``, commit ``dffdbee``).

============== ====================== ============== ============= ==========
chains         level                  clock          flops each    inverted
============== ====================== ============== ============= ==========
12 L + j       chain j < 11 of lane L ``clk_core``   466           no
12 L + 11      chain 11 of lane L     ``clk_core``   465           yes
96 to 105      top                    ``clk_core``   778           no
106            top                    ``clk_core``   774           no
107            top                    ``clk_fabric`` 33            yes
============== ====================== ============== ============= ==========

The tile ports ``scan_in[12 L + j]`` and ``scan_out[12 L + j]`` connect
straight to the lane's chain j, so a lane chain is a tile chain with no flop
of the top in it. Each flop passes its inverted output to the next, so a
chain of odd length returns its data complemented. The key-stream stations
are scan flops of the top's chains, so the stream does not pass while the
chains shift.

9.2 Shift mode
--------------

For shift, ``scan_en`` is high and both clock ports carry the 100 MHz shift
clock. ``scan_en`` also drives the test pin of every clock gate, so that
every scan flop is clocked while the chains shift. It must be low in
functional operation, where the constraints hold it at 0. The project's
shift check of the final netlists ran 842 shift cycles, the longest chain
and 64 more, and every chain passed (run ``release``).

Every chain has its own pair of ports, so the chip may join or compress
them as its test plan needs. A join between chain 107 and a core chain
crosses from one clock tree to the other, whose mean arrivals differ by
about 329 ps at the slow corner (section 2.3), so it must be timed for hold
in the chip's shift mode. The stitch of each level refuses a chain of more
than 1,000 flops.

10 Estimates
============

The SRAM is the kit's abstract ``fakeram_256x64``, which has one typical
Liberty view, a LEF and no layout. Every figure that rests on it is an
estimate. These are listed in the following table.

====================== ================================================== ============================================
item                   what the flow and sign-off take                    effect
====================== ================================================== ============================================
SRAM timing            the typical Liberty (0.7 V, 25 C) in the slow and  Cells take 1.91 times as long at slow as at
                       fast library lists of the flow and of sign-off,    fast (run ``release``), while the
                       with 10% derates at every corner                   SRAM's arcs change by the derate alone.
                                                                          Every path to or from an SRAM is an
                                                                          estimate, and so is the bank write at edge
                                                                          5 (floorplan note, section 6).
SRAM power             the specification's 3 mW a bank, added by the      The lane's 64.2 mW holds 36.0 mW of macro
                       sign-off command to the Liberty's own 3.0 mW at    power, 6.0 mW a bank (run
                       the workload                                       ``release``). The lane and tile
                                                                          power and IR drops rest on it.
IR inside the lane     the SRAM's power drawn at the bank, its supply     The lane's 0.67% does not cover the drop
                       as the LEF's M4 stripes                            inside the banks.
SRAM layout            an empty cell in the GDS, taken as its LEF pins    DRC and LVS of both levels do not cover the
                       in DRC and LVS                                     48 banks.
SRAM behaviour         the project's own simulation model                 The kit's model ORs each write into the
                                                                          word and is not used.
====================== ================================================== ============================================

The power row counts each bank twice, once from its Liberty and once from
the limits. Whether the command means the two to add has not been settled.
If the model's own power was meant as the whole, the power and IR figures
of section 4.3 hold 18 mW a lane (144 mW a tile) that no bank draws, and
are pessimistic by that much.

11 Open items
=============

The tile is not signed off, and the lane is. While the item below is open,
the tile's step of ``make signoff`` fails. The open item, with its entry in
the project's pending list and the reason 'tool:' there, is given in the
following table.

============================================ ============ ==================================================
item                                         class        state
============================================ ============ ==================================================
``ntt_tile:ir``                              layout, tool 6.14% (VDD) at ``u_lane5`` and 5.35% (VSS) at
                                                          ``u_lane3`` against 2.0%, at the lanes' single
                                                          draw nodes (run ``release_2_1``). The own check
                                                          reads 1.33% and 1.51%, and 1.88% and 1.95%
                                                          summed with the lane (section 4.3).
============================================ ============ ==================================================

The bank latency bound of the specification (at most 6 cycles from a
word leaving a lane's engine to its bank write) is not a figure of the
sign-off command, whose bench stays outside the design. It is one of the
targets that the project's own scripts measure. The probe check ``make
check-probes`` reads it on the RTL, the tile's final netlist and both final
netlists, and ``make signoff`` runs it as a step of its own, which fails
when any of the 64 lane pairs takes more than 6 cycles. In run
``release_2_1`` it read 5 cycles over all 64 pairs on the RTL and on both
netlists.

The three testbench checks that no short run of the sign-off bench could
reach (the ``DONE_COUNT`` wrap, an ``ERROR`` write in the cycle of a new
error and stalls placed by pass and position) are probe checks of the same
target. On the RTL all three passed in run ``release``. On the netlists the
stall check passed, and the other two were not run there in release 1.1,
because that bench probes the register module by its RTL names. The
netlists keep the registers' flat names (``u_registers.done_count[0]$_DFFE_PP_``
among them), and the revision 2 bench binds a netlist probe to them, so
``make check-probes`` runs all four probes on the final netlists.

In run ``release_2_1`` the tile's sign-off passed 27 checks and left one
open, ``ir``, and the lane's sign-off passed all 27 of its checks. In
run ``release`` the tile had also left ``goals`` open, from a goal row of
the bank latency in the tile's limits, which no run of the command's bench
can print. That row has since left the limits, and the probe check above
carries the bound.

Every figure of run ``release_2_1`` keeps the margins of the floorplan
note, section 10. The lane budget at ``u_lane6/cmd_tw_addr[4]`` keeps
105.5 ps against 20 ps, the hold at the fast corner 10.0 ps in the lane and
6.3 ps in the tile against 5 ps, and the tile's worst slew stays 12.4%
below the cells' limit against 10%. Flat timing keeps its margins on the
paths between registers and on the port paths, whose hold reads +9.3 and
+6.3 ps at the fast corner (section 7.2). Two weaker points remain. The
tile's hold and the flat port hold keep only 1.3 ps over their 5 ps margin,
and the hand-off views read the tile's hold at the typical and fast corners
0.3 and 0.1 ps higher than sign-off (section 7.3).

The ECO stage of each level repairs hold only at the ends under its margin,
8 ps at the lane (run ``closure``) and, in two rounds since release 2.0,
6 and 8 ps at the tile on sign-off's extraction (run ``eco_rounds``). The
registers that drive the lanes' ``rst_n`` and ``cmd_*`` pins are placed at
the centre of those pins (run ``closure``). The layouts of run
``release_2_1`` have these changes.

12 Revision 2
=============

Revision 2 of the tile adds the ``IDLE`` bit to ``STATUS`` and reads
``ID`` as 0x4E545402 (interface description, sections 5.5 and 5.6). Firmware
reads ``IDLE`` before a core reset or before the chip stops the tile's core
clock, under the conditions given there: the source of ``coef_in`` stopped,
``ks_in_valid`` low for two core edges and no AHB-Lite transfer while the
clock is stopped. Software that must run on both revisions tells them apart
by ``ID`` bits 7:0 and treats bit 6 of ``STATUS`` as reserved on revision 1.

The change was made as a functional ECO on the routed tile of release 1.1,
so the lanes, the ports, the pins, the outline, the clock tree and every
placed cell of the tile stay as they were. Chip integration takes the views
of the tile that the ECO changed again and keeps the others, as listed in
the following table.

==================================== ============ ===================================================
view                                 revision 2   reason
==================================== ============ ===================================================
lane: every view                     kept         the lanes are not touched
tile LEF, pin order                  kept         shown equal to release 1.1's by ``make handoff``
tile SDC, budgets                    kept         the constraints and port budgets are unchanged
tile netlist, power netlist          take again   new and removed cells, and rewired scan chains
tile DEF, database, GDS              take again   new cells on fill sites and their wires
tile SPEF, Liberty of each corner    take again   written from the changed layout
==================================== ============ ===================================================

The five new registers join existing scan chains of their modules, so top
chains 100 and 101 are two and three flops longer (780 and 781 flops) and a
tester's patterns for the tile must be generated again. The sign-off
figures of the revision 2 tile are given in the README and its run record.

13 Release 2.0
==============

Release 2.0 is a new base layout of both levels with the revision 2 RTL,
new clock trees and spare cells. The outlines and constraints are those of
release 1.2. ``make handoff`` compares the pins, pin order and die of both
levels with release 1.2's, and all are equal (run ``release_2_0_final``).
Chip integration takes the views again as listed in the following table.

==================================== ============ ===================================================
view                                 release 2.0  reason
==================================== ============ ===================================================
lane LEF, pin order                  kept         shown equal to release 1.2's by ``make handoff``
tile LEF, pin order                  pins kept    pins shown equal to release 1.2's by ``make handoff``, the LEF written from the new layout
lane and tile SDC, budgets           kept         the constraints and port budgets are unchanged
netlists, power netlists             take again   both levels placed and routed again, spare cells
DEF, database, GDS                   take again   as above
SPEF, Liberty of each corner         take again   written from the new layouts
==================================== ============ ===================================================

The tile's insertion delay falls from 477.0 to 368.8 ps at the slow corner
(section 2.3), so the chip's balance of the 32 tiles against their memory
controllers must be taken again. The scan chains are stitched anew on the
new placements, so a tester's patterns for both levels must be generated
again. The spare cells are listed in the hand-off notes (section 8).

14 Release 2.1
==============

Release 2.1 mends the control registers' read data through a core reset.
The register block loads them only outside its reset, and the slave loads
its held transfer only outside the fabric reset, so a read that ends with
OKAY returns the values from before a core reset (interface description,
section 6.2). The register map and every port are unchanged, and firmware
needs no change. The tile's channels are 11.976 um, within the
specification's 12 um, so the tile is 460.296 um square, 96 nm smaller on
each side than release 1.2's. Its north and east edges, with their pins,
move in by 96 nm, and no pin moves along its edge. ``make handoff`` shows
every pin and the pin order equal to release 1.2's at both levels, each pin
at its place along its edge, and the lane's die equal (run
``release_2_1``). Chip integration takes the views again as listed in the
following table.

==================================== ============ ===================================================
view                                 release 2.1  reason
==================================== ============ ===================================================
lane: every view                     kept         the lane's sources and flow are unchanged
tile LEF, pin order                  take again   the outline and the north and east pins moved in by 96 nm
tile SDC, budgets                    kept         the constraints and port budgets are unchanged
tile netlist, power netlist          take again   the register block and slave changed, placed and routed again
tile DEF, database, GDS              take again   as above
tile SPEF, Liberty of each corner    take again   written from the new layout
==================================== ============ ===================================================

The chip's wires to the tile's north and east pins end 96 nm further in.
The tile's insertion delay is 373.2 ps at the slow corner (section 2.3), so
the chip's balance of the 32 tiles must be taken again. The scan chains are
stitched anew on the new placement, so a tester's patterns for the tile must
be generated again.
