.. =============================================================================
.. scan_swap.rst
.. Scan swap by master replacement and by rebuilt flops
.. =============================================================================

==================================
Run scan_swap: flops to scan flops
==================================

1 Cause
=======

The first floorplan of the flow, on a stand-in lane of 4,213 flops, replaced
each DFFHQN flop's master by its SDFH twin in place. The router refused every
replacement, because the scan master has two pins more than the plain one,
and the swap script's own check stopped the floorplan:

    scan_swap: 4213 storage cells have no scan twin, such as {a\[0\]\[0\]$_DFF_P_ (DFFHQNx2_ASAP7_75t_L)} ...

2 Fix
=====

Each flop is now rebuilt: its nets are noted, the flop is removed and a scan
flop of the same drive is created under the same name on the same nets, with
SE on ``scan_en``. Register names therefore stay those of synthesis.

The outcome is compared in the following table.

=============================== ============== ==============
item                            replaced       rebuilt
=============================== ============== ==============
flops swapped (stand-in lane)   0 of 4,213     4,213 of 4,213
flops swapped (lane)            --             5,591 of 5,591
flops swapped (tile)            --             8,108 of 8,108
floorplan                       stopped        completed
=============================== ============== ==============

3 Checks
========

After placement every chain is traced from its scan input to its scan output.
The trace found no faults on either level. On the unstitched tile floorplan it
reported 8,119 faults, and with the length limit lowered to 500 it reported
the 11 core chains as too long, so a broken chain does not pass.
