.. =============================================================================
.. hold_classes.rst
.. Hold buffers of the release tile by class
.. =============================================================================

===================================================
Run hold_classes: hold buffers of the tile by class
===================================================

1 Setup
=======

The tile's top takes its hold buffers in three stages of the release
build. The setup repair on the detailed placement inserted some, the clock
tree stage repaired hold to 10 ps on its estimated parasitics, and the ECO
stage repaired the ends under 14 ps on the routed tile (run ``closure``,
section 2). The router names each hold buffer ``hold`` and a number, and
this run traces each of them in the databases of release 1.0. No layout
was changed.

Each buffer is followed back through every buffer before it to the first
driver that is not a buffer, and forward through every buffer after it to
the loads that are not buffers. A driver and a load make a pair, whose
class is taken from the following table in the order given, the driver's
side first.

======= ============================== ==============================================
class   name                           pair
======= ============================== ==============================================
a       scan stitch inside the top     Q or QN of a top register to SI of a top
                                       register
b       lane pin into the top          driver is an output pin of a lane
c       top into a lane pin            load is an input pin of a lane
d       tile input port                driver is an input port of the tile
e       the rest                       any other pair
======= ============================== ==============================================

A buffer whose loads fall into more than one class is counted in the first
of them. The buffers before the ECO are classified on the tree stage's
database, and the ECO's buffers, those of the final database that the
routed database before the ECO lacks, on the final one. Area is the
master's size in each database, and power is the instance's total in the
sign-off command's power table of the workload, which was run on the final
layout. Every hold buffer has a row there, with the cell of the final
layout.

Each load behind a chain was timed in func mode at the fast corner on the
final layout, through the buffer nearest to it. The sessions run in the
router, as the project's own checks do. The timing session reads the
sign-off command's own extraction of the tile, the lanes' fast timing views
and the tile constraints as sign-off does, the parasitics before and after
the constraints. It reads the worst hold at +7.2 ps, as sign-off does. Of
3,102 paths with the same start and end as sign-off's worst path to that
end, 3,101 read within 0.4 ps of sign-off's slack. The chains from the
lanes were timed again on the lanes' routed netlists and the lane sign-off's
extraction, so that the launch is at the transmit register inside the lane.

The figures come from ``make -f Makefile -f mk/hold_classes.mk
own-hold-classes HOLD_DIR=build/h_hold``, since the Makefile did not include
the target's file yet. The target took 49 s on four threads.
The databases read are listed in the following table, with the first 16
digits of their sha256.

=================== ===================================================== ==================
stage               database                                              sha256
=================== ===================================================== ==================
placement           ``ntt_tile/results/asap7/ntt_tile/base/3_place.odb``  ``cefe3a1684ee7d56``
clock tree          ``ntt_tile/results/asap7/ntt_tile/base/4_cts.odb``    ``5c1bee65ccc1d02b``
routing             ``ntt_tile/results/asap7/ntt_tile/base/6_final.odb``  ``cf16d52e589718e3``
ECO                 ``ntt_tile/results/asap7/ntt_tile/eco/6_final.odb``   ``9fe45463c0477be1``
=================== ===================================================== ==================

The check passed:

    PASS  ntt_hold_classes: 7,014 hold buffers, a 2,292, b 30, c 0, d 4,018, e 674

2 Buffers by stage
==================

The release tile holds 7,014 hold buffers beside its 8,587 registers. Run
``closure`` (section 2) gives the tree stage's 5,654 and the ECO's 1,204,
and the databases agree, but the database before the tree stage already
held 156. The setup repair on the detailed placement had inserted them at
tile input ports, although it was asked for setup alone. No buffer was
removed at a later stage. The ECO resized 40 buffers of the tree stage
into hold cells (30 ``BUFx2`` and 10 ``BUFx4`` into ``HB1xp67`` and
``HB2xp67``). The counts are given in the following table.

=================== ============ ==========
stage               in database  inserted
=================== ============ ==========
placement           156          156
clock tree          5,810        5,654
routing             5,810        0
ECO                 7,014        1,204
=================== ============ ==========

3 Buffers by class
==================

The buffers of each class are counted by stage in the following table.

=========================== ========== ========== ======= =======
class                       placement  clock tree ECO     all
=========================== ========== ========== ======= =======
scan stitches (a)           0          1,344      948     2,292
lane pins into the top (b)  0          5          25      30
top into lane pins (c)      0          0          0       0
tile input ports (d)        156        3,840      22      4,018
the rest (e)                0          465        209     674
total                       156        5,654      1,204   7,014
=========================== ========== ========== ======= =======

Their area in um2 and power in uW are given in the following table. The
buffers before the ECO are the 5,810 of the routed database before it, and
their power is that of the same instance in the final layout, where each
of them survives. The hold buffers draw 1.82 mW, 4.2% of the 43.27 mW of
the top's own cells.

