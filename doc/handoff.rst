.. ===========================================================================
.. handoff.rst
.. Hand-off folder of the lane and the tile
.. ===========================================================================

=============================================
Easterly-NTT tile hand-off notes
=============================================

1 Design
========

The hand-off folder holds the views of both hardened levels that chip
integration needs: the lane partition ``ntt_lane`` (137.448 um square, six
``fakeram_256x64`` SRAMs) and the tile ``ntt_tile`` (460.296 um square) with
its eight lanes. Every view is made from the final database of its level,
which is the database that sign-off read. For the lane this is the base
variant of its flow, and for the tile the variant after its ECO stage. The
hand-off never rebuilds a level. A missing final database stops it. It
also compares the pins and pin order of both levels, and the lane's die,
with release 1.2's (section 6), and a difference stops it. The views that
chip integration takes again for a new release are listed in the
integration notes (sections 12 to 14).

``make handoff`` writes the folder to ``build/handoff`` (``HANDOFF_DIR``) and
its session logs to ``build/h_handoff`` (``HANDOFF_WORK``). The router makes
the layout views in sessions of the project's scripts, one session for each
corner and for each mode, on four threads (``HANDOFF_THREADS``). It must be
run without ``-j``, because every session takes those threads. The views are
then read back, and a manifest is written last. None of these files is
committed. In a clean checkout of commit ``13b0dee`` with the databases of
run ``release``, the views took about 5 minutes and the readback about 4.

2 Views
=======

The files of one level are listed in the following table, in which ``L``
stands for ``ntt_lane`` or ``ntt_tile``.

====================== ========================================= ===============================================
view                   file                                      made by
====================== ========================================= ===============================================
database               ``L.odb``, ``L.def``                      copies of ``6_final.odb`` and ``6_final.def``.
                                                                 The DEF serves tools that cannot read the
                                                                 router's database.
GDS                    ``L.gds``                                 copy of ``6_final.gds``. The tile's GDS holds
                                                                 the lane's layout merged.
abstract               ``L.lef``                                 abstract of the routed level, with every layer
                                                                 in use blocked over the die and the pins kept
timing models          ``L_slow.lib``, ``L_typical.lib``,        the level as one Liberty cell, one session a
                       ``L_fast.lib``                            corner (section 4)
netlist                ``L.v``, ``L.pg.v``                       routed netlist without and with the supply
                                                                 connections. Tap, fill and decap cells are
                                                                 left out.
parasitics             ``L_slow.spef``, ``L_typical.spef``,      extraction of the final DEF with the kit's rules
                       ``L_fast.spef``                           and cut resistances, as sign-off extracts
constraints            ``L_func.sdc``, ``L_shift.sdc``           each mode's constraints with the port delays
                                                                 resolved (section 5)
budgets                ``L_budgets.txt``,                        port delays of both modes as a table, and as
                       ``L_budgets_func.sdc``,                   SDC with the clocks they refer to
                       ``L_budgets_shift.sdc``
pin order              ``L_pins.txt``                            signal pins by edge (section 6)
====================== ========================================= ===============================================

The folder also holds ``readback.txt`` (section 7) and ``manifest.txt``. The
manifest gives the commit that made the folder and whether the working tree
differed from it, the path, size, date and SHA-256 of each final database
file, and the SHA-256 and size of each file of the folder.

3 Corners and modes
===================

The three corners are listed in the following table. The SRAM has only a
typical view, which the constraints derate by twice the cells' derate.

========= =================================== ============================ ========================
corner    standard cells                      SRAM                         lane (tile only)
========= =================================== ============================ ========================
slow      ASAP7 NLDM SS, LVT and SLVT         ``fakeram_256x64.lib``       ``ntt_lane_slow.lib``
typical   ASAP7 NLDM TT, LVT and SLVT         ``fakeram_256x64.lib``       ``ntt_lane_typical.lib``
fast      ASAP7 NLDM FF, LVT and SLVT         ``fakeram_256x64.lib``       ``ntt_lane_fast.lib``
========= =================================== ============================ ========================

