.. =============================================================================
.. release_1_2.rst
.. Revision 2 ECO of the tile and the release 1.2 run
.. =============================================================================

=================================================
Run release_1_2: revision 2 ECO and release 1.2
=================================================

1 Change
========

Release 1.2 gives the tile revision 2 of its register map: ``STATUS`` bit 6
``IDLE`` and ``ID`` 0x4E545402 (interface description, sections 5.5 and
5.6). The tile had been handed off, so the change is a functional ECO on
the routed tile of release 1.1. The frozen RTL, the testbench and the
release 1.1 scripts stay as they are and make rebuilds the release 1.1
databases from them. The RTL and testbench changes are patches in ``eco/``
that ``make eco-sources`` applies to copies under ``build/eco/src``.

The RTL patch forms the work term from state that the stations and the
sequencer already hold, and adds five registers where that state had gaps.

============================ ======================================================
module                       change
============================ ======================================================
``ntt_registers``            ``ID`` low half 0x5402, ``STATUS`` bit 6 = not work
``ntt_tile``                 OR of the work terms into the registers
``ntt_input_station``        count of first marks in the buffer (3 flops), its
                             registered pop (1 flop), items being taken
``ntt_sequencer``            copy of the last twiddle write for the lanes'
                             command station (1 flop)
``ntt_command_delay``        pass records and transmit position still due
``ntt_output_station``       beat register or buffer not empty
============================ ======================================================

The first version registered the work term once, so a read lagged the tile
by a core cycle, and the review of the interface text showed how that loses
a transform (design review, I1). ``STATUS`` now takes the term in the cycle
of the read. The count's pop comes from the sequencer's take, which is late:
with the pop in the count's adder the ECO's repair round read
``first_marks[1]`` at -37.8 ps of setup, so the pop is registered and taken
off in the comparison meanwhile. The count's worst end then read +215.4 ps.

2 Cones
=======

``scripts/eco_cones.py`` compares the routed netlist of release 1.1 with the
synthesized netlist of the patched RTL (``make eco-cones``). Both are
simulated with the same random values on ports, register states and lane
outputs, 491,520 patterns with one-bit probabilities of 1/2, 1/8, 7/8, 1/32
and 31/32, and ``scan_en`` low. A register whose next state differs, or that
is new, has its cone copied, and a net of the new netlist whose values equal
a routed net's is taken from the routed netlist. The rare decoded condition
of ``read_data[6]`` (a read of ``STATUS`` with no work in the tile) was
missed at 1,536 patterns of probability 1/2, which is why the weighted
patterns are used. Sign-off's equivalence and RTL checks prove the result.

The report gives::

    registers        8587 routed, 8592 new
    changed          3: u_registers.read_data[0]$_DFFE_PP_ u_registers.read_data[1]$_DFFE_PP_ u_registers.read_data[6]$_DFFE_PP_
    added            5: u_input_station.first_marks[0..2]$_DFF_P_ u_input_station.first_popped$_DFF_P_ u_sequencer.table_write_station$_DFF_P_
    gates copied     36
    nets reused      53
    gates removed    9

The copied gates are the OR tree of the work term, the new ``ID`` and
``STATUS`` bits of the read mux, and the count with its three full adders.
The nine removed gates (``_32492_`` to ``_32527_``) formed the old read-mux
cones of ``read_data[0]``, ``[1]`` and ``[6]`` and drive nothing after the
change.

3 ECO stages
============

The ECO is the flow variant ``rev2`` of the tile, started from the release
1.1 final database (``eco/6_final.odb``).

- ``flow/scripts/eco_revision.tcl`` copies the cones by name, swaps the new
  registers to scan flops, gives each the clock leaf of the nearest register
  of its module and puts it into that register's chain just ahead of it,
  places every new cell on the nearest run of fill cells wide enough for it
  (``flow/scripts/eco_place.tcl``), so that no start cell moves, and routes
  the touched nets incrementally. It writes the stitch report of the changed
  chains in the flow's format.
- The layout is extracted with sign-off's rules, and
  ``flow/scripts/eco_revision_repair.tcl`` reads the changed ends and the new
  scan hops against the margins of the release's ECO (setup 20 ps, hold
  6 ps), puts a delay cell on an end under the hold margin and splits the new
  loads off a reused net that goes over 280 ps of slew. One net did: the
  output of ``u_input_station.port_tag[7]`` reached 384.8 ps with its new far
  load, which now hangs behind a buffer at the flop.
