.. ===========================================================================
.. interface.rst
.. Tile ports, protocols, registers and resets
.. ===========================================================================

=============================================
Easterly-NTT tile interface
=============================================

1 Design
========

The tile is seen through four interfaces. Two coefficient ports on the north
edge connect it to the vector register file, a key-stream pass-through runs
from the west edge to the east edge, and an AHB-Lite slave on the south edge
gives access to the control registers. The coefficient ports and the key
stream are synchronous to ``clk_core`` and the AHB-Lite slave to
``clk_fabric``. The two clocks are asynchronous.

In normal use a table set's descriptor is written over AHB-Lite, the set's
twiddle tables are loaded through the coefficient input, and transforms that
name the set are then streamed through the input. Each transform returns on
the coefficient output, in the order in which the transforms were taken, with
the label that its first input beat carried. The transforms themselves are
defined in the tile specification (section 3.1).

2 Ports
=======

2.1 Port list
-------------

The tile has the following ports.

======================= ===== ====== ======= ==============================================
port                    dir   width  clock   function
======================= ===== ====== ======= ==============================================
``coef_in_valid``       in    1      core    input beat offered
``coef_in_ready``       out   1      core    input beat can be taken
``coef_in_data``        in    448    core    input beat, eight lane slices
``coef_in_tag``         in    8      core    input tag
``coef_out_valid``      out   1      core    output beat offered
``coef_out_ready``      in    1      core    output beat can be taken
``coef_out_data``       out   448    core    output beat, eight lane slices
``coef_out_tag``        out   8      core    output tag
``ks_in_valid``         in    1      core    key-stream beat present
``ks_in_data``          in    512    core    key-stream beat
``ks_out_valid``        out   1      core    ``ks_in_valid`` two cycles later
``ks_out_data``         out   512    core    ``ks_in_data`` two cycles later
``ahb_hsel``            in    1      fabric  slave select
``ahb_haddr``           in    32     fabric  address
``ahb_htrans``          in    2      fabric  transfer type
``ahb_hwrite``          in    1      fabric  1 for a write
``ahb_hsize``           in    3      fabric  transfer size
``ahb_hburst``          in    3      fabric  burst type, ignored
``ahb_hprot``           in    4      fabric  protection, ignored
``ahb_hmastlock``       in    1      fabric  locked transfer, ignored
``ahb_hready``          in    1      fabric  previous transfer complete
``ahb_hwdata``          in    32     fabric  write data
``ahb_hrdata``          out   32     fabric  read data
``ahb_hreadyout``       out   1      fabric  transfer complete
``ahb_hresp``           out   1      fabric  0 OKAY, 1 ERROR
``clk_core``            in    1      \-      core clock, 937.5 ps
``clk_fabric``          in    1      \-      fabric clock, 2 ns
``rst_core_n``          in    1      \-      core reset, asynchronous, active low
``rst_fabric_n``        in    1      fabric  HRESETn, active low
``scan_en``             in    1      \-      scan shift enable
``scan_in``             in    108    shift   scan chain inputs
``scan_out``            out   108    shift   scan chain outputs
======================= ===== ====== ======= ==============================================

``scan_en`` must be low in functional operation. In shift mode both clock
ports carry the 100 MHz shift clock and ``scan_en`` is high. Scan chain
12 L + j (j below 12) is chain j of lane L, chains 96 to 106 are the top's
core chains and chain 107 is its fabric chain.

2.2 Port timing
---------------

Port budgets are given as external delays, as in the timing constraints,
counted from the clock edge at the tile's register nearest to the mean clock
arrival of its registers, not from the clock port. Every input may change from
that edge on (minimum input delay 0 ps), and no output may change before the
edge (minimum output delay 0 ps). Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each
output drives 10 fF.

=============== ======== ============= ==============
ports           clock    input delay   output delay
=============== ======== ============= ==============
``coef_*``      core     375 ps        375 ps
``ks_in_*``     core     515 ps        \-
``ks_out_*``    core     \-            470 ps
``ahb_*``       fabric   900 ps        900 ps
=============== ======== ============= ==============

3 Coefficient ports
===================

3.1 Handshake
-------------

A beat is transferred at a rising edge of ``clk_core`` at which valid and
ready are both high. ``coef_in_ready`` depends only on the tile's state and
not on ``coef_in_valid``, ``coef_in_data`` or ``coef_in_tag`` in the same
cycle, so the source may change or withdraw a beat that has not been taken.