The parasitics are extracted once from the final DEF by the open extractor,
with the kit's rules and cut resistances, as the sign-off command extracts
them. Each level's back end writes this extraction beside its final
database (``6_final_extracted.spef``), and the hand-off copies it. The
router's own extraction read 9% more wire capacitance on the lane, which
left views written on it 4 to 7 ps off sign-off's slacks. The kit's rules hold
one process model, so the three SPEF files of a level carry the same values,
and only the cells differ between corners.

The modes are ``func``, in which ``scan_en`` is held low, and ``shift``, in
which ``scan_en`` is held high and both clocks run at 10 ns.

4 Timing models
===============

Each Liberty view is written in a session of its own, with the libraries of
one corner alone. A session with several corners loaded writes the slow
corner's clock-to-output into every view, which would hide hold misses at
the chip. The view constraints leave out the ports' driving cells, because
the view writer adds the driver's delay to every arc, clock ports included.
The lane's view constraints read the lane constraints with their switch for
views. The tile's view constraints (``constraints/ntt_tile_view.sdc``) read
the tile constraints with ``set_driving_cell`` made to do nothing. Both
leave ``scan_en`` free, as the flow does. The source latency is set to zero
before a view is written, so each arc carries the level's own clock tree.

The lane's views are those that its back end wrote for the tile's build,
on sign-off's extraction, and the hand-off copies them. The tile's sessions
take them for its lanes. Up to release 1.0.1 the tile was built on views
written on the router's extraction, which differed from the hand-off's in
most lines.

The view writer leaves out path exceptions given with ``-through`` or
``-to``, so the tile's models are tighter than its constraints on the
crossing paths of the AHB-Lite handshake.

5 Constraints and budgets
=========================

The project's constraints source the sign-off command's SDC procedures, which
place each port delay against the register nearest the mean clock arrival.
The hand-off constraints stand alone. They are written from a session that
holds the final database, its parasitics at all three corners and the
mode's constraints, so they hold plain values, each port delay with its
reference pin. No hand-off SDC sources a file or calls a procedure of a
tool. The writer names the first corner's library in every
``set_driving_cell``, which a timer then takes at every corner, so that
option is dropped and each corner takes its own ``BUFx4_ASAP7_75t_L``.

The reference pins of ``make handoff`` at commit ``13e2cca`` are listed in
the following table.

========== ============== ====================================================
level      clock          reference pin
========== ============== ====================================================
ntt_lane   ``clk_core``   ``u_weight.u_low_mul.quotient_3[1]$_DFF_P_/CLK``
ntt_tile   ``clk_core``   ``u_input_station.u_buffer.slot_data[93]$_DFFE_PP_/CLK``
ntt_tile   ``clk_fabric`` ``u_fabric_reset_sync.stage2$_DFF_P_/CLK``
========== ============== ====================================================

Each line of ``L_budgets.txt`` gives one port of one mode with its
direction, clock, clock edge, minimum and maximum delay in ps, the maximum
as a share of the clock period and the reference pin. The budgets of the
same run are summarized in the following table. Every minimum delay is 0.

========== ===== ============================================= ============== ========= =======
level      mode  ports                                         clock          max (ps)  share
========== ===== ============================================= ============== ========= =======
ntt_lane   func  148 inputs                                    ``clk_core``   515.625   55%
ntt_lane   func  12 scan inputs                                ``clk_core``   703.125   75%
ntt_lane   func  69 outputs                                    ``clk_core``   703.125   75%
ntt_lane   shift the same ports at the 10 ns shift period      ``clk_core``   5,500     55%
                                                                              7,500     75%
ntt_tile   func  458 coefficient inputs, 458 outputs           ``clk_core``   375       40%
ntt_tile   func  513 key-stream inputs                         ``clk_core``   515       54.9%
ntt_tile   func  513 key-stream outputs                        ``clk_core``   470       50.1%
ntt_tile   func  80 AHB-Lite inputs and ``rst_fabric_n``       ``clk_fabric`` 900       45%
ntt_tile   func  34 AHB-Lite outputs                           ``clk_fabric`` 900       45%
ntt_tile   func  107 core scan inputs and ``scan_en``,         ``clk_core``   234.375   25%
                 107 core scan outputs
