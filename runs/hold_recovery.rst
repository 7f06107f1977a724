.. =============================================================================
.. hold_recovery.rst
.. Hold buffers of the tile taken back at their causes
.. =============================================================================

=====================================================
Run hold_recovery: hold buffers taken back at causes
=====================================================

1 Causes
========

Release 1.0 left 7,014 hold buffers in the tile's top, 156 from placement,
5,654 from the tree stage and 1,204 from the ECO, against 8,587 flops (run
``hold_classes``). Four causes were read from the paths of that run.

* The tree stage repaired hold to 10 ps on estimated wires. The estimate
  reads the input ports about 20 ps worse than sign-off, and the router's
  buffers come in steps of 12 to 14 ps, so the port chains kept a median of
  35.9 ps at sign-off with four buffers each.
* The ECO stage repaired every end under 14 ps on the router's extraction,
  9 ps of which covered that extraction's view of far-branch skew. 1,211
  ends were under the margin, and sign-off read 30 of them under 5 ps.
* The scan chains were stitched by location at placement, so most stitches
  joined flops of two leaves, with the capture up to 20 ps after the launch
  and no cell between QN and SI.
* The tree builder balanced the top's registers against each lane's latest
  register, so the top's mean arrival lay 39.1 ps after the lanes' at the
  slow corner and 21.3 ps at the fast one (floorplan note, section 5). The
  output station captured 54 ps after the lanes' transmit registers.

The port chains themselves come from the port budgets. A port's input
delay counts from the early arrival at the reference register and the
capturing register is timed late, with no common path credited, so the 5%
derates of a 300 ps tree stay in the hold check as about 30 ps.

2 Trials
========

Each trial rebuilt the tile from the frozen netlist, unless it is marked
as a tree-stage trial, and was judged by the sign-off command's slack and
electrical groups on its final layout (``signoff run --only
slack,electrical``). The trials are listed in the following table, with
the hold buffers (names ``hold`` and a number) inserted at each stage. The
last count but one holds the placement's too, 156 on the release's lane
views and 191 on the views written on sign-off's extraction.

=== ================================================ ======= ====== ====== ======= ======
id  change                                           tree    ECO    all    setup   hold
=== ================================================ ======= ====== ====== ======= ======
--  release 1.0                                      5,654   1,204  7,014  +62.7   +7.2
E1  lane clock buffers on the release placement      5,653   --     --     --      --
    (tree stage only)
E2  E1 with chains stitched by leaf, on lane views   3,930   --     --     --      --
    from sign-off's extraction (tree stage only)
E3  ECO on sign-off's extraction, margin 5, on the   5,654   22     5,832  +62.6   +4.9
    release base
X1a lane views on sign-off's extraction, lane clock  4,261   31     4,483  +85.7   +6.6
    buffers, chains stitched by leaf, ECO margin 6
X1b X1a with the tree stage's margin at 0            4,252   23     4,466  +86.5   +5.5
X1c X1b with the constraints read on the finished    4,151   --     --     --      --
    tree (tree stage only)
X1d X1c with input and output registers given        5,852   --     --     --      --
    clock latency for the builder to build as skew
    (tree stage only)
X1e X1c with the kit's delay cells in one repair     1,745   --     --     --      --
    call (tree stage only)
X1f X1c with the delay cells for hold repair only    1,973   20     2,184  +71.2   +6.7
=== ================================================ ======= ====== ====== ======= ======

The ECO on sign-off's extraction found 30 ends under 5 ps on the release
base, where the router's extraction had found 1,211 under 14 ps, and
sign-off then read +4.9 ps: the session's reading and sign-off's differ by
0.1 ps, and by up to 0.5 ps once the ECO's new wires are routed (X1b, margin
6, +5.5 ps). The margin is therefore the policy's 5 ps and 1 ps.

On the release placement, stitching by leaf (E2, whose tree also saw the
new lane views) took the tree stage's hold buffers from 5,654 to 3,930 and its hold endpoints before repair from
2,003 to 1,376, while the lane clock buffers alone (E1) moved one buffer.
Reading the port budgets on the finished tree (X1c) took 100 more. The
margin of the tree stage moved few buffers (X1a against X1b), because the
port chains needed their steps anyway.

The builder's own skew from clock latency on pins (X1d) delayed the whole
tree by about 100 ps to make the input registers early, which made the
derates' share of every port check larger, and 5,852 buffers followed.

The kit's delay cells (``HB1xp67`` to ``HB4xp67``, 10 to 34 ps at the fast
corner) are barred by the platform with the other fractional drives. Freed
for the whole repair (X1e), setup repair sized 4,571 cells down to them and
took the worst setup from -249 to -416 ps before it recovered, so they are
freed for the hold repair alone (X1f). One delay cell then stands in for two
to four buffers on a port chain.

The lane clock buffers (X1a on) left each lane's mean register arrival
within 10 ps of the top's mean on the estimated wires.

3 Release 1.1
=============

Release 1.1 takes X1f with the lane clock buffers sized one by one (run
``release_1_1``). Its figures are given in that run's record.

4 Not checked
=============

The trials ran no DRC, LVS, IR or power; release 1.1's run did. Registers
clocked early on purpose at the input ports, within the sign-off command's
port skew limit of 46.9 ps, were tried only through the builder's own
option (X1d), not by hand.
