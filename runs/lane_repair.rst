.. =============================================================================
.. lane_repair.rst
.. Lane placed with setup repair on its wires
.. =============================================================================

===========================================
Run lane_repair: lane repaired on placement
===========================================

1 Cause
=======

The lane was placed again on the RTL of commit 982b9ce, whose engine stage
carries the commutator fix, and gave the same netlist and the same single
miss as ``lane_place``:

    u_twiddle.u_high_mul.low_low_2[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  863.53  912.13  -48.61 (VIOLATED)

The path is a plain adder tree of the high multiplier, and its cells stand
together at about (44, 73) um. Its end flop, however, stood at (132, 15) um,
146 um away beside the pin corner, and the last gate needed a slew buffer of
59 ps and 28 ps of wire to reach it. The flop is the last one of scan chain 6,
and its output also drives ``scan_out[6]``, whose budget of 25% of the period
drew it to the pin during global placement. The flow repaired setup only at
the floorplan, before any wire was known, so nothing mended the path later.

2 Fix
=====

Setup is now repaired after detailed placement, on the placed wires, and the
changed cells are legalized again in the same step. The repair sized 8,833
cells, 6,155 of them by threshold voltage, removed 283 buffers and added 145.
No setting of the placer was changed.

3 Results
=========

The lane before and after the repair is compared in the following table.

=============================== ============== ==============
item                            lane_place     lane_repair
=============================== ============== ==============
setup WNS, TNS (slow)           -48.6, -48.6   +48.4, 0.0
hold WNS (fast)                 +0.8           +0.8
trial route overflow            1              2
area (um2)                      10,046         10,041
cells                           41,251         41,064
SLVT cells                      3,057 (7.4%)   3,999 (9.7%)
SLVT cell area                  --             403 um2 (6.9%)
=============================== ============== ==============

The SLVT share is counted over the standard cells, taps included, and stays
well under the 25% allowed. The worst endpoint is now another adder tree of
the twiddle stage:

    u_twiddle.u_low_mul.high_low_2[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  878.01  829.63   48.37 (MET)

The scan chains traced clean, every floorplan rule passed on the placed DEF,
and the early sign-off passed its sdc, constrained and exceptions checks in
both modes. The repair rebuilt 67 cones of logic, and the placed netlist was
proved equivalent to the RTL with ``scan_en`` held at 0 in about a minute.
The slow, typical and fast timing views were written from this placement.

4 Not checked
=============

The CI step proves the netlist of global placement, which comes before the
repair, so the proof of the repaired netlist is not repeated at each
landing. Clock tree, routing and sign-off timing were not run.