ntt_tile   func  fabric scan input and output                  ``clk_fabric`` 500       25%
ntt_tile   shift every port                                    both           5,000     50%
========== ===== ============================================= ============== ========= =======

6 Pin order
===========

Each line of ``L_pins.txt`` gives one signal pin, and lines that begin with
``#`` are comments. The second comment line gives the die box in um. The
columns are listed in the following table.

============ ==============================================================
column       content
============ ==============================================================
edge         ``N``, ``E``, ``S`` or ``W``, the die edge that the pin shape
             touches, or else the nearest one
order        position along that edge from 1, by rising x on ``N`` and
             ``S`` and by rising y on ``E`` and ``W``
pin          port name, with a bus bit as ``name[i]``
direction    ``input``, ``output`` or ``inout``
layer        routing layer of the pin shape
x_um, y_um   centre of the pin shape from the die origin, in um
============ ==============================================================

A line of the tile's file reads as follows.

::

    S          1  ahb_haddr[12]       input      M5         0.732      0.042

Supply pins are not listed. The lane's ``VDD`` and ``VSS`` are its M5
straps and the tile's are its M9 straps, and both are given in the
abstract. The lane has 230 signal pins (104 on the south edge, 126 on the
east edge) and the tile 2,277 (916 north, 513 east, 335 south, 513 west).

A new base layout must keep the pins and the pin order of both levels of
release 1.2, each pin at its place along its edge, and the lane's die.
The tile's die is 460.296 um square, 96 nm smaller than release 1.2's, so
its north and east pins stand 96 nm further in, at the new boundary.
``make handoff`` compares each level's ``L_pins.txt`` with the one written
from release 1.2's final DEF, which ``tests/cases`` keeps, and writes
``pins_release_1_2.txt``. It fails where a pin, its edge, order, direction,
layer or place along the edge differs, where a pin does not stand at the
same depth inside its edge, or where the lane's die differs.

7 Readback
==========

7.1 Checks
----------

The readback reads every view once. A missing file, a view that does not
parse and an error of the timing session each give a ``FAIL`` line and a
nonzero exit, and the report is then not copied into the folder. The checks
are listed in the following table.

=========== ================ ====================================================
view        read by          check
=========== ================ ====================================================
all         Python           every file is present and not empty
LEF         KLayout          one macro named after the level, of the die's size,
                             with the pins of the DEF
GDS         KLayout          one top cell of the die's size. In the tile the lane
                             cell holds the lane's layout and is placed as often
                             as the DEF places it (8).
Liberty     Python, OpenSTA  the cell is named after the level and its
                             clock-to-output falls from slow to typical to fast
SPEF        Python, OpenSTA  the design name, every net that begins also ends,
                             and every driver with a load is annotated
SDC         Python, OpenSTA  every line is a known SDC command, and no line
                             sources a file, calls a tool's procedure or ties a
                             driving cell to one library
netlist     OpenSTA          links with no black box. The netlists with supply
                             pins are parsed only.
pin order   Python           one line for each signal pin of the DEF
=========== ================ ====================================================

The timing session reads the kit's Liberty and the lane's views at all
three corners. It links the tile's netlist with the lanes as their Liberty
cells, reads the tile's SPEF and its ``func`` constraints, and reports setup
and hold at every corner. It then reads the tile's ``shift`` constraints
and both budget files, links the lane's netlist and does the same for the
lane. The tile is linked first, since ``ntt_lane`` would link as the lane's
netlist once that is read. A slack of a microsecond or more means that no
path was timed, and it fails the check. The ``shift`` mode and the budget
files are read but not timed.

7.2 Results
-----------

The worst slacks of the ``func`` mode from ``make handoff`` on the
databases of run ``release_2_1`` are listed in the following table, in ps,
beside the figures of that run's sign-off reports, which read the same DEFs.

