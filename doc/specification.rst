.. ===========================================================================
.. specification.rst
.. Easterly-NTT tile specification
.. ===========================================================================

=============================================
Easterly-NTT tile specification
=============================================

1 Design
========

Easterly-NTT is one tile of a 32-tile FHE accelerator. It computes forward and
inverse negacyclic number-theoretic transforms of RNS residue polynomials,
either 4,096 coefficients as a 16x16x16 transform or 1,024 coefficients as a
32x32 transform. Coefficients are 28 bits wide. The tile is built in ASAP7 and
runs on a core clock of 937.5 ps (1.067 GHz), one sixth of the 6.4 Gb/s HBM3 pin
rate.

Eight instances of one hardened lane partition (``ntt_lane``, ``u_lane0`` to
``u_lane7``) stand in a ring around the top level (``ntt_tile``). The top holds
the input and output stations, the 8x8 transpose crossbar, the pass sequencer,
the control registers on the fabric clock and the key-stream pass-through.

The levels are listed in the following table.

========== ============ ============================ ==========================
level      module       instances                    sign-off configuration
========== ============ ============================ ==========================
partition  ``ntt_lane`` ``u_lane0`` to ``u_lane7``   ``signoff/ntt_lane.toml``
top        ``ntt_tile`` 1                            ``signoff/ntt_tile.toml``
========== ============ ============================ ==========================

2 Number system
===============

2.1 Primes
----------

A coefficient is a residue modulo one prime of a fixed set of six sparse
primes. The prime is part of each transform's context (section 5.4).

The prime set is listed in the following table.

===== =========== ====================== ===== =======
index q           form                   b     c
===== =========== ====================== ===== =======
0     134250497   2^27 + 2^15 + 1        15    4097
1     134348801   2^27 + 2^17 + 1        17    1025
2     136314881   2^27 + 2^21 + 1        21    65
3     138412033   2^27 + 2^22 + 1        22    33
4     167772161   2^27 + 2^25 + 1        25    5
5     268369921   2^28 - 2^16 + 1        16    4095
===== =========== ====================== ===== =======

Each prime is q = 1 + c * 2^b with b of 15 or more, so 2^13 divides q - 1 and
each prime has primitive 8,192nd roots of unity. Prime indices 6 and 7 are
reserved.

2.2 Departure from the prime property
-------------------------------------

The requirement asks for primes whose roots inside a 16- or 32-point transform
are signed powers of two. No 28-bit prime has that property together with the
4,096-point root. Among the 3,397 primes between 2^27 and 2^28 with
q = 1 (mod 4,096), the smallest multiplicative order of 2 is 17,109, and a power
of two that is a 16th root of unity needs a shift of at least 1,282 bits. For a
32nd root the least shift is 641 bits with q = 1 (mod 4,096), and 307 bits
with q = 1 (mod 1,024) alone (q = 141,779,969). The tile keeps the
sparse primes and treats the inner roots as constants, held for each prime in a
table, by which the engine multiplies with Montgomery multipliers. The search
is repeated by ``model/prime_search.py``.

2.3 Montgomery multiplication
-----------------------------

Montgomery multiplication uses R = 2^28 and is defined for a and b in [0, q) as
mont(a, b) = a * b * R^-1 mod q, with the result in [0, q). For q = 1 + c * 2^b
with b of 14 or more, -q^-1 mod 2^28 equals c * 2^b - 1, so both reduction
products are shifts and additions and the 28x28 product is the only multiplier
array. Every twiddle, inner root and weight is stored in Montgomery form
(w * R mod q), so a product returns the ordinary residue.

2.4 Roots
---------

For each prime, g is its smallest primitive root and psi = g^((q - 1) / 8192)
mod q is the tile's primitive 8,192nd root of unity. All other roots derive from
it.

============================= ============== =====================================
root                          value          use
============================= ============== =====================================
psi (4,096-point twist)       psi            negacyclic weight, 4,096 points
psi^4 (1,024-point twist)     psi^4          negacyclic weight, 1,024 points
omega_4096                    psi^2          4,096-point transform
omega_1024                    psi^8          1,024-point transform
omega_32                      psi^256        32-point engine roots
omega_16                      psi^512        16-point engine roots (omega_32^2)
============================= ============== =====================================

