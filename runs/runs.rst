.. =============================================================================
.. runs.rst
.. Implementation runs of the lane and the tile
.. =============================================================================

===================
Implementation runs
===================

1 Runs
======

Each level is taken through synthesis, floorplan, global and detailed
placement by the top-level Makefile, four threads a run. Timing is read at
placement with ideal clocks, 5% derates and the uncertainties of the
constraints. Setup is taken at the slow corner and hold at the fast corner.
Overflow comes from a trial global route of the placed cells, which is not
kept. The lane is also taken through its clock tree, routing and GDS on
eight threads. Its routed row is timed on the flow's own extraction with
propagated clocks, and its overflow and DRC count are those of the kept
global and detailed routes.

The runs are listed in the following table. Slacks and totals are in ps, area
in um2 (standard cells and macros), and cells count taps, buffers and macros.
The SLVT share is that of the standard cells.

============================= ============ ======== ========== ====== ========= ==== ======= ======= =====
run                           stage        WNS      TNS        hold   overflow  DRC  area    cells   SLVT
============================= ============ ======== ========== ====== ========= ==== ======= ======= =====
``lane_place``                placement    -48.6    -48.6      +0.8   1         --   10,046  41,251  7.4%
``lane_repair``               placement    +48.4    0.0        +0.8   2         --   10,041  41,064  9.7%
``lane_route``                routing      +29.3    0.0        +5.6   0         0    10,445  46,049  8.7%
``tile_place``                placement    -369.7   -1,032,368 +0.4   7         --   157,116 52,065  6.7%
``tile_stations`` north       placement    -1,458.2 -2,751,053 --     1,118,021 --   158,991 65,676  --
``tile_stations`` W and E     placement    -441.4   -912,851   +0.5   4         --   157,540 54,261  --
``tile_scan_enable``          placement    +27.4    0.0        +1.6   530       --   157,121 52,348  2.9%
``tile_key_stream``           placement    +36.6    0.0        +2.9   5         --   157,322 51,511  3.1%
``tile_ports``                placement    +9.9     0.0        +0.8   2,231     --   157,556 46,920  3.7%
``tile_channels``             placement    +17.7    0.0        -0.1   1,135     --   157,800 48,715  3.9%
``tile_channels`` routed lane placement    -1.9     -1.9       -0.1   1,061     --   158,022 49,154  6.8%
``tile_clock_tree``           clock tree   -44.4    -842.3     -5.6   --        --   158,088 --      --
``tile_clock_tree``           global route -74.6    -2,979.4   -34.6  119       --   158,088 --      --
``tile_strips_tree``          clock tree   +102.8   0.0        +10.0  --        --   --      --      --
``tile_signoff`` first        routing      +115.8   0.0        -10.7  84        0    157,838 39,249  0.8%
``lane_scan_budget``          routing      +26.2    0.0        +2.3   0         0    10,405  44,326  8.5%
``tile_signoff`` ECO          routing      +115.4   0.0        +8.8   21        0    157,877 40,159  0.8%
``tile_signoff`` clean        routing      +94.8    0.0        +9.9   26        0    --      --      0.6%
``tile_signoff`` recorded     routing      +93.9    0.0        +9.9   26        0    157,856 41,128  0.6%
``closure`` margin 6          routing      --       --         0.0    --        --   --      --      --
``closure`` margin 12         routing      +122.5   0.0        +6.7   --        --   --      --      --
``closure`` new grid          routing      +104.5   0.0        +3.4   40        --   --      --      --
``closure`` margin 14         routing      +105.3   0.0        +3.7   --        --   --      --      --
``release`` lane              routing      +26.2    0.0        +7.8   0         0    10,405  44,327  8.5%
``release`` tile              routing      +62.7    0.0        +7.2   93        0    157,977 41,525  0.4%
``release_1_0_1`` lane        routing      +26.2    0.0        +7.8   0         0    10,405  44,327  8.5%
``release_1_0_1`` tile        routing      +62.7    0.0        +7.2   93        0    157,977 41,525  0.4%
``hold_recovery`` X1a         routing      +85.7    0.0        +6.6   --        --   --      --      --
``hold_recovery`` X1b         routing      +86.5    0.0        +5.5   --        --   --      --      --
``hold_recovery`` X1f         routing      +71.2    0.0        +6.7   --        --   --      --      --
``release_1_1`` lane          routing      +26.2    0.0        +7.8   0         0    10,405  44,327  8.5%
``release_1_1`` tile          routing      +71.3    0.0        +6.5   3         0    157,684 37,135  0.7%
``release_1_1_final`` lane    routing      +26.2    0.0        +7.8   0         0    10,405  44,327  8.5%
``release_1_1_final`` tile    routing      +71.3    0.0        +6.5   3         0    157,684 37,135  0.7%
``release_1_2`` lane          routing      +26.2    0.0        +7.8   0         0    10,405  44,327  8.5%
``release_1_2`` tile          ECO          +71.3    0.0        +6.4   --        0    157,688 37,168  0.7%
``clock_trees`` lane g3       routing      +33.7    0.0        +9.5   0         --   --      --      --
``clock_trees`` tile c7       ECO          +120.0   0.0        +9.7   --        --   --      --      --
``release_2_0`` lane          routing      +28.5    0.0        +10.0  0         0    10,406  44,340  9.2%
``release_2_0`` tile          ECO          +66.1    0.0        +15.7  --        0    157,787 37,903  3.8%
``eco_rounds`` x2             ECO          +66.2    0.0        +6.2   --        --   --      --      --
``eco_rounds`` t2             ECO          +141.5   0.0        +8.2   --        --   --      --      --
``release_2_0_final`` lane    routing      +28.5    0.0        +10.0  0         0    10,406  44,340  9.2%
``release_2_0_final`` tile    ECO          +141.5   0.0        +8.2   --        0    157,672 37,005  0.7%
``release_2_1`` lane          routing      +28.5    0.0        +10.0  0         0    10,406  44,340  9.2%
``release_2_1`` tile          ECO          +120.1   0.0        +6.3   --        0    157,571 36,592  3.2%
============================= ============ ======== ========== ====== ========= ==== ======= ======= =====