=========================== ======= ======= ======= ======= ======= =======
class                       area,   power,  area,   power,  area,   power,
                            before  before  ECO     ECO     all     all
=========================== ======= ======= ======= ======= ======= =======
scan stitches (a)           108.7   149.9   57.1    67.4    165.5   217.3
lane pins into the top (b)  0.4     2.1     1.8     4.5     2.2     6.6
top into lane pins (c)      0.0     0.0     0.0     0.0     0.0     0.0
tile input ports (d)        330.1   1,453.9 1.4     2.9     331.5   1,456.8
the rest (e)                35.8    118.7   13.7    16.0    49.5    134.8
total                       475.1   1,724.6 74.0    90.9    548.7   1,815.5
=========================== ======= ======= ======= ======= ======= =======

The input ports take 57% of the buffers and 80% of their power. Their
buffers draw 0.36 uW each, against 0.09 uW on the scan stitches, with the
workload's data on the input ports. Of their 4,018
buffers, 2,059 stand on ``coef_in_data`` and 1,913 on ``ks_in_data``. No
chain ends at a lane input. The 30 buffers of class (b) all stand between
a lane's ``tx_data`` and the output station's ``beat_data``. Class (e)
holds chains from top registers into logic (653 pairs) and from logic into
a register's D (549 pairs), such as the input station's slots into its feed
registers. 71 buffers feed both a scan input and logic, and are counted in
class (a). In 55 of them the scan input has the smaller slack.

4 Typical hold paths
====================

The medians over the loads of each class are listed in the following
table, in ps at the fast corner. Launch is the early arrival at the
launching clock pin, or the arrival at the port, and capture is the late
arrival at the capturing clock pin. Spread is the late less the early
arrival at the capturing pin, and skew is capture less launch less the
pessimism of the common clock path. Start is the clock-to-output delay, and
needs is the uncertainty (8 ps) and the library's hold time. Slack is
start, buffers, cells and wires less skew and needs. Slow is sign-off's
hold slack at the slow corner to the same end, and spare counts the loads
whose slack less their buffers' delay keeps the 5 ps margin of the tile
floorplan (section 10). Class (b) is given as timed on the lanes'
netlists.

====== ====== ======= ======= ====== ====== ======= ======= ====== ====== ====== ====== ====== ======
class  loads  launch  capture spread skew   start   buffers delay  cells  wires  needs  slack  slow
====== ====== ======= ======= ====== ====== ======= ======= ====== ====== ====== ====== ====== ======
a      1,734  277.4   319.9   39.6   +11.3  32.3    1       14.1   0.0    0.2    14.2   24.0   60.2
b      29     261.7   323.7   40.1   +54.3  31.7    1       33.5   16.1   25.5   13.7   41.9   70.5
d      914    283.1   308.3   36.9   +24.8  0.0     4       55.9   17.0   8.6    14.1   35.9   89.6
e      732    279.2   322.6   39.9   +19.6  35.4    2       27.5   5.5    0.5    13.9   26.3   62.1
====== ====== ======= ======= ====== ====== ======= ======= ====== ====== ====== ====== ====== ======

The loads that would keep 5 ps at this corner without their buffers are
1,068 of 1,734 in class (a), 21 of 29 in (b), 122 of 914 in (d) and 490 of
732 in (e).

Three paths of each class, at the quartiles of its slack, are listed in the
following table, in ps. CRPR is the pessimism of the common clock path
given back, and buffers gives the number of hold buffers on the path and
their delay.

====== ============================================== ======= ======= ====== ======= ====== ========== ====== ======
class  path                                           launch  capture CRPR   skew    start  buffers    cells  slack
====== ============================================== ======= ======= ====== ======= ====== ========== ====== ======
a      ``u_input_station.u_buffer.slot_data[605]``    276.1   326.5   -23.8  +26.6   33.8   2, 26.9    0.0    20.3
       QN to ``slot_data[167]`` SI
a      ``u_output_station.u_buffer.store_data[2304]`` 278.4   311.7   -26.6  +6.7    31.4   1, 13.3    0.0    24.0
       QN to ``store_data[1848]`` SI
a      ``u_output_station.u_buffer.store_data[1374]`` 278.1   318.0   -34.9  +4.9    31.1   1, 13.8    0.0    25.9
       QN to ``store_data[1400]`` SI
b      ``u_lane1/u_exchange.tx_data[49]`` to          261.7   323.7   -9.4   +52.6   31.6   1, 31.6    17.7   35.1
       ``u_output_station.beat_data[105]``
b      ``u_lane3/u_exchange.tx_data[39]`` to          255.3   322.0   -12.0  +54.7   31.6   1, 33.5    20.5   41.9
       ``u_output_station.beat_data[207]``