3 Transforms
============

3.1 Definition
--------------

For N = 4,096 with root psi, or N = 1,024 with root psi^4 (written psi_N), the
forward transform of x[0..N-1] is

    X[k] = sum over n of x[n] * psi_N^n * omega_N^(n k)  (mod q),  omega_N = psi_N^2

and the inverse transform returns

    x[n] = N^-1 * psi_N^-n * sum over k of X[k] * omega_N^(-n k)  (mod q).

Both are negacyclic, so a product of two transforms, taken point by point and
transformed back, is the product of the two polynomials modulo X^N + 1. For
example, X^4095 times X gives q - 1 at coefficient 0.

3.2 Passes
----------

A 4,096-point index is written n = n0 + 16 n1 + 256 n2 and k = k2 + 16 k1 + 256
k0, with every digit in [0, 16). The forward transform runs three passes.

================= =============================== ==================================
step              forward                         inverse
================= =============================== ==================================
pass 1 weight     psi^(256 n2)                    none
pass 1 transform  16 points over n2 to k2         16 points over k0 to n0
table T1          psi^(n0 + 16 n1) *              N^-1 * psi^-n0 *
                  omega_4096^((n0 + 16 n1) k2)    omega_4096^-(n0 (k2 + 16 k1))
pass 2 transform  16 points over n1 to k1         16 points over k1 to n1
table T2          omega_4096^(16 n0 k1)           psi^-(16 n1) * omega_4096^-(16 n1 k2)
pass 3 transform  16 points over n0 to k0         16 points over k2 to n2
pass 3 weight     none                            psi^-(256 n2)
================= =============================== ==================================

A 1,024-point index is written n = n0 + 32 n1 and k = k1 + 32 k0, with digits
in [0, 32). It runs two passes.

================= =============================== ==================================
step              forward                         inverse
================= =============================== ==================================
pass 1 weight     psi^(128 n1)                    none
pass 1 transform  32 points over n1 to k1         32 points over k0 to n0
table T1          psi^(4 n0) * omega_1024^(n0 k1) N^-1 * psi^-(4 n0) * omega_1024^-(n0 k1)
pass 2 transform  32 points over n0 to k0         32 points over k1 to n1
pass 2 weight     none                            psi^-(128 n1)
================= =============================== ==================================

The small transforms are cyclic 16- or 32-point transforms with root omega_16
or omega_32 (inverse root for the inverse). The weights of the first and last
pass are constants of the engine (section 4.3). The tables T1 and T2 are loaded
through the coefficient input (section 5.3), so their contents are the user's;
``model/ntt_model.py`` computes them.

3.3 Coefficient order at the ports
----------------------------------

Both coefficient ports use one order, for coefficients and for evaluations
alike. Beat c of a transform carries one 56-bit slice for each lane L (bits
56 L + 55 down to 56 L). Each slice holds two coefficients, the low one in bits
27:0 and the high one in bits 55:28.

====== ======================================================================
size   index held by beat c, lane L, half e (0 low, 1 high)
====== ======================================================================
4,096  m = (c div 16) + 16 (L + 8 ((c div 8) mod 2)) + 256 ((c mod 8) + 8 e)
1,024  m = L + 8 (c div 16) + 32 ((c mod 16) + 16 e)
====== ======================================================================

A forward transform takes x[m] and returns X[m] in this order, and an inverse
transform takes X[m] and returns x[m], so the output of one feeds the other
without reordering.

4 Lane
======

4.1 Datapath
------------

Each lane takes one 56-bit word (two coefficients) per cycle and emits one.
Its datapath, in order:

1. Feed station and bank read. Pass 1 takes the feed word, later passes read a
   data bank at the pass position.
2. Two twiddle multipliers. Pass 1 of a forward transform multiplies by the
   pass-1 weight, passes 2 and 3 by the T1 and T2 words read at the pass
   position, and the last pass of a 1,024-point transform by T1. Otherwise
   they multiply by R mod q.
3. Engine. A two-path radix-2 decimation-in-frequency pipeline (R2MDC) of five
   butterfly stages with four inner-root Montgomery multipliers. A 32-point
   transform uses all five stages. A 16-point transform passes stage 1
   unchanged (butterfly and commutator straight, multiplier by R mod q) and
   uses stages 2 to 5, so the latency is the same for both sizes.
