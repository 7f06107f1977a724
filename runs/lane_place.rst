.. =============================================================================
.. lane_place.rst
.. Lane through detailed placement on the RTL
.. =============================================================================

===========================
Run lane_place: lane placed
===========================

1 Setup
=======

The run took the lane RTL of commit ef1ed91, with the edits then in the
working tree, and the lane constraints of the same commit. It ran synthesis,
floorplan with scan swap, global placement with scan stitching, detailed
placement, the placed report and the lane abstract.

2 Outline
=========

The outline follows from the synthesized netlist at 52% utilization. The
figures that set it are listed in the following table.

=============================== ============
item                            value
=============================== ============
standard cells, synthesized     5,301.1 um2
six SRAMs (16.72 x 42.0 um)     4,213.4 um2
core at 52%                     135.27 um square
die with 1.08 um margins        137.43 um
die, rounded up                 137.448 um square
=============================== ============

The side is rounded up to an odd multiple of 24 nm, because the pins of a
flipped lane land on the tile's 48 nm M4 and M5 tracks only then. The five
north SRAMs with 6 um gaps take 113.6 um of the 135.4 um core width.

3 Results
=========

The placed results are listed in the following table.

=============================== =====================
item                            value
=============================== =====================
cells after synthesis           38,396 (5,591 flops)
cells after placement           41,251
area, utilization               10,046 um2, 55%
setup WNS, TNS (slow)           -48.6 ps, -48.6 ps
hold WNS (fast)                 +0.8 ps
trial route overflow            1
scan chains                     12, of 465 and 466 flops
scan enable tree                274 buffers to 5,592 pins
=============================== =====================

Only one endpoint fails, inside the twiddle multiplier:

    u_twiddle.u_high_mul.low_low_2[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  863.53  912.13  -48.61 (VIOLATED)
    u_twiddle.u_high_mul.quotient_3[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  884.35  860.19   24.16 (MET)

The fullest spot of the trial route lies at (34.2, 82.1) um, at the mouth of
the gaps below the SRAM row, at 102% of what detailed routing can fill. The
usage is 22% of the tracks on M2 to M5.

4 Not checked
=============

Clock tree, routing, extraction and sign-off were not run. The timing views
are written from the placed lane with ideal clocks, so they carry no insertion
delay, which the tile's balance of the lane clock pins will need. The supply
grid was checked for connection only, not for drop.
