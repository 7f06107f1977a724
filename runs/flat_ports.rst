.. =============================================================================
.. flat_ports.rst
.. Flat timing of the tile's port paths
.. =============================================================================

===================================================
Run flat_ports: port paths judged in flat timing
===================================================

1 Cause
=======

The tile's constraints count every port budget from the register that the
sign-off command's SDC procedure (``at_mean_arrival``) finds nearest the
mean clock arrival. The tile's sign-off times the lanes as macros, so that
mean is taken over the top's own 8,554 ``clk_core`` registers. The flat
session reads the lanes' netlists, and their registers joined the mean,
which then counted 53,330 registers. The mean fell 32.8 ps at the slow
corner and 17.9 ps at the fast one, and the inputs arrived that much earlier
against the top's registers. Flat timing read port hold at -8.7 ps (slow)
and -1.1 ps (fast), where the tile's sign-off reads +11.2 and +7.2 ps, and
the port paths were listed apart for the tile's sign-off to judge (run
``closure``, section 4).

2 Fix
=====

The flat session and the path-class session now wrap the procedure's list
of sinks each time the constraints source it, and drop every register
inside ``u_lane0`` to ``u_lane7``. The procedure then picks its register
among the top's own registers, by its own rule, as in the tile's sign-off.
The constraints and the command's file are unchanged, so the tile's
sign-off reads them as before. Each session writes the register taken to
its log and summary, for example:

::

    Port budget reference of clk_core: u_key_stream.ks_out_data[86]$_DFF_P_/CLK at 474.25 ps, mean of 8554 top registers 474.25 ps (-0.00), mean of all 53330 registers 441.42 ps

Flat timing now judges both classes, the paths between registers and
macros and the port paths, at every mode and corner against the margins
of the floorplan note, section 10 (10 ps of setup, 5 ps of hold). A session
in which no register was taken, or one inside a lane, fails.

3 Results
=========

``make own-flat-timing`` and ``make own-path-classes`` were run at commit
``09a7fef`` on the release layouts (tile database sha256
``9fe45463c0477be1``, lane database sha256 ``0bfd54288a4c55ea``), four
threads a session, with results in ``build/h_flat``. Both passed:

::

    PASS  ntt_flat_timing: reg setup 22.0 ps (func_slow), reg hold 14.0 ps (func_fast), port setup 53.5 ps (func_slow), port hold 17.0 ps (func_fast), setup through lane pins 150.7 ps, hold through lane pins 14.2 ps
    PASS  ntt_path_classes: setup lane 22.0, top 75.9, through 246.1, port 53.5; hold lane 16.0, top 13.9, through 14.2, port 16.9; ports setup slow 53.5, setup fast 225.6, hold slow 25.2, hold fast 16.9; bank hops setup 336.1 ps

The registers taken in func mode are listed in the following table, with
the mean arrival of the top's registers and of all registers. Shift mode
took the same registers. Times are in ps.

====== ============ ================================================ ======== ========= =========
corner clock        register taken                                   arrival  top mean  all mean
====== ============ ================================================ ======== ========= =========
slow   clk_core     ``u_key_stream.ks_out_data[86]``                 474.25   474.25    441.42
slow   clk_fabric   ``u_ahb_slave.request_data[0]``                  144.30   144.32    144.32
fast   clk_core     ``u_output_station.u_buffer.store_data[2014]``   296.71   296.71    278.86
fast   clk_fabric   ``u_ahb_slave.request_data[2]``                  93.08    93.08     93.08
====== ============ ================================================ ======== ========= =========

The worst port slacks in func mode before and after the fix are listed in
the following table beside the tile's sign-off in run ``release``. Times are
in ps.

=============== ============== ================ =============== ======================
port paths      run release    run flat_ports   tile sign-off   flat, sign-off's SPEF
=============== ============== ================ =============== ======================
setup, slow     +39.3          +53.5            +62.7           +62.6
hold, slow      -8.7           +25.2            +11.2           +10.8
setup, fast     +237.4         +225.6           +231.2          +231.2
hold, fast      -1.1           +17.0            +7.2            +7.2
=============== ============== ================ =============== ======================

Every port path keeps its margin. The worst input setup is
``coef_in_data[294]`` at the slow corner and the worst hold
``coef_in_data[142]`` at the fast one. The five worst of each are listed in
run ``closure``, section 5.

4 Difference from sign-off
==========================

The flat session reads the tile's SPEF from the router's extraction, and
sign-off extracts the final DEF itself. With sign-off's SPEF of the tile
(``TILE_FINAL_SPEF=build/signoff/ntt_tile/parasitics/FF.spef``, the kit's
single RC set, so that all three corner files are equal) the flat port
slacks come within 0.5 ps of sign-off's in both modes at both corners, as
the last column shows. The ``clk_fabric`` registers taken are then
sign-off's own (``read_hold[8]`` slow, ``read_hold[15]`` fast). The
``clk_core`` registers differ from sign-off's (``slot_data[202]`` and
``store_data[935]``), but the registers taken stand at the mean within
0.01 ps, and the means are 475.20 and 298.56 ps against sign-off's 475.1
and 298.5 ps. The reference is therefore the same, and the difference left
comes from the extraction alone. The router's extraction reads the port
hold 9.7 ps (fast) and 14.1 ps (slow) higher than sign-off does, and the
port setup 9.2 ps (slow) and 5.6 ps (fast) lower. This is the direction of
the smaller clock skew that it reads across the tile's tree (run
``closure``, section 2). With sign-off's SPEF the flat
hold between registers is +8.3 ps at the fast corner, against +14.0 ps with
the router's, and keeps its 5 ps margin.

5 Check of the check
====================

``make own-checks-rejects`` now also gives flat timing a copy of the tile's
constraints whose coefficient inputs arrive 500 ps after the clock in place
of 375 ps. The copy, both mode files and a sign-off configuration that
names them are written to the reject folder at run time. Flat timing
failed on it as it must:

::

    FAIL  ntt_flat_timing: reg setup 22.0 ps (func_slow), reg hold 14.0 ps (func_fast), port setup -71.5 ps (func_slow), port hold 17.0 ps (func_fast), ...; port setup -71.5 ps in func at slow, under the 10 ps margin
    PASS  rejects ntt_flat_timing: failed on coefficient inputs that arrive 500 ps after the clock

All 8 rejects passed.

6 Not checked
=============

The flat check still reads the router's extraction of the tile, so its
port hold stands up to 14.1 ps above sign-off's. Sign-off's +7.2 ps at the
fast corner keeps the 5 ps margin, but only sign-off shows it. In shift
mode the sign-off's worst input setup ends at a lane's scan pin, and the
flat path runs on to the lane's first scan register, so those two rows
compare different ends. The typical corner was not timed flat.
