.. =============================================================================
.. release.rst
.. Release 1.0 of both levels and its sign-off runs
.. =============================================================================

====================================
Run release: release 1.0
====================================

1 Build
=======

Release 1.0 is built from commit ``dffdbee``, which carries the margins of
run ``closure`` and the tile grid of run ``tile_ir``. In a clean checkout
of that commit, ``make signoff SIGNOFF_ARGS=--record`` rebuilt both levels
from the frozen RTL (commit ``5c3c3ee``) to GDS, each with its ECO stage,
and ran the sign-off command on each level, the scan and reset checks on the
final netlists and the project's own checks with their rejects. It wrote
``runs/signoff.csv``. The first call of the target was made with
``SIGNOFF_ARGS="--record --release"``, which the command refuses (a release
compares its figures with a record written in a run of its own). That call
built both levels in 11 minutes and stopped at the sign-off steps, and the
second call, with ``--record`` alone, found both builds current and took
80 minutes, of which the lane's sign-off took 23 and the tile's 57. The
layouts equal, byte for byte, those of the closure trials.

The make target ended with 9 steps passed and 1 failed, the tile's sign-off
step, since only SIGNOFF PASS counts there::

    PASS  build-lane
    PASS  signoff-lane
    PASS  build-tile
    FAIL  signoff-tile
    PASS  scan-tile
    PASS  scan-rejects
    PASS  xreset
    PASS  xreset-rejects
    PASS  own-checks
    PASS  own-checks-rejects

2 Lane
======

The lane's whole run gave SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 317 s
    PASS  ir           ...  drop/VDD 0.50629 % (at most 1), drop/VSS 0.66743 % (at most 1)
    SIGNOFF PASS ntt_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check has nothing to compare in a checkout outside the project's
own folder. Its figures are compared with those of the recorded run of
``tile_signoff`` in the following table.

=============================== ============== ============== ==========
item                            tile_signoff   release        limit
=============================== ============== ============== ==========
setup WNS, slow (ps)            +26.2          +26.2          0
hold WNS, fast (ps)             +2.3           +7.8           0
hold WNS, slow / typical (ps)   --             +15.7 / +12.9  0
worst signal slew, slow (ps)    --             260.3          320
port skew, slow (ps)            11.6           11.5           46.9
clock-pin slew, typical (ps)    32.1           32.1           60
cell area (um2)                 6,191.3        6,191.3        --
power (mW)                      64.2           64.2           --
IR drop, VDD / VSS              0.67% worst    0.51% / 0.67%  1.0%
=============================== ============== ============== ==========

3 Tile
======

