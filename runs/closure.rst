.. =============================================================================
.. closure.rst
.. Margins, hold repair and control placement of both levels
.. =============================================================================

===================================================
Run closure: margins restored at both levels
===================================================

1 Starting point
================

The recorded run of ``tile_signoff`` (commit ``b947b98``) passed at the lane
and failed at the tile on the static IR drop alone, but it left three
margins thin or padded:

* the reset of ``u_lane6`` reached the lane with 1.4 ps of its 515.6 ps
  input budget left, and had moved from 464.6 ps to 514.2 ps between two
  placements,
* the lane's hold at the fast corner was +2.3 ps, on the input
  ``feed_data[9]`` to ``u_control.feed[9]`` against its input budget,
* the tile's ECO stage found 6 ends under its 5 ps hold margin and inserted
  954 hold buffers and resized 1,209 cells to mend them.

The margin policy of the floorplan note (section 10) asks for at least
20 ps on every lane port budget in every placement, 5 ps of hold and 10 ps
of setup at both levels and in flat timing, and signal slew 10% below the
cells' limit. This run brings both levels to it. All trials below were
built in a clean clone of the commit named, with the sign-off command run
with ``--only slack,electrical`` (and ``grid,routing`` where the grid
changed) and the project's own flat timing and lane budget checks.

2 Hold repair
=============

The router's hold repair keeps slack in hand at ends that already meet the
margin unless it is told otherwise, which is where the 954 buffers went.
The ECO stage of both levels now calls it with ``-hold_missed_only`` and a
setup margin of 20 ps (hook ``tools/eco_hold.tcl``), so only ends under the
margin are repaired. The margin itself was set from what sign-off read
after each trial, as the following table shows. Slacks are sign-off's, in
ps.

=============================== ======== ======== ========= ============ ============ =========================================
trial                           margin   ends     buffers   hold         setup, slow  worst hold end
=============================== ======== ======== ========= ============ ============ =========================================
recorded run                    5        6        954       +9.9 fast    +93.9        ``u_key_stream.ks_out_data[506]``
repaired ends only              6        37       29        0.0 slow     --           ``u_input_station.port_data[151]``
margin raised                   12       328      267       +6.7 fast    +122.5       ``u_input_station.port_data[365]``
new grid, new placement         12       338      326       +3.4 fast    +104.5       ``u_output_station.u_buffer.store_data[969]``
margin raised                   14       703      678       +3.7 fast    +105.3       ``u_input_station.port_data[158]``
constraints after the wires     14       1,211    1,204     +7.2 fast    +62.7        ``u_input_station.port_data[346]``
=============================== ======== ======== ========= ============ ============ =========================================

The third row is the tile before the grid change of run ``tile_ir``; the
fourth and later rows are the tile on the new grid, whose floorplan and
placement differ. The fifth row also has the lane control registers of
section 3.

Two causes were found. First, the router's extraction reads clock skew
between far branches of the tile's tree up to about 9 ps smaller than
sign-off's, so a scan path of the output buffer that the router left at
12 ps read 3.4 ps at sign-off. The tile's margin is therefore 14 ps, the
policy's 5 ps and 9 ps for the extraction. Second, the ECO read the
constraints before the routed parasitics, so the port budgets counted from
an unloaded clock tree, and station inputs read 10 ps worse at sign-off
than the repair had left them. With the parasitics read first, the
router's hold at the lane's ports reads +2.6 ps before repair, where
sign-off reads +2.3 ps and the earlier order read -0.3 ps. The lane's
margin is 8 ps, the policy's and 3 ps for the spread seen there.

The tile's last trial repairs one end with about one buffer, where the
recorded run padded 6 ends with 954 buffers and 1,209 resized cells. It
costs setup: the tile's setup at the slow corner fell from +93.9 to
+62.7 ps, which keeps the policy's 10 ps. The lane's ECO resized 2 cells
and added 1 buffer. The two repairs are compared in the following table,
with the sign-off figures of the recorded run of ``tile_signoff`` and of
run ``release``, whose layouts equal the last trial's. The area and power
also move with the tree's own hold repair (6,009 buffers before, 5,654 in
the release) and with the new grid and placement.