========== ====== ========= ========== ==========
level      check  corner    readback   sign-off
========== ====== ========= ========== ==========
ntt_lane   setup  slow      +28.5      +28.5
ntt_lane   setup  typical   +85.2      +85.4
ntt_lane   setup  fast      +108.6     +109.0
ntt_lane   hold   slow      +24.0      +24.3
ntt_lane   hold   typical   +17.5      +17.3
ntt_lane   hold   fast      +10.0      +10.0
ntt_tile   setup  slow      +120.2     +120.1
ntt_tile   setup  typical   +223.1     +222.9
ntt_tile   setup  fast      +256.6     +256.6
ntt_tile   hold   slow      +20.1      +20.5
ntt_tile   hold   typical   +14.4      +14.1
ntt_tile   hold   fast      +6.4       +6.3
========== ====== ========= ========== ==========

The hand-off SPEF carries the same net capacitance as sign-off's, 33.359 pF
in the lane and 209.421 pF in the tile, and every slack lies within 0.4 ps
of sign-off's. The readback skips the spare cells' open outputs, which have
no net, and run ``release_2_1`` read every view back with no unexpected
message.

7.3 Rejects
-----------

``make handoff-rejects`` reads back copies of the folder with one file
spoiled, and passes only if each readback fails with the expected ``FAIL``
line. The cases and the lines that they gave are listed in the following
table.

================== ================================== =========================================================
case               spoiled file                       FAIL line
================== ================================== =========================================================
missing LEF        ``ntt_lane.lef`` removed           ``files: 35 of 36 present, missing or empty: ntt_lane.lef``
sourcing SDC       ``ntt_tile_func.sdc`` sources the  ``sdc ntt_tile_func.sdc: 6848 commands; unknown: source
                   sign-off SDC file                  (line 1)``
truncated SPEF     ``ntt_tile_slow.spef`` cut to half ``spef ntt_tile slow: unparsed: 27387 nets begin and
                                                      27386 end``
unknown cell       one cell of ``ntt_tile.v`` takes   ``sta: sta ntt_tile netlist: ntt_tile does not link``
                   a master that no library has
slow fast view     ``ntt_lane_fast.lib`` replaced by  ``lib ntt_lane: clock to output ... slow 330.1 ps,
                   the slow view                      typical 245.5 ps, fast 330.1 ps``
================== ================================== =========================================================

8 Spare cells
=============

8.1 Groups
----------

Both levels carry groups of spare cells, so that a fix after tape-out can
be made in the metal and via layers alone. The flow inserts them at the
end of global placement (``flow/scripts/spare_cells.tcl`` in
``POST_GLOBAL_PLACE_TCL``). The core is divided into squares of the level's
pitch, and each square gets one group at the free row place nearest its
middle. SRAMs and lanes, with the row halo around them, and hard placement
blockages are left out, and a square without free rows gets no group. The
cells are placed legally and FIRM at insertion, clear of the taps, because
the detailed placer and its optimizer pushed movable groups 30 to 50 um out
of the crowded ends of the tile's channels. A group that falls inside a
station region of the tile joins that region's group, since the detailed
placer keeps every other cell out of it. Each group is one row of cells, as
listed in the following table.

=========== ======================== ================================================
kind        cell                     note
=========== ======================== ================================================
nand1,      ``NAND2x1_ASAP7_75t_L``
nand2
nor1, nor2  ``NOR2x1_ASAP7_75t_L``
inv1, inv2  ``INVx2_ASAP7_75t_L``
buf         ``BUFx2_ASAP7_75t_L``
ao          ``AO21x1_ASAP7_75t_L``   AND-OR
oa          ``OA21x2_ASAP7_75t_L``   OR-AND
mux         ``AO22x1_ASAP7_75t_L``   The kit has no two-input multiplexer. With one
                                     of the group's inverters on the select, this
                                     cell is one.
flop        ``DFFHQNx1_ASAP7_75t_L`` plain flop, see below
tie         ``TIELOx1_ASAP7_75t_L``  drives every input of the group
=========== ======================== ================================================