4. Two weight multipliers. The last pass of an inverse transform multiplies by
   its weight, otherwise by R mod q.
5. Pair buffer. A double buffer of two halves of 32 coefficients, swapped every
   16 cycles, which collects one slot (section 4.2) from the engine and emits it
   as 16 words in the order of section 4.4.
6. Transmit station, crossbar, receive station, bank write register, SRAM.

Every lane operation has the same latency ``LANE_TX_LATENCY`` from the command
at the lane pins to the word at the transmit pins, for both sizes, so passes of
different sizes follow each other without a gap.

The engine takes, in each cycle, the pair x[i] and x[i + N/2] of one small
transform, with i rising from 0 to N/2 - 1, and emits its results as pairs
X[r] and X[r + N/2] in its own order.

4.2 Slots
---------

A pass is 256 positions for 4,096 points and 64 for 1,024. Positions come in
slots of 16.

* 4,096 points: slot t = p div 16 holds a pair of small transforms, h = (p div
  8) mod 2, each read as words i = p mod 8.
* 1,024 points: slot s = p div 16 holds one 32-point transform, read as words
  i = p mod 16.

In pass 1, position p takes beat p of the transform. In passes 2 and 3 of a
4,096-point transform, position p reads bank address p of data bank A (pass 2)
or B (pass 3), and twiddle address p of T1 (pass 2) or T2 (pass 3). In pass 2
of a 1,024-point transform, position p = 16 s + i reads address 16 (s mod 2) + i
of both data banks and takes coefficient c = s div 2 of each word (bits 27:0 for
c = 0, bits 55:28 for c = 1), bank A giving x[i] and bank B giving x[i + 16];
it reads twiddle address p of T1.

4.3 Engine constants
--------------------

``rtl/ntt_roots_pkg.sv`` holds the constants in Montgomery form as functions of
the prime index. It is generated by ``model/gen_roots.py``.

======================= ================================== ====================
function                value                              index
======================= ================================== ====================
``mont_one(p)``         R mod q                            
``engine_root(p,v,j)``  omega_32^j (v = 0), omega_32^-j    j in [0, 16)
                        (v = 1)
``pre_weight_16(p,i)``  psi^(256 i)                        i in [0, 16)
``pre_weight_32(p,i)``  psi^(128 i)                        i in [0, 32)
``post_weight_16(p,j)`` psi^-(256 j)                       j in [0, 16)
``post_weight_32(p,j)`` psi^-(128 j)                       j in [0, 32)
======================= ================================== ====================

The pass-1 weights multiply engine inputs x[i] and x[i + N/2] by
pre_weight(p, i) and pre_weight(p, i + N/2). The last-pass weights multiply
engine outputs X[j] by post_weight(p, j).

4.4 Pair buffer order
---------------------

At position p of a slot (0 to 15), lane L emits one word. T0 and T1 are the two
transforms of a 4,096-point slot, T the transform of a 1,024-point slot.
Halves are written low first.

=================== ==================== ============================================
pass                rotation             word at position p
=================== ==================== ============================================
4,096, passes 1, 2  k = (p + L) mod 16   {T1[k], T0[k]} (T0[k] low)
4,096, pass 3       none                 {Th[i + 8], Th[i]}, h = p div 8, i = p mod 8
1,024, pass 1       r = (p + L) mod 16   {T[r + 16], T[r]}
1,024, pass 2       r = p                {T[r + 16], T[r]}
=================== ==================== ============================================

4.5 Exchange
------------

In passes that write a bank, the word that lane S emits at slot position p goes
to lane D = (p + S) mod 8. The crossbar gives destination D the word of source
S = (D - p) mod 8, so it needs only the position. Receiving lane D computes the
source S and the index k = (p + S) mod 16 from its own copy of the position,
and writes the word at the following address.

=================== ======== ====================================================
exchange            bank     address of the word from source S, slot t, index k
=================== ======== ====================================================
4,096, after pass 1 A        128 (k div 8) + 16 (t mod 8) + 8 (t div 8) + S
4,096, after pass 2 B        16 (S + 8 (t div 8)) + 8 (k div 8) + (t mod 8)
1,024, after pass 1 A if t<2 16 (k div 8) + 8 (t mod 2) + S
                    B if t>1