Once ``coef_out_valid`` is high, the tile keeps it high and keeps
``coef_out_data`` and ``coef_out_tag`` unchanged until the beat is taken.
Only a core reset withdraws an offered output beat. ``coef_out_ready`` may
stay low for any number of cycles, and the tile then holds its datapath and
loses no beat.

The input station buffers four beats and the output station eight.
``coef_in_ready`` is high while the input buffer has room. Beats are acted on
in the order in which they were taken. A beat that cannot yet be acted on
waits at the head of the input buffer, so up to three more beats are taken
behind it before ``coef_in_ready`` falls. A waiting beat is described below as
held.

3.2 Beat layout and order
-------------------------

Bits 56 L + 55 to 56 L of a beat carry the slice of lane L. A slice holds two
28-bit values, the low one in bits 27:0 and the high one in bits 55:28. Both
ports use one order, for coefficients and evaluations alike. Beat c of a
transform carries, in lane L and half e (0 low, 1 high), the value of index m
given in the following table.

====== ======================================================================
size   index m held by beat c, lane L, half e
====== ======================================================================
4,096  m = (c div 16) + 16 (L + 8 ((c div 8) mod 2)) + 256 ((c mod 8) + 8 e)
1,024  m = L + 8 (c div 16) + 32 ((c mod 16) + 16 e)
====== ======================================================================

A forward transform takes x[m] and returns X[m]. An inverse transform takes
X[m] and returns x[m], so the output of one can be fed to the other without
reordering. Every input value must be less than the prime q of the
transform, and every output value is less than q. The output for an input
value of q or more is not specified.

3.3 Tags
--------

The input tag has the following fields.

====== ========= =============================================================
bits   field     meaning
====== ========= =============================================================
7      first     1 on the first beat of an item
6      kind      0 data, 1 twiddle
5      set       table set named by the item
4:0    label     returned with the transform's output
====== ========= =============================================================

Only the first beat of an item names the set and the label. The tags of its
later beats are looked at only for the kind and the first mark (section 3.7).

The output tag has the following fields. Bits 6 to 0 are the same on every
beat of a transform's output.

====== ========= =============================================================
bits   field     value
====== ========= =============================================================
7      first     1 on beat 0 of each transform's output, 0 on the others
6      kind      0
5      set       table set of the transform
4:0    label     label of the transform's first input beat
====== ========= =============================================================

While ``coef_out_valid`` is low, ``coef_out_tag`` is zero.

3.4 Items
---------

The input stream is a sequence of items, each a transform or a table load.
The beats of an item are contiguous, and only its first beat carries the first
mark. Item lengths are given in the following table.

============ ====== ============================ ============================
item         kind   beats, set of 4,096 points   beats, set of 1,024 points
============ ====== ============================ ============================
transform    0      256                          64
table load   1      512                          64
============ ====== ============================ ============================

The length of a transform follows the size in its set's bound descriptor. The
length of a load follows the size in the descriptor register that the load
binds.

3.5 Transforms
--------------

A transform's first beat is held until the sequencer starts its pass 1, which
it does once the named set is valid, the data banks are free and fewer than
two transforms are in flight (specification, section 5.5). The transform's
beats are then consumed one per cycle. If the input buffer runs short during
pass 1, the whole datapath stalls until beats arrive, and nothing is lost.
The transform's prime, direction and size are taken from the set's bound
descriptor when its pass 1 starts.

The output of a transform has as many beats as its input, in the order of
section 3.2, with the first mark on beat 0. Transforms leave in the order in
which they were taken, because their passes start in that order and every
pass has the same latency. ``DONE_COUNT`` is incremented when the last output
beat of a transform is taken.

With ``coef_in_valid`` and ``coef_out_ready`` held high and no table load in
the stream, successive 4,096-point transforms complete 768 cycles apart in
the steady state. The requirement is at most 800 cycles.

3.6 Table loads
---------------

Before a load, the set's descriptor register (``SET0_DESC`` or ``SET1_DESC``)
is written with the prime, direction and size of the transforms that will use
the set. The first beat of the load binds the value of that register as the
set's context and clears the set's valid bit in ``STATUS``. Beat b writes the
slice of lane L to word b of the lane's T1 bank for b below 256, and to word
b - 256 of its T2 bank otherwise. A 1,024-point load fills T1 words 0 to 63.
The set is valid after the last beat of the load.

