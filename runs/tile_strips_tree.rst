.. =============================================================================
.. tile_strips_tree.rst
.. Tile clock tree with leaves inside the edge strips
.. =============================================================================

===================================================
Run tile_strips_tree: leaves inside the edge strips
===================================================

1 Cause
=======

The tree of ``tile_clock_tree`` left the stations of the edge strips late
and slow. Sign-off holds every register on a functional port path within
5% of the period (46.9 ps) of the mean clock arrival of all registers, and
every register clock pin at 60 ps of slew at the typical corner. The first
tree missed both: 821 port registers lay outside the window at the slow
corner, up to +126.8 ps (``u_key_stream.west_data[237]``), and 993 clock
pins were over 60 ps.

The clock path of a late register in the north strip showed why:

    clkbuf_8_9_0_clk_core/A        BUFx16f  (308.2 446.6)  fast 198.5
    clkbuf_9_25__f_clk_core/A      BUFx24   (448.4 453.1)  fast 243.3
    clkbuf_leaf_501_clk_core/A     BUFx12   (308.4 447.7)  fast 310.8
    u_input_station.port_data[391]/CLK      (374.1 458.2)  fast 362.6

The leaves of the strips stood at the mouths of the channels, outside the
strips, with wires of 60 to 140 um to their registers. The strips are the
station regions that hold the port registers during placement, and a region
keeps every other cell out, clock buffers too. The strips themselves were
less than a tenth full.

2 Fix
=====

The trials below were built on one placement each and judged by the
router's own estimate at the tree stage, with the offsets taken as sign-off
takes them, midway between early and late arrival. The first six took the
placement of ``tile_clock_tree``, the last three the current one, in which
the scan ports keep a quarter period in functional operation. Offsets are
in ps from the mean of all ``clk_core`` registers.

=============================================== ======= ======= ======== ====== ======
tree                                            latest  latest  port     setup  slow
                                                slow    fast    regs out WNS    pins
=============================================== ======= ======= ======== ====== ======
``tile_clock_tree`` (timing-driven, 16 a leaf)  +126.8  --      821      -44.4  993
balanced by skew alone, slew aim 55 ps          +123.4  +116.7  329      -53.8  --
timing-driven with the builder's skew of 64 ps  +96.5   +99.0   272      -50.4  --
by skew alone, 12 a leaf, slew aim 40 ps        +60.9   +64.9   70       -45.5  --
as above, leaves within 20 um                   +54.6   +51.4   60       -45.5  --
as above, buffers 60 um apart                   +131.4  +112.7  513      -146.5 --
8 a leaf within 15 um                           +95.7   +100.4  400      -56.3  --
leaves within 20 um, late leaves upsized        +40.9   +69.8   100      +39.7  528
as above, channel blockages lifted for the tree +40.9   +69.8   100      +39.7  528
as above, station regions released              +3.8    +9.1    0        +102.8 0
=============================================== ======= ======= ======== ====== ======

The first three rows and the row of 8 sinks a leaf were judged by
OpenROAD's placement estimate with every clock wire on M5, which reads the
far leaves later than the router's estimate, and the others by the
router's. The port-register count is that of the worse corner. Balancing by skew
alone (without skew on purpose) and compact leaves brought the bulk of the
registers within 33 ps of each other, but the far ends of the strips stayed
late. Upsizing the buffers above them mended the slow corner only, because
their delay at the fast corner lay in the wires. Lifting the soft channel
blockages changed nothing. Releasing the station regions before the tree let
the leaves stand among the station registers. The registers' latencies then
spread over 7 ps at the slow corner and 18 ps at the fast corner, and the
worst clock slew at a register fell from 85 to 38 ps.

The scan-port change cleared the setup misses of ``tile_clock_tree``,
which were the wires from the south-edge scan ports to the chains in the
far lanes. In functional operation the scan ports are held still, so their
budget there is a quarter period. They keep half the shift period in the
shift mode.

3 Results
=========

The kept tree was routed and streamed, and the whole sign-off run of the
tile (section 4 of ``tile_signoff``) read it. Its clock figures are listed
in the following table.

=============================== ============
item                            figure
=============================== ============
clock sinks, ``clk_core``       8,562
register latency, slow (router) 433 to 440 ps
register latency, fast (router) 263 to 281 ps
port registers outside 46.9 ps  0 of 2,408
worst register slew, slow       38.2 ps
setup WNS after repair, slow    +102.8 ps
hold WNS after repair, fast     +10.0 ps
=============================== ============

The tree's first buffers run from the south-edge port at (234.3, 1.1) up
the middle to (234.4, 150.7) and to the centre cell at (234.5, 245.2), from
which the tree branches.

4 Not checked
=============

The upsizing pass stays in the flow as a guard, and finds nothing to do on
this tree. The figures of this record are the router's estimates at the tree
stage; the routed figures are those of the sign-off run.