=================================== ================ ================
item                                tile_signoff     release
=================================== ================ ================
tile ECO hold margin                5 ps             14 ps
tile ends under the margin          6                1,211
tile ECO hold buffers               954              1,204
tile ECO resized cells              1,209            44
tile cell area (um2)                6,720.3          6,841.4
tile placed cells                   41,128           41,525
power of the top's own cells (mW)   41.8             43.3
tile hold, fast / slow (ps)         +9.9 / +23.7     +7.2 / +11.2
tile setup, slow (ps)               +93.9            +62.7
lane ECO                            none             2 resized, 1 buffer
lane hold, fast (ps)                +2.3             +7.8
lane setup, slow (ps)               +26.2            +26.2
=================================== ================ ================

3 Lane control registers
========================

The register that drives the lanes' ``rst_n`` stood at the north-east
corner of the centre cell, so the reset ran 258 um to ``u_lane6``. The tile
flow now places the registers that drive the lanes' ``rst_n`` and
``cmd_*`` pins, and the inverters at their outputs (31 registers, 62
cells), at the centre of those pins, where the lanes' pin corners meet
(``tile_stations.tcl``). A first trial that placed only the reset register
there gave every lane's reset a path of about 330 ps outside the lane,
with 185 ps to spare, but a later placement then took ``cmd_tw_addr[4]``
28 ps over the budget at ``u_lane6`` and ``u_lane7``, from the same
corner, so the command registers joined it.

The worst lane budget in each trial is listed in the following table, from
``make own-lane-budgets``. Times are in ps outside the lane, against
515.6 ps.

================================ ============================== ========== ========
trial                            worst input                    outside    margin
================================ ============================== ========== ========
recorded run                     ``u_lane6/rst_n``              514.2      1.4
reset register at the centre     ``u_lane7/cmd_tw_addr[1]``     470.5      45.1
new grid, new placement          ``u_lane7/cmd_tw_addr[4]``     544.4      -28.8
control registers at the centre  ``u_lane0/cmd_prime[0]``       492.5      23.1
================================ ============================== ========== ========

4 Flat timing of the ports
==========================

With the padding gone, the project's flat timing read the tile's
coefficient inputs at -8.7 ps of hold at the slow corner and -1.1 ps at the
fast one, where the tile's sign-off reads +11.2 and +7.2 ps. A port's
budget counts from a register near the mean clock arrival. Flat timing
took it among all registers, most of which are the lanes', and the tile's
sign-off among the top's own, so the two budgets differed by the top's late
clock. The earlier flat figure of +10.5 ps had rested on the padding.

Flat timing now takes the register among the top's own registers, as the
tile's sign-off does, and judges the port paths with the margins of the
floorplan note, section 10 (run ``flat_ports``). The port hold then reads
+25.2 ps at the slow corner and +17.0 ps at the fast one, and the port
setup +53.5 and +225.6 ps. The difference left from sign-off comes from the
router's extraction of the tile, and with sign-off's SPEF the flat port
slacks come within 0.5 ps of sign-off's.

5 Worst paths by class
======================

The worst flat paths of each class on the release layouts (``make
own-path-classes``, func mode) are listed below, five a class, with what
limits the worst one. The paths between registers are those of run
``release``, which run ``flat_ports`` read again unchanged. The port paths
are those of run ``flat_ports``, whose budgets count from the register
nearest the mean clock arrival of the top's own registers. Slacks are in
ps. The same lane path in all eight lanes counts once, at its worst lane.

Setup at the slow corner:

::

    inside a lane (limited by logic depth, 22 cells, 698.3 ps of cells, wires 9.4 ps over 39 um)
          22.0  u_lane0/u_engine.g_stage[1].u_stage.u_root_mul.b_1[2]$_DFF_P_ -> u_lane0/u_engine.g_stage[1].u_stage.u_root_mul.low_low_2[22]$_DFF_P_/D
          25.9  u_lane0/u_weight.u_low_mul.a_1[1]$_DFF_P_ -> u_lane0/u_weight.u_low_mul.low_high_2[27]$_DFF_P_/D
          26.4  u_lane6/u_engine.g_stage[4].u_stage.u_root_mul.a_1[20]$_DFF_P_ -> u_lane6/u_engine.g_stage[4].u_stage.u_root_mul.high_low_2[20]$_DFF_P_/D
          29.1  u_lane0/u_weight.u_low_mul.a_1[1]$_DFF_P_ -> u_lane0/u_weight.u_low_mul.low_high_2[21]$_DFF_P_/D
          29.1  u_lane0/u_engine.g_stage[1].u_stage.u_root_mul.b_1[2]$_DFF_P_ -> u_lane0/u_engine.g_stage[1].u_stage.u_root_mul.low_low_2[20]$_DFF_P_/D
    inside the top (limited by logic depth, 19 cells, 614.7 ps of cells, wires 40.3 ps over 272 um)
          75.9  u_sequencer.drain_a[0]$_DFFE_PP_ -> u_input_station.ready_taken$_DFF_P_/D
          82.1  u_output_station.u_buffer.store_count[1]$_DFF_P_ -> u_output_station.u_buffer.slot_data[375]$_DFFE_PP_/D
          82.6  u_output_station.u_buffer.store_count[1]$_DFF_P_ -> u_output_station.u_buffer.slot_data[380]$_DFFE_PP_/D
          86.3  u_output_station.u_buffer.read_pointer[0]$_DFFE_PP_ -> u_output_station.u_buffer.slot_data[839]$_DFFE_PP_/D
          88.8  u_output_station.u_buffer.store_count[1]$_DFF_P_ -> u_output_station.u_buffer.slot_data[299]$_DFFE_PP_/D
    through lane pins (limited by clock skew, capture 91.6 ps early against 539.8 ps of data path)
         246.1  u_sequencer.cmd_prime[0]$_DFFE_PP_ -> u_lane0/u_control.prime[0]$_DFF_P_/D
         273.6  u_sequencer.cmd_tw_addr[3]$_DFFE_PP_ -> u_lane2/u_control.table_address[3]$_DFF_P_/D
         273.9  u_sequencer.cmd_tw_addr[3]$_DFFE_PP_ -> u_lane3/u_control.table_address[3]$_DFF_P_/D
         279.7  u_sequencer.cmd_prime[0]$_DFFE_PP_ -> u_lane2/u_control.prime[0]$_DFF_P_/D
         282.0  u_sequencer.cmd_prime[0]$_DFFE_PP_ -> u_lane3/u_control.prime[0]$_DFF_P_/D
    tile ports (limited by budget, input delay 375.0 ps of the 937.5 ps period, skew +81.7 ps against the reference register, derates included)
          53.5  coef_in_data[294] -> u_input_station.port_data[294]$_DFF_P_/D
          83.8  u_output_station.u_buffer.read_slot[4]$_DFF_P_ -> coef_out_data[305]
          95.7  coef_in_data[63] -> u_input_station.port_data[63]$_DFF_P_/D
          97.0  u_output_station.u_buffer.read_slot[4]$_DFF_P_ -> coef_out_data[280]
          97.3  ks_in_data[29] -> u_key_stream.west_data[29]$_DFF_P_/D

Hold at the fast corner:

::

    inside a lane (limited by logic depth, 0 cells, 38.0 ps of data path, a scan stitch from Q to SI)
          16.0  u_lane0/u_engine.g_stage[3].u_stage.u_context_span.g_line.line[2][8]$_DFF_P_ -> u_lane0/u_engine.g_stage[1].u_stage.u_valid_span.g_line.line[6]$_DFF_P_/SI
          17.4  u_lane0/u_twiddle.u_low_mul.high_3[1]$_DFF_P_ -> u_lane0/u_twiddle.u_low_mul.high_low_2[12]$_DFF_P_/SI
          17.4  u_lane0/u_control.pos[5]$_DFF_P_ -> u_lane0/reset$_DFF_P_/SI
          17.5  u_lane0/u_control.feed[12]$_DFF_P_ -> u_lane0/u_twiddle.feed_2[12]$_DFF_P_/D
          17.8  u_lane0/u_twiddle.u_low_mul.product[13]$_DFF_P_ -> u_lane0/u_twiddle.u_high_mul.product[14]$_DFF_P_/SI
    inside the top (limited by logic depth, 0 cells, 32.1 ps of data path, a scan stitch from Q to SI)
          13.9  u_output_station.u_buffer.store_data[148]$_DFFE_PP_ -> u_output_station.u_buffer.store_data[1060]$_DFFE_PP_/SI
          14.0  u_output_station.u_buffer.store_data[2154]$_DFFE_PP_ -> u_output_station.u_buffer.store_data[812]$_DFFE_PP_/SI
          14.1  u_output_station.u_buffer.store_data[951]$_DFFE_PP_ -> u_output_station.u_buffer.store_data[1480]$_DFFE_PP_/SI
          14.1  u_output_station.u_buffer.store_data[1872]$_DFFE_PP_ -> u_output_station.u_buffer.store_data[1416]$_DFFE_PP_/SI
          14.1  u_output_station.u_buffer.store_data[368]$_DFFE_PP_ -> u_output_station.u_buffer.store_data[1315]$_DFFE_PP_/SI
    through lane pins (limited by clock skew, capture 59.8 ps after launch against 85.0 ps of data path)
          14.2  u_lane0/u_exchange.tx_data[20]$_DFF_P_ -> u_output_station.beat_data[20]$_DFF_P_/D
          14.2  u_lane0/u_exchange.tx_data[12]$_DFF_P_ -> u_output_station.beat_data[12]$_DFF_P_/D
          14.4  u_lane0/u_exchange.tx_data[55]$_DFF_P_ -> u_output_station.beat_data[55]$_DFF_P_/D
          14.6  u_lane3/u_exchange.tx_data[41]$_DFF_P_ -> u_output_station.beat_data[209]$_DFF_P_/D
          14.7  u_lane3/u_exchange.tx_data[48]$_DFF_P_ -> u_output_station.beat_data[216]$_DFF_P_/D
    tile ports (limited by budget, input delay 0.0 ps of the 937.5 ps period, skew +29.4 ps against the reference register, derates included)
          17.0  coef_in_data[142] -> u_input_station.port_data[142]$_DFF_P_/D
          17.1  coef_in_data[8] -> u_input_station.port_data[8]$_DFF_P_/D
          17.2  coef_in_data[4] -> u_input_station.port_data[4]$_DFF_P_/D
          17.5  ks_in_data[285] -> u_key_stream.west_data[285]$_DFF_P_/D
          17.6  coef_in_data[346] -> u_input_station.port_data[346]$_DFF_P_/D

Port paths at the other corners (run ``flat_ports``):

::

    hold at the slow corner (limited by budget, input delay 0.0 ps of the 937.5 ps period, skew +50.1 ps against the reference register, derates included)
          25.2  coef_in_data[346] -> u_input_station.port_data[346]$_DFF_P_/D
          28.9  coef_in_data[338] -> u_input_station.port_data[338]$_DFF_P_/D
          36.2  coef_in_data[337] -> u_input_station.port_data[337]$_DFF_P_/D
          37.1  coef_in_data[343] -> u_input_station.port_data[343]$_DFF_P_/D
          39.8  coef_in_data[123] -> u_input_station.port_data[123]$_DFF_P_/D
    setup at the fast corner (limited by budget, input delay 515.0 ps of the 937.5 ps period, skew +55.1 ps against the reference register, derates included)
         225.6  ks_in_data[117] -> u_key_stream.west_data[117]$_DFF_P_/D
         226.6  ks_in_data[230] -> u_key_stream.west_data[230]$_DFF_P_/D
         226.8  ks_in_data[29] -> u_key_stream.west_data[29]$_DFF_P_/D
         228.3  ks_in_data[141] -> u_key_stream.west_data[141]$_DFF_P_/D
         228.6  ks_in_data[92] -> u_key_stream.west_data[92]$_DFF_P_/D

Inside a lane, setup is set by the 22-cell multiplier stages, and hold by
scan stitches from Q to SI. Inside the top, the output buffer's store count
and read pointer fan out over 270 um. Through the lane pins, setup has over
240 ps to spare, and hold is set by the clock skew from a lane's transmit
register to the output station. At the tile ports, setup is set by the
375 ps input budget of the coefficient inputs, and hold by the inputs'
minimum delay of 0, and every port path keeps its margin at both corners.
The port hold reads 9.7 ps (fast) and 14.1 ps (slow) higher here than at
the tile's sign-off, because the router's extraction of the tile reads the
clock skew smaller (section 4).