b      ``u_lane1/u_exchange.tx_data[13]`` to          262.7   323.6   -9.4   +51.5   33.4   1, 34.7    13.9   44.8
       ``u_output_station.beat_data[69]``
d      ``coef_in_data[258]`` to                       280.4   313.9   0.0    +33.5   0.0    6, 76.1    0.0    29.5
       ``u_input_station.port_data[258]``
d      ``ks_in_data[496]`` to                         282.1   304.0   0.0    +21.9   0.0    6, 57.2    12.3   35.9
       ``u_key_stream.west_data[496]``
d      ``ks_in_data[152]`` to                         284.3   304.5   0.0    +20.3   0.0    3, 46.2    20.5   42.4
       ``u_key_stream.west_data[152]``
e      ``u_input_station.u_buffer.slot_data[879]``    276.6   317.8   -23.8  +17.3   35.4   1, 11.4    7.3    22.8
       to ``u_input_station.feed_data[423]``
e      ``u_input_station.u_buffer.slot_data[583]``    275.6   324.3   -23.8  +24.9   35.5   1, 14.1    13.2   26.3
       to ``u_input_station.feed_data[127]``
e      ``u_output_station.beat_data[197]`` to         282.1   313.0   -16.2  +14.7   36.0   2, 34.7    5.5    48.7
       ``u_output_station.u_buffer.store_data[1109]``
====== ============================================== ======= ======= ====== ======= ====== ========== ====== ======

A scan stitch runs from QN straight to the next register's SI with no cell
between them, so its data path is the register's clock-to-output delay and
a wire of under a picosecond. The pessimism removal gives back most of the
spread of the common tree, and the capture comes a median 11.3 ps after the
launch. With the medians, a stitch without its buffer would keep 7.0 ps
(32.3 + 0.2 - 11.3 - 14.2 ps), above the 5 ps margin but under the 14 ps
that the ECO repairs to, and its one buffer of about 14 ps takes it to
24.0 ps.

The lanes' registers are clocked before the top's. At ``tx_data[49]`` of
``u_lane1`` the output station's early arrival comes 21.7 ps after the
transmit register's, and its late arrival 62.0 ps after. The common clock
path is short and gives back only 9.4 ps, so the skew is 52.6 ps. One
buffer of about 33 ps covers it, with the cells and wires from the lane's
register to the output station.

A tile input port counts its minimum input delay of 0 ps from the early
arrival at the register nearest the mean clock arrival, and its capturing
register is timed at its late arrival. No clock path is common to the two,
so the whole spread of the capturing pin, a median 36.9 ps, stays in the
skew. At ``coef_in_data[258]`` the capturing register's early arrival of
275.2 ps even precedes the launch at 280.4 ps, and the path still needs
47.5 ps of data delay. The port chains hold a median 4 buffers of 55.9 ps
and keep 35.9 ps of slack.

5 Not checked
=============

Shift mode was not timed, although the scan stitches serve it. The slow
corner was read only as sign-off's worst path to the same end, and the
typical corner not at all. The spare counts drop the buffers' delay and
keep their wires and input loads, at the fast corner alone, and no buffer
was removed to confirm them. The tree stage's own timing on its estimated
parasitics was not reproduced, so why its port chains keep a median
35.9 ps at sign-off, against its 10 ps margin, is not known.

The router's timer read one path 3.6 ps below sign-off,
``coef_out_ready`` to ``u_output_station.u_buffer.read_slot[7]`` D. A
session of OpenROAD's timer on sign-off's own database, outside the target,
read sign-off's slack there, with the port's own delay 1.1 ps longer. The
rest of the difference was not traced. The check fails when more than 1%
of the compared paths differ by over 0.5 ps.
The chains are traced through buffers only, so an inverter ends a chain.

6 Rejects
=========

``make own-hold-classes-rejects`` fed the check three bad inputs, and it
failed on each:

    FAIL  ntt_hold_classes: not counted; hold19125 is a BUFx2_ASAP7_75t_L in the layout and a BUFx2_ASAP7_75t_R in the power table
    PASS  rejects ntt_hold_classes: failed on a power table with one buffer of another cell
    FAIL  ntt_hold_classes: not counted; build/h_hold/rejects/sum/eco.paths.tsv: the delays to u_input_station.port_data[280]$_DFF_P_/D add up to 361.365, not 356.365 ps
    PASS  rejects ntt_hold_classes: failed on a path whose buffers were given 5 ps more
    FAIL  ntt_hold_classes: not counted; eco: hold19125 lists 0 of 1 loads
    PASS  rejects ntt_hold_classes: failed on a trace with one load cut
    3 passed, 0 failed

7 Release 1.1 against sign-off
==============================

