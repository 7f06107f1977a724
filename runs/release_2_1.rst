.. =============================================================================
.. release_2_1.rst
.. Release 2.1 declared from a clean clone
.. =============================================================================

======================================================
Run release_2_1: release 2.1 from a clean clone
======================================================

1 Change
========

A read of the control registers whose acknowledge the fabric took at the
second fabric edge after ``rst_core_n`` fell could end with OKAY and return
the reset values. The register block's ``access`` term stayed true through
the core reset, because the reset clears ``acknowledge`` while the request
is still high, and ``read_data``, which has no reset term, was loaded again
at every core edge from the fourth after the fall. The fabric, which sees
the reset only through its synchronizer, still took the read data at the
second fabric edge after the fall, on a path that no timing check covers
while the data change. The slave's held transfer was likewise loaded at
fabric edges at which ``rst_fabric_n`` was low. The changes of the release
are the following:

- the register block loads ``read_data`` only outside its reset, and the
  slave loads its held transfer, write data and read hold only outside the
  fabric reset (commit ``562020e``), so the held-read and held-transfer
  exceptions of the tile constraints and the two ``qualified`` crossings of
  the tile's sign-off configuration hold through a reset of either domain;
- the bench's run ``reset_read`` writes a descriptor, reads it and drops
  ``rst_core_n`` at one of 700 points 20 ps apart from the read's address
  phase on, and every read that ends with OKAY must return the word written
  before the reset (commits ``c43b59c`` and ``359a232``);
- the unread-input allowance of the tile names AHB-Lite bits 10 to 31 one by
  one, where ``ahb_haddr[2*]``, ``ahb_hwdata[1*]`` and ``ahb_hwdata[2*]``
  also matched bits that the slave reads (commit ``7c7f936``);
- the SLVT check judges the share of cells, not of cell area (commit
  ``7c7f936``);
- the tile's channels are 11.976 um, the widest within the specification's
  12 um that keeps the lane origins on the 48 nm track grid, where the
  outline script had widened them to 12.024 um; the die is 460.296 um
  square, the floorplan rule fails a channel over 12.0 um and runs in
  ``make signoff``, and every pin keeps its place along its edge from
  release 1.2's pin list (commit ``ba11c26``).

The lane's sources and flow are unchanged, and its sign-off figures equal
release 2.0's.

2 Run
=====

In a new clone of commit ``b719cd6`` with an empty build folder, ``make
signoff SIGNOFF_ARGS=--record`` ran in 61 minutes, the builds from synthesis
included; CI ran beside it for its first 12 minutes. ``make handoff`` (162 s),
``make handoff-rejects`` (103 s) and ``make picture-tile-route`` then ran in
the same clone. The tile's final DEF equals that of the trial build in the
working folder, whose sign-off groups (parasitics, slack, power, clocks,
electrical) had passed before the run. The make target ended with 16 steps
passed and 1 failed::

    PASS  build-lane
    PASS  signoff-lane
    PASS  build-tile
    PASS  floorplan-tile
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
    PASS  spare-lane
    PASS  spare-tile
    PASS  clock-budget

The tile's floorplan rules gave::

    PASS  frozen_outline     die 460.296 x 460.296 um (frozen at 460.296 um square)
    PASS  channels           8 channels of 11.976 um (rule 11.9 to 12.0 um)

