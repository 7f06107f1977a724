.. =============================================================================
.. release_1_0_1.rst
.. Release 1.0.1 of both levels and its sign-off run
.. =============================================================================

==================================
Run release_1_0_1: release 1.0.1
==================================

1 Build
=======

Release 1.0.1 keeps the layouts of release 1.0 and changes its checks. The
bank latency bound is carried by the probe checks, which ``make signoff``
now runs, flat timing judges the tile's port paths from the register that
the tile's sign-off takes, and the own IR check draws each lane's current
where the lane's cells draw it (run ``tile_ir_release``).

In a clean checkout of commit ``0b50cb2``, ``make signoff
SIGNOFF_ARGS=--record`` ran in 86 minutes. An earlier call of the build
targets in the same checkout, at commit ``fed4d95``, had rebuilt both
levels from the frozen RTL in 8 minutes. The commits between change no
input of the builds, so the run found both current. Its lane and tile
databases, DEF and netlists equal those of run ``release`` byte for byte,
its GDS files differ only in the dates stamped into the library and cell
headers, and the command wrote the same 16 figures into
``runs/signoff.csv``.

The make target ended with 12 steps passed and 1 failed, the tile's
sign-off step, since only SIGNOFF PASS counts there::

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

2 Sign-off
==========

The lane's run gave SIGNOFF PASS, as in run ``release``::

    PASS  slack        36 of 36 items passed, 213 s
    PASS  ir           2 of 2 items passed, 1043 s
    SIGNOFF PASS ntt_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The tile's run gave SIGNOFF OPEN on the static IR drop alone, the one row
left in ``signoff/pending``. The goals check, which had failed on the bank
latency goal in run ``release``, now passes its four goals::

    PASS  electrical   13 of 13 items passed, 284 s
    PASS  slack        36 of 36 items passed, 289 s
    OPEN  ir           0 of 2 items passed, 1369 s
            fail drop/VDD: 6.1653 % (at most 2), 43.2 mV at u_lane5 (227.844, 80.732) [open: tool: ...]
            fail drop/VSS: 5.4011 % (at most 2), 37.8 mV at u_lane3 (382.212, 230.212) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 3604 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN ntt_tile (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The figures of both levels are those of run ``release``: lane setup
+26.2 ps and hold +7.8 ps, tile setup +62.7 ps and hold +7.2 ps, tile power
556.8 mW with 43.3 mW in the top's own cells, tile cell area 6,841.4 um2.

3 Probe checks
==============

The probe step ran the four checks on the RTL and the two netlist builds.
The bank latency bound holds with a cycle in reserve on all three::

    check-probes: 8 passed, 0 failed, 4 not run (not passed)
    PASS     bank_latency      rtl            5 cycles at most over 64 lane pairs, 20480 of 20480 sent words written
    PASS     bank_latency      tile_netlist   5 cycles at most over 64 lane pairs, 20480 of 20480 sent words written
    PASS     bank_latency      both_netlists  5 cycles at most over 64 lane pairs, 20480 of 20480 sent words written
    NOT RUN  done_count_wrap   tile_netlist   the netlist keeps no register names of the top, so the probe of the register module is not bound

The DONE_COUNT wrap and the ERROR write race set or read registers of the
top by name, and the netlists keep none, so those two run on the RTL alone.
The stall check and the bank latency run on all three builds. The rejects
failed as they should on all four checks (limit lowered to 4 cycles, count
expected one low, clear expected to win, targets one position late).

4 Own checks
============

The project's own checks ran on the same layouts::

    PASS  ntt_flat_timing: reg setup 22.0 ps (func_slow), reg hold 14.0 ps (func_fast), port setup 53.5 ps (func_slow), port hold 17.0 ps (func_fast), setup through lane pins 150.7 ps, hold through lane pins 14.2 ps
    PASS  ntt_lane_budgets: worst input 492.5 ps of 515.6 (u_lane0), worst scan 566.3 ps of 703.1 (u_lane0), worst output 545.2 ps of 703.1 (u_lane0)
    PASS  ntt_clock_report: top mean +39.1 ps from the lanes' at slow, lane skew 17.6 ps at slow (recorded 17.6)
    PASS  ntt_ir_top: VDD 1.35%, VSS 1.47% with the lanes at their cells, 1.33% and 1.42% at the lane pins (spread 1.41% and 1.63%, 0.82% and 0.93% at the lane pins; top alone 1.06% and 1.22%)
    PASS  ntt_ir_sum: worst rail VSS 2.09% of 3% (lane 0.67, top 1.42)
    PASS  ntt_slvt_share: lane 6.0% of the area (8.5% of the cells), tile 0.3% of the area (0.4% of the cells), at most 25%

Flat timing counts the port budgets from the register that the tile's
sign-off takes, the one nearest the mean arrival of the top's own
registers (run ``flat_ports``), and judges every class with the margins of
the floorplan note, section 10. It reads the router's extraction of both
levels, on which the tile's port hold reads about 10 ps above sign-off's
+7.2 ps.

The own IR check draws each lane standard cell at the nearest tile via of
its strap and each SRAM evenly over the tile vias inside its outline. Its
figures equal those of run ``tile_ir_release``, and its top share of 1.42%
and sum of 2.09% keep the limits of 2.0% and 3%.

5 Hold buffers
==============

The hold buffer classes of run ``hold_classes`` were taken again in the
same run, with the power of the sign-off command's table of this run::

    class                                  placement  clock tree         ECO         all
    (a) scan stitches inside the top               0       1,344         948       2,292
    (b) lane pins into the top                     0           5          25          30
    (c) top into lane pins                         0           0           0           0
    (d) tile input ports                         156       3,840          22       4,018
    (e) the rest                                   0         465         209         674
    total                                        156       5,654       1,204       7,014

The hold buffers draw 1.82 mW of the top's 43.27 mW. Release 1.1 is
measured against these figures (run ``hold_recovery``).

6 Not checked
=============

The release bars (``signoff run --release``) were not run again, since the
layouts and the command's figures did not change and the tile stays open.
The shift mode and the typical corner are not timed flat. The IR figures
of both checks rest on the abstract SRAM model and are estimates.
