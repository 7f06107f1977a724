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
cell, which has the size of a lane, holds the crossbar, the pass sequencer and
the clock root. Plain channels of 12 um separate the lanes, and strips of
12 um on all four edges hold the port stations, the key-stream stations and
the control registers. The crossbar region in the centre cell is not a
channel, so the 12 um limit does not apply to it. With a lane side L, the
tile side is

    T = 3 L + 2 x 12 um (channels) + 2 x 12 um (strips) = 3 L + 48 um.

In its own orientation a lane has all its signal pins and its clock pin in one
cluster at its south-east corner, on the south edge (M5) and on the east edge
(M4) near the corner. Every lane is placed so that this corner faces the
centre cell, which brings two lanes to each corner of the centre cell. The
placements are listed in the following table. The lanes are flipped, and none
is turned by 90 degrees (S is the flip in both axes).

=========== ============ ============= =====================================
position    instance     orientation   pin corner at the centre cell
=========== ============ ============= =====================================
north-west  ``u_lane0``  N             north-west
north       ``u_lane1``  FN            north-west
north-east  ``u_lane2``  FN            north-east
east        ``u_lane3``  S             north-east
south-east  ``u_lane4``  S             south-east
south       ``u_lane5``  FS            south-east
south-west  ``u_lane6``  FS            south-west
west        ``u_lane7``  N             south-west
=========== ============ ============= =====================================

2 Interfaces
============

Each interface has its pins on one edge of the tile and its first or last
registers in the strip along that edge. The edges are given in the following
table.

===================== ======= ====== =============================================
interface             edge    pins   registers
===================== ======= ====== =============================================
register file in      north   458    input station, north strip
register file out     north   458    output station, north strip
key stream in         west    513    first key-stream station, west strip
key stream out        east    513    second key-stream station, east strip
AHB-Lite              south   114    control registers, south strip
clocks and resets     south   4      clock root in the centre cell
scan                  south   217    chains of the lanes and the top
===================== ======= ====== =============================================

The register-file buses run from the north stations down the two vertical
channels to the lane pin corners. The key stream crosses the middle row on M6,
with repeaters in the channels and the centre cell.

3 Routing layers
================

The lanes stop at M5, so everything that crosses the tile runs on M6 and M7
over them. The layers are assigned as in the following table.

======== ================ ==================================================
level    layers           use
======== ================ ==================================================
lane     M1 to M5         signals and supply, supply pins on M5
top      M1 to M7         signals, mostly on M6 and M7 over the lanes
top      M6 and M7        supply straps down to the lane supply pins on M5
top      M8 and M9        supply mesh, fed from bump points on M9
======== ================ ==================================================

The bump pitch on M9 is set by the IR-drop analysis against the shares of
section 10.

4 Lane
======

4.1 SRAM placement
------------------

Every SRAM is a ``fakeram_256x64`` of 16.72 x 42.0 um with its 139 signal pins
on M4 along one 42 um edge and its supply pins as M4 stripes across its full
width every 0.768 um. Unturned, it stands 42 um tall with its pins on a
vertical edge, so the pins leave on horizontal M4 and the lane's vertical M5
straps cross its supply stripes.

Six SRAMs cannot all face the logic along two lane edges, because that takes
6 x 42 = 252 um of edge and the north and west edges of a 121 um lane offer
about 225 um once the corner is shared. In the lane's own orientation, five
SRAMs therefore stand unturned in a row along the north edge with gaps of about
6 um, through which their pins escape on M3 and M5. The row is
5 x 16.72 + 5 x 6 = 113.6 um long. The sixth SRAM stands on the west edge
below the row with its pins facing east. The logic fills the rest of the lane
toward the pin corner, with the data banks and twiddle banks nearest the
stations and multipliers they serve.

No SRAM is turned by 90 degrees. A turned SRAM would have its M4 pins on a
horizontal edge, along which M4 cannot leave, and its supply stripes would run
parallel to the M5 straps, which would then not cross them.

4.2 Outline
-----------

The lane is square and starts at 52% utilization, counted as the standard
cells of the synthesized netlist and the six SRAMs over the core area:

    A_core = (A_cells + 6 x 702.2 um2) / 0.52,     L = sqrt(A_core).

The cell area A_cells comes from the frozen RTL's synthesis. The estimates
made before the RTL existed are listed in the following table. The first row
uses the planned 28,000 cells. The second row counts six Montgomery
multipliers at 3,250 to 4,900 cells each and about 4,300 scan flops of
0.3645 um2, which raise the average cell area above 0.12 um2.

============================= ================== ================= ============= =============
estimate                      cells              A_cells (um2)     L (um)        T (um)
============================= ================== ================= ============= =============
planned count, 0.12 um2       28,000             3,360             121           411
full count, 0.12 to 0.13 um2  31,000 to 41,000   3,720 to 5,330    124 to 135    420 to 453
============================= ================== ================= ============= =============

The outlines were fixed at RTL freeze (commit ``5c3c3ee``) and are held by
the floorplan rules. They are listed in the following table.

====== ============================================== ============ ==============
level  from                                           side (um)    die (um2)
====== ============================================== ============ ==============
lane   38,390 cells of 5,301.3 um2 and six SRAMs at   137.448      18,891.95
       52%, a core of 135.27 um with 1.08 um margins
tile   3 x 137.448 + 2 x 12.024 (channels) +          460.392      211,960.79
       2 x 12 (strips)
====== ============================================== ============ ==============

The channels measure 12.024 um between the lanes as placed.

The SRAM row of section 4.1 fits within the smallest of these outlines.

