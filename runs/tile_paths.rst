.. =============================================================================
.. tile_paths.rst
.. Worst flat paths of the routed tile by class
.. =============================================================================

==============================================
Run tile_paths: worst flat paths by class
==============================================

1 Setup
=======

``make own-path-classes OWN_DIR=build/h_paths`` timed the routed tile with
its eight routed lanes flat, in func mode, once at the slow corner for setup
and once at the fast corner for hold. Each session reads the design as the
flat timing session does and takes about 40 s on four threads. The layouts
read are listed in the following table.

=========================== ============================================ ==================
layout                      database                                     sha256 (first 16)
=========================== ============================================ ==================
tile after its ECO stage    ``ntt_tile/results/asap7/ntt_tile/eco``      ``fca48131696ff535``
                            ``6_final.odb``
lane                        ``ntt_lane/results/asap7/ntt_lane/base``     ``204fc262bd096c57``
                            ``6_final.odb``
=========================== ============================================ ==================

The tile is the layout of the ECO stage with slew repair in the project's
build folder, which run ``tile_signoff`` (section 6) records as equal to
its recorded row. The report lists the full checksums of both databases,
the tile's DEF and every netlist, SPEF and SDC it read.

A path belongs to one of four classes by its two ends. It is inside a lane
when both ends are in the same lane instance, inside the top when both ends
are among the top's own cells, through lane pins when one end is in a lane
and the other in the top or another lane, and a port path when a tile port
is at either end. The eight lanes are the same netlist, so a lane path
counts once, at the lane where it is worst. Each session also times the five
hops of the bank latency in every placement and every lane pair, and the
key-stream and register-file segments.

Both sessions found 626 drivers without parasitics, none of them with a
load (spare full-adder carries and unused bank outputs), and no partly
annotated driver. The check passed:

    PASS  ntt_path_classes: setup lane 22.0, top 79.9, through 259.1, port 54.8; hold lane 16.0, top 10.4, through 29.4, port 18.6; bank hops setup 326.2 ps, report build/h_paths/ntt_path_classes.rpt

2 Worst paths
=============

The worst path of each class is listed in the following table, with slack in
ps and what limits it.

========= ========== ======= ================================================ =============
side      class      slack   worst path                                       limit
========= ========== ======= ================================================ =============
setup     lane       +22.0   ``u_engine`` stage 1 root multiplier,            logic depth
                             ``b_1[2]`` to ``low_low_2[22]``
setup     top        +79.9   ``u_output_station.u_buffer.store_count[3]``     long wire
                             to ``slot_data[689]``
setup     through    +259.1  ``lane_reset_n`` to ``u_lane6/reset``            long wire
setup     port       +54.8   ``u_output_station.u_buffer.read_slot[4]`` to    budget
                             ``coef_out_data[318]``
hold      lane       +16.0   scan stitch, ``u_context_span`` to               logic depth
                             ``u_valid_span`` (SI)
hold      top        +10.4   scan stitch in the east key-stream station,      logic depth
                             ``ks_out_data[224]`` to ``[196]`` (SI)
hold      through    +29.4   ``u_lane0/u_exchange.tx_data[49]`` to            clock skew
                             ``u_output_station.beat_data[49]``
hold      port       +18.6   ``ks_in_data[247]`` to                           budget
                             ``u_key_stream.west_data[247]``
========= ========== ======= ================================================ =============

These figures agree with the flat timing of the recorded run (+22.0 ps
setup, +10.5 ps hold). The flat timing's figure for paths through lane pins
(+149.4 ps) is a scan port path, which this report counts among the port
paths.

3 Limits
========

Inside a lane, setup is set by the Montgomery multipliers. The worst path
runs through 22 cells (698.3 ps) of the root multiplier's partial-product
adders, with 9.4 ps of wire over 39 um and 27.8 ps of skew. The five worst
lane paths are all multiplier paths between +22.0 and +29.1 ps, in every
lane.

