.. ===========================================================================
.. index.rst
.. Contents of the tile documents
.. ===========================================================================

=============================================
Easterly-NTT tile documents
=============================================

1 Contents
==========

Easterly-NTT is one tile of a 32-tile FHE accelerator, which computes
negacyclic number-theoretic transforms of RNS residue polynomials in ASAP7.
Its documents are listed in the following table.

=============================== ===========================================================
document                        contents
=============================== ===========================================================
Easterly-NTT tile specification number system, transforms, lane, top, clocks and resets
Easterly-NTT tile interface     ports, coefficient protocol, key stream, registers, resets
Easterly-NTT tile floorplan     tile grid, lane floorplan, clock plan and derived budgets
Easterly-NTT design review      review findings with their fixes and covering tests
Easterly-NTT tile integration   clocks, resets, supplies and bumps, pins, views, budgets, scan
Easterly-NTT tile hand-off      hand-off views of both levels, how each is made, pin order
=============================== ===========================================================