- The flow's final report and GDS stages write the variant's database, DEF,
  GDS, netlist and SPEF, and the layout is extracted again for the own
  checks.

Two trials on the way read lower hold at sign-off's fast corner than release
1.1's +6.5 ps, both on paths the ECO had made.

=========================================== ============ ===========================================================
trial                                       tile hold    worst path
=========================================== ============ ===========================================================
three new flops on one clock leaf           +5.6 ps      ``store_data[771]`` to ``store_data[2127]``, captured on that leaf
one leaf each, inserted after a reference   +5.5 ps      ``first_marks[1]`` to ``slot_data[214]``, 38 ps of skew
one leaf each, inserted ahead of it         +6.6 ps      ``ks_out_data[273]`` to ``ks_out_data[265]``, a release path
=========================================== ============ ===========================================================

An added load comes late to the other sinks of its leaf, so each leaf takes
one new register at most. A new register inserted after its reference
launched into the reference's old successor on another leaf, and the
router's timer read that hop 30 ps better than sign-off (36.1 against
5.5 ps). The new register now goes ahead of a reference whose predecessor is
on the same leaf, so both new hops are between flops of one leaf.

4 Testbench
===========

The testbench patch (``eco/tb.patch``) was written from the revised
interface description. It judges ``IDLE`` in every ``STATUS`` read of every
run against a model of the items taken at the ports, over every core edge
of the read's sample window, and adds the run ``idle`` (after ``ahb`` in one
simulation, since sign-off takes twelve runs). On the release 1.1 RTL it
fails (``make check-eco-bench-release``)::

    PASS     idle fails on the release 1.1 RTL with 61 failing lines, the first:
               BENCH FAIL transfer at fabric edge 3 after a core reset rose 0.52 ns before edge 1: read of 0000000c, size 2 reads 00000000, expected 00000040
               BENCH FAIL STATUS 00000000 reads IDLE 0, expected 1 at core edges 57 to 69
               BENCH FAIL revision 2 identifier: read of 00000000, size 2 reads 4e545401, expected 4e545402
    PASS     ahb fails on the release 1.1 RTL with 15 failing lines, the first:
               BENCH FAIL after the first reset: read of 00000000, size 2 reads 4e545401, expected 4e545402

On the ECO's final netlist the idle run judged 315 reads as 0, 90 as 1 and
8 as either, and passed (``make check-eco-bench-netlist``). The probes of the
``DONE_COUNT`` wrap and the ``ERROR`` race are bound to the netlist's flop
names and pass there, with the bank latency and stall probes
(``make check-eco-probes``, 8 of 8, and 7 of 7 rejects failed).

Mutant 13 of the revision 2 draw survives: it drops the output station's
beat register from its work term. Whenever that register holds a word, the
buffer or the transmit position holds another word of the same transform,
so no test at the ports can tell. It stays listed (testbench README).

5 Final run
===========

In a new clone of commit ``2ae2e30`` with an empty build folder, ``make
signoff SIGNOFF_ARGS=--record`` ran in 114 minutes (6,846 s), the builds from
synthesis included. The lane and the release 1.1 tile were built byte for
byte as in run ``release_1_1_final``: the DEFs of the lane and of the tile's
ECO variant have the same sha256. The ECO tile's DEF equals that of the
working build. The make target ended with 10 steps passed and 3 failed::

    PASS  build-lane
    PASS  signoff-lane
    PASS  build-tile
    FAIL  signoff-tile
    PASS  scan-tile
    PASS  scan-rejects
    PASS  probes
    PASS  probes-rejects
    PASS  xreset
    PASS  xreset-rejects
    FAIL  own-checks
    FAIL  own-checks-rejects
    PASS  hold-classes