Inside the top, the output buffer's store count fans out to the slot
write enables across the north strip. Its path spans 253 um through 13
cells, 58% of whose delay is in buffers and inverters, and it pays 49.5 ps
of clock skew, derates included.

Through the lane pins, the lane reset is the worst path. Its register
stands at (256.3, 283.8) um, north-east of the centre, and reaches
``u_lane6`` over 332 um through 10 cells, 87% of them buffers and
inverters. The same path leaves only 1.4 ps of the lane's input budget at
``u_lane6/rst_n`` (``make own-lane-budgets``, run ``tile_signoff``), so it
is a wire to shorten rather than a flat timing risk. The command paths of
the sequencer follow at +262.2 ps.

At the ports, the register-file output leaves 375 ps to the outside. The
path from the output multiplexer's select registers (``read_slot``) pays
53.4 ps of skew against the mean clock arrival that the budget counts from,
derates included, and the ``OAI22x1`` of the multiplexer drives the output
buffer with 189 ps of slew.

For hold, the worst paths inside a lane and inside the top are scan stitches
from Q straight to the next register's SI with no cell between, at +16.0 and
+10.4 ps. The worst hold through the lane pins is the lane's transmit word
into the output station, which pays 30.0 ps of clock skew at the fast
corner against a data path of 68.9 ps. The worst port hold is the key
stream's west input, whose minimum input delay is 0 and whose path pays
25.1 ps of skew against the mean clock arrival.

4 Bank hops and station segments
================================

The bank hops and the key-stream and register-file segments are given in
the tile floorplan (sections 6 to 8). The hop with least setup slack is the
crossbar station to the receive station of ``u_lane4``, at +326.2 ps over a
span of 352 um. The crossbar station stands in the north half of the centre
cell (y from 256 to 305 um), so the hops to and from the south row are the
longest. The farthest lane pair by the transmit and receive pins is 353 um
apart, but the south-east lanes are slower than it.

5 Margin misses
===============

The margins of the tile floorplan (section 10) are missed in two places, as
listed in the following table.

============================ =========== ========== ============================
item                         margin      measured   run
============================ =========== ========== ============================
lane input budget,           20 ps       1.4 ps     ``make own-lane-budgets``,
``u_lane6/rst_n``                                   ``tile_signoff``
lane hold, fast              5 ps        2.3 ps     ``lane_scan_budget``
============================ =========== ========== ============================

Every figure of this run keeps its margin: flat setup +22.0 ps against
10 ps, flat hold +10.4 ps against 5 ps.

6 Rejects
=========

``make own-path-classes-rejects`` fed the check three bad inputs, and it
failed on each:

    FAIL  ntt_path_classes: not listed; func_slow: 195671 unannotated drivers with a load; func_slow: 855 partially annotated drivers; ...
    PASS  rejects ntt_path_classes: failed on a lane SPEF with every second net cut
    FAIL  ntt_path_classes: not listed; func_fast: no results in build/h_paths/paths/rejects/cut/func_fast
    PASS  rejects ntt_path_classes: failed on a fast corner that was never timed
    FAIL  ntt_path_classes: setup lane 22.0, ...; no top path at fast
    PASS  rejects ntt_path_classes: failed on a fast top report with every path cut
    3 passed, 0 failed

7 Not checked
=============

Only func mode was read. Shift mode, the typical corner, hold at the slow
corner and setup at the fast corner were not listed. The limit named for
each class is read from its worst path by simple rules (the port's budget,
the skew against the data path, the span and the share of buffers, the
cells), and the text above is the reading of those paths. Spans are
Manhattan lengths through the cells' placed origins, not routed lengths. The
SRAM hop rests on the abstract SRAM model, whose setup time of 50 ps is an
estimate. The own checks' folder of the build holds flat timing of the
layout before the slew repair, whose tile netlist and SPEF checksums differ
from this run's. Its worst slacks are the same.