On the release 1.1 layouts the count was complete, but the check failed on
its comparison with sign-off's own session::

    Against sign-off's own session, same start and end: 1190 paths, slack differs by -6.694 to +0.600 ps, 60 by more than 0.5 ps
    FAIL  ntt_hold_classes: 2,208 hold buffers, a 153, b 0, c 0, d 1,866, e 189; 60 of 1190 slacks differ from sign-off's by more than 0.5 ps

Two causes were found. Each was confirmed by ``report_checks -path_delay
min -format full_clock_expanded`` in the session and in a session of
OpenROAD's timer built as sign-off builds its own, which read sign-off's
slacks to the last digit.

The port budgets count from the register nearest the mean clock arrival,
which the sign-off command's SDC procedures pick in each session. In
sign-off's session ``u_sequencer.drain_b[3]`` and
``u_crossbar.rx_data[386]`` both lie 0.4 fs from the mean of 300.272 ps,
and sign-off took ``drain_b[3]``. The router's timer reads the register
arrivals of the tree within -0.06 to +0.09 ps of sign-off's and took
``u_output_station.u_buffer.store_data[2548]``, whose midway arrival lies
within 0.03 ps of that of ``drain_b[3]``. Its early arrival, which a hold budget counts from,
is 281.08 ps against 280.67 ps at ``drain_b[3]`` (281.07 and 280.65 ps in
OpenROAD's timer), so every port path read 0.34 to 0.60 ps above sign-off.

The path from ``u_input_station.u_buffer.store_data[2]`` to
``slot_data[2]`` runs through ``hold25349``, which drives both A2 and A3 of
``_30005_`` (``OA332x1_ASAP7_75t_L``). The router's timer times the inputs
of a gate that carry one net as switching together, and sign-off's times
them one by one. On the same parasitics the early delay from A2 to Y read
11.0 ps against 17.6 ps, and the path read 15.1 ps against sign-off's
21.8 ps.

The session now takes, for each clock, the register that sign-off names in
its timing facts (the ``nearest`` rows of ``sta.tsv``), through the same
wrapper of those procedures that the flat timing sessions use. It
fails when the facts name no register, when the register is no sink of the
clock, and when it lies more than 0.5 ps from the session's own mean. The
session also sources the router's timer settings of ``tools/``, which time
such inputs one by one. The port budgets then count from an early arrival
of 280.67 ps, and the report gives both registers.

The figures before and after the fix are listed in the following table.
Both runs read copies of the release 1.1 layouts and sign-off reports of
commit ``a437367`` and were made with ``make own-hold-classes`` and ``make
own-hold-classes-rejects``. The target took 51 s on four threads.

================================== ==================== ====================
figure                             before               after
================================== ==================== ====================
verdict                            FAIL                 PASS
hold buffers (a, d, e)             2,208 (153, 1,866,   2,208 (153, 1,866,
                                   189)                 189)
paths compared with sign-off       1,190                1,190
slack difference (ps)              -6.694 to +0.600     -0.105 to +0.604
paths over 0.5 ps                  60                   1
paths within 0.4 ps                515                  1,189
``coef_in_data`` median (ps)       +0.462               +0.054
``ks_in_data`` median (ps)         +0.410               +0.003
register paths (ps)                -6.694 to +0.093     -0.105 to +0.604
class (d) median slack, spare      40.9 ps, 167         40.5 ps, 165
class (e) median slack, spare      19.7 ps, 31          19.8 ps, 35
worst hold of the session          +6.560 ps            +6.560 ps
rejects                            3 passed, 0 failed   3 passed, 0 failed
================================== ==================== ====================

The one path left over 0.5 ps is the same pair through A3 of ``_30005_``,
read 0.604 ps above sign-off. Sign-off's figure for that end is its worst
path, which goes through A2. Through A3 OpenROAD's timer reads 22.462 ps and
the session 22.438 ps, so the timers agree there, and the check allows 1% of
the compared paths over 0.5 ps.

The register checks of the session were seen to fail on three bad copies of
sign-off's facts, outside the reject target: one without the ``nearest``
rows, one naming ``u_input_station.port_data[264]``, 12.2 ps from the mean,
and one naming a register that does not exist. The flat timing and lane
sessions of the own checks source the same timer settings since then, and
read the release 1.1 figures of ``make own-flat-timing own-lane-budgets``
unchanged to 0.1 ps (reg +28.8 / +6.6 ps, ports +71.4 / +7.0 ps, lane
budgets 435.9 of 515.6 ps). They still take the timer's own budget
register, which lies within 0.5 ps of sign-off's early arrival and far
inside their margins. The path class sessions keep the timer's defaults. The release 1.0.1
path read 3.6 ps below sign-off (section 5) was not timed again.