A twiddle slice holds two twiddles in Montgomery form (w R mod q, with
R = 2^28), placed as the two values of a coefficient slice. The table
contents follow from the passes of the specification (sections 3.2 and 4.5)
and are computed by the reference model.

The first beat of a load is held while any transform uses the set, that is
from the start of the transform's pass 1 until its last pass has issued its
last position (``STATUS`` bits 2 and 3). A load binds the value that its
descriptor register holds when the sequencer takes the load's first beat,
after any hold. The rate at which load beats are then
taken is not fixed, because the load shares the lane command path with the
passes of the transforms in flight. A testbench must not assume a rate.

A descriptor write that has ended with OKAY before the first beat of a load
is offered is bound by that load.

3.7 Framing errors
------------------

Between items the input station expects a first beat. A beat without the
first mark there is taken and discarded, and it sets ``FRAMING``.

Within an item, every beat is taken as the item's next beat whatever its tag.
A beat whose kind differs from the item's, or that carries the first mark,
sets ``FRAMING``, and its data are used as they stand. The item keeps its
length, so no new item starts at a first mark inside an item.

A transform that names a set that is not valid is discarded. Its first beat
and every beat after it up to the next beat with the first mark are taken and
dropped. ``INVALID_SET`` is set and ``ERROR_LABEL`` takes the transform's
label. Beats dropped in this way do not set ``FRAMING``, and the transform
gives no output and is not counted in ``DONE_COUNT``.

After a core reset the input station drops beats up to the first beat with
the first mark, and sets no error for them.

4 Key stream
============

The key stream passes through two registered stations. ``ks_out_valid`` at
core edge n + 2 equals ``ks_in_valid`` at edge n, in every cycle. Where
``ks_in_valid`` is high at edge n, ``ks_out_data`` at edge n + 2 equals
``ks_in_data`` at edge n. In other cycles ``ks_out_data`` is not specified.

The stream has no ready and its stations have no reset and no clock gate, so
it passes unchanged through core resets, fabric resets and stalls. After
power-up ``ks_out_valid`` is known from the second core edge after
``ks_in_valid`` is known.

5 AHB-Lite slave
================

5.1 Transfers
-------------

The slave samples an address phase at a rising edge of ``clk_fabric`` at which
``ahb_hsel`` and ``ahb_hready`` are both high. A NONSEQ or SEQ transfer is
acted on. An IDLE or BUSY transfer gets a zero-wait OKAY response and has no
effect. The slave decodes ``ahb_haddr[11:0]`` as the register offset and
ignores bits 31:12, which the fabric uses to drive ``ahb_hsel``.
``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored, so every
beat of a burst is handled as a single transfer.

The response to a NONSEQ or SEQ transfer is given in the following table. A
transfer that meets several ERROR conditions gets one ERROR response.

==================================================== ========= ======================
transfer                                             response  wait states
==================================================== ========= ======================
word (``ahb_hsize`` = 2), offset in the map, aligned OKAY      1 or more
size other than a word                               ERROR     none
offset with bits 1:0 not zero                        ERROR     none
offset from 0x1C to 0xFFC                            ERROR     none
any transfer in a core reset (section 6.2)           ERROR     none from the third
                                                               fabric edge after
                                                               the fall
write of prime index 6 or 7 to a descriptor          ERROR     may follow wait states
==================================================== ========= ======================

A write to a read-only register is taken, ends with OKAY and has no effect.
No register changes when it is read.

5.2 Wait states and responses
-----------------------------

A taken transfer reaches its register in the core domain by a request and
acknowledge handshake. The slave holds ``ahb_hreadyout`` low with
``ahb_hresp`` at OKAY until the acknowledge returns, so the data phase lasts
at least two fabric cycles. It lasts at most 16, a bound that also covers the
return of the previous transfer's handshake. Either clock may run slower than
its rated period, and the bound of 16 cycles holds at the rated periods. Read
data are valid on ``ahb_hrdata`` in the last cycle of a read that ends with
OKAY.

The ERROR response takes two cycles. In the first, ``ahb_hreadyout`` is low
and ``ahb_hresp`` high. In the second, both are high. A transfer that ends
with ERROR changes no register, and ``ahb_hrdata`` is not specified for it.