The tile's whole run gave SIGNOFF OPEN. Every check passed but two, both on
the pending list as faults of the command::

    PASS  electrical   13 of 13 items passed, 367 s
    PASS  slack        36 of 36 items passed, 370 s
    OPEN  ir           0 of 2 items passed, 1135 s
            fail drop/VDD: 6.1653 % (at most 2), 43.2 mV at u_lane5 (227.844, 80.732) [open: tool: ...]
            fail drop/VSS: 5.4011 % (at most 2), 37.8 mV at u_lane3 (382.212, 230.212) [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 1346 s
    PASS  clocks       16 of 16 items passed, 1603 s
    PASS  drc          3 of 3 items passed, 3409 s
    OPEN  goals        4 of 5 items passed, 0 s
            error bench_bank_latency_cycles: this run measured no figure bench_bank_latency_cycles; ...
    SIGNOFF OPEN ntt_tile (not signed off): 26 passed; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The static IR drop is read at each lane's single node (run ``tile_ir``).
The bank latency goal needs a figure whose ends lie inside the tile, where
the command's bench check lets no probe look; the project's probe check
(``make check-probes`` on the release netlists) reads 5 cycles over all 64
lane pairs on the RTL, the final tile netlist and both final netlists. The
figures are compared with the recorded run of ``tile_signoff`` in the
following table.

=============================== ============== ============== ==========
item                            tile_signoff   release        limit
=============================== ============== ============== ==========
setup WNS, slow (ps)            +93.9          +62.7          0
hold WNS, fast (ps)             +9.9           +7.2           0
hold WNS, slow / typical (ps)   +23.7 / +16.0  +11.2 / +11.0  0
worst signal slew, slow (ps)    286.9          286.2          320
port skew (ps)                  16.7           22.2           46.9
clock-pin slew, typical (ps)    25.6           26.2           60
cell area (um2)                 6,720.3        6,841.4        --
placed cells                    41,128         41,525         --
power (mW), lanes included      555.4          556.8          --
power of the top's own cells    41.8           43.3           --
IR drop, VDD / VSS, command     9.13% / 7.97%  6.17% / 5.40%  2.0%
=============================== ============== ============== ==========

The tile's cell area grew by 121 um2 and its own power by 1.4 mW against
the recorded run: its ECO now repairs 1,211 ends under a 14 ps margin with
1,204 buffers (run ``closure``, section 2), and the clock tree and the
lane control registers moved with the new grid and placement.

4 Own checks
============

The project's own checks ran on the release layouts in the same ``make
signoff``::

    PASS  ntt_flat_timing: setup WNS 22.0 ps (func_slow), hold WNS 14.0 ps (func_fast), setup through lane pins 159.2 ps, hold through lane pins 14.2 ps
    PASS  ntt_lane_budgets: worst input 492.5 ps of 515.6 (u_lane0), worst scan 534.6 ps of 703.1 (u_lane0), worst output 579.6 ps of 703.1 (u_lane2)
    PASS  ntt_clock_report: top mean +39.1 ps from the lanes' at slow, lane skew 17.6 ps at slow (recorded 17.6)
    PASS  ntt_ir_top: VDD 1.41%, VSS 1.63% (top alone VDD 1.06%, VSS 1.22%)
    PASS  ntt_ir_sum: worst rail VSS 1.60% of 3% (lane 0.67, top 0.93)
    PASS  ntt_slvt_share: lane 6.0% of the area (8.5% of the cells), tile 0.3% of the area (0.4% of the cells), at most 25%

After the run, on the same layouts::

    check-probes: 8 passed, 0 failed, 4 not run (not passed)
    FIGURE bank_latency_cycles 5 (rtl run), 5 (tile_netlist run), 5 (both_netlists run)
    PASS  ntt_path_classes: setup lane 22.0, top 75.9, through 246.1, port 39.3; hold lane 16.0, top 13.9, through 14.2, port -1.1; bank hops setup 336.1 ps

The four probe checks not run are the DONE_COUNT wrap and the ERROR write
race on the two netlist builds, whose register names are gone. The port
hold of the path classes is flat timing's, whose port budgets count from a
register among the lanes' (run ``closure``, section 4).

5 Margins
=========

The figures of the release are set against the margin policy of the
floorplan note (section 10) in the following table.

========================================== ========== ======================== ========
item                                       margin     release                  met
========================================== ========== ======================== ========
lane port budget, every placement          20 ps      23.1 ps (``u_lane0``)    yes
hold, lane / tile / flat                   5 ps       7.8 / 7.2 / 14.0 ps      yes
setup, lane / tile / flat                  10 ps      26.2 / 62.7 / 22.0 ps    yes
signal slew, lane / tile                   288 ps     260.3 / 286.2 ps         yes
========================================== ========== ======================== ========

The tile's signal slew keeps 1.8 ps inside its margin, and the lane budget
of ``u_lane0`` 3.1 ps. Both are the thinnest margins of the release.

6 Hand-off
==========

``make handoff`` first built every view of both levels from the release
databases in the release checkout, in 11 minutes. Its SPEF came from the
router's extraction, and the views timed the tile at +57.2 ps of setup and
+14.0 ps of hold at the fast corner, against sign-off's +62.7 and +7.2 ps.
The hand-off now extracts the final DEF as sign-off does, with the open
extractor and the kit's cut resistances (commits ``1394a20`` and
``13b0dee``). ``make handoff`` then ran again in a clean checkout of commit
``13b0dee``, with the release's databases and sign-off reports copied in.
Its manifest names that commit with a clean tree, and its readback passed.
The STA session on the hand-off views alone gave the following slacks, in
ps, against sign-off's::

    level     check  corner    readback  sign-off
    ntt_lane  setup  slow          25.3      26.2
    ntt_lane  hold   fast           7.8       7.8
    ntt_tile  setup  slow          62.7      62.7
    ntt_tile  hold   slow          11.2      11.2
    ntt_tile  hold   fast           7.7       7.2
    readback  PASS

The hand-off SPEF carries the net capacitance of sign-off's, 33.408 pF in
the lane and 213.044 pF in the tile, and every slack of the three corners
lies within 1.1 ps of sign-off's.

7 Release bars
==============

After the recorded run, ``signoff run --release`` ran on each level in the
same checkout, one whole run at a time. The lane passed the release bars in
21 minutes, with its figures compared with the new record::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ntt_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The tile's run with the release bars followed and took 67 minutes. Its
figures matched the new record, and it failed on the two open items, since
a release allows none::

    PASS  record       18 of 18 items passed, 0 s
    FAIL  ir           0 of 2 items passed, 1315 s
    PASS  drc          3 of 3 items passed, 4014 s
    SIGNOFF FAIL ntt_tile (not signed off): 27 passed; failed: ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults

Release 1.0 therefore stands with the lane released and the tile failing its
release bars on the static IR drop and the bank latency goal, both faults of
the command with the project's own checks standing in.

8 Not checked
=============

The lane's equivalence check of the release bars noted that 1,286 of its
17,281 compare points rest on 20,000 random cycles rather than a proof; the
recorded run's check did not note it. The SRAM is an abstract model with a
typical view only, so the paths into and out of the banks, the banks'
power and the lanes' IR drop are estimates.
The sign-off command adds the specification's 3 mW a bank to the model's
own power, so each lane carries 36.0 mW of SRAM power. The lanes' GDS holds
the banks as empty cells, which DRC and LVS do not cover. Shift mode and the
typical corner are not in the path-class report. The hand-off's lane
timing models are written on sign-off's extraction, while the tile was
built on models written on the router's.
