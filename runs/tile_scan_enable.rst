.. =============================================================================
.. tile_scan_enable.rst
.. Tile with the scan enable, crossings and repair mended
.. =============================================================================

=====================================================
Run tile_scan_enable: scan enable, crossings, repair
=====================================================

1 Setup
=======

The run took the tile RTL of commit 5a2ee6d, before the register-file port
registers landed, and the repaired lane of ``lane_repair`` as the abstract.
Three fixes went into it together, with the key-stream stations held in the
west and east strips beside the middle row.

2 Causes and fixes
==================

Of the 9,783 failing endpoints of ``tile_place``, 8,079 were scan enable pins.
The flow leaves ``scan_en`` free, so that shift paths get hold repair, and it
was timed against the 937.5 ps core clock through a tree of up to 1,224 ps.
The enable changes only while the clocks run at the 10 ns shift period, so
the flow constraints now give it a setup multicycle of 10 core cycles
(9,375 ps, the cycles that fit in one shift period) and a hold multicycle of
9, which keeps the hold check on the launch edge. The exception stands only
where ``scan_en`` is free. The functional and shift modes hold the enable by
case analysis and never read it.

The 44 endpoints of held bus data had kept their failures, although the
constraints bound them to one core period. The scan swap rebuilds every flop
under its own name, and the floorplan then saved its constraints without the
four exceptions whose lists named the old instances. The swap now reads the
constraints again on the rebuilt flops. A first run without this fix still
failed on them:

    u_registers.read_data[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 14003.86 14228.99 -225.12 (VIOLATED)
    u_ahb_slave.read_hold[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 15911.22 16041.33 -130.11 (VIOLATED)

With the fix they are timed under the bound, with 254 ps to spare at worst.

Setup is repaired after detailed placement, as in ``lane_repair``. That
alone closed the ports of the register file on the old RTL, whose input
valid had failed by 135 ps into the write enables of the input buffer.

3 Results
=========

The results are compared with ``tile_place`` in the following table.

=============================== ============== ==================
item                            tile_place     tile_scan_enable
=============================== ============== ==================
setup WNS, TNS (slow)           -369.7,        +27.4, 0.0
                                -1,032,368
failing endpoints               9,783          0
hold WNS (fast)                 +0.4           +1.6
trial route overflow            7              530
area (um2)                      157,116        157,121
cells                           52,065         52,348
SLVT cells                      3,501 (6.7%)   1,525 (2.9%)
=============================== ============== ==================

The overflow lay in the west strip at both ends of the middle row. The
key-stream pins and station registers had bunched there, and the hops left
through the channels above and below the row. Run ``tile_key_stream``
mends this.