=================== ======== ====================================================

``model/schedule_model.py`` checks that every word written is the pair that the
next pass reads whole, that one word reaches each destination in each cycle, and
that no bank sees two accesses in one cycle.

4.6 Bank latency
----------------

A word leaves the pair buffer's output register at edge 0. It is registered in
the transmit station (edge 1), the crossbar station in the centre (edge 2), the
receive station (edge 3) and the bank write register (edge 4), and the SRAM
writes it at edge 5. One cycle of the six allowed is held in reserve.

4.7 Lane ports
--------------

Every lane input and output is registered inside the lane at its edge. The lane
ports are listed in the following table.

=================== ===== ===== ===================================================
port                dir   width function
=================== ===== ===== ===================================================
``clk_core``        in    1     core clock
``rst_n``           in    1     synchronous reset, active low
``cfg_lane``        in    3     lane index L, tied at the top
``cmd_stall``       in    1     datapath stall (section 5.6)
``cmd_op``          in    3     0 none, 2 pass 1, 3 pass 2, 4 pass 3 (1 is reserved)
``cmd_pos``         in    9     pass position
``cmd_tw_write``    in    1     twiddle write of ``feed_data``
``cmd_tw_addr``     in    9     twiddle address, bit 8 selecting T2
``cmd_tw_set``      in    1     table set of the twiddle write
``cmd_prime``       in    3     prime index
``cmd_inverse``     in    1     1 for an inverse transform
``cmd_size``        in    1     0 for 4,096 points, 1 for 1,024 points
``cmd_set``         in    1     table set
``feed_data``       in    56    beat slice of pass 1, or a twiddle word
``tx_valid``        out   1     word of an exchange or of the last pass
``tx_data``         out   56    transmitted word
``rx_valid``        in    1     received word present
``rx_data``         in    56    received word
``scan_en``         in    1     scan shift enable, also the clock gates' test pin
``scan_in``         in    12    scan chain inputs
``scan_out``        out   12    scan chain outputs
=================== ===== ===== ===================================================

``cmd_op`` value 4 is pass 3 of a 4,096-point transform or pass 2 of a
1,024-point one, the last pass, whose words go to the output port.
``feed_data`` is presented in the same cycle as the command that uses it (a
pass-1 position or a twiddle write). In a cycle whose ``cmd_op`` is 0 the lane ignores
``cmd_pos``, ``cmd_prime``, ``cmd_inverse``, ``cmd_size`` and ``cmd_set``, and
the top may hold any value there. The command
for position p presented in cycle n gives its transmitted word in cycle
n + ``LANE_TX_LATENCY``, counted in cycles that are not stalled, and the
crossbar station presents it to the receiving lane one cycle later. A twiddle
write can share a cycle with a position of pass 2 or pass 3, because it uses the
feed word and a bank of a set that is not in use.

5 Top
=====

5.1 Tile ports
--------------

The tile ports are grouped by interface as follows.

============================== ===== ====== ======= ======================================
port                           dir   width  edge    function
============================== ===== ====== ======= ======================================
``coef_in_valid``              in    1      north   input beat valid
``coef_in_ready``              out   1      north   input beat taken
``coef_in_data``               in    448    north   16 coefficients
``coef_in_tag``                in    8      north   input tag (section 5.3)
``coef_out_valid``             out   1      north   output beat valid
``coef_out_ready``             in    1      north   output beat taken
``coef_out_data``              out   448    north   16 coefficients
``coef_out_tag``               out   8      north   output tag
``ks_in_valid``                in    1      west    key-stream beat valid
``ks_in_data``                 in    512    west    key-stream beat
``ks_out_valid``               out   1      east    key stream, two cycles later
``ks_out_data``                out   512    east    key stream, two cycles later
``ahb_hsel`` .. ``ahb_hresp``  \-    \-     south   AHB-Lite slave, 32 bits
``clk_core``                   in    1      south   core clock
``clk_fabric``                 in    1      south   fabric clock
``rst_core_n``                 in    1      south   core reset, asynchronous
``rst_fabric_n``               in    1      south   HRESETn, synchronous to ``clk_fabric``
``scan_en``                    in    1      south   scan shift enable
``scan_in``                    in    108    south   scan chain inputs
``scan_out``                   out   108    south   scan chain outputs
============================== ===== ====== ======= ======================================