The lane's sign-off gave::

    SIGNOFF PASS ntt_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the tile's::

    OPEN  ir           0 of 2 items passed, 690 s
            fail drop/VDD: 6.1407 % (at most 2), 43 mV at u_lane5 (227.796, 80.732)
            fail drop/VSS: 5.3467 % (at most 2), 37.4 mV at u_lane3 (382.116, 230.164)
    PASS  lvs          7 of 7 items passed, 802 s
    PASS  clocks       16 of 16 items passed, 932 s
    PASS  drc          3 of 3 items passed, 1865 s
    SIGNOFF OPEN ntt_tile (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The own checks and the count of hold buffers gave::

    PASS  ntt_flat_timing: reg setup 28.4 ps (func_slow), reg hold 9.3 ps (func_fast), port setup 82.9 ps (func_slow), port hold 6.3 ps (func_fast)
    PASS  ntt_lane_budgets: worst input 410.1 ps of 515.6 (u_lane6), worst scan 533.3 ps of 703.1 (u_lane2), worst output 578.5 ps of 703.1 (u_lane2)
    PASS  ntt_clock_report: top mean -9.4 ps from the lanes' at slow, lane skew 42.5 ps at fast (recorded 42.5)
    PASS  ntt_ir_top: VDD 1.33%, VSS 1.51% with the lanes at their cells, 1.33% and 1.41% at the lane pins
    PASS  ntt_ir_sum: worst rail VSS 1.95% of 3% (lane 0.54, top 1.41)
    PASS  ntt_slvt_share: lane 9.2% of the cells (6.3% of the area), tile 3.2% of the cells (1.8% of the area), at most 25%
    PASS  ntt_hold_classes: 922 hold buffers, a 71, b 0, c 0, d 530, e 321

Its rejects passed, the SLVT check's among them on a lane DEF whose LVT
INVx1 and BUFx2 cells were swapped to SLVT (34.8% of the cells, 16.2% of
the area), which the former rule on area would have passed.

``make handoff`` read every view back and compared both levels with
release 1.2::

    PASS  ntt_lane: 230 pins, their order and the die (137.448 x 137.448 um) equal the earlier release's
    PASS  ntt_tile: 2277 pins and their order equal the earlier release's, each at its place along its edge and at the boundary of the die (460.296 x 460.296 um, was 460.392 x 460.392)

Timed from the hand-off views alone, the tile reads setup +120.2 ps at the
slow corner and hold +6.4 ps at the fast one, against sign-off's +120.1
and +6.3 ps; every slack of both levels lies within 0.4 ps of sign-off's.

The bench's run ``reset_read``, with ``resets_together`` in one simulation
of 32,805 core cycles, passed on the RTL with 19 reads ending with OKAY
before the fall, 258 with OKAY after it, 423 with ERROR and none wrong. On
the RTL before the mend it fails with 32 wrong reads of the 277 that end
with OKAY, each returning 0 at the third fabric edge after the fall.

3 Figures
=========

The main figures of the run are given against release 2.0 in the following
table.

================================================ ================ ================
figure                                           release 2.0      this run
================================================ ================ ================
die side, channels (um)                          460.392, 12.024  460.296, 11.976
top registers from ``clk_core``, slow / fast     368.8 / 247.6    373.2 / 250.6
lane registers from the lane pin, slow / fast    163.5 / 109.2    163.5 / 109.2
clock power, lane / tile (mW)                    2.622 / 5.032    2.622 / 5.148
power, lane / top's own cells (mW)               63.89 / 41.03    63.89 / 41.17
clock buffers, lane / top                        109 / 327        109 / 340
tile hold buffers                                782              922
port registers from the mean, tile (ps)          36.6             31.1
tile setup slow / hold fast (ps)                 +141.5 / +8.2    +120.1 / +6.3
flat ports, setup slow / hold fast (ps)          +104.4 / +8.8    +82.9 / +6.3
SLVT share of cells, lane / tile                 9.2% / 0.7%      9.2% / 3.2%
================================================ ================ ================

The tile's clock power is 11.9% below release 1.2's 5.844 mW, against the
target of 10%. The tree was built again on the new placement and took 13
buffers more. The hold buffers rose by 140 and stay under the target of
1,104. Fewer stand on the input ports (626 to 530) and more in class e
(107 to 321). The tree stage inserted all 321 of these, and 322 of the 326
paths of the class run from the input buffer's slots to the feed
registers, whose capture the rebuilt tree clocks a median 33.0 ps after the
launch (``make own-hold-classes``). The tile's worst setup path runs from
the output station's read slot to ``coef_out_data``, 120.1 ps, and its
worst hold ends at an input port register (``coef_in_data[13]``), 6.3 ps
at the fast corner.

The pictures show the routed tile and the top's tree of the run, the clock
nets over the dimmed cells. The lane's tree is that of release 2.0.

.. image:: images/ntt_tile_route.png
   :width: 360

.. image:: images/ntt_tile_clock_release_2_1.png
   :width: 360

The run wrote the tree picture and the clock budget under the name of
release 2.0, the make default at its commit, and the picture is kept as
``ntt_tile_clock_release_2_1.png``.

4 Misses
========

The tile's sign-off step fails on the open IR row alone, a fault of the
command that stands in ``signoff/pending`` (``ntt_tile:ir``): with command
1.6d, tried again, it reads 6.14% (VDD) and 5.35% (VSS) at the lanes'
single draw nodes. The project's own check reads 1.33% and 1.51% at the
top's cells and the summed drop 1.95% of 3% on the worse rail, and both
pass. No other step failed.

Every margin of the floorplan note (section 10) is kept: lane setup +28.5
and hold +10.0 ps, tile setup +120.1 and hold +6.3 ps, flat registers
+28.4 and +9.3 ps, flat ports +82.9 and +6.3 ps, the worst lane budget
410.1 of 515.6 ps (``u_lane6``), and the worst signal slew 280.3 ps at the
tile and 255.5 ps at the lane, of 320 ps. The tile's hold and the flat port
hold keep only 1.3 ps over their 5 ps margin.

5 Not checked
=============

The SRAM is an abstract, typical-only model, so every figure that touches
it (bank paths, power and IR drop) is an estimate. No metal-only ECO took a
spare cell. The hand-off reads the ``shift`` mode back without timing it.
The sweep of ``reset_read`` times the reset's fall against a fabric edge in
20 ps steps on the RTL and in the sign-off command's netlist simulation,
neither of which has the synchronizers' metastability, so it shows that the
held data stay still and not how a torn capture would look in silicon. The
input stations' own clock groups, which depart from design review S2's
fix, have had no independent review (design review, section 4).