5.3 Register map
----------------

Every register is held in the core domain. The registers are listed in the
following table.

======== ================= ======== ============ ===================================
offset   name              access   reset        function
======== ================= ======== ============ ===================================
0x00     ``ID``            RO       0x4E545402   tile identifier, revision 2
0x04     ``SET0_DESC``     RW       0x00000000   descriptor of table set 0
0x08     ``SET1_DESC``     RW       0x00000000   descriptor of table set 1
0x0C     ``STATUS``        RO       0x00000040   table sets, transforms in flight, idle
0x10     ``ERROR``         W1C      0x00000000   input stream errors
0x14     ``ERROR_LABEL``   RO       0x00000000   label of the last discarded transform
0x18     ``DONE_COUNT``    RO       0x00000000   transforms completed
======== ================= ======== ============ ===================================

Reset values are taken in a core reset. A fabric reset changes no register.
The map is that of revision 2. Section 5.6 lists what differs from
revision 1.

5.4 Register fields
-------------------

The fields of each register are listed in the following table. Bits not
listed are reserved, read as zero and ignore writes.

=============== ====== ================ =====================================================
register        bits   field            meaning
=============== ====== ================ =====================================================
``ID``          31:0   id               0x4E545402
``SETn_DESC``   2:0    prime            prime index 0 to 5 (specification, section 2.1)
``SETn_DESC``   4      inverse          1 for inverse transforms
``SETn_DESC``   8      size             0 for 4,096 points, 1 for 1,024 points
``STATUS``      0      set 0 valid      set 0 loaded and not reloading
``STATUS``      1      set 1 valid      set 1 loaded and not reloading
``STATUS``      2      set 0 in use     a transform runs from set 0
``STATUS``      3      set 1 in use     a transform runs from set 1
``STATUS``      5:4    in flight        transforms in flight, 0 to 2
``STATUS``      6      ``IDLE``         the tile holds no work (section 5.5)
``ERROR``       0      ``INVALID_SET``  a transform named a set that was not valid
``ERROR``       1      ``FRAMING``      a beat broke the framing of section 3.7
``ERROR_LABEL`` 4:0    label            label of the last transform discarded
``DONE_COUNT``  15:0   count            transforms completed, wrapping at 65,536
=============== ====== ================ =====================================================

A set is in use from the start of a transform's pass 1 until its last pass has
issued its last position. A transform is in flight from the start of its
pass 1 until the start of its last pass, so a set can stay in use after the
transform that uses it has left the count. Writing a 1 to an ``ERROR`` bit
clears it and writing a 0 leaves it. Each read returns the state of one core
cycle, so the fields of one read always agree.

That core cycle is the one that ends at the core edge at which the read is
sampled in the core domain. The sample is taken at a core edge after the
fabric edge that samples the read's address phase and before the fabric edge
at which its data phase ends. A read is said below to be sampled at that core
edge.

5.5 Idle
--------

``IDLE`` tells firmware whether a core reset would lose coefficient work. A
core reset loses transforms in flight and output already begun (section 6.2).
A read sampled at core edge s returns 1 exactly when every item whose first
beat was taken at ``coef_in`` at edge s - 1 or earlier has ended at edge s - 1
or earlier. Items end at the core edges given in the following table, with
the bound seen at the ports where the datapath does not stall.

=================== ============================================ ====================================
item                ends at the edge at which                    seen at the ports, with no stall
=================== ============================================ ====================================
transform           its last output beat is taken at             the same edge
                    ``coef_out``
table load          the lanes write its last beat into the       4 to 7 edges after that beat is
                    set's banks                                  taken at ``coef_in``
discarded transform its first beat is dropped                    2 to 5 edges after that beat is
                                                                 taken at ``coef_in``
=================== ============================================ ====================================

A taken beat reaches the input buffer at the next edge and waits there
behind at most three beats, each of which leaves the buffer at one edge when
the datapath does not stall. The sequencer takes a load beat from the head of
the buffer, and the lanes write it two datapath edges later, so the load ends
4 edges after its last beat is taken, plus one for each beat waiting ahead of
it and one for each stalled edge. The set's valid bit in ``STATUS`` rises at
the edge at which the sequencer takes that beat, two edges before the load
ends, so a read that returns ``IDLE`` = 1 shows every loaded set valid. A
first beat that names a set that is not valid is dropped when it reaches the
head of the buffer, 2 edges after it is taken plus one for each beat waiting
ahead of it. A beat ahead that is itself held, such as the first beat of a
transform that waits for its pass 1, keeps ``IDLE`` at 0 until its own item
ends, so these windows matter only where the beats ahead leave one an edge.