The AHB-Lite ports are ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``,
``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
``ahb_hmastlock``, ``ahb_hready``, ``ahb_hwdata[31:0]`` (inputs) and
``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp`` (outputs). Scan chain
12 L + j (j < 12) is chain j of lane L, chains 96 to 106 are the top's core
chains and chain 107 its fabric chain.

5.2 Units
---------

The units of the top are placed as follows.

========================= ========= =======================================================================
unit                      place     function
========================= ========= =======================================================================
input station             north     port register, 4-beat input buffer, framing, lane slices, twiddle routing
output station            north     joins the lanes' last-pass words with the tag, 8-beat buffer
crossbar                  centre    eight 8:1 multiplexers on the position, one registered station
pass sequencer            centre    pass choice, positions, contexts, table sets, stall
control registers         south     AHB-Lite slave on the fabric clock, registers in the core domain
key-stream stations       west/east two registered stations of 512 bits and valid
========================= ========= =======================================================================

Every register-file input port drives a single register of the input station,
clocked on every core edge, and the beat enters the input buffer from there
one edge later. Both buffers end in two head slots that are read in turn by a
registered pointer. ``coef_out_data`` and ``coef_out_tag`` leave through one
2:1 multiplexer after a register, ``coef_out_valid`` leaves a register, and
``coef_in_ready`` leaves a 2:1 multiplexer selected by the registered
``coef_in_valid``. ``coef_out_ready`` reaches only the slot flags, the read
pointer and the done flag of the output station.

5.3 Tags and framing
--------------------

The input tag has the following fields.

===== ======== ====================================================
bits  field    meaning
===== ======== ====================================================
7     first    first beat of a transform or table load
6     kind     0 data, 1 twiddle
5     set      table set named by the item
4:0   label    returned with the transform's output
===== ======== ====================================================

An item is a transform (256 data beats for 4,096 points, 64 for 1,024) or a
table load (512 twiddle beats for 4,096 points, 64 for 1,024). The beats of an
item are contiguous and its first beat carries the first mark. The size of a
transform is that of its table set, the size of a load that of the set's
descriptor register.

* A first beat of a load binds the descriptor register of its set as the set's
  context and invalidates the set. Beat b of a load writes the lane-L slice to
  T1 address b for b < 256 and to T2 address b - 256 otherwise, in every lane.
  The set is valid after its last beat. ``STATUS`` shows the set invalid
  from the edge at which the sequencer takes the load's first beat, after any
  hold, to the edge at which it takes the last (interface description,
  section 5.5). The first beat of a
  load waits at the head of the input buffer while its set is in use
  (section 5.4).
* A first beat of a transform whose set is valid is held until the sequencer
  starts its pass 1, and the transform's beats are then taken one per cycle.
* A first beat of a transform whose set is not valid, and every beat after it
  up to the next first mark, is taken and discarded. The error bit
  ``INVALID_SET`` is set and the label is kept in ``ERROR_LABEL``.
* A beat without the first mark between items is taken and discarded, and the
  error bit ``FRAMING`` is set.
* Within an item, every beat is taken as the item's next beat whatever its tag.
  A beat whose kind differs from the item's or that carries the first mark sets
  ``FRAMING``.

Twiddle beats are taken only while no pass 1 runs, so a load proceeds during
passes 2 and 3 of the transforms in flight and a set of 512 beats loads within
one transform period of back-to-back transforms. After a core reset the
station discards beats up to the first beat with the first mark, without an
error.

The output tag has first (bit 7) on the first beat of each transform's output,
kind 0 (bit 6), the transform's set (bit 5) and label (bits 4:0). It is zero
while no output beat is valid.

5.4 Contexts and table sets
---------------------------

A transform's context is its prime, direction, size and table set, taken from
the set's bound descriptor when its pass 1 starts, and its label. The sequencer
holds at most two transforms in flight and sends the context with every
command. A set is in use from the start of a transform's pass 1 until its last
pass has issued its last position.

5.5 Pass sequencer
------------------

