.. =============================================================================
.. tile_signoff.rst
.. Routed tile, its ECO stage and its sign-off runs
.. =============================================================================

==============================================
Run tile_signoff: routed tile through sign-off
==============================================

1 Setup
=======

The tile was placed on the routed lane views, given the tree of
``tile_strips_tree``, routed globally and in detail, filled and streamed
with the lane's GDS merged in. Its global route ended with 84 tracks over
the adjusted capacity on 81 gcell edges, each with free tracks left, which
the detailed route cleared with no violation. The flow's own final report
read +110.7 ps of setup at the slow corner and two hold misses.

The routed tile is shown in the following picture, after its ECO stage and
with its supply straps hidden.

.. image:: images/ntt_tile_route.png
   :width: 360
   :alt: routed tile

2 First run
===========

The first whole run read the routed tile before any ECO. Apart from the
open rows that no longer failed, it found four faults:

    fail hold/func/FF: -0.01068 ns (at least 0), coef_in_data[447] to u_input_station.port_data[447]$_DFF_P_/D; 10 of 18411 endpoints miss, by 0.05354 ns in all
    fail port_buffers: 4 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[2], ahb_haddr[3], ahb_haddr[4]
    error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
    fail ntt_lane: build/signoff/ntt_lane/report.json says FAIL

Setup passed at every corner (+115.8 ps at the slow corner), the port
registers lay within 19.0 ps of the mean clock arrival, the worst clock pin
had 25.8 ps of slew at the typical corner, and DRC, LVS and routing were
clean. The run took 61 minutes, most of it in the deck.

3 Fixes
=======

* Hold at the coefficient input ports. The flow repairs hold after the tree
  on placement estimates, and the routed wires took up to 10.7 ps more. An
  ECO stage on the routed database (``make eco-tile``) now reads the routed
  parasitics at both corners, repairs hold to a margin of 5 ps, legalizes
  only new and changed cells, reroutes their nets and writes the tile as
  the flow variant ``eco``.
* Port buffers. Timing repair in the flow had moved some loads of four AHB
  address inputs ahead of their port buffers. The ECO stage moves them back
  behind the buffer and gives ``ahb_haddr[0]`` a buffer of its own.
* Power. The tile's configuration named the SRAM's power, which belongs to
  the lane, so the line was removed. The lanes take their own run's power.
* Levels. The lane was rebuilt with its scan-input budget and signed off
  again (``lane_scan_budget``). The tile was then built again on its new
  views, and its ECO stage gave:

      ECO port buffers: 3 loads moved behind their buffers, 1 buffers added
      [INFO RSZ-0046] Found 13 endpoints with hold violations.
      [INFO RSZ-0032] Inserted 909 hold buffers.
      ECO: 2189 cells placed or resized, 3949 nets rerouted
      [INFO DRT-0199]   Number of violations = 0.

4 Second run
============

