.. =============================================================================
.. lane_route.rst
.. Lane clock tree, routing, GDS and routed views
.. =============================================================================

======================================
Run lane_route: lane routed to its GDS
======================================

1 Setup
=======

The run took the placed lane of ``lane_repair`` on to its clock tree, global
and detailed routing, fill, the GDS and the routed views, with the targets
``cts-lane``, ``route-lane``, ``gds-lane`` and ``views-lane`` on eight
threads. The placement was redone from the same netlist and gave the same
+48.4 ps. Every stage after placement took under a minute, and detailed
routing about 20 s.

2 Clock tree
============

The tree runs from ``clk_core`` through the lane's clock gate to its 5,591
flops. It was built for a slew of 50 ps at the slow corner, below the 60 ps
that sign-off allows at the typical corner, and with a skew limit of 25 ps.
It has 164 buffers on up to eight levels:

    [INFO CTS-0901]  Latency 215.8 - 220.9 ps, skew 5.0 ps, largest slew at a register 49.8 ps, wire 6669 um
    [WARNING CTS-0928] By the timer the registers of clk_core lie 40.7 ps apart, over all ways and edges, derates included.

The SRAM clock pins are taken off the clock net before the tree is built,
so that the SRAMs are not put on a macro tree of their own ahead of the
registers. Afterwards each SRAM gets its own BUFx16f, fed from the input net
of the nearest leaf buffer, so that its pin sits at the depth of the
registers. The clock pins of the north row lie at the top of their 6 um
channels, which have no rows, so each buffer stands at the channel's mouth
and drives about 44 um of wire. In the first trial the buffer copied the
leaf's BUFx8, was legalized up to 44 um from where it was put and reached
the pin on a wire of normal width. The slew at ``g_table[3].u_bank.u_ram/clk``
was then 69.4 ps at the slow corner after routing. With the larger buffer
placed at the mouth and the wire at twice the width and spacing, it fell to
58.6 ps.

The constraints are read again once the tree is built, so that the port
delays count from the registers' mean clock arrival, and setup and hold are
then repaired at both corners with a hold margin of 20 ps. The first trial
used 10 ps and ended at -4.0 ps of hold after routing, on a scan path of
``u_engine.g_stage[2].u_stage.u_root_mul``.

3 Routing
=========

With the stock reserve of 25% on M2 to M5, global routing ended with five
gcell edges of M2 over capacity, at the mouth of the channel west of
``u_bank_b`` and in the strip above the SRAM row by the north pins:

    [INFO GRT-9011] Tightest area (74.1, 90.1) (76.4, 92.3) um: 113% of what detailed routing can fill; 0.3% of the die is above 100%.

Detailed routing cleared them, so the reserve was lowered rather than the
placement changed. At 15% on every layer one edge of M2 stayed over, and
with no reserve on M2 and 15% above it global routing ended with none. The
repair after global routing added 708 hold buffers, and detailed routing
converged to zero violations in eight passes. The kit's LEF has no antenna
rules, so the antenna checks found nothing to repair.

The merged GDS carries the pins on datatype 251 alone. The 280 pin shapes
of the top cell are copied onto the drawn metal of their layers, so that
the tile's wires meet metal at the lane's pins.

4 Results
=========

The timing after routing was read on the flow's own extraction, one
parasitic file for both corners. The stages are compared in the following
table. Slacks are in ps.

=============================== ============ ============ ============
item                            first trial  clock tree   routed
=============================== ============ ============ ============
setup WNS, slow                 +25.2        +26.8        +29.3
setup WNS, fast                 +104.2       +95.2        +106.6
hold WNS, slow                  -4.0         +29.5        +21.0
hold WNS, fast                  -3.8         +4.9         +5.6
setup TNS, both corners         0.0          0.0          0.0
global route overflow           5            --           0
detailed route violations       0            --           0
antenna violations              0            --           0
SRAM clock pin slew, slow       69.4         --           58.6
register clock arrival, slow    206.4-253.1  226.1-268.6  207.3-237.4
=============================== ============ ============ ============

The first trial column is the routed result of the trial. The worst setup
ends are the outputs ``tx_data``, whose budget is 75% of the period, and the
worst hold end at the fast corner is ``u_control.table_address[4]``.

The routed lane holds 46,049 cells besides 51,168 fill cells, among them
the six SRAMs, 1,772 taps, 164 clock buffers and six SRAM clock buffers. The
cell area is 10,445 um2, 57% of the core. Signal wires are 224,138 um long
with 391,620 vias, on M2 to M5 alone.

5 Views
=======

The LEF and the slow, typical and fast timing views were written from the
routed database and its extraction, each corner in a session of its own,
from the view constraints. They carry the clock tree delay of the lane. The
register latencies that the typical session reported were 161.1 to 236.4 ps,
with the latest SRAM clock pin at 222.4 ps.

6 Not checked
=============

The hold margin was not reached at the SRAM inputs, where 4.9 ps remained
after the clock tree. The SRAM clock slew was read at the slow corner in the
flow, and the typical corner is left to sign-off. The routed netlist was not
proved equivalent to the RTL.
