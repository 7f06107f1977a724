.. =============================================================================
.. tile_ports.rst
.. Register-file stations on the new port registers
.. =============================================================================

===================================================
Run tile_ports: register-file stations in the strip
===================================================

1 Setup
=======

The runs took the tile RTL of commit d78fea2, in which each coefficient input
port drives one port register and the output beat leaves through a registered
select of two head slots, copied once for every 64 bits. Synthesis gave
21,256 cells and 8,587 flops, 6,158 cells fewer than before. The lane was that
of ``lane_repair``, and the key stream was placed as in ``tile_key_stream``.

2 Trials
========

The register-file stations were found as the cells between each coefficient
port and its first register: the port registers, the ready flops, the head
slots, their select copies and the output multiplexers. The trials are
compared in the following table. Slacks are in ps.

=================================== ========= ========= ========== ============
stations and pins                   WNS       TNS       overflow   fullest spot
=================================== ========= ========= ========== ============
registers in the whole north        -25.2     -396.9    1,675      132%
strip, pins free
registers over the centre column    +14.7     0.0       35,673     244%
and its channels, pins free
inputs in the west half, outputs    -2.2      -3.4      10,683     174%
in the east half, pins free
halves over the centre column,      +19.4     0.0       47,812     388%
pins spread
whole strip, pins spread and        -11.3     -16.2     929        120%
alternating, registers only
whole strip, pins spread and        +9.9      0.0       2,231      126%
alternating, gates too
=================================== ========= ========= ========== ============

With free pins the output selects ran along the whole edge. The worst path
went from ``read_slot[3]`` through seven buffers and three inverters to a
multiplexer and its pin:

    coef_out_data[203] (output)           532.50  557.72  -25.22 (VIOLATED)

Every narrower span crowded the mouths of the vertical channels, where the
buses between the north strip and the buffers at the top of the centre cell
come down. The placer put the input buffer and most of the output buffer
there, so the stations must spread along the whole strip. With the pins
spread in name order and the inputs alternating with the outputs, each
select copy drives the 64 pins of its own stretch. With the registers alone
held in the strip, the worst multiplexer still stood in the east channel and
its output buffer at the north-east corner, 80 um from its pin. With the
gates between the registers and the ports held in the strip as well, the
register-file outputs met by +47.9 ps.

3 Results
=========

The last trial is kept. Its figures are compared with ``tile_place`` in the
following table.

=============================== ============== ==============
item                            tile_place     tile_ports
=============================== ============== ==============
setup WNS, TNS (slow)           -369.7,        +9.9, 0.0
                                -1,032,368
hold WNS (fast)                 +0.4           +0.8
trial route overflow            7              2,231
area (um2)                      157,116        157,556
cells                           52,065         46,920
SLVT cells                      3,501 (6.7%)   1,724 (3.7%)
=============================== ============== ==============

The worst slack of each group of paths is listed in the following table.

=============================== ===========
paths                           worst (ps)
=============================== ===========
scan outputs of the top         +9.9
lane scan outputs to ports      +26.2
ports to lane scan inputs       +42.9
register to register, core      +46.9
register-file outputs           +47.9
key stream to east ports        +84.5
key stream from west ports      +112.3
register-file inputs            +148.5
key-stream hop                  +249.8
bounded crossings               +493.0
=============================== ===========

Every endpoint meets at the slow corner. The scan chains traced clean, every
floorplan rule passed, and the early sign-off passed its sdc, constrained and
exceptions checks in both modes.

4 Not checked
=============

The overflow lies at the tops of the two vertical channels, where the trial
route exceeds its derated capacity while free tracks remain on every gcell
edge. Whether detailed routing clears it is open, and the buffers of the
register file, which the placer leaves free, are the first candidates for a
region of their own beside the channel tops. The scan enable tree now takes
2.1 ns, within its shift budget, but no tree has been built for it. Clock
tree, routing and sign-off timing were not run.