A first beat taken at edge t is therefore seen as 0 by every read sampled at
edge t + 1 or later, until its item ends, and is not seen by a read sampled
at edge t or earlier. ``IDLE`` reads 0 while the beat waits in the input
station, during every pass, in the cycles after the last position of the last
pass is issued while its words are still in the lanes or the output station,
and while ``coef_out_ready`` low holds output back.

A discarded transform ends with its first beat. Its later beats, up to the
next first mark, are dropped as they arrive without an error and start no
item (section 3.7). A core reset would drop them in the same way, so nothing
is lost. Beats taken between items without the first mark start no item and
leave ``IDLE`` unchanged, and so does a beat with the first mark inside an
item.

A core reset ends every item, so a read taken after it returns 1 until a
first beat is taken. A fabric reset does not change ``IDLE``.

``IDLE`` covers the coefficient ports only. Before a core reset, firmware
stops the source of ``coef_in`` between items, so that no beat is offered
after the address phase of its read, and waits for a read of 1. Before the
core clock is stopped, ``ks_in_valid`` must also have been low for two core
edges, because the key-stream stations hold the last two beats (section 4),
and no AHB-Lite transfer may be issued to the tile until the clock runs again,
because the core domain returns every handshake. ``coef_in_valid`` must stay
low while the clock is stopped. ``clk_fabric`` may stop between AHB-Lite
transfers without effect on the core domain.

5.6 Revisions
-------------

``ID`` gives the revision in bits 7:0. Revision 2 differs from revision 1 in
the bits listed in the following table, and in nothing else.

================= ========= ========================== ==========================
register          bits      revision 1                 revision 2
================= ========= ========================== ==========================
``ID``            1:0       01 (0x4E545401)            10 (0x4E545402)
``STATUS``        6         reserved, reads 0          ``IDLE``
``STATUS`` reset  6         0 (0x00000000)             1 (0x00000040)
================= ========= ========================== ==========================

6 Resets
========

6.1 Lengths
-----------

Both clocks must run during either reset. The resets are listed in the
following table.

================ =============================== ======================================
reset            timing                          minimum length
================ =============================== ======================================
``rst_core_n``   asynchronous, both edges        16 core cycles and 4 fabric cycles
``rst_fabric_n`` sampled at ``clk_fabric``       8 fabric cycles
================ =============================== ======================================

``rst_core_n`` is synchronized in both domains. A change of ``rst_core_n``
close to a clock edge can be seen one edge later, so each window below can
start or end one edge later than stated.

6.2 Core reset alone
--------------------

No beat is taken or given on the coefficient ports at any core edge from the
fourth after ``rst_core_n`` falls to the third after it rises
(``coef_in_ready`` and ``coef_out_valid`` low). A beat taken at one of the
first three edges after the fall is lost with the reset. ``coef_in_ready`` is high
again by the eighth core edge after ``rst_core_n`` rises.

A core reset has the following effects.

=============================== ==========================================================
item                            effect
=============================== ==========================================================
input and output buffers        emptied, including a transform's output already begun
transforms in flight            lost, with no output and no count
table sets                      both invalid (``STATUS`` bits 0 and 1 low)
registers                       reset values of section 5.3, ``IDLE`` 1
input stream afterwards         beats dropped up to the first beat with the first mark
AHB-Lite transfers              ERROR, see below
key stream                      not affected
=============================== ==========================================================

A NONSEQ or SEQ transfer whose address phase is sampled at a fabric edge from
the second after ``rst_core_n`` falls up to and including the second after it
rises ends with an ERROR response, immediate from the third edge after the
fall. This holds for every
offset, ``ID`` included. A transfer that has not ended by the third fabric
edge after the fall ends with ERROR too, and it has no effect after the
reset, so every register that firmware writes reads its reset value until it
is written again. A transfer that ends with OKAY by that edge was served
before the reset, and a read returns the values from before it. ``STATUS``,
``ERROR_LABEL`` and ``DONE_COUNT`` follow the tile's state from the reset on. A transfer sampled
at the third fabric edge after the rise is taken, because the slave sees the
reset through a two-flop synchronizer. Where the rise comes close before a
fabric edge, that transfer can still end with ERROR (section 6.1), and one
sampled at the fourth edge is taken.

