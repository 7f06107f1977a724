.. =============================================================================
.. release_1_1.rst
.. Release 1.1 of both levels and its sign-off run
.. =============================================================================

==============================
Run release_1_1: release 1.1
==============================

1 Build
=======

Release 1.1 takes back the tile's hold buffers at their causes (run
``hold_recovery``). The lane's layout is that of release 1.0.1, and its
views are now written on sign-off's extraction. The tile is built on those
views, its lane clock pins are buffered to the top's mean arrival, its scan
chains are stitched again by clock leaf after the tree, its tree stage
repairs hold to 0 ps with the kit's delay cells, and its ECO repairs hold to
6 ps on sign-off's extraction of the routed tile. The RTL is frozen at
``5c3c3ee`` and the testbench equals the locked copies.

In a clean checkout of commit ``a437367``, ``make signoff
SIGNOFF_ARGS=--record`` ran in 89 minutes, on builds that the build
targets had made in the same checkout before (8 minutes for both levels,
5 minutes for the tile's stages from the tree on).

The first run of release 1.1, at commit ``cb13cdd``, failed. The tile's
equivalence with the RTL failed on 15 registers and 2 outputs
(``u_output_station.u_buffer.slot_data[13]`` among them), and every netlist
test of the bench failed with them. The scan restitch had handed the
buffers between each chain's last flop and its scan output to the chain's
new last flop, and some of those buffers also drove functional loads. Each
chain now keeps its last flop last (commit ``a437367``). The tile's stages
from the tree on were built again, and ``signoff run --only
equiv,rtl,gatesim`` passed all three. The second run, at commit
``a437367``, was stopped in the tile's sign-off: the machine's disk had
filled with trial clones, and the lane's sign-off had failed its gatesim,
power, IR and DRC checks on "No space left on device". The trial clones were
removed, and the run below was made again from the start in the same
checkout.

The make target ended with 10 steps passed and 3 failed::

    PASS  build-lane
    PASS  signoff-lane
    PASS  build-tile
    FAIL  signoff-tile
    PASS  scan-tile
    PASS  scan-rejects
    PASS  probes
    PASS  probes-rejects
    PASS  xreset
    PASS  xreset-rejects
    PASS  own-checks
    FAIL  own-checks-rejects
    FAIL  hold-classes

The tile's step fails on its open IR row, as in release 1.0.1. The other
two are misses of the project's own steps, listed in section 6.

2 Sign-off
==========

The lane's run gave SIGNOFF PASS with the figures of release 1.0.1, since
its layout did not change::

    PASS  slack        36 of 36 items passed, 246 s
    PASS  ir           2 of 2 items passed, 1252 s
    SIGNOFF PASS ntt_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The tile's run gave SIGNOFF OPEN on the static IR drop alone::

    PASS  electrical   13 of 13 items passed, 273 s
    PASS  slack        36 of 36 items passed, 276 s
    PASS  power        4 of 4 items passed, 646 s
            fail drop/VDD: 6.1651 % (at most 2), 43.2 mV at u_lane5 (227.844, 80.732) [open: tool: ...]
            fail drop/VSS: 5.401 % (at most 2), 37.8 mV at u_lane3 (382.212, 230.212) [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 1414 s
    PASS  clocks       16 of 16 items passed, 1563 s
    PASS  drc          3 of 3 items passed, 3618 s
    SIGNOFF OPEN ntt_tile (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

``make handoff`` then built the hand-off views from the same databases in
5 minutes, and its readback passed every check. The tile timed from the
views alone reads setup +69.1 ps at the slow corner and hold +6.6 ps at the
fast one, against sign-off's +71.3 and +6.5.

3 Release 1.0.1 and release 1.1
===============================

The figures of both releases are compared in the following table, from
runs ``release_1_0_1`` (commit ``0b50cb2``) and ``release_1_1`` (commit
``a437367``).

=================================== ============== ============== ==========
item                                release 1.0.1  release 1.1    target
=================================== ============== ============== ==========
hold buffers, placement             156            191            --
hold buffers, tree stage            5,654          1,996          --
hold buffers, ECO                   1,204          21             --
hold buffers, all                   7,014          2,208          3,430
hold buffers' power (mW)            1.82           0.44           --
top's own power (mW)                43.27          42.02          lower
tile power, lanes included (mW)     556.8          555.6          --
tile standard-cell area (um2)       6,841.4        6,547.9        lower
tile placed cells                   41,525         37,135         --
lane setup slow / hold fast (ps)    +26.2 / +7.8   +26.2 / +7.8   10 / 5
tile setup slow / hold fast (ps)    +62.7 / +7.2   +71.3 / +6.5   10 / 5
tile hold slow (ps)                 +11.2          +10.7          5
tile worst signal slew (ps)         286.2          249.4          288
tile port skew, slow (ps)           22.2           27.1           46.9
flat setup / hold, registers (ps)   +22.0 / +14.0  +28.8 / +6.6   10 / 5
flat setup / hold, ports (ps)       +53.5 / +17.0  +71.4 / +7.0   10 / 5
lane budget, worst input (ps)       492.5 of 515.6 435.9 of 515.6 20 margin
top mean after lanes, slow (ps)     +39.1          -6.3           --
top mean after lanes, fast (ps)     +21.3          -8.8           --
own IR check, VDD / VSS             1.35% / 1.47%  1.36% / 1.45%  2.0%
=================================== ============== ============== ==========

Flat timing in release 1.1 reads sign-off's extraction of both levels, and
in release 1.0.1 the router's, which read the registers' hold 6 to 8 ps
better (run ``flat_ports``). Every figure keeps the margins of the floorplan
note, section 10. The lane budget margin grows from 23.1 to 79.7 ps,
because the lanes' clocks now arrive with the top's mean.

4 Hold buffers
==============

The hold buffer classes of this run are listed below, with the power of
the sign-off command's table of this run::

    class                                  placement  clock tree         ECO         all
    (a) scan stitches inside the top               0         153           0         153
    (b) lane pins into the top                     0           0           0           0
    (c) top into lane pins                         0           0           0           0
    (d) tile input ports                         191       1,654          21       1,866
    (e) the rest                                   0         189           0         189
    total                                        191       1,996          21       2,208

Against release 1.0.1 (7,014: a 2,292, b 30, d 4,018, e 674), the scan
stitches fell to 153 by the restitch, the port chains to 1,866 by the delay
cells, and the ECO's buffers to 21 by the repair on sign-off's extraction.
The hold buffers draw 0.44 mW of the top's 42.02 mW, where they drew 1.82
of 43.27 mW.

5 Own checks
============

The project's own checks ran on the same layouts::

    PASS  ntt_flat_timing: reg setup 28.8 ps (func_slow), reg hold 6.6 ps (func_fast), port setup 71.4 ps (func_slow), port hold 7.0 ps (func_fast), setup through lane pins 171.3 ps, hold through lane pins 24.3 ps
    PASS  ntt_lane_budgets: worst input 435.9 ps of 515.6 (u_lane0), worst scan 536.5 ps of 703.1 (u_lane2), worst output 583.4 ps of 703.1 (u_lane0)
    PASS  ntt_clock_report: top mean -8.8 ps from the lanes' at fast, lane skew 17.6 ps at slow (recorded 17.6)
    PASS  ntt_ir_top: VDD 1.36%, VSS 1.45% with the lanes at their cells, 1.33% and 1.41% at the lane pins
    PASS  ntt_ir_sum: worst rail VSS 2.08% of 3% (lane 0.67, top 1.41)
    PASS  ntt_slvt_share: lane 6.0% of the area (8.5% of the cells), tile 0.5% of the area (0.7% of the cells), at most 25%

The probe step read 5 cycles of bank latency over all 64 lane pairs on the
RTL and both netlist builds, and its rejects failed as they should.

6 Misses and not checked
========================

Two steps of the project's own checks failed in this run.

* ``own-checks-rejects``: the reject of flat timing with the coefficient
  inputs at 500 ps did fail the check ("port setup 6.9 ps in func at slow,
  under the 10 ps margin"), but the reject looked for a negative slack in
  that message, so the reject step failed although the check had failed. The port paths now keep
  enough slack that 125 ps more input delay leaves +6.9 ps. The reject
  takes any slack in that message since commit ``5192787``. At that
  commit, ``make own-checks-rejects`` on the same layouts and reports gave
  9 passed, 0 failed, outside the recorded run.
* ``hold-classes``: the count and the class table are complete, but the
  check's own comparison with sign-off failed: 60 of 1,190 hold slacks of
  its timing session differ from sign-off's by more than 0.5 ps, where
  1 of 3,102 did in release 1.0.1. Most of the 60 are input port paths
  that the session read 0.50 to 0.60 ps above sign-off, and the one
  farthest off read 6.7 ps below it. Both causes were traced afterwards
  (run ``hold_classes``, section 7). The session took another register
  for the port budgets than sign-off did, 2.4 fs from the mean, whose
  early arrival is 0.41 ps later, and the router's timer timed two inputs
  of one gate that share a net as switching together. The session now
  counts the budgets from sign-off's register and times such inputs one by
  one (commits ``30b97d5`` and ``7e6dbea``).

Both steps passed in the run of section 7, which declares the release.

The release bars (``signoff run --release``) were not run, since the tile
stays open on its IR row. The shift mode and the typical corner are not
timed flat. The figures that rest on the abstract SRAM model (bank paths,
power and IR drop) are estimates.

7 Final run
===========

Release 1.1 is declared from one more recorded run (run
``release_1_1_final``), made after both misses were fixed. In a new clone
of commit ``bfb107a``, with an empty build folder, the build targets
(``gds-lane views-lane gds-tile eco-tile``) built both levels from
synthesis in 13 minutes, and ``make signoff SIGNOFF_ARGS=--record`` then
ran in 81 minutes. Between ``a437367`` and ``bfb107a`` the synthesis
script also writes its inner stages beside each netlist, for the
equivalence step of CI, and the netlists stayed the same byte for byte.

The layouts equal those of run ``release_1_1``. The synthesized netlists,
the lane's and the tile's final databases, DEF files and netlists, and the
lane's timing views have the same sha256. The GDS files differ only in
their time stamps (KLayout's layout comparison finds them identical), and
the lane's extracted SPEF only in its date line. The lane's 89 and the
tile's 97 figures of the sign-off reports equal those of run
``release_1_1``, but for the time of the RTL simulation, and the renewed
``runs/signoff.csv`` equals the committed one.

The make target ended with 12 steps passed and 1 failed::

    PASS  build-lane
    PASS  signoff-lane
    PASS  build-tile
    FAIL  signoff-tile
    PASS  scan-tile
    PASS  scan-rejects
    PASS  probes
    PASS  probes-rejects
    PASS  xreset
    PASS  xreset-rejects
    PASS  own-checks
    PASS  own-checks-rejects
    PASS  hold-classes

The tile's step fails on its open IR row alone, which the command read
again at 6.17% (VDD) and 5.40% (VSS) with its version 1.6d::

    PASS  slack        36 of 36 items passed, 245 s
    PASS  ir           2 of 2 items passed, 1066 s
    SIGNOFF PASS ntt_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    PASS  equiv        6 of 6 items passed, 182 s
    PASS  electrical   13 of 13 items passed, 334 s
    PASS  slack        36 of 36 items passed, 338 s
    PASS  power        4 of 4 items passed, 733 s
            fail drop/VDD: 6.1651 % (at most 2), 43.2 mV at u_lane5 (227.844, 80.732) [open: tool: ...]
            fail drop/VSS: 5.401 % (at most 2), 37.8 mV at u_lane3 (382.212, 230.212) [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 1435 s
    PASS  clocks       16 of 16 items passed, 1618 s
    PASS  drc          3 of 3 items passed, 3342 s
    SIGNOFF OPEN ntt_tile (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check had nothing to compare in the clone, which has no locked
copy beside it. In the working checkout ``signoff lock`` gave LOCK PASS
over the same 88 files.

The project's own steps read the figures of run ``release_1_1``. The flat
and lane sessions now time inputs on one net one by one, as sign-off's
timer does, and read the same figures to 0.1 ps::

    PASS  ntt_flat_timing: reg setup 28.8 ps (func_slow), reg hold 6.6 ps (func_fast), port setup 71.4 ps (func_slow), port hold 7.0 ps (func_fast), setup through lane pins 171.3 ps, hold through lane pins 24.3 ps
    PASS  ntt_lane_budgets: worst input 435.9 ps of 515.6 (u_lane0), worst scan 536.5 ps of 703.1 (u_lane2), worst output 583.4 ps of 703.1 (u_lane0)
    PASS  ntt_ir_top: VDD 1.36%, VSS 1.45% with the lanes at their cells, 1.33% and 1.41% at the lane pins
    PASS  ntt_ir_sum: worst rail VSS 2.08% of 3% (lane 0.67, top 1.41)
    9 passed, 0 failed    (own-checks-rejects)
    PASS  ntt_hold_classes: 2,208 hold buffers, a 153, b 0, c 0, d 1,866, e 189
    Against sign-off's own session, same start and end: 1190 paths, slack differs by -0.105 to +0.604 ps, 1 by more than 0.5 ps
    3 passed, 0 failed    (hold classes rejects)
    check-probes: 8 passed, 0 failed, 4 not run (not passed)

The four probes not run are the DONE_COUNT wrap and the ERROR race on the
two netlist builds, which keep no register names of the top. They run on
the RTL alone and are never counted as passed.

``make handoff`` then built the hand-off views in 6 minutes and its
readback passed. The tile timed from the views alone read setup +69.1 ps
at the slow corner and hold +6.6 ps at the fast one, as in run
``release_1_1``, and the lane's views equal its build line for line.

