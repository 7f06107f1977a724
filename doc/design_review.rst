.. ===========================================================================
.. design_review.rst
.. Review findings on the tile plan and their fixes
.. ===========================================================================

=============================================
Easterly-NTT design review
=============================================

1 Review
========

The plan of the tile was reviewed before design work by reviewers who had no
part in it. They worked concrete cases through the plan, recomputed its
budgets and reported only faults that they could show with a failing case.
Findings R1 to R15 come from that review and S1 to S4 from a second review of
the plan. Every fix is carried by the specification or the floorplan note.

The reviewers also recomputed and found sound the six primes and the
Montgomery identity, the prime search, the single-port bank use of the
interleaved pass schedule, the twiddle store size and bandwidth, 768 cycles
per transform, the pin counts per edge, the routing demand at the centre
cell, the key-stream, register-file and AHB-Lite budgets, the IR-drop split
and the lane area arithmetic.

2 Findings
==========

The findings are listed in the following table. Section numbers refer to the
tile specification unless the floorplan note is named. Testbench runs are
named as in the testbench, and a check that does not exist yet is marked
pending.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The engine emits X[k] and X[k+8] of one small transform per cycle,
       but the next pass reads words that join outputs of two small
       transforms, and the SRAM has no write mask. A schedule model found
       none of the 2,048 needed pairs stored as one word.
     - serious
     - Lanes run small transforms in pairs, and a pair buffer after the
       engine emits words that the next pass reads whole (4.1, 4.4).
     - ``model/schedule_model.py``, runs workload and size1024 against the
       reference model on RTL and netlist
   * - R2
     - In the 1,024-point exchange every lane emits words of the same small
       transform in the same cycle, so a crossbar that rotates on the
       position scatters one transform over all eight lanes.
     - serious
     - The pair buffer's read-out order is rotated by the lane index
       ``cfg_lane`` (4.4).
     - ``model/schedule_model.py`` at 1,024 points, run size1024
   * - R3
     - P1(k+1) runs between P2(k) and P3(k). With the prime tied to one
       active table set, transform k+1 is reduced modulo the prime of k,
       and no register write can land between the passes.
     - serious
     - Each transform carries a context (prime, direction, size, set) that
       is bound when its set loads, named by its first beat and sent with
       every pass command. A set in use is not reloaded (5.3, 5.4).
     - runs mixed and tables
   * - R4
     - The key stream has no ready. A synchronized core reset would clear
       its stations and a stall would freeze them behind the datapath clock
       gate, so beats would be lost.
     - serious
     - The key-stream stations have no reset and no clock gate (5.8).
     - run keystream, four-state check with ``ks_in_valid`` driven from
       time zero
   * - R5
     - With ``rst_fabric_n`` synchronized inside the tile, a write in the
       first cycle after the release ends with OKAY while the slave is
       still in reset, and is lost.
     - serious
     - ``rst_fabric_n`` is HRESETn, released with ``clk_fabric``, timed as
       an input and used as a synchronous reset (6).
     - runs reset_fabric and resets_together
   * - R6
     - After a core reset alone in mid-transform the source resumes at
       beat 101, which the tile takes as beat 0, so every later transform
       is misframed, at the output too.
     - serious
     - Tags carry a first mark, the kind and the set, and the output marks
       its first beat. After a core reset the input station drops beats up
       to a first mark. A cut item is lost whole and both sets become
       invalid (5.3, 6.1).
     - run reset_core
   * - R7
     - With a fabric copy and a core copy of each register, a reset of one
       domain leaves them different (readback prime 3, engine prime 0), a
       reset in a handshake tears a value, and a write in a core reset
       blocks the bus.
     - serious
     - One copy in the core domain, reached by handshake, with held data
       that has no reset and is not loaded in a reset of its domain. The
       core reset is synchronized into the fabric domain for an immediate
       ERROR, and the fabric reset is long enough for a handshake to return
       (5.7, 6).
     - runs ahb, reset_core, reset_fabric, resets_together and reset_read
   * - R8
     - Six SRAMs facing the logic need 252 um of edge against 225 um on the
       north and west edges of a 121 um lane. Turned SRAMs would have their
       M4 pins on a horizontal edge and their supply stripes parallel to
       the M5 straps.
     - serious
     - Five unturned SRAMs in a row on the north edge with gaps of about
       6 um, and one on the west edge facing east (floorplan 4.1).
     - floorplan rule check, lane placement and global route without
       overflow in the gaps (pending)
   * - R9
     - Registering the lane ports on both sides of the boundary adds a top
       register at each lane edge, so a word takes 7 cycles to its bank
       against 6.
     - serious
     - Lane ports are registered inside the lane only, and the top has no
       register between a lane pin and the crossbar station (4.6, 4.7).
     - run lone on the netlist, floorplan 6, flat timing of both hops in
       every placement (pending)
   * - R10
     - The lanes see the stall one edge after the top's stations, so a
       transmit station loads a new word while the frozen crossbar station
       holds the old one. One word is lost and one duplicated.
     - serious
     - The top's copy of the stall passes a second register, so every
       station freezes on the same edge (5.6).
     - run backpressure
   * - R11
     - A hop from a lane pin to the centre is 145 to 172 um when routed,
       not about 90 um in a straight line.
     - minor
     - Hop delays restated from routed lengths, about 250 ps and 175 ps at
       the slow corner (floorplan 6).
     - flat timing of the crossbar hops (pending)
   * - R12
     - The least shift for a power-of-two 16th root is 1,282 bits, not
       over 1,000. For a 32nd root it is 641 bits with q = 1 (mod 4,096),
       and the search shows 307 bits with q = 1 (mod 1,024) alone.
     - minor
     - The figures stated in the specification (2.2).
     - ``model/prime_search.py``
   * - R13
     - West and east strips narrower than 12 um make the tile 399 x 411 um,
       which is not square.
     - minor
     - Strips of 12 um on all four edges (floorplan 1).
     - floorplan rule check, die width equal to height
   * - R14
     - Six Montgomery multipliers, the root tables and about 4,300 scan
       flops put the lane at 31,000 to 41,000 cells, not 28,000.
     - minor
     - Both counts stated. The first synthesis corrects the size and the
       outline (floorplan 4.2).
     - record of the first lane synthesis in runs/ (pending)
   * - R15
     - Top registers near the clock root are about 250 ps early against
       lane flops, which takes the transmit hop's setup margin and leaves
       hold misses at the fast corner.
     - minor
     - The top's registers are clocked late by the lane insertion delay
       (floorplan 5).
     - top clock tree run, flat timing for setup at SS and hold at FF
       (``make own-flat-timing``, runs ``tile_signoff`` and ``closure``)
   * - S1
     - Cyclic transforms give wrong RNS-CKKS products. Modulo X^4096 + 1,
       X^4095 times X must give q - 1 at coefficient 0.
     - serious
     - The transforms are negacyclic (3.1). The pass-1 weight is applied by
       the twiddle multipliers and the last-pass weight by two weight
       multipliers in each lane.
     - run inverse (product case), reference model
   * - S2
     - The port budgets leave out the clock insertion delay. With every top
       register clocked late to match the lanes, ``ks_out_*`` keeps only
       112 to 201 ps for clock cells, clock-to-output and the output wire,
       and inputs that may change at 0 ns need hold delay equal to the
       insertion delay.
     - serious
     - Fixed. The port budgets count from the mean clock arrival at the
       top's registers, so the insertion delay is not taken from them.
       The stations stay on the common tree, and every port register is
       held within 5% of the period of the mean (floorplan 5).
     - tile sign-off run, port skew
   * - S3
     - A transform that names an invalid table set after a core reset can
       hang the input port.
     - serious
     - Such a transform is taken and dropped up to the next first mark,
       with ``INVALID_SET`` and its label (5.3).
     - run tables
   * - S4
     - A twiddle beat between the data beats of a transform deadlocks the
       tile.
     - serious
     - Items are contiguous and every beat within an item is taken as its
       next beat. A tag that disagrees sets ``FRAMING`` (5.3).
     - run tables