Each data bank has at most one owner, the transform whose data it holds. The
sequencer starts one pass at a time, at the first cycle in which a pass can
start, and chooses among the passes that can start the one of the older
transform, then pass 1 of a new transform.

========================= ==================================================================
pass                      can start when
========================= ==================================================================
pass 1, 4,096 points      a first data beat waits with a valid set, bank A has no owner,
                          fewer than two transforms are in flight
pass 1, 1,024 points      the same with banks A and B both without owner
pass 2, 4,096 points      the transform owns A, A has drained, B has no owner
pass 3, 4,096 points      the transform owns B and B has drained
pass 2, 1,024 points      the transform owns A and B and both have drained
========================= ==================================================================

A bank has drained ``PASS_GAP`` cycles after the last position of the pass that
writes it. A pass takes ownership of the banks that it writes when it starts and
releases those that it reads when it starts. A transform leaves the set of
transforms in flight when its last pass starts. In the steady state of
4,096-point transforms the order is P2(k), P1(k+1), P3(k), P2(k+1), so a
transform completes every 768 cycles.

5.6 Stall
---------

One stall holds the whole datapath, every lane and every station of the top.
Pass 1 starts only once three beats are held, and the sequencer raises the
stall while a pass 1 runs and fewer than three beats are held at the input,
or fewer than the beats left in the transform if that is less. The beat in the input port register counts with
those in the input buffer. It also raises it while the output buffer holds
five beats or more. The top registers it once and drives ``cmd_stall``, and
the lanes register it at their edge, so the top passes its own copy through a
second register. Both copies drive the clock gates, so every datapath register
and SRAM clock misses the same edge. Read data of the SRAMs hold through a
stall.

The counts seen before core edge n decide whether the datapath takes edge
n + 2, and it can take a beat at each of the edges n, n + 1 and n + 2
meanwhile. Three beats held before edge n cover these edges, because a beat
in the port register reaches the buffer at edge n and can be taken from edge
n + 1. An output buffer of at most four beats before edge n holds at most
4 + 3 = 7 after edge n + 2, one fewer than its eight entries.

5.7 Control registers
---------------------

The registers sit in the core domain. AHB-Lite transfers reach them by a
request and acknowledge handshake with wait states. The slave decodes
``ahb_haddr[11:0]`` within the 4 KB region that ``ahb_hsel`` selects. Only word
transfers to word-aligned offsets in the map are taken; every other transfer
ends with an ERROR response. A transfer during a core reset ends with an ERROR
response, at once from the third fabric edge after the fall.

========= =============== ====== ================================================================
offset    name            access fields
========= =============== ====== ================================================================
0x00      ``ID``          RO     0x4E545402 (revision 2; 0x4E545401 in revision 1)
0x04      ``SET0_DESC``   RW     2:0 prime, 4 inverse, 8 size (1 for 1,024 points)
0x08      ``SET1_DESC``   RW     as ``SET0_DESC``
0x0C      ``STATUS``      RO     0 set 0 valid, 1 set 1 valid, 2 set 0 in use, 3 set 1 in use,
                                 5:4 transforms in flight, 6 ``IDLE`` (revision 2)
0x10      ``ERROR``       W1C    0 ``INVALID_SET``, 1 ``FRAMING``
0x14      ``ERROR_LABEL`` RO     4:0 label of the last transform discarded
0x18      ``DONE_COUNT``  RO     15:0 transforms completed, wrapping
========= =============== ====== ================================================================

A write of a prime index of 6 or 7 ends with an ERROR response and leaves the
register unchanged. Reserved bits read as zero.

``IDLE`` is 1 when the tile holds no work. The core domain forms it from
what the stations and the sequencer already hold: a beat with the first mark
in the input port register or the input buffer, an item being taken, a
transform in flight or issuing its last pass, a twiddle write on the lane
command or in the lanes' command station, a pass record or transmit position
of the command delay, and a beat in the output station. The input station
counts the first marks in its buffer, because such a beat can wait behind
beats that are still to be discarded, and the sequencer keeps a copy of the
last twiddle write for the cycle in which the lanes hold it. ``STATUS`` takes
the OR of these terms in the cycle of the read, so a read returns the state
of the core cycle that ends at its sample edge. The bounds are given in the
interface description (section 5.5).