Every input of a group is tied low by its tie cell, and every output is
left open. Cells and tie net are ``dont_touch``. Without that, repair after
placement would give each tied pin a tie cell of its own. Instances are
named ``spare_<row>_<column>_<kind>`` after the square, and the tie net
``spare_<row>_<column>_tie_low``.

The flop's clock pin is tied low by the tie cell, like its data pin. It is
therefore no sink of the clock tree and draws no clock power, and the tree
builder runs with it under ``dont_touch``. A flop taken by an ECO gets its
clock from the nearest leaf net of the tree, as one more load on that leaf.
The flop is a plain flop and not a
scan flop. The project's own chain checks (the placed chain trace and the
netlist shift check) fail every scan flop that is on no chain, and sign-off
does not trace chains, so a scan flop outside the chains would gain nothing.

8.2 Figures
-----------

The groups of each level in run ``release_2_1`` are listed in the
following table. A spare is counted when all its inputs are on a tie net and its
outputs are open. The cells counted against it are the level's standard
cells without spares, fill, tap and decap cells. Distance is Manhattan,
from the centre of every row site to the centre of the nearest spare of
each kind. Leakage is sign-off's at the typical corner.

==================================== ================= =======================
item                                 lane              tile (top's own cells)
==================================== ================= =======================
pitch                                16 um             32 um
groups                               48                112
spare cells, ties aside              528               1,232
standard cells counted               43,764            35,248
share                                1.21%             3.50%
worst distance to a kind (limit 40)  25.1 um           38.0 um
area, ties included                  57.4 um2          133.9 um2
leakage, ties included               0.56 uW           1.30 uW
==================================== ================= =======================

A trial build of the lane with the spares and release 1.2's clock tree
showed the spares' own cost apart from the tree's gains. Its sign-off
figures are compared with release 1.2 in the following table.

=========================== ============== ==============
figure                      release 1.2    with spares
=========================== ============== ==============
placed cells                44,327         44,778
cell area                   6,191.3 um2    6,224.3 um2
power, typical              64.19 mW       64.04 mW
leakage, typical            0.851 mW       0.846 mW
clock power, typical        2.971 mW       2.889 mW
setup, slow                 +26.2 ps       +26.6 ps
hold, fast                  +7.8 ps        +8.9 ps
=========================== ============== ==============

The spares draw no clock power, and the other differences come from the
placement around them. The groups cost about 1% of the lane's cell area
and 2% of the top's.

``make spare-list-lane`` and ``make spare-list-tile`` list the spares of the
final DEF by group, kind, cell, instance and place, and fail where a site
lies farther than 40 um from a free spare of any kind, where the spares are
fewer than 1% of the counted cells, or where a group lacks a kind.

8.3 Taking a spare
------------------

A metal-only ECO takes a free spare of the kind it needs within 40 um of the
logic that it changes. In a session on the final database, ``dont_touch``
is cleared on that cell and its tie net, its inputs are taken off the tie
net, and its inputs and outputs are connected to the functional nets. The
other inputs of the group stay on the tie net. The cell keeps its place and
orientation, and no other cell, fill or tap is moved, added or removed. The
wires of the touched nets are then removed and routed again incrementally.

The change may touch only the signal routing layers of the level and the
vias between them, which are given in the following table. The base
layers (wells, diffusion, fins, gates, gate cut, the local interconnect and
V0) and M1, which holds the cells' pins and rails, must not change, nor may
the supply straps.

======= ============ ============
level   metal        vias
======= ============ ============
lane    M2 to M5     V1 to V4
tile    M2 to M7     V1 to V6
======= ============ ============

Sign-off of such an ECO names the base layout under ``[frozen]``, with
``base_layers`` among the kept items. A used spare reads ``used`` in the
list and is no longer counted, so the list check then judges what is left
for the next ECO.

9 Open points
=============

The following points were not checked or remain open.

* The ``shift`` mode is read back but not timed, and neither are the
  budget files.
* The netlists with supply pins are parsed but not linked.
* The tile's timing models leave out its exceptions with ``-to``
  (section 4).
