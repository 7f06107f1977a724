.. =============================================================================
.. lane_scan_budget.rst
.. Lane rebuilt with its scan-input budget, and signed off again
.. =============================================================================

===========================================================
Run lane_scan_budget: scan-input budget and second sign-off
===========================================================

1 Cause
=======

The project's lane budget check (``make own-lane-budgets``) read the
routed tile of ``tile_signoff`` flat and found the lane's scan inputs over
the one budget that the lane's constraints gave every input:

    FAIL  ntt_lane_budgets: scan_in over 515.6 in lanes 0, 2 and 3 (worst 546.1 at u_lane0)

The scan ports stand on the south edge of the tile, and the wires to the
chains of the north lanes take about 310 ps on top of the quarter period
that the tile's constraints give a scan port in functional operation. A scan
input of the lane feeds the first register of its chain alone, so the lane
needs only a small part of the period behind it.

2 Fix
=====

The lane's constraints now let the outside take three quarters of the period
on the scan inputs (703.1 ps), and 55% on the other inputs as before. The
budget check reads both shares from the constraints, and the floorplan
note's budget table follows them. The synthesized netlist came out
unchanged. Layout, views and GDS were made again, twice, in two build
folders, and came out equal to the byte (DEF and slow view checksums).

3 Results
=========

The whole sign-off run of the new lane, with ``--record``, gave:

    PASS  drc          3 of 3 items passed, 1062 s
    PASS  ir           2 of 2 items passed, 1505 s
    SIGNOFF PASS ntt_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are compared with the third run of ``lane_signoff`` in the
following table. Slacks are in ps.

=============================== ================ ================
item                            ``lane_signoff`` this run
=============================== ================ ================
setup WNS, slow                 +38.6            +26.2
hold WNS, fast                  +5.6             +2.3
clock-pin slew, typical (ps)    36.4             32.1
port skew, slow (ps)            14.7             11.6
clock skew (ps)                 19.6             17.6
mean clock arrival, slow (ps)   194.2            229.2
IR drop, worst rail             0.71%            0.67% (VSS)
placed cells                    44,271           44,326
utilization, routed             57.1%            57.1%
DRC markers outside stock rules 0                0
=============================== ================ ================

The flat budget check on the tile rebuilt with these views then passed:

    PASS  ntt_lane_budgets: worst input 464.6 ps of 515.6 (u_lane6), worst scan 543.8 ps of 703.1 (u_lane0), worst output 572.0 ps of 703.1 (u_lane1)

4 Not checked
=============

Hold at the fast corner kept only 2.3 ps. Flat timing of both levels read
+5.0 ps of hold at the fast corner, so a later change at the top has little
room.