3 Review of revision 2
======================

The ``IDLE`` bit and the new ``ID`` of revision 2 (interface description,
sections 5.4 to 5.6) were reviewed before the change was made, by a
reviewer who had no part in it and was given only the requirements and the
revised interface sections. The reviewer worked through a load in progress,
a discarded transform, both sets in use, output held back, transforms back
to back, each reset alone, a read in the first cycle after each reset, the
gap after the last pass, beats between items and reads that race each
change. The findings are listed in the following table, and section numbers
refer to the interface description.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - I1
     - Transforms back to back: the last output beat of the first is taken
       at edge e and the first beat of the next at e + 1. The text let a
       read sampled at e + 2 return 1, so firmware could reset the core and
       lose the second transform.
     - serious
     - ``STATUS`` takes the work term in the cycle of the read, with no
       register between, so a first beat taken at edge t is seen by every
       read sampled at t + 1 or later (5.5). Firmware stops the source
       before the address phase of its read.
     - run idle, reads against the port record
   * - I2
     - A clock stop with ``IDLE`` = 1 loses key-stream beats, hangs an
       AHB-Lite read whose handshake cannot return, and leaves
       ``coef_in_ready`` frozen high.
     - serious
     - ``IDLE`` covers the coefficient ports only. The conditions for a
       clock stop are given: ``ks_in_valid`` low for two edges, no AHB-Lite
       transfer and ``coef_in_valid`` low while stopped (5.5).
     - none, a condition on the chip
   * - I3
     - A load's last beat waits in the input buffer behind up to three
       beats, so its end is not two edges after it is taken at the port.
       A bench from the text would fail a correct design.
     - serious
     - The end of a load and of a discarded transform is counted from when
       the beat leaves the head of the buffer, and the port-visible windows
       are given: 4 to 7 and 2 to 5 edges where nothing stalls (5.5).
     - run idle, load and discard windows
   * - I4
     - The headline rule and the table disagreed by one cycle at both
       ends.
     - minor
     - One rule in terms of the read's sample edge s (5.5).
     - run idle
   * - I5
     - The change request ends a discarded transform when it has been
       dropped up to the next first mark. The text ends it with its first
       beat.
     - minor
     - Kept, and stated with the reason: the later beats cannot be told
       from beats between items, and a core reset drops them in the same
       way, so nothing is lost (5.5).
     - run idle, discarded transform
   * - I6
     - The later beats of a discarded transform were called beats between
       items, which set ``FRAMING`` by 3.7.
     - minor
     - They are dropped without an error and start no item (5.5).
     - run tables
   * - I7
     - "Held at the port" included a beat offered while ``coef_in_ready``
       is low after a core reset.
     - minor
     - Only taken beats count (5.5).
     - run idle, read after a core reset
   * - I8
     - 6.2 said every register reads its reset value until written, which
       ``STATUS`` does not.
     - minor
     - The sentence covers the registers that firmware writes. ``STATUS``,
       ``ERROR_LABEL`` and ``DONE_COUNT`` follow the tile's state (6.2).
     - run reset_core
   * - I9
     - The first transfer after a core reset, at the third fabric edge,
       may still see the ERROR window by 6.1.
     - minor
     - That transfer may end with OKAY or ERROR, and one at the fourth edge
       is taken (6.2).
     - run reset_core
   * - I10
     - A read that shows ``IDLE`` = 1 just after a load could still show
       the set invalid.
     - minor
     - The set's valid bit rises two edges before the load ends (5.5).
     - run idle, status after a load

The reviewer found sound the ``ID`` value and the bits of 5.6, the rise
after a transform's last output beat, ``IDLE`` through the gap after the
last pass and while output is held back, both sets in use, a first mark
inside an item, a core reset in mid-transform, a fabric reset and the
one-cycle agreement of the fields of a read.

4 Release 2.0 clock trees
=========================

Release 2.0 gives the input stations of the tile groups of their own on the
core clock tree and clocks them a few percent early, where the fix of S2
kept the stations on the common tree. The bound that S2 relies on, every
port register within 46.9 ps of the mean arrival at every corner, is kept
and checked by sign-off's clocks check (42.3 ps at the slow corner in run
``release_2_0``). No independent review of this change was run, so it
stands open here.
