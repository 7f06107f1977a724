.. =============================================================================
.. lane_signoff.rst
.. First whole sign-off run of the routed lane
.. =============================================================================

==================================================
Run lane_signoff: the routed lane through sign-off
==================================================

1 Setup
=======

The sign-off command ran once, whole, on the routed lane of ``lane_route``
(its DEF, its GDS with the pins on drawn metal and the synthesized netlist)
and took 23 minutes. It ran before the open items were updated, so every
check of the layout and of timing still had its row in the list of open
items.

The routed lane is shown in the following picture, with its supply straps
hidden.

.. image:: images/ntt_lane_route.png
   :width: 360
   :alt: routed lane

2 Verdict
=========

The verdict was FAIL, and the lane is not signed off:

    SIGNOFF FAIL ntt_lane (not signed off): 6 passed; failed: equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; open: gatesim, record

Each of the 21 failed checks failed on one item alone, the rule that an
open item must still fail, as in

    FAIL  slack        36 of 37 items passed, 375 s
            fail pending/*: nothing fails under the pending row ntt_*:slack: remove the row

Their rows now name the tile alone, and the lane's row for the IR drop was
removed. Two checks stay open:

* ``gatesim``, 0 of 24 runs. The twelve tests fail from seed 3 on both the
  synthesized and the final lane netlist, in the tile RTL that surrounds
  them, on an assertion that fires at 0 ns from the random start state:

      [0] %Error: ntt_beat_buffer.sv:132: Assertion failed in ntt_tile_tb.dut.u_input_station.u_buffer: beat buffer read pointer copies differ

* ``record``, because the run was made without ``--record``, so the run
  table of the sign-off command has no row for the lane.

3 Figures
=========

The sign-off figures of the functional mode are compared with the flow's
own routed reading in the following table. Slacks are in ps.

=============================== ============ ============ ================
item                            flow         sign-off     limit
=============================== ============ ============ ================
setup WNS, slow                 +29.3        +38.6        0
setup WNS, typical              --           +100.0       0
setup WNS, fast                 +106.6       +121.0       0
hold WNS, slow                  +21.0        +19.7        0
hold WNS, typical               --           +12.4        0
hold WNS, fast                  +5.6         +5.6         0
clock pin slew, typical (ps)    --           36.4         60
clock skew (ps)                 --           19.6         --
port skew, slow (ps)            --           14.7         46.9
mean clock arrival, slow (ps)   --           194.2        --
router violations               0            0            0
DRC markers outside stock rules --           0            0
IR drop, VDD                    --           0.71%        1.0%
power (mW)                      --           64.2         --
=============================== ============ ============ ================

The worst setup path at the slow corner runs inside
``u_engine.g_stage[1].u_stage.u_root_mul``, and the worst hold at the fast
corner is the port path from ``cmd_tw_addr[4]`` to
``u_control.table_address[4]``. The deck found 11,507 markers of the rules
that stock blocks also break, which are counted and not judged. The lane
passed LVS with all 232 ports labelled, and the equivalence of its final
netlist with the RTL with ``scan_en`` held at 0.

4 Not checked
=============

The clock slew check counts the 5,591 register clock pins and not the SRAM
clock pins, whose slew the flow read as 58.6 ps at the slow corner. The
sign-off command does not judge the lane's timing views against its layout,
so the views were read only for their clock insertion.

5 Second and third runs
=======================

The design's checks in the tile's input station fired at 0 ns from the
random start of the gate-level runs, before the synchronized core reset had
acted. They now wait for the first reset (commit ``5c3c3ee``), and
``gatesim`` then passed 24 of 24 runs. A second whole run with ``--record``
passed every check but ``record``, whose open row still named both levels,
and wrote the lane's figures to ``runs/signoff.csv``. With that row narrowed
to the tile (commit ``4583f8a`` and after), a third whole run gave:

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ntt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures equal the second run's: setup +38.6 ps at the slow corner, hold
+5.6 ps at the fast corner, 38,390 synthesized cells, 64.2 mW. The lane is
signed off on this layout. The tile's own run, flat timing and the budgets in
every placement are still to come, and they can call for lane changes.