The lane's sign-off gave ``SIGNOFF PASS ntt_lane: 27 passed``, and the ECO
tile's::

    PASS  frozen       6 of 6 items passed, 382 s
    PASS  slack        36 of 36 items passed, 321 s
    PASS  drc          3 of 3 items passed, 4026 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN ntt_tile_eco (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

The frozen check's items and figures read::

    pins         0 changes
    pin_order    0 changes
    outline      0 changes
    placement    0 changes
    clock_tree   0 changes
    listed       0 frozen.except names that match no change
    cells_added 42, cells_removed 9, cells_resized 0, cells_moved 0, nets_rerouted 145

and its goals ``cells_moved 0 (at most 0)``, ``cells_added 42 (at most
200)`` and ``nets_rerouted 145 (at most 388)``. The nine removed gates and
the five added registers are the names listed under ``except``. The IR row
reads 6.17% (VDD, 43.2 mV at ``u_lane5``) and 5.40% (VSS) at the lanes'
single draw nodes, as in release 1.1 with the same command 1.6d.

The tile's figures against release 1.1 are given in the following table.

=========================================== ========================== ==========================
figure                                      release 1.1                release 1.2
=========================================== ========================== ==========================
setup, slow / typical / fast                +71.3 / +167.3 / +218.2 ps +71.3 / +167.3 / +218.6 ps
hold, slow / typical / fast                 +10.7 / +7.9 / +6.5 ps     +10.8 / +8.0 / +6.4 ps
worst hold end, fast                        ``coef_in_tag[3]``         ``store_data[2127]/SI``
worst signal slew                           249.4 ps                   249.4 ps
port registers from the mean, slow          27.1 ps                    27.2 ps
clock-pin slew, typical                     26.2 ps                    31.6 ps
cell area                                   6,547.9 um2                6,552.7 um2
power, workload (top's own cells)           555.6 mW (42.02)           555.6 mW (42.04)
coverage, lines / branches                  98.5 / 98.4%               98.5 / 98.4%
mutants, all / control                      96.7 / 85%                 93.3 / 85%
flat registers, setup / hold                +28.8 / +6.6 ps            +28.8 / +6.4 ps
flat ports, setup / hold                    +71.4 / +7.0 ps            +71.4 / +6.4 ps
lane budget, worst input                    435.9 ps, ``cmd_prime[0]`` 452.7 ps, ``cmd_tw_write``
own IR check, VDD / VSS                     1.36 / 1.45%               1.36 / 1.45%
hold buffers                                2,208                      2,208
=========================================== ========================== ==========================

The scan check traced and shifted 108 chains of 33 to 781 flops (845
shifts) on the ECO netlist against the ECO's stitch report. The probes
passed 8 of 8 on the patched RTL and the ECO netlist, and their 7 rejects
failed as they should. The four-state reset check passed on the patched
RTL, and the hold classes step counted 2,208 hold buffers, none from the
revision 2 ECO, with 1 of 1,190 hold slacks more than 0.5 ps from
sign-off's.

``make handoff`` then ran in the same clone in 343 s and wrote 37 files.
Its comparison with release 1.1 and its readback gave::

    PASS  ntt_tile.lef equals release 1.1's (18356 lines)
    PASS  ntt_tile_pins.txt equals release 1.1's (2277 lines)
    readback  PASS, ntt_tile setup slow 69.0 ps (sign-off 71.3 ps); hold fast 6.4 ps (sign-off 6.4 ps)

6 Misses and not checked
========================

The own checks and their rejects failed in the run on a fault of the own
IR check. It required every DEF among the sign-off run's inputs to have the
digest of the layout, and the ECO's run also names its frozen start::

    FAIL  ntt_ir_top: build/signoff/ntt_tile_eco/report.json was written for another build/ntt_tile/results/asap7/ntt_tile/eco/6_final.def than build/ntt_tile/results/asap7/ntt_tile/rev2/6_final.def

The check now requires the DEF of the layout's own path to match (commit
``9c3dc64``). Given the release 1.1 DEF in place of the layout, it still
fails, on the 60 instances that the run's power table lacks. In the same
clone, updated to that commit and with the run's layouts and sign-off
reports, ``make own-checks`` passed 6 of 6 (flat timing, lane budgets, clock
report, IR of the top at 1.36% and 1.45%, the summed IR at 2.08% and the
SLVT share) and ``make own-checks-rejects`` passed. The other steps were
not run again.

Not checked: the ECO's repair round reads its ends on the router's timer,
which read one scan hop 30 ps better than sign-off (section 3), so a new end
under the hold margin at sign-off would not have been repaired there. None
was: sign-off's worst hold is a release path. Mutant 13 survives (section 4).
The windows of section 5.5 of the interface description for loads and
discarded transforms are judged by the bench only where nothing else holds
the tile.