6.3 Fabric reset alone
----------------------

At every fabric edge at which ``rst_fabric_n`` is low, the slave returns to
idle and samples no address phase. From that edge until the reset ends,
``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. At the first edge at which
``rst_fabric_n`` is high again the slave samples an address phase as usual,
so a transfer in the first cycle after the reset is taken. After a reset of at
least the minimum length it completes within the usual 16 cycles.

A transfer whose data phase is cut by a fabric reset gets no response. A cut
write whose request had reached the core domain may still take effect there,
so a later read can return either the old or the new value. A cut read has no
effect. The core registers, the passes, the coefficient ports and the key
stream are not affected.

6.4 Both resets
---------------

The two resets may overlap in any order, and each has the effect that it has
alone. A fabric reset does not shorten the ERROR window of a core reset. A
transfer in the first cycle after the fabric reset is therefore taken if the
core reset's window of section 6.2 has ended, and ends with ERROR otherwise.
After both resets every register holds its reset value, whatever transfer
was cut.

7 Concurrent requests
=====================

Where two requests meet on one address or resource, the outcome is given in
the following table. Where the order is free, either outcome is correct and a
testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - first beat of a load aimed at a set in use
     - The beat is held until no transform uses the set. The transforms in
       flight finish with the old tables, and the items behind the load wait.
   * - first beat of a load aimed at a set that is valid and idle
     - The load starts. The set is invalid from its first beat to its last.
   * - load of the set named by a transform that waits at the port
     - Items are acted on in stream order. A load behind the waiting transform
       waits until that transform no longer uses the set, so the transform
       runs with the old tables. A load ahead of it completes first, so the
       transform runs with the new tables.
   * - twiddle beat inside a transform
     - Taken as the transform's next data beat, with its data used as
       coefficients. ``FRAMING`` is set.
   * - data beat inside a load
     - Taken as the load's next twiddle beat. ``FRAMING`` is set.
   * - first mark in mid-transform or mid-load
     - Taken as the item's next beat and sets ``FRAMING``. No item starts
       there, so the rest of the intended item is dropped as beats between
       items up to the next first mark.
   * - beat without a first mark between items
     - Taken and discarded, ``FRAMING`` is set. After a core reset such beats
       are dropped without an error.
   * - transform longer than its set's size
     - The beats after the set's length are beats between items.
   * - transform naming a set that is not valid
     - Dropped up to the next first mark, ``INVALID_SET`` set and the label
       kept in ``ERROR_LABEL``. No output and no count.
   * - descriptor write while its set loads or is in use
     - The register takes the new value at once and reads it back. The bound
       context of the set, including the length of a load in progress, does
       not change. The next load of the set binds the new value.
   * - descriptor write and the first beat of a load of its set together
     - The order is free. A write that has ended with OKAY before the first
       beat is offered is bound.
   * - ``ERROR`` write of 1 in the same core cycle as a new error of that bit
     - The new error wins and the bit reads 1. Other bits are cleared as
       written, and ``ERROR_LABEL`` takes the new label.
   * - read of ``STATUS`` while a pass starts, a set changes or ``IDLE``
       changes
     - The order is free within the bounds of section 5.5. The read returns
       the state before or after the change, with every field from the same
       cycle.
   * - read of ``DONE_COUNT``, ``ERROR`` or ``ERROR_LABEL`` while it changes
     - The order is free, as for ``STATUS``.
   * - AHB-Lite transfer during a core reset
     - ERROR response, immediate from the third fabric edge after the fall,
       no effect (section 6.2).
   * - core reset during a transfer's handshake
     - The transfer ends with ERROR unless it has ended by the third fabric
       edge after the fall (section 6.2). It has no effect after the reset.
   * - AHB-Lite write during a fabric reset
     - Not sampled and has no effect. ``ahb_hreadyout`` stays high.
   * - fabric reset during a write's handshake
     - No response. The write may take effect in the core domain.
   * - output buffer full
     - The datapath stalls and no beat is lost. Key-stream beats pass.
   * - key-stream beat during a core reset or a stall
     - Passed unchanged two cycles later.
