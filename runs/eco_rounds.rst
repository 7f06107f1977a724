.. =============================================================================
.. eco_rounds.rst
.. Two ECO rounds, the tile's south-edge pins and the input groups' leaves
.. =============================================================================

=======================================================================
Run eco_rounds: hold repair in two rounds, south pins and input leaves
=======================================================================

1 Purpose
=========

Run ``release_2_0`` missed two targets of release 2.0: the tile kept 1,687
hold buffers against at most 1,104, and 292 of its 335 south-edge pins had
moved against release 1.2. This run traces the first miss to the ECO's
margin, mends the second in the pin script, and tightens the input-port
clock groups that limited how early they could be clocked. Each trial was
judged on the routed tile with the open extractor's SPEF and, where named,
with the sign-off command's ``parasitics``, ``slack``, ``power``, ``clocks``
and ``electrical`` groups alone (``signoff run ... --only``).

2 Causes
========

2.1 Hold buffers
----------------

The hold classes of run ``release_2_0`` (``make own-hold-classes``) show
where the buffers went: 355 on scan stitches inside the top, 1,050 on
input-port paths and 282 on the rest. Its ``spare`` column counts the ends
whose slack, less their buffers' delay, still keeps the 5 ps margin: 303 of
the 350 scan-stitch ends and 226 of the 320 others held without their
buffers. They were padded because the ECO repaired every end to 16 ps, the
policy's 5 ps and 11 ps for its own buffers and wires, which it can only
estimate: sign-off had read a port end that one round repaired to 12 ps at
3.5 ps. The extraction of the routed base is exact for the wires that
exist; only the round's new wires are estimated. A second round, timed on
the extraction of the first round's layout, reads those wires too.

2.2 South-edge pins
-------------------

``flow/scripts/tile_pins.tcl`` placed the north, east and west buses
itself and left the south edge to the pin placer within a region, which
put each pin near its logic in the new placement.

2.3 Input-port groups
---------------------

Read on the release 2.0 tile (sign-off's extraction, the router's timer at
each corner), the 469 registers of the north input group spread from 327.5
to 368.4 ps at the slow corner. Within each leaf they lie within 3 ps; the
12 leaves lie at 328.3 to 367.8 ps, leaf 0 (12 registers) 19 ps before the
next. The west group's 13 leaves lie at 339.1 to 352.4 ps. The leaves
hang at different depths below the taps and branches, and only the group
roots were balanced.

3 Trials
========

3.1 ECO rounds on the release 2.0 base (x1, x2)
-----------------------------------------------

On the routed base of run ``release_2_0`` (the build folder's layouts,
equal to those of the run), the ECO script ran from the base with a margin
of 6 ps and its port buffers (x1), and then from x1 on the extraction of
x1 with a margin of 6 ps and no port buffers (x2). The port buffer repair
must stay out of the second round: there it took the first round's hold
buffers at the ports for loads and inserted 225 more port buffers.

===== ============ ========= ============ ============= ===============
round starts from  margin    ends under   hold buffers  worst hold read
===== ============ ========= ============ ============= ===============
x1    base         6 ps      644          762           -66.6 ps
x2    x1           6 ps      4            4             +2.8 ps
===== ============ ========= ============ ============= ===============

The tile then holds 829 hold buffers (63 before the ECO), against 1,687.
Sign-off's ``parasitics`` and ``slack`` groups on x2 passed::

    PASS  parasitics   3 of 3 items passed, 224 s
    PASS  slack        36 of 36 items passed, 226 s
    figures: period_ns=0.9375 setup_slack_ns=0.066161 hold_slack_ns=0.006155

The worst hold end is ``u_input_station.feed_data[111]`` at the fast
corner, +6.2 ps, and the worst port end ``ks_in_data[372]`` at the slow
corner, +14.5 ps. The kept stage (``mk/backend_tile.mk``) repairs to
6 ps in the first round and to 8 ps in the second, so that the second
round's own few buffers, estimated as the first round's were, still leave
the policy's 5 ps.