The second whole run, with ``--record``, read the ECO variant on the new
lane views and took 67 minutes::

    PASS  slack        36 of 36 items passed, 263 s
    PASS  electrical   13 of 13 items passed, 251 s
    PASS  clocks       16 of 16 items passed, 1539 s
    FAIL  ir           0 of 2 items passed, 1058 s
            fail drop/VDD: 9.1321 % (at most 2), 63.9 mV at u_lane5 (227.844, 80.732)
            fail drop/VSS: 7.9663 % (at most 2), 55.8 mV at u_lane3 (382.212, 230.212)
    PASS  drc          3 of 3 items passed, 3960 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL ntt_tile (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are compared with the first run's in the following table.
Slacks are in ps.

=============================== ============ ============ ============
item                            first run    second run   limit
=============================== ============ ============ ============
setup WNS, slow                 +115.8       +115.4       0
hold WNS, fast                  -10.7        +8.8         0
hold ends that miss, fast       10           0            0
port skew, slow (ps)            19.0         19.0         46.9
clock-pin slew, typical (ps)    25.8         25.8         60
mean clock arrival, slow (ps)   409.3        409.3        --
ports without a buffer          4            0            0
placed cells                    39,249       40,159       --
cell area (um2)                 6,702        6,741        --
router violations               0            0            0
DRC markers outside stock rules 0            0            0
IR drop, VDD                    not run      9.13%        2.0%
power (mW), lanes included      not run      555.9        --
=============================== ============ ============ ============

The IR drop is read at one node of each lane's supply pins. The voltage
file of the run holds one node a lane named after the lane instance, at
7.0 to 9.1% of drop, and three further lane nodes at 1.7% at most. The
solver receives the lane's power as one instance power, and the node with
the drop lies on one of the lane's 25 M5 straps, where the whole current
of 91 mA enters the tile's grid through the vias of one crossing. The
lane's own run feeds its grid over all 25 straps. A diagnostic rerun of the
command's solver script outside the project, with the lanes' power set to
zero, read 1.65% at the tile's own cells, the worst in the east strip. The
project's own check reads 0.86% for the top's cells alone. Its instance
powers come from an activity of 0.2 rather than the workload, and its bumps
are squares of 1.6 um, which can account for part of the difference, so the
own figure is an estimate with less margin than it shows. The
item is open with a 'tool:' reason, and the open items were updated after
the run, so a third run would give an open verdict instead of a failure.

5 Rebuild from a clean checkout
===============================

``make signoff`` in a clean checkout rebuilt the lane byte for byte, but
placed the tile differently. The tile's placement stamp did not count the
lane views, so the layout of the second run had been placed on the views
from before ``lane_scan_budget`` and only its ECO stage had run again. The
stamp now counts them, and the tile in the project's build folder was
rebuilt the same way and equals the clean rebuild byte for byte.

The clean rebuild's sign-off run was stopped in the deck check, which was
then run on its own and passed:

    PASS  drc          3 of 3 items passed, 2860 s
    PASS  levels       1 of 1 items passed, 0 s

Every other check passed but two::

    FAIL  electrical   9 of 13 items passed, 266 s
            fail slew/func/SS: 16 pins over; worst remap22421/A2 0.4828 ns (at most 0.32), _20792_/A2 0.4726 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst remap22421/A2 0.3268 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 268 s
    OPEN  ir           0 of 2 items passed, 1103 s
    PASS  lvs          7 of 7 items passed, 1355 s
    PASS  clocks       16 of 16 items passed, 1464 s

Setup is +94.8 ps at the slow corner and hold +9.9 ps at the fast corner.
A slew repair added to the ECO stage (569 buffers, 444 cells resized) cured
the slew misses, but its buffers on the output ports and the output
buffer's slot selects cost ``coef_out_data[260]`` 83 ps of setup in flat
timing, and a setup repair after it did not win that back. The slew repair
was taken out again, and the 16 pins stay open with their figure.

The project's own checks on this layout gave:

    PASS  ntt_flat_timing: setup WNS 22.0 ps (func_slow), hold WNS 10.5 ps (func_fast), setup through lane pins 142.9 ps, hold through lane pins 29.4 ps
    PASS  ntt_lane_budgets: worst input 514.2 ps of 515.6 (u_lane6), worst scan 550.3 ps of 703.1 (u_lane0), worst output 606.6 ps of 703.1 (u_lane2)
    PASS  ntt_clock_report: top mean +17.1 ps from the lanes' at slow, lane skew 17.6 ps at slow (recorded 17.6)
    PASS  ntt_ir_top: VDD 1.16%, VSS 0.72% (top alone VDD 0.94%, VSS 0.64%)
    PASS  ntt_ir_sum: worst rail VDD 1.07% of 3% (lane 0.51, top 0.57)
    PASS  ntt_slvt_share: lane 6.0% of the area (8.5% of the cells), tile 0.4% of the area (0.6% of the cells), at most 25%

The lane budget at ``u_lane6/rst_n`` keeps only 1.4 ps.

6 Slew repair and the recorded run
==================================

The 16 pins over the slew limit lay on five nets. Four were driven by
single-strength scan flops of the output buffer (``SDFHx1``), each with one
load about 118 um away across the output station, and one by an
``OAI22x1``. The ECO stage now repairs slew on those nets alone, before the
hold repair and again after it. A violating net's driver takes the next
stronger size of its own cell, and a driver that has none gets a buffer
beside it. Sign-off's extraction read the worst pin about 10% slower than
the router's (483 against 441 ps), so the repair aims at 280 ps rather than
320. It changed six nets:

    ECO slew (before_hold, round 1): 6 nets over ECO_SLEW_LIMIT at the slow corner
    ECO slew (before_hold): 5 drivers sized up, 1 buffers added
    [INFO RSZ-0046] Found 6 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 954 hold buffers.
    ECO slew (after_hold): 0 drivers sized up, 0 buffers added
    ECO: 2173 cells placed or resized, 3728 nets rerouted

``make signoff SIGNOFF_ARGS=--record`` then ran in a clean checkout of
commit ``b947b98``. It rebuilt both levels byte for byte equal to the
project's build folder and took 1 hour 38 minutes. The lane gave SIGNOFF
PASS again with the same figures, and the tile's whole run, which took 62
minutes, renewed its record in ``runs/signoff.csv``:

    PASS  electrical   13 of 13 items passed, 349 s
    PASS  slack        36 of 36 items passed, 355 s
    OPEN  ir           0 of 2 items passed, 1222 s
    PASS  lvs          7 of 7 items passed, 1491 s
    PASS  clocks       16 of 16 items passed, 1763 s
    PASS  drc          3 of 3 items passed, 3737 s
    SIGNOFF OPEN ntt_tile (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check has nothing to compare in a checkout outside the project's
own folder. The figures of the recorded run are compared with the clean
rebuild's in the following table. Slacks are in ps.

=============================== ============ ============ ============
item                            clean        recorded     limit
=============================== ============ ============ ============
setup WNS, slow                 +94.8        +93.9        0
hold WNS, fast                  +9.9         +9.9         0
worst slew, slow (ps)           482.8        286.9        320
pins over the slew limit        17           0            0
port skew, slow (ps)            --           16.7         46.9
clock-pin slew, typical (ps)    --           25.6         60
cell area (um2)                 --           6,720        --
power (mW), lanes included      --           555.4        --
IR drop, VDD                    9.13%        9.13%        2.0%
=============================== ============ ============ ============

The static IR drop is unchanged and stays open with its 'tool:' reason.
The command of version 1.6d reads it the same way as version 1.6. The scan
shift, the four-state reset check and the project's own checks ran in the
same ``make signoff`` and passed:

    PASS  ntt_flat_timing: setup WNS 22.0 ps (func_slow), hold WNS 10.5 ps (func_fast), setup through lane pins 149.4 ps, hold through lane pins 29.4 ps
    PASS  ntt_lane_budgets: worst input 514.2 ps of 515.6 (u_lane6), worst scan 549.3 ps of 703.1 (u_lane0), worst output 600.1 ps of 703.1 (u_lane2)
    PASS  ntt_clock_report: top mean +17.1 ps from the lanes' at slow, lane skew 17.6 ps at slow (recorded 17.6)
    PASS  ntt_ir_top: VDD 1.16%, VSS 0.72% (top alone VDD 0.94%, VSS 0.64%)
    PASS  ntt_ir_sum: worst rail VDD 1.07% of 3% (lane 0.51, top 0.57)
    PASS  ntt_slvt_share: lane 6.0% of the area (8.5% of the cells), tile 0.4% of the area (0.6% of the cells), at most 25%

The ``make signoff`` target itself ended with 9 steps passed and 1 failed,
the tile's sign-off step, because only SIGNOFF PASS counts there.

7 Not checked
=============

The static IR drop of the tile stands on the project's own check alone
(``make own-ir-top``), which spreads each lane's power over the 625 via
points of each rail on its straps and reads 1.16% (VDD) and 0.72% (VSS)
against 2.0%. Its top cells take STA's power at an activity of 0.2 (40.2 mW,
against 42.4 mW of the workload in the sign-off run). The command's own
reading stays open with a 'tool:' reason. The hold repair of the ECO stage
added 954 buffers for 6 failing ends, most of them padding to the margin;
no trial with a smaller margin was run. The slew repair judges only the
slow corner, on the router's extraction, and leaves 33 ps to the limit at
sign-off.