The station rows are trials whose settings were dropped. The tile runs up to
``tile_key_stream`` took the RTL from before the register-file port
registers, and ``tile_ports`` is the placement of the current RTL. Each run
has a record of its own under its name, beside that of the scan swap, and
the pictures of the placed levels show ``lane_repair`` and ``tile_ports``.
The sign-off run of the routed lane is recorded as ``lane_signoff``, and
the picture of the routed lane shows ``lane_route``. The ``clock_trees``
rows are trials of the trees read by sign-off's slack and power checks
alone, and ``release_2_0`` is the first whole run of release 2.0. The
``eco_rounds`` rows are the two ECO rounds on that run's base (x2) and the
kept tile trial (t2), read by sign-off's groups alone, and
``release_2_0_final`` is the whole run that declares release 2.0 (commit
``7a4a026``). ``release_2_1`` is the whole run that declares release 2.1
(commit ``b719cd6``), whose pictures replace those of the routed tile.

The rows of ``tile_signoff`` and ``lane_scan_budget`` are the sign-off
command's figures on its own extraction, setup at the slow corner and hold
at the fast one, and their overflow is that of the kept global route. The
ECO row's tile was built again on the views of ``lane_scan_budget``, and its
global route ended at 21 tracks, but its placement was still that of the
earlier views. The clean row is the rebuild from a clean checkout with the
tile placed on the new views. The recorded row adds the ECO stage's slew
repair to that layout and is the whole run of ``make signoff
SIGNOFF_ARGS=--record`` in a clean checkout of commit ``b947b98``, which
the build folder equals. The tree row is the router's estimate at the tree
stage. The RTL was frozen at commit ``5c3c3ee`` before these runs,
and they were made from commit ``f4fe336``, the recorded row from commit
``b947b98``. The picture of the routed tile shows the recorded row.

The ``closure`` rows are trials of the hold repair, the lane control
registers and the new grid in clean clones, timed by the sign-off command's
slack group alone (the margin-6 trial missed hold at the slow corner by
0.0 ps). The ``release`` rows are the whole sign-off runs of release 1.0,
from ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit
``dffdbee``, whose layouts equal those of the last closure trial. The
picture of the routed tile shows the release. Run ``flat_ports`` timed the
release layouts flat again, with the tile's port budgets counted as in its
sign-off, and changed no layout. The ``release_1_0_1`` rows are the whole
sign-off runs of release 1.0.1 (commit ``0b50cb2``), on the layouts of
release 1.0. The ``hold_recovery`` rows are trials of the hold repair in
clean clones, timed by the sign-off command's slack group alone, and the
``release_1_1`` rows the whole sign-off runs of release 1.1 (commit
``a437367``), whose picture of the routed tile is the current one. The
``release_1_1_final`` rows are the whole sign-off runs that declare release
1.1, in a new clone of commit ``bfb107a`` built from synthesis, with the
same layouts. The ``release_1_2`` rows are the whole sign-off runs that
declare release 1.2, in a new clone of commit ``2ae2e30``: the lane of
release 1.1 and the tile after the revision 2 ECO on the release 1.1 tile,
whose incremental global route reports no overflow figure.

The second ``tile_channels`` row and both ``tile_clock_tree`` rows took the
routed lane views. The tree row is timed with propagated clocks on placed
wires after its repair, and the global route row on the global routes with
no repair after them. The overflow of that row is that of the kept global
route. The picture of the tile after its tree shows ``tile_clock_tree``.

2 Run times
===========

The times of each make target, with every stage redone, are listed in the
following table. The lane's stages from the clock tree on ran on eight
threads, and its route row holds global routing, detailed routing and the
fill cells.

=============== ====== ======
target          lane   tile
=============== ====== ======
synthesis       17 s   3 s
floorplan       14 s   15 s
gpl             21 s   54 s
place           22 s   27 s
report          8 s    22 s
abstract        12 s   --
picture         3 s    5 s
cts             33 s   --
route           43 s   --
final           10 s   --
gds             16 s   --
=============== ====== ======