3.2 Rebuilt tile (t1 to t4)
---------------------------

Each trial rebuilt the tile from the floorplan with the south pins of
section 4 and the two ECO rounds, on the lane of run ``release_2_0``.
Arrivals are midway between early and late at the registers, on the open
extractor's SPEF of the final tile; the deviation is the worst port
register's from the mean of all registers, against the bound of 46.9 ps.

===== ==================================== ============ ============ ============ =========
trial input groups                         north, slow  west, slow   deviation    hold
                                           (from mean)  (from mean)  slow         buffers
===== ==================================== ============ ============ ============ =========
t1    leaves trimmed by buffers alone,     -11.6 ps     -30.8 ps     40.5 ps      735
      shares 6% / 3%
t2    leaves trimmed by size and buffer,   -12.8 ps     -30.7 ps     36.6 ps      782
      shares 6% / 3% (kept)
t3    t2 with the router's estimates       -8.4 ps      -21.7 ps     31.2 ps      832
      from the extraction rules
t4    t2 with shares 8% / 0%               -30.7 ps     -22.4 ps     42.7 ps      541
===== ==================================== ============ ============ ============ =========

In t1 a leaf took whole buffers until it was no longer more than 4 ps
early. A buffer adds 12 ps or more at the slow corner, more than most
leaves lacked, so ten of the 23 trimmed leaves ended 9 to 15 ps late. In t2 a
leaf first takes the size of its own that leaves its gaps least, and a
delay buffer ahead only if it is still early by more than 4 ps, with both
sizes then chosen together. At placement every leaf of both groups then
stood within 4.3 ps of its group's latest; after routing the north group's
leaves spread over 19 ps (leaves 0 to 3 lie 12 to 19 ps before the
latest) and the west group's over 9 ps.

Routing moves the groups against each other: with the trunk's long wires
on M6 and M7, the groups fed over the longest wires come out up to 25 ps
earlier against the rest than the estimate of the tree stage put them. The
router ignores ``set_wire_rc -clock`` for the trunk (EST-0326), and with
the kit's extraction rules read for its estimates (t3) the groups still
moved by about as much and the setup slack at the ECO fell from 104 to
48 ps, so that setting was dropped. A group's root takes whole buffers
too: at 6% the north group took one and stood 10 ps later than aimed, at
8% none. Trial t4 clocks the north group at its own delay, which takes 241
buffers off the ports' hold but leaves its worst register 4.2 ps inside
the bound. Trial t2 keeps 10.3 ps and is kept.

Sign-off's ``parasitics``, ``slack``, ``power``, ``clocks`` and
``electrical`` groups on t2 passed::

    PASS  parasitics   3 of 3 items passed, 186 s
    PASS  electrical   13 of 13 items passed, 186 s
    PASS  slack        36 of 36 items passed, 187 s
    PASS  power        4 of 4 items passed, 295 s
    PASS  clocks       16 of 16 items passed, 1445 s
    figures: power_mw=41.029 period_ns=0.9375 setup_slack_ns=0.14147 hold_slack_ns=0.008217

with port skew 36.6 ps at the slow corner (``u_key_stream.west_data[237]``),
clock-pin slew 46.5 ps at the typical corner, clock power 5.032 mW and a
mean arrival of 368.8 ps at the slow corner.

4 South-edge pins
=================

The pin script now places every south-edge pin at its place in release
1.2's pin list, the hand-off list in ``tests/cases`` written from that
release's final DEF, at the pin placer's size (0.024 by 0.084 um on M5),
so the pin placer finds every pin fixed. On t1 the pin list written from
the final DEF (``scripts/handoff_pins.py``) equals release 1.2's on all
2,277 pins. Given a list without ``scan_en``, the script stopped the stage
with "the south ports differ from the pin list".

5 Not checked
=============

Trials t1, t3 and t4 were not read by sign-off. The scan, equivalence, DRC,
LVS and IR checks ran on none of the trials; the whole run of release 2.0
that follows them (run ``release_2_0_final``) runs them all.