5 Clock
=======

The core clock enters on the south edge. Its tree is built over the whole
tile from that port, and its first buffers run up the middle to the centre
cell, from which it branches. The lane clock pins are sinks with the lanes'
insertion delay from their timing views, so the top's own registers, the
crossbar station among them, are clocked late by that delay and are balanced
with the lane flops that they exchange data with (design review, R15).

The port budgets count from the mean clock arrival at the top's registers,
so the insertion delay takes nothing from them. Every register on a
functional port path must instead lie within 5% of the period of that mean
at every corner. The key-stream and register-file stations therefore stay on
the common tree and take no branch of their own (design review, S2). The
station regions that hold them in the edge strips are released before the
tree is built, so that its leaves stand among the station registers.

6 Bank latency
==============

A word must reach its destination bank at most 6 cycles after it leaves a
lane's engine. The registered edges on its path are listed in the following
table.

====== ============================== ========================
edge   register                       place
====== ============================== ========================
0      pair buffer output             source lane
1      transmit station               source lane, pin corner
2      crossbar station, after 8:1    centre cell
3      receive station                destination lane, pin corner
4      bank write register            destination lane
5      SRAM write                     destination lane
====== ============================== ========================

The SRAM writes the word 5 cycles after edge 0, so one cycle of the six is in
reserve. The top has no register between a lane pin and the crossbar station,
so each of the hops 1 to 2 and 2 to 3 must close in one cycle of
937.5 - 30 = 907.5 ps.

Each hop runs from a lane's pin corner to the middle of the centre cell. Its
routed length is L from the corner of the centre cell to its middle, 24 um
across the channel crossing and up to 27 um along the pin cluster, so 145 to
172 um for L = 121 um. Repeated M6 and M7 wire costs about 0.4 to 0.55 ps/um
at the slow corner, which gives the estimates of the following table.

================= ============== ============ ==========================================
hop               length         wire         top part of the hop
================= ============== ============ ==========================================
transmit, 1 to 2  145 to 172 um  58 to 95 ps  about 250 ps, lane pin through the 8:1
                                              multiplexer to the crossbar station
receive, 2 to 3   145 to 172 um  58 to 95 ps  about 175 ps, crossbar station to lane pin
================= ============== ============ ==========================================

The hop delays are estimates until flat timing of the routed tile. The SRAM
write at edge 5 rests on the abstract SRAM model, so its margin is an
estimate too.

7 Key-stream budget
===================

The key stream is registered once in the west strip and once in the east
strip, and it must cross the tile in exactly two cycles. The port budgets
leave the following times inside the tile, each less 30 ps of uncertainty.

============================ =============================== ============
segment                      time                            after 30 ps
============================ =============================== ============
west port to first station   937.5 - 515 = 422.5 ps          392.5 ps
first to second station      937.5 ps, about 390 um          907.5 ps
second station to east port  937.5 - 470 = 467.5 ps          437.5 ps
============================ =============================== ============

The 390 um between the stations cost about 156 to 215 ps of repeated wire.
A station clocked late by the lane insertion delay would lose that delay from
the output segment and would need as much hold delay on the input segment,
so both stations are clocked early (section 5).

8 Register-file budget
======================

The register-file ports have an input and an output delay of 375 ps, which
leaves 937.5 - 375 = 562.5 ps inside the tile each way. The nearest lane pin
corner is about 145 um from the north edge and the farthest about 280 um, and
each bus fans out to all eight lanes. The first and last registers of both
coefficient ports therefore stand in the north strip, and the buses to and
from the lanes are registered at both ends.

9 Lane I/O budget
=================

One set of lane I/O budgets serves all eight placements. It is set by the
longest placement, whose hops are 172 um. Lane inputs arrive 55% of the
period after the mean clock arrival at the lane's registers (515.6 ps), and
the outside of a lane output takes 75% of it (703.1 ps). The lane's
constraints charge the 30 ps of setup uncertainty to the lane on both sides.
A scan input feeds the first register of its chain alone, so its outside may
take 75% of the period, which covers the wire from the tile's south-edge scan
ports to the far lanes. The following table shows the time that each side
then has.

================= ============================================ ==============
side              path                                         time
================= ============================================ ==============
lane, input       lane pin to first register                   391.9 ps
lane, output      clock to lane pin                            204.4 ps
lane, scan input  lane pin to first scan register              204.4 ps
top, transmit     lane pin to crossbar station                 703.1 ps
top, receive      crossbar station to lane pin                 515.6 ps
top, scan input   scan port to lane pin                        703.1 ps
================= ============================================ ==============

Against the hop estimates of section 6 the transmit hop keeps about 450 ps and
the receive hop about 340 ps of margin. A script of the project checks every
placement against flat timing.

10 IR drop
==========

The static IR-drop limit is 3% per rail. Because the drops of the two levels
add, the limit is shared out between them as in the following table.

========= ======= ==================================================
level     share   measured from
========= ======= ==================================================
lane      1.0%    the lane's supply pins on M5
top       2.0%    the bumps on M9 to the lane supply pins
========= ======= ==================================================

Each SRAM is taken at 3 mW, which puts 18 mW of SRAM load in each lane. This
figure is an estimate, since the SRAM model is abstract.

11 Status of the figures
========================

No figure in this note comes from a run yet. The lane cell area and outline
are taken from the frozen RTL's synthesis and recorded in runs/. The wire and
hop delays are estimates until flat timing with extracted parasitics, and
every figure that rests on the SRAM model, its timing and its power, is an
estimate because the model is abstract and characterized at the typical
corner only.
