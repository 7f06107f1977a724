.. =============================================================================
.. README.rst
.. Revision 2 ECO of release 1.2, kept for reference
.. =============================================================================

=========================================
Release 1.2 functional ECO (revision 2)
=========================================

Release 1.2 added revision 2 of the register map as a functional ECO on the
routed tile of release 1.1. Its patches, make includes, layout scripts,
cone finder and sign-off configuration are kept in this folder under the
paths at which they stood. The later layouts are built from the revision 2
sources and need none of them, so make and CI read nothing here.

The files run at commit ``bce2c7a``, where they stand at those paths:
``make signoff`` in a clean checkout of that commit builds release 1.1's
layouts, applies the ECO and signs it off. The hold repair settings that it
shared with the later ECO stages (``tools/eco_hold.tcl``) and its log excerpt
(``tools/logs/tile_eco.txt``) stand in ``tools/``.

The files are listed in the following table.

=========================================== ==================================================
file                                        content
=========================================== ==================================================
``eco/rtl.patch``, ``eco/tb.patch``         revision 2 changes to the frozen RTL and testbench
``mk/eco.mk``                               patched sources, synthesis, cones, layout stages
``mk/eco_probes.mk``                        probe checks on the ECO's netlist
``scripts/eco_cones.py``                    registers whose next state changed, and their cones
``flow/scripts/eco_revision.tcl``           cones copied into the routed tile
``flow/scripts/eco_revision_repair.tcl``    repair round on the extracted ECO layout
``flow/scripts/eco_place.tcl``              placement of the new cells on the routed tile
``signoff/ntt_tile_eco.toml``               sign-off configuration with its ``[frozen]`` table
``designs/ntt_tile_eco.json``               design description of the patched sources
=========================================== ==================================================