5.8 Key stream
--------------

``ks_in_valid`` and ``ks_in_data`` pass through two registered stations, one in
the west strip and one in the east strip, to ``ks_out_valid`` and
``ks_out_data``. The stations have no reset and no clock gate, so the stream
passes unchanged, exactly two cycles late, through any core reset or stall.

5.9 Latency
-----------

Every lane operation takes ``LANE_TX_LATENCY`` = 52 cycles from its command to
the transmit pins. A word then needs four edges to reach its bank (crossbar
station, receive station, bank write register, SRAM), five from the pair
buffer's output register, and a read reaches its bank two edges after its
command. A pass that reads a bank can therefore start ``PASS_GAP`` = 52 + 4 - 2
+ 1 = 55 cycles after the last position of the pass that wrote it.

A lone 4,096-point transform, with its beats offered on every cycle and the
output ready, gives its first output beat 678 cycles after its first beat is
taken: 2 x (255 + 55) + 52 cycles through the passes and 6 cycles through the
input and output stations. Of the 6 cycles, pass 1 starts 3 edges after the
first beat is taken, and the first output beat is taken 55 edges after the
last pass starts. The transform is only correct at this latency if
every word reaches its bank within the five edges above, so the lone
transform is the test of the bank latency of section 4.6.

6 Clocks, resets and modes
==========================

====================== ============== ================ ==============
clock                  port           functional       shift
====================== ============== ================ ==============
``clk_core``           ``clk_core``   0.9375 ns        10 ns
``clk_fabric``         ``clk_fabric`` 2.0 ns           10 ns
====================== ============== ================ ==============

``rst_core_n`` is asynchronous. Two flops in the core domain synchronize it,
and the core domain uses the result as a synchronous reset. Two flops in the
fabric domain synchronize it too, for the ERROR response of section 5.7. Its
minimum length is 16 core cycles and 4 fabric cycles. ``rst_fabric_n`` is
released synchronously with ``clk_fabric`` and is used as a synchronous reset.
Its minimum length is 8 fabric cycles. Both clocks run during either reset.

6.1 A reset of one domain alone
-------------------------------

A core reset empties the input and output buffers, stops every pass, loses
every transform in flight, invalidates both table sets, clears ``ERROR``,
``ERROR_LABEL`` and ``DONE_COUNT``, sets the descriptor registers to zero and
sets ``IDLE``.
While it lasts, ``coef_in_ready`` and ``coef_out_valid`` are low and every
AHB-Lite transfer sampled from the second fabric edge after ``rst_core_n``
falls up to and including the second after it rises, and every transfer that
has not ended by the third fabric edge after the fall, ends with an ERROR
response, each bound one edge later where the change comes close before an
edge. After it,
the input station discards beats up to the first beat with the first mark. The
key stream is not affected.

A fabric reset returns the AHB-Lite slave to idle. A transfer in progress is
abandoned, and the access that it had requested in the core domain may still
take effect there. The slave starts no new request in the core domain before
the acknowledge of the abandoned one has returned, so a transfer in the first
cycle after the reset is taken, with wait states. Core registers, passes and
the coefficient ports are not affected.

7 Size
======

The planned sizes were estimates until the first synthesis, which corrected
them as listed in the following table. The coefficients per lane per cycle stay
at two, because one would take 1,536 cycles for a 4,096-point transform.

============================================ ================ ==============
item                                         planned          synthesized
============================================ ================ ==============
lane: Montgomery multipliers                 six, 19,500 to   eight, 23,840
                                             29,400
lane: engine stages, pair buffer, weights    about 7,000      13,210
lane: control, exchange, stations            about 5,000      860
lane, total                                  about 28,000     38,396
top, own cells                               about 17,000     21,256
tile: 8 lanes and the top                    about 241,000    328,424
============================================ ================ ==============

The lane holds eight multipliers, not six, because the negacyclic weights of
the last pass of an inverse transform need two after the engine. The totals
are those of the flow's synthesis in runs ``lane_repair`` and ``tile_ports``,
before scan, the clock tree and repair. The lane's breakdown comes from a
synthesis that kept its hierarchy, whose total of 37,910 cells is 1.3% below
the flat one. The locked
ceilings of 56,000 and 34,000 cells hold both levels.
