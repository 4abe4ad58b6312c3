.. ============================================================================
.. specification.rst
.. ODEC outer decoder specification
.. ============================================================================

=====================================
ODEC Outer Decoder: Specification
=====================================

1 Design
========

ODEC is the hierarchical outer decoder of an ISDB-T/ISDB-S demodulator. It
takes soft bits from the demapper and delivers 188-byte transport packets for
hierarchical layers A, B and C. Each packet is tagged with its layer and is
flagged when the Reed-Solomon code cannot correct it. The block is built flat
in IHP SG13G2 as one level named ``odec``, with a core clock of 121.905 MHz
(15 times the 512/63 MHz OFDM sample rate) and nine SRAM macros of the kit.

The decoding chain is a K=7 Viterbi decoder (generators 171 and 133 octal,
rates 1/2 to 7/8 by puncturing), the twelve-branch convolutional byte
deinterleaver with energy-dispersal removal, and an RS(204,188) decoder with
t = 8. The three layers share one add-compare-select (ACS) array of 32 units.
Each layer has its own context: input buffer, puncture state, path metrics,
survivor memories, traceback engine, byte packer, deinterleaver delay lines,
descrambler and syndrome registers.

Puncturing, the TMCC parameter layout, the byte interleaver and energy
dispersal follow ARIB STD-B31, *Transmission System for Digital Terrestrial
Television Broadcasting*, in its sections on outer code, energy dispersal,
delay adjustment, byte interleaving, inner code and TMCC transmission
parameters.

Ports and registers are specified in *ODEC Interface Specification*. What the
chip team needs to place the block is in *ODEC Integration Notes*. This
document specifies the behaviour behind the ports, the units, their timing and
the derivation of the main sizes and margins.

2 Data path
===========

2.1 Units
---------

The units are listed below in data-flow order.

=======================  ==================================================  ===================
Unit                     Function                                            Clock
=======================  ==================================================  ===================
Soft-bit input           Accepts beats, one 16-entry buffer per layer         ``clk``
TMCC capture             Received word, frame word, layer switch              ``clk``
Depuncturer              Per-layer puncture phase and erasures                ``clk``
Context issue            Round-robin choice of the layer for the next step    ``clk``
Branch metrics           Four 4-bit branch metrics of the issued step         ACS pipeline gate
ACS array                32 ACS units, metrics of three contexts              Context gates
Best-state search        Pipelined modulo-minimum tree, 63 compares           ACS pipeline gate
Survivor memories        Two 256x32 macros per context                        Context gates
Traceback                One engine per context                               Context gates
Bit order and packing    Forward bit order, byte alignment per layer          ``clk``
Byte deinterleaver       Twelve branches, two 512x32 banks                    Deinterleaver gate
Descrambler              Energy-dispersal removal, packet position            Deinterleaver gate
RS decoder               Syndromes, Berlekamp-Massey, Chien, Forney           RS gate
Codeword buffer          Five slots of 51 words                               RS gate
Packet output            188 bytes with start, error and layer tags           ``clk``
Registers                AXI4-Lite slave, counters, interrupt                 ``axi_clk``
=======================  ==================================================  ===================

2.2 Soft-bit input
------------------

A beat is accepted in a cycle in which ``sb_valid`` and ``sb_ready`` are both
high. It carries two soft values (``sb_soft0`` first), a layer tag
(``sb_layer``, 0 = A, 1 = B, 2 = C) and the frame-start mark ``sb_frame``.
Soft values are 4-bit two's complement, positive when a 0 is more likely.

Each layer has a buffer of 16 beats. An entry holds the two soft values and a
frame-first flag. An accepted beat passes a staging register and is written
into its buffer at the end of the next cycle, after the used set and any
restart caused by its own ``sb_frame`` have taken effect. A beat for a layer
that is unused under the current frame word, or with ``sb_layer`` = 3, is
accepted and discarded there. ``sb_frame`` is acted on whatever the beat's
layer.

``sb_ready`` is a register output shared by the three layers. It is high in
cycle *k* + 1 when, for every layer, the entries in its buffer in cycle *k*,
its staged beat written in cycle *k* and its beat accepted in cycle *k* come
to at most 15. Because entries popped in cycle *k* are not subtracted,
``sb_ready`` may fall up to two beats early. It is low while the core is in
reset and in the first cycle after the internal reset ends. The fill count of
a layer (``FILL``) is the number of entries in its buffer, without the staged
beat.

A buffer never holds more than one frame-first beat, because a frame holds far
more than 16 beats. One rate register per layer carries the code rate of that
beat. It is loaded from the frame word when the beat is written.

2.3 TMCC capture and layer switch
---------------------------------

A word on ``tmcc_data`` is taken into the received-word register in each cycle
in which ``tmcc_strobe`` is high. The 40-bit word is laid out as follows
(bit 39 first in transmission order).

==========  ==================================  =====================
Bits        Field                               Used by ODEC
==========  ==================================  =====================
39          Partial-reception flag              register only
38:36       Layer A carrier modulation          register only
35:33       Layer A code rate                   yes
32:30       Layer A time-interleave length      register only
29:26       Layer A segment count               yes (used or not)
25:13       Layer B, same order as layer A      as layer A
12:0        Layer C, same order as layer A      as layer A
==========  ==================================  =====================

Code rates are 0 = 1/2, 1 = 2/3, 2 = 3/4, 3 = 5/6 and 4 = 7/8. A layer is
*used* when its segment count is 1 to 13, its code rate is 0 to 4 and its
enable bit in ``CTRL`` is set. Any other value leaves the layer unused (15 is
the standard's code for an unused layer).

At every accepted beat with ``sb_frame`` high, the received word is latched
as the *frame word* and ``CTRL``'s layer enables are sampled with it. A strobe
in the same cycle as that beat is not part of this frame's word, so it waits
for the next frame. The frame word then acts as follows.

* The used set changes at once, and the ``sb_frame`` beat itself is accepted
  or discarded by the new set.
* A layer that is used under the new word marks its next accepted beat (the
  ``sb_frame`` beat itself if it belongs to that layer) as frame-first, and
  takes the new code rate when the depuncturer reaches that beat.
* A layer whose used state changes, either way, is *restarted*. Its
  ``layer_restart`` bit pulses in the cycle after the ``sb_frame`` beat. When
  the ``sb_frame`` beat belongs to that layer, it is written into the emptied
  buffer in that same cycle.

A restart returns every piece of the layer's state in every unit to its reset
value, including items in pipeline registers. State on the free-running clock
is cleared at the end of the pulse cycle. State behind a root clock gate
(traceback engine, deinterleaver, descrambler and RS decoder) is cleared one
cycle later, by a ``clk`` register that delays the pulse, and new items of the
layer are held off in both cycles. The metric bank is the one exception
(section 2.6). Codewords already complete at the RS input are still corrected
and delivered.

After a core reset both words are zero, and every layer is unused until the
first ``sb_frame`` beat.

2.4 Depuncturer and context issue
---------------------------------

The soft values of one layer between two frame-first beats form one frame.
They are mapped in order onto the transmitted positions of the puncture
pattern, starting at step 0 of the pattern with the first value of the
frame-first beat. The patterns of ARIB STD-B31 are used, with X from
generator 171 and Y from generator 133, X ahead of Y within a step.

=====  =======  ===============  ===============  ===========================
Rate   Period   X                Y                Transmitted order
=====  =======  ===============  ===============  ===========================
1/2    1        1                1                X1 Y1
2/3    2        1 0              1 1              X1 Y1 Y2
3/4    3        1 0 1            1 1 0            X1 Y1 Y2 X3
5/6    5        1 0 1 0 1        1 1 0 1 0        X1 Y1 Y2 X3 Y4 X5
7/8    7        1 0 0 0 1 0 1    1 1 1 1 0 1 0    X1 Y1 Y2 Y3 Y4 X5 Y6 X7
=====  =======  ===============  ===============  ===========================

A step is *complete* when all of its transmitted values are present. The
depuncturer reads the two entries at the head of the buffer, because a step
can take its second value from the next beat. A punctured code bit is an
erasure. When a frame-first beat is reached, any values of the old frame that
do not complete a step are discarded, and the pattern restarts. Such a beat
leaves the buffer on its own in the first cycle in which the frame-first beat
is second at the head, and its layer takes no step in that cycle. A single
leftover value still forms a step when the pattern position needs only one
value. The first step of a frame carries the frame flag.

The issue logic gives the next step to the first layer after the one issued
last, in the order A, B, C, that has a complete step and may write its next
survivor step (section 2.8). After a reset the last layer issued counts as A,
so B is served first. No step of a layer is issued in the cycle of its
restart. With 32 ACS units the issue logic leaves a cycle after every step.

2.5 Branch metrics
------------------

For a soft value *s* (-8 to 7) the distances to the two code bits are
``d0 = (7 - s) >> 1`` and ``d1 = (s + 8) >> 1``, each 0 to 7. An erasure has
``d0 = d1 = 0``. The branch metric of the code-bit pair (x, y) is
``dX(x) + dY(y)``, 0 to 14, so four 4-bit metrics are formed for each step.
The least significant bit of each soft value is not used.

2.6 ACS array
-------------

A state holds the last six input bits, the newest in bit 5. State *n* has the
predecessors ``p0 = (2n) mod 64`` and ``p1 = p0 + 1`` and the input bit
``u = n[5]``. The code bits of the branch from *p* are::

    X = u ^ p[5] ^ p[4] ^ p[3] ^ p[0]
    Y = u ^ p[4] ^ p[3] ^ p[1] ^ p[0]

The candidates are ``c0 = m[p0] + BM(p0)`` and ``c1 = m[p1] + BM(p1)`` in
8-bit arithmetic. The decision is 1 when ``c1 - c0``, read as an 8-bit two's
complement number, is negative, else 0 (a tie keeps ``p0``). The new metric
is the chosen candidate.

The metrics of a context act as 0 after a reset or a restart of its layer.
The bank is cleared by the core reset but not by a restart, because it sits
behind the context's clock gate. The first step after a restart instead reads
its predecessors through an all-zero context select, which gives the same
result as all-zero metrics.

The modulo compare is right while the two candidates differ by at most 127.
Any state is reached from any other in six steps, so the metrics of one
context never spread by more than 6 x 14 = 84, and two candidates differ by
at most 84 + 14 = 98. The reference model checks this bound exhaustively.

The 32 units compute states 0 to 31 in the first cycle of a step and states
32 to 63 in the second, with the branch metrics swapped for input bit 1. The
first half waits in hold registers, because the second half still reads the
old bank. The context select is registered in eight copies, one for every
eight states. A step goes through the pipeline below, counted from the cycle
in which it is issued.

=======  ===============================================================
Cycle    Stage
=======  ===============================================================
0        Issue decision, step registered at the end
1        Branch metrics, registered at the end
2        States 0 to 31, held at the end
3        States 32 to 63, metric bank and decision registers written
4        ``dec_*`` valid for one cycle
4 to 6   Best-state tree, for the last step of a block
7        ``best_*`` valid for one cycle
=======  ===============================================================

The next step, of any context, can be issued in cycle 2 and reads in its cycle
4 the bank written at the end of cycle 3. One context may therefore take
consecutive steps. ``dec_valid`` or ``best_valid`` of a layer can be high in
the cycle of that layer's restart. The restart wins, and the survivor unit
drops the item.

2.7 Best-state search
---------------------

The step whose survivor address has bits [5:0] = 63 is the last step of a
block. For it, a pipelined tree of 63 modulo compares finds the state with the
smallest new metric. A pair is compared as in the ACS, and the higher-numbered
state wins only when strictly smaller, so the result is the lowest-numbered
state among those with the smallest metric (the spread is under 128, so the
modulo order is consistent). The result is recorded per context and per
survivor block (four entries a context), and each traceback starts from the
entry of its own block.

2.8 Survivor memories and traceback
-----------------------------------

Each context has a survivor address counter, which starts at 0 when its layer
starts. A step writes its 64 decisions at that address, states 0 to 31 to the
``x0`` macro and 32 to 63 to the ``x1`` macro (bit *i* of a word for state *i*
of its half). The 256 addresses form four blocks of 64 steps.

The issue logic keeps, for each context, a count of the blocks that its writer
has started and no pass has freed yet (0 to 4). A step at the first address of
a block is issued only while the count is below four.

A traceback pass (*t*, *t*-1) reads block *t* from step 63 down to step 0
(training) and then block *t*-1 from step 63 down to step 0 (decoding). At a
step with current state *n* and decision *d* for state *n*, the decoded bit of
the step is ``n[5]`` and the state before it is ``((n << 1) mod 64) | d``. The
first pass after a layer start is (1, 0), and each pass moves on by one block.

A pass starts when the best state of block *t* is recorded, no pass is running
and the bit-order register is free, which means that no complete block waits
in it or that the byte output is not held. When a pass ends and the best state
of the next block is already recorded, the next pass follows with no gap. A
pass reads one address per cycle, so it takes 128 cycles and yields 64 bits
unless a decode read is held (section 2.9). Its last read, at address
{*t*-1, 0}, clears the best-state records of *t* and *t*-1, and
``block_free`` pulses in the next cycle, which returns block *t*-1 to the
writer.

A pass whose start conditions are first met in cycle *k* issues its first read
in cycle *k* + 1. The engine sits behind the context's root gate and requests
its clock only from cycle *k* (section 5.3). When the context was idle in cycle
*k* - 1, with no step of its layer in ACS cycles 1 to 4 (section 2.6) and no
traceback read issued in cycle *k* - 2 or *k* - 1, the gate is closed at the
end of cycle *k* and the first read is issued in cycle *k* + 2. Every later
read and bit of the pass moves with it.

The survivor address of the first step of each frame is recorded per context
when that step is written. Each decode read compares its address with the
record when the read is issued, and a match clears the record and gives the
decoded bit the frame flag. Frames must be at least 512 steps long for the
record to be unambiguous, which every ISDB frame is by far.

2.9 Bit order and byte packing
------------------------------

A pass delivers its bits from step 63 down to step 0, and they leave in step
order through one 64-bit bit-order register per context. Each new block is
stored in the opposite orientation to the one before. Each decoded bit then
lands in the place that the previous block's outgoing bit has just left. A
decode read is held until that place is free. A complete block leaves one bit
per cycle into the packer, which stops while a finished byte waits at its
output.

Bytes are formed most significant bit first. The packer of a layer discards
bits until the first frame-flagged bit after the layer starts. At every
frame-flagged bit the bit count restarts, a partial byte of the old frame is
discarded, and the byte that starts with the flagged bit is tagged
frame-first.

2.10 Byte deinterleaver
-----------------------

Each layer has a commutator over twelve branches. The frame-first byte goes to
branch 0 and the next bytes to branches 1, 2 and so on, modulo 12. Branch *j*
delays by 17 x (11 - *j*) of its own bytes, so branch 11 passes its byte
through and branch 0 delays by 187. The interleaver of ARIB STD-B31 and this
deinterleaver together delay every byte by 17 x 11 x 12 = 2,244 byte slots.

The delay bytes of branch *j* < 11 of layer *L* form a circular buffer of
``17 x (11 - j)`` bytes at byte address::

    L x 1122 + 17 x (11 j - j (j - 1) / 2) + P[L][j]

where the pointer ``P[L][j]`` starts at 0 on a layer start. A byte reads the
old byte at that address, writes itself in its place and advances the
pointer. Byte address *A* (0 to 3,365) lies in bank ``A >> 11``, word
``(A mod 2048) >> 2``, lane ``A mod 4`` (lane 0 in bits 7:0). Layer B is split
across the two banks. Each byte costs its bank a read and then a masked
write, and a branch 11 byte costs none. Each branch keeps its own pointer.
A branch therefore delays by exactly 17 x (11 - *j*) of its own bytes even
when a frame-first byte returns the commutator to branch 0 early (a frame
whose byte count is not a multiple of 12).

Every byte that enters produces the byte that leaves in the same slot. That
byte is the old byte of its branch, or for branch 11 the byte itself.

Each layer hands its bytes over through a one-byte register. The
deinterleaver issues one byte every two cycles in total, taking the layers in
round robin after the one served last (B first after a reset). Each layer has
at most one byte between issue and the RS input, which limits a layer to one
byte in six cycles. Bytes that arrive after a layer start and before its first
frame-first byte are discarded.

2.11 Descrambler and packet position
------------------------------------

ARIB STD-B31 starts each OFDM frame of a layer one byte after the sync byte
of a packet. The byte next to the sync byte is the frame-first byte, which
passes interleaver path 0 without delay, and the energy-dispersal generator
is loaded at its most significant bit. Transmitter delay adjustment and byte
interleaving together delay each layer by a whole number of frames, so the
byte that leaves the deinterleaver in the slot in which a frame-first byte
enters it is again the byte next to a sync byte. The descrambler restarts on
that byte, the *restart byte*, with no further delay.

On the restart byte the packet position *q* becomes 1 and the sequence
generator is loaded. The generator is a 15-bit register ``r`` (``r[0]`` holds
stage 1) with the polynomial 1 + x^14 + x^15, loaded with
``100101010000000`` for stages 1 to 15. Each sequence bit is
``r[13] ^ r[14]``, after which ``r`` shifts up by one with the sequence bit
entering ``r[0]``. The generator is clocked eight times for every byte, the
first bit for the byte's most significant bit, so the restart byte takes
sequence bits 1 to 8. The position counts up to 203 and wraps to 0, so the
sync byte (q = 0) ends each 204-byte slot and starts the next packet. The
sync byte only clocks the generator, and every other byte is added its eight
sequence bits.

A layer's frame carries a whole number of packets, as every ARIB STD-B31
frame does, so every restart byte follows a sync byte. A frame that is not a
whole number of packets is outside the standard. Its frame-first byte still
takes q = 1 and the first sequence byte, and the packets that it cuts are free
for verification (section 2.12).

After a layer starts, the packets that passed delay lines not yet filled are
discarded. They are counted as 11 packet ends (q = 203) from the layer's
first restart byte, which is 2,243 bytes in a standard broadcast. The first
packet that goes to the RS decoder is the one whose sync byte follows the
eleventh packet end. Its sync byte leaves through branch 11 without delay,
2,243 byte slots after the first frame start, and its other bytes leave once
every branch has filled. Every later packet goes to the RS decoder.

2.12 RS decoder and codeword buffer
-----------------------------------

The code is RS(204,188), shortened from RS(255,239), over GF(2^8) with the
field polynomial x^8 + x^4 + x^3 + x^2 + 1 and alpha = 2. The generator has
the roots alpha^0 to alpha^15. Byte *q* of a codeword is the coefficient of
x^(203 - q).

The codeword bytes of the three layers are taken one per cycle at most, in
round robin after the layer taken last (B first after a reset). Each layer
computes its 16 syndromes as its bytes arrive. Its bytes are also written into
a codeword slot of the buffer (word ``slot x 51 + q >> 2``, lane ``q mod 4``).
A layer takes the lowest free slot at its byte q = 0 and is held while none is
free. A byte with q other than 0 that arrives while its layer fills no slot is
dropped.

At its byte q = 203 a codeword is complete. Its syndromes pass to the shared
decoder if it is idle, or else into a single pending syndrome set. A layer
that completes a codeword while the pending set is occupied is held, so the
syndromes of a codeword waiting for the decoder cannot be overwritten by the
layer's next codeword. A completion reserves the pending set one stage ahead,
so the last byte of another layer in the same or the next cycle is held for
one cycle.

The decoder runs an inversionless Berlekamp-Massey (two cycles per
iteration), then a Chien search from byte 203 down to byte 0 with Forney's
algorithm at each root, and writes the corrections into the buffer after the
search, so that the error flag is known at the first byte. A codeword whose
syndromes are all zero skips the decoder. A codeword is *uncorrectable* when
the register length *L* of Berlekamp-Massey exceeds 8, when the locator's
coefficient of degree *L* is zero, or when the locator's degree differs from
the number of its roots among the 204 positions. A codeword is therefore
corrected only when its locator has exactly *L* roots there. A locator whose
degree is below *L* never belongs to a word within distance 8 of a codeword,
even when its roots match its degree. The bytes of an uncorrectable codeword
are delivered as received. A codeword with at least one
correction counts as *corrected*, even when every correction lies in the
parity bytes.

Codewords are corrected and delivered in the order in which they were
completed. In a frame of whole packets the restart byte is byte 1 of the
codeword that the sync byte before it began. When a frame is not a whole
number of packets, the restart byte falls inside a codeword and is written as
its byte 1 in the same slot, and the codeword is completed at its byte 203.
Such a codeword mixes the bytes of two packets, and its delivered bytes,
error flag and counts are free for verification. The codewords that follow
start at the next sync byte as usual.

2.13 Packet output
------------------

A corrected codeword leaves as its first 188 bytes. The first byte carries
``ts_start``. ``ts_error`` and ``ts_layer`` are constant over the packet, and
``ts_error`` is 1 for an uncorrectable codeword. The parity bytes are not
delivered. A slot is free again once its last byte has been taken. The packet
events (packet, uncorrectable, corrected) are registered and pulse for one
``clk`` cycle after the handshake of the last byte.

3 Sizes and margins
===================

3.1 ACS array
-------------

The array may have 32 to 64 ACS units. The number was set at the first
synthesis to the value whose cell count is nearest the planned 31,000. Both
values were synthesized flat from the same RTL (run synth_01), with the
results below.

=========  ================================  =========  ===============  ===============
Units      Cells                             Off plan   Cycles a step    Array rate
=========  ================================  =========  ===============  ===============
64         32,879 (32,822 logic cells)       +1,879     1                121.9 Mbit/s
32         30,287                            -713       2                60.95 Mbit/s
=========  ================================  =========  ===============  ===============

``ACS_UNITS`` is therefore 32. With a step in two cycles the array gives
60.95 Mbit/s of decoded bits shared by the layers, which is 7% above the
57 Mbit/s satellite peak before RS. The sustained workload of the testbench
measures 60.95 Mbit/s.

3.2 Input buffers
-----------------

Each buffer holds 16 beats. The figures below follow from that depth and
from the ready rule of section 2.2.

=========================================================  ==============================
Figure                                                     Value
=========================================================  ==============================
Flops, three layers of 16 entries of 9 bits                432
Entries read by the depuncturer                            2 at the head
Beats that ``sb_ready`` may fall early                     2
Burst of one layer at one beat a cycle, rate 1/2, drained  about 30 beats before
at one step in two cycles                                  ``sb_ready`` falls
Stall of a layer's steps covered at 57 Mbit/s, rate 1/2    16 / 0.47 = about 34 cycles
(0.47 beat a cycle)
Round-robin wait of a layer between its steps              at most 4 cycles (base; the
                                                           first late change lifts it,
                                                           section 9.1)
Priority threshold of the first late change                12 beats (three-quarters)
=========================================================  ==============================

Rate 1/2 takes the most beats per step. At rate 7/8 a beat carries 1.75 steps,
so the same buffer covers about 60 cycles.

3.3 Survivor memories
---------------------

A step writes its 64 decisions as one word in each macro of its context's
pair. The 256 words of a macro therefore hold 256 steps, four blocks of 64. The
figures below follow from the pass schedule of section 2.8.

====================================  ===============================================================
Figure                                Value and derivation
====================================  ===============================================================
Steps held per context                256, four blocks of 64
Pass                                  128 reads in 128 cycles, 64 decoded bits
One-layer rate                        64 bits in 128 cycles, 0.5 step a cycle or 60.95 Mbit/s
Traceback depth                       64 to 127 steps behind the start state of the pass
Blocks in use during pass (t, t-1)    t-1 decoded, t trained through, t+1 written, one more that
                                      the writer may start before t-1 is freed
Writer credit                         4 blocks started and not freed
====================================  ===============================================================

The traceback limits one layer to the same 0.5 step a cycle as the array, so
neither is the narrower at the one-layer peak. At that rate the writer
completes a block every 128 cycles, which is the length of a pass. Passes then
run back to back and the fourth block is the writer's slack.

3.4 Deinterleaver
-----------------

Branch *j* holds 17 x (11 - *j*) bytes. A layer holds
17 x (11 + 10 + ... + 1) = 17 x 66 = 1,122 bytes and the three layers 3,366
bytes. They lie in the 4,096 bytes of the two 512x32 banks as follows.

=======  ===============  ======================================================
Bank     Byte addresses   Contents
=======  ===============  ======================================================
0        0 to 2,047       Layer A (0 to 1,121), layer B (1,122 to 2,047)
1        2,048 to 4,095   Layer B (2,048 to 2,243), layer C (2,244 to 3,365),
                          730 bytes unused
=======  ===============  ======================================================

The two banks share their address and data, and the deinterleaver makes at
most one access per cycle. A byte is issued at most every two cycles and uses
its bank for its read and its write in the two cycles that follow. The access
rates are compared below.

==========================================================  =========================
Case                                                        Bytes per 8 cycles
==========================================================  =========================
Capacity, all layers                                        4
Capacity, one layer (one byte in six cycles)                1.33
Demand, one layer while a decoded block leaves its packer   1
Demand, three layers with decoded blocks leaving together   3
Demand, average at the array's 0.5 step a cycle             0.5
==========================================================  =========================

3.5 RS decoder
--------------

The shared datapath takes the cycles below for a codeword with *v*
corrections, counted from the cycle in which the syndromes are loaded.

=====================================================  ==========================
Step                                                   Cycles
=====================================================  ==========================
Load and zero check                                    2
Berlekamp-Massey, 16 iterations of two cycles          32
Evaluator, 8 coefficients                              8
Hand-over to the search                                1
Chien search over 204 positions                        204
Forney, each root                                      7
Decision                                               1
Correction, each root (read, two waits, write)         4
Release                                                1
Total                                                  249 + 11 *v*, 337 at *v* = 8
=====================================================  ==========================

A correction access waits while a codeword byte is written through the same
buffer port. A codeword with all-zero syndromes takes 4 cycles. An
uncorrectable codeword takes 37 cycles when the register length exceeds 8 or
the locator's coefficient of degree *L* is zero, and otherwise 249 cycles plus
7 for each root found. A codeword is 204 x 8 = 1,632
decoded bits, which at the array's 0.5 step a cycle is 3,264 cycles for all
layers together. The decoder is therefore busy for at most about 10% of the
time. Two codewords completing together are taken by the decoder and the
pending set. A third is held until the pending set moves into the decoder, at
most one decode later.

3.6 Codeword buffer
-------------------

A 204-byte codeword is exactly 51 words, so the 256 words of the buffer hold
five slots of 51 words (255 words, word 255 unused). Three slots can fill at
once, one for each layer, while one codeword is corrected and one is read out,
so correction overlaps read-out. A finished codeword keeps its slot until its
last byte is taken. A packet leaves in about 188 cycles when ``ts_ready`` is
always high, against 3,264 cycles between codewords. Back-pressure from a full
buffer or from ``ts_ready`` reaches ``sb_ready`` through the units in turn.

4 Memories
==========

The nine macros are the kit's. Each sits behind a wrapper with the BIST inputs
tied inactive and ``A_DLY`` and ``B_DLY`` tied to 1. Read data is registered
at the wrapper, so a read returns its data two cycles after the address,
because clock-to-output at the slow corner is 5.3 to 5.5 ns.

============================  ================================  ======================================  ================  ===============
Instance                      Macro                             Use                                     Port A            Port B
============================  ================================  ======================================  ================  ===============
u_surv_a0, u_surv_a1          RM_IHPSG13_2P_256x32_c2_bm_bist   Layer A decisions, states 0-31, 32-63   ACS write         Traceback read
u_surv_b0, u_surv_b1          RM_IHPSG13_2P_256x32_c2_bm_bist   Layer B                                 ACS write         Traceback read
u_surv_c0, u_surv_c1          RM_IHPSG13_2P_256x32_c2_bm_bist   Layer C                                 ACS write         Traceback read
u_dint_bank0, u_dint_bank1    RM_IHPSG13_1P_512x32_c2_bm_bist   Deinterleaver delay bytes               Read, then write
u_cw_buf                      RM_IHPSG13_2P_256x32_c2_bm_bist   Codeword buffer, five slots             Byte write        Word read
============================  ================================  ======================================  ================  ===============

Port A of the codeword buffer writes the incoming bytes and, between them, the
corrections. Port B reads the packets out.

Every SRAM input driven by logic (address, data, bit mask and enables) gets
its own ``sg13g2_buf_2`` beside the pin in the placement stage. The pins take
the SRAM's own slew limit (0.595 ns at the slow corner), which a shared
driver of both macros of a pair broke after routing.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

``axi_clk`` is made outside from ``clk`` by two, with its rising edges on
rising edges of ``clk``. Paths between the domains are timed as synchronous
paths, with no synchronizers.

A ``clk``-domain phase flag, taken from a toggle register in the ``axi_clk``
domain, is high in exactly the core cycles that end on an ``axi_clk`` edge.
Core events that the AXI side counts are held until such a cycle, so that each
event is seen once. No AXI write acts directly in the core domain in this
revision. ``CTRL`` is a level that the core samples at frame starts.

While the AXI domain is in reset the toggle register stands still and the
phase flag is high in every core cycle. Held events then clear after one cycle
and none is counted. Counting restarts with events whose pulse starts at or
after the ``axi_clk`` edge that releases the internal AXI reset. In the first
core cycle after a core reset the flag may be wrong. It can only clear held
events, which are all 0 in that cycle, and has no effect.

5.2 Resets
----------

Each domain has its own active-low reset. Its synchronizer samples the reset
input on the domain's clock, so the internal reset is asserted and released at
the second clock edge after the input changes. The clock must run for at least
three cycles while a reset input is low. In test mode the raw reset reaches
the flops directly.

A core reset alone clears the decoder, holds ``sb_ready`` and ``ts_valid``
low, and leaves the register file as it is. An AXI reset alone returns the
register file to its defaults, holds ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` low, and
leaves decoding running with the default settings. *ODEC Interface
Specification*, section 4, gives the outcome of accesses across either reset.

5.3 Clock gating
----------------

Six root clock gates (``sg13g2_slgcp_1`` behind the ``odec_clock_gate``
wrapper) sit in the clock control unit near the clock root. The registers
behind each are listed below.

==============================  ===============  =========================================================
Gate                            Clock            Registers and macros behind it
==============================  ===============  =========================================================
u_cg_ctx_a, u_cg_ctx_b,         ``gclk_ctx[L]``  Metric bank, survivor channel registers, both survivor
u_cg_ctx_c                                       macros and traceback engine of layer L
u_cg_acs                        ``gclk_acs``     Branch metrics, ACS stage registers, first-half hold
                                                 registers, decision registers, best-state tree
u_cg_dint                       ``gclk_dint``    Commutators, branch pointers, bank pipeline, both banks,
                                                 descrambler generators and positions
u_cg_rs                         ``gclk_rs``      Slot control, syndromes, pending set, Berlekamp-Massey,
                                                 Chien and Forney, codeword buffer
==============================  ===============  =========================================================

Each unit requests its gate's clock for the next cycle. The request is
registered on the free-running ``clk``, and that register drives the gate's
enable directly, because the gate sees its clock about 1.5 ns before the
leaves. A request in cycle *k* therefore opens the edge at the end of cycle
*k* + 1. A one-cycle pulse made behind a gate is cleared by a gated edge that
its own request keeps, or passes through a ``clk`` register before a
free-running consumer reads it.

The enable registers reset to 1. Every gate is therefore open during a core
reset and in the first cycle after it. The read flags of the SRAM wrappers
have no reset and settle on those edges.

Synthesis adds a leaf clock gate (``sg13g2_slgcp_1``) to every group of four
or more registers that share an enable, and joins its test enable to
``scan_en``, which opens every leaf during scan shift. The bit-order register
of each context gives every bit an enable of its own, so its 64 flops get one
gate in the RTL instead (``u_order_gate``, enabled by ``bit_write``, test
enable ``scan_en``). Without it they stayed clocked while idle. The test
enable of the root gates is ``test_mode`` or ``scan_en``, and the root gates
are open throughout test mode.

5.4 Clock tree
--------------

The tree is built in the clock-tree stage from the gates outward, so that
every register clock pin has the same depth below the root gates:

* Every register sits behind one clock gate, one drive buffer
  (``sg13g2_buf_8``) and one leaf buffer (``sg13g2_buf_4``). A leaf holds
  at most seven registers within 60 um, a drive buffer feeds at most eight
  leaves, and a gate serves the leaves of its enable within 160 um. A leaf
  gate whose registers do not fit one gate group is cloned, with the same
  enable and test enable, once for each further group.
* Registers with no leaf gate get a balance gate of the same cell with its
  enable tied high, which matches the delay of a leaf gate. These registers
  are few and scattered, so a balance leaf may span 150 um.
* Each root gate, the free ``clk`` branch and ``axi_clk`` gets an H-tree
  over the box of its own gates, with one level for each doubling of its
  gates above twelve (at most four). The free ``clk`` branch, which runs
  while the decoder is idle, gets one level less. Every tap drives its gates
  through one level of cluster buffers of up to seven gates within 150 um.
  A tap whose gates would need more than eight cluster buffers is halved
  again, at most twice, so that no tap needs a further fanout level.
* The H-trees of the free ``clk`` branch and of ``axi_clk`` use
  ``sg13g2_buf_8`` throughout, and their cluster buffers are
  ``sg13g2_buf_4``, to cut the idle standard-cell power, which the
  requirements bound at 15% of full load.
* The SRAM clock pins hang on the tree above the gates and are clocked
  early, which their read paths use.
* Branches whose mean arrival at the gates is early get buffer stages at
  their root.
* After global routing, every leaf gate and SRAM clock pin whose earliest
  sink lies more than 0.58 ns below the latest sink, on the global-route
  parasitics at the slow corner, gets pad stages (``sg13g2_buf_2``) in
  front of its clock pin.
* After detailed routing, on the extraction at the slow corner, a root
  delay chain whose branch ends later than the insertion target loses
  stages, but only down to the latest sink of the branches without a chain;
  then every leaf gate and SRAM clock pin whose earliest sink lies more than
  the window below the latest sink gets pad stages. Pads on the free
  branches run while idle, so the chains are not cut further than the
  gated branches allow. After each repair round, a last-level cluster
  buffer of ``sg13g2_buf_4`` above a sink later than about 2.62 ns (2.75 ns
  with the late derate) gets ``sg13g2_buf_8`` back.

The delay of ``sg13g2_slgcp_1`` doubles from one load to seven, so a gate
always drives exactly one drive buffer, placed beside it.

5.5 Modes
---------

Two modes are signed off, with the settings below.

======  =============  ============  ================  ===========================
Mode    ``test_mode``  ``scan_en``   ``clk``           ``axi_clk``
======  =============  ============  ================  ===========================
func    0              0             8.203 ns          16.406 ns, ``clk`` by two
shift   1              free          40 ns (25 MHz)    40 ns, the same clock
======  =============  ============  ================  ===========================

In ``shift`` the tester drives ``clk`` and ``axi_clk`` with one 25 MHz clock
with aligned edges. ``scan_en`` is left free, so that the shift paths and the
``scan_en`` fan-out are both timed. Capture runs at the shift frequency on
functional paths, which ``func`` covers at a shorter period. In ``func`` the
scan ports keep a 2.0 ns budget, because the chains make their paths real at
the core clock too.

With ``test_mode`` at 1 and ``scan_en`` at 0 the block decodes as in ``func``
at the functional clock periods. The root clock gates are open throughout,
while the leaf gates and the bit-order gates still follow their enables. A
traceback pass that waits one cycle for its closed gate in ``func`` (section
2.8) therefore starts one cycle earlier, and the packets completed by its bytes
can leave one cycle earlier. Decoded data, packet order and the registers are
the same as in ``func``. Each reset input reaches its flops directly, so the
internal reset asserts as the input falls and releases as it rises, and
``sb_ready`` rises at the first ``clk`` edge after ``rst_n`` rises.

6 Unit boundaries
=================

The RTL is one module per file. The units meet at the signals below, all
registered at the producer unless stated.

=======================  ========================================  ============================================================
From, to                 Signal                                    Meaning
=======================  ========================================  ============================================================
Input, all units         ``layer_used[2:0]``                       Used set under the frame word
Input, all units         ``layer_restart[2:0]``                    One-cycle restart of a layer
Input, trellis           ``buffer_head[53:0]``                     Two head entries of each buffer, read in place
Input, trellis           ``buffer_rate[8:0]``                      Code rate of each buffer's frame-first beat
Input, trellis           ``fill_a``, ``fill_b``, ``fill_c``        Entries in each buffer
Trellis, input           ``buffer_pop[2:0]``                       Pop of a buffer head (combinational, same cycle)
Trellis, survivors       ``dec_valid``, ``dec_layer``              Decisions of one step, with ``dec_addr[7:0]``,
                                                                   ``dec_bits[63:0]``, ``dec_frame``
Trellis, survivors       ``best_valid``, ``best_layer``            Best state of a block, with ``best_block[1:0]``
                                                                   and ``best_state[5:0]``
Survivors, trellis       ``block_free[2:0]``                       One-cycle pulse when a pass ends and frees its decode block
Survivors, outer         ``byte_valid[2:0]``                       Handshake per layer with ``byte_ready[2:0]``, the
                                                                   byte data and ``byte_frame[2:0]``
Input, event hold        ``event_frame``, ``event_tmcc_change``    One-cycle pulses after the ``sb_frame`` beat
Outer, event hold        ``event_packet[2:0]``                     One-cycle pulses after the last byte of a packet,
                                                                   with ``event_uncorrectable`` and ``event_corrected``
Phase, event hold        ``phase``                                 Core cycle that ends on an ``axi_clk`` edge
                                                                   (combinational)
Event hold, registers    ``held_*``                                Events held until a phase cycle
Registers, input         ``ctrl_layer_en[2:0]``                    Layer enables of ``CTRL``
Input, registers         ``frame_word``, ``frame_seen``            Core registers read over AXI, with ``layer_used``
                                                                   and the fill counts
Units, clock control     ``*_request``                             Clock of each gated group for the next cycle
                                                                   (combinational, registered in the clock control)
=======================  ========================================  ============================================================

Inside the trellis, each depuncturer reports ``step_ready`` and its step word,
and the issue logic answers with a one-hot ``issue[2:0]`` in the same cycle.

7 Floorplan
===========

7.1 Core
--------

The core was sized from the netlist at the RTL freeze. The exact area growth
of replacing every flop by its scan twin and 5% for placement repair were
added, and the core was sized so that those cells and the macros fill 46% of
it at 1.5:1, width to height. The first placement (run place_01) gave the
figures below. Release 1.0 fixed the outline at a core of 2,175.36 x
1,451.52 um (die 2,195.52 x 1,474.20 um), which the floorplan stage takes as
given, so that a netlist change moves the utilization and not the footprint.
The stage stops when the netlist's estimate leaves 46% by more than 2
points.

==================================  =============================
Figure                              Value
==================================  =============================
Netlist cell area                   506,911 um2
Scan flop growth (5,789 flops)      84,028 um2
Repair growth allowed               5%
Cell area estimate                  620,486 um2
Macro area                          833,306 um2
Core at 46% and 1.5:1               2,177.28 x 1,451.52 um
Die (core with 10.08 and 11.34 um   2,197.44 x 1,474.20 um
margins)
Cell area as placed                 642,249 um2 (37,077 cells)
Utilization as placed               46.69%
==================================  =============================

The macro plan sets a floor on the outline, which this netlist clears. The
survivor stack with its halos needs 1,329.4 um of height (122 um to spare),
and the east band with the codeword buffer needs 2,105.7 um of width (72 um to
spare). The core origin sits on the row grid and on the 0.48 by 0.42 um track
grid that the stage makes on Metal1 to Metal5.

7.2 Macros
----------

The floorplan follows the data flow from west to east in three bands. Macros
are placed R0 or MX, so that their Metal2 pins on one long edge face the
logic. Each has a hard placement halo of 10 um on its pin edge and 40 um on
the others. A 100 um channel between two facing pin edges then keeps 80 um of
rows. Positions are snapped to the 3.78 um row grid, which widens the
channels to 101.17 um and the gaps between survivor pairs to 63.37 um. The
bands and macros are listed below in core coordinates.

===============  ======================  ==============================================================
Band             x (um)                  Contents
===============  ======================  ==============================================================
West             0 to 540                Input buffers and depuncturers at the west edge, then branch
                                         metrics, context issue, best-state search and the ACS array
                                         with its metric flops
Survivor column  580 to 1,282.8          Three stacked pairs, A at the top, C at the bottom. Each pair
                                         has x1 in R0 above x0 in MX, pins facing a shared 101.17 um
                                         channel with that context's decision registers, read
                                         registers and traceback
East             1,322.8 to 2,177.3      Bit order and packing in an 80 um strip beside the column,
                                         the deinterleaver banks as a pair at mid-height, the RS
                                         datapath east of them, the codeword buffer on the south edge
                                         in MX, registers and AXI slave under the north edge, packet
                                         output at the east edge
===============  ======================  ==============================================================

The macro positions that follow from these rules for the core of the first
placement are given below.

=============  ======  ======================  ======================
Instance       Orient  x (um)                  y (um)
=============  ======  ======================  ======================
u_surv_a1      R0      580.00 to 1,282.83      1,220.94 to 1,357.91
u_surv_a0      MX      580.00 to 1,282.83      982.80 to 1,119.77
u_surv_b1      R0      580.00 to 1,282.83      782.46 to 919.43
u_surv_b0      MX      580.00 to 1,282.83      544.32 to 681.29
u_surv_c1      R0      580.00 to 1,282.83      343.98 to 480.95
u_surv_c0      MX      580.00 to 1,282.83      105.84 to 242.81
u_dint_bank1   R0      1,442.88 to 1,859.52    782.46 to 973.80
u_dint_bank0   MX      1,442.88 to 1,859.52    487.62 to 678.96
u_cw_buf       MX      1,398.72 to 2,101.55    0.00 to 136.97
=============  ======  ======================  ======================

Signals cross the survivor column on Metal5, which the SRAMs leave free, or
through the gaps between pairs.

7.3 Pins
--------

Pins are placed by edge, horizontal pins on Metal3 and vertical pins on
Metal4, at least 2 um apart. Their regions are given below in die
coordinates.

==================================  ======  ======  ==============================================
Ports                               Edge    Layer   Region
==================================  ======  ======  ==============================================
``sb_*``, ``tmcc_*``                West    Metal3  Within 350 um of mid-height
``ts_*``                            East    Metal3  Within 150 um of mid-height
``clk``, ``rst_n``, ``axi_clk``,    North   Metal4  Within 40 um of mid-width
``axi_rst_n``
``s_axi_*``, ``irq``                North   Metal4  From the east band (x 1,332.9) to 20 um short
                                                    of the east core edge
``test_mode``, ``scan_en``,         South   Metal4  A 300 um span ending 40 um west of the codeword
``scan_in``, ``scan_out``                           buffer
==================================  ======  ======  ==============================================

7.4 Late-change regions
-----------------------

Three square regions of 140 um are kept at about 30% cell density for the two
late changes: one on the context issue logic, one on the packet output and
one on the register file. The placement stage finds each where a first global
placement pass puts that unit's cells and centres the square on them. A
partial blockage then spreads other cells out of the square in a second pass,
and it is removed before detailed placement. Each placement records the
squares, and the floorplan check holds the cell density in each to at most
40%.

7.5 Power grid
--------------

The grid is built from the layers below, with one core grid for the standard
cells and one grid over each SRAM.

========================  ===========  =============  ===========  =============================
Layer                     Width (um)   Pitch (um)     Offset (um)  Use
========================  ===========  =============  ===========  =============================
Metal1                    0.44         row pitch      on rails     Standard-cell rails
TopMetal1                 2.20         75.60          13.60        Core straps
TopMetal2                 2.20         75.60          13.60        Core straps, the block's
                                                                   supply pins, to the boundary
Metal5 over each SRAM     2.00         24.00          6.00         Crosses the SRAMs' Metal4
                                                                   supply pins, meets TopMetal1
========================  ===========  =============  ===========  =============================

Vias join Metal1 to TopMetal1, TopMetal1 to TopMetal2, and Metal4 to Metal5 to
TopMetal1 over the SRAMs. The Metal5 straps are narrow and sparse because
signals cross the survivor column on Metal5. The static drop at the workload's
power is given in the README with the run that measured it.

8 Test
======

Scan replaces every flop. The chains are stitched after global placement, in
a serpentine over horizontal strips of 40 um, so that each chain follows the
placement. There are eight chains, seven on ``clk`` cut to equal length along
the serpentine and one on ``axi_clk``. In the first placement they held 779 or
778 flops on ``clk`` and 339 on ``axi_clk``.

The first stage of each reset synchronizer joins its chain just ahead of its
second stage, so that its output reaches nothing else and no chain ends on
it. A buffer beside the last flop of each chain drives ``scan_out``, because
that flop's output already carries its functional loads. The SRAM macros are
not in the chains and have no test access.

The chain order changes with every placement and is written out by the scan
stage. The project's scan-shift check shifts a pattern through every chain of
the final netlist.

9 Late changes
==============

9.1 Context issue priority (ECO 1)
----------------------------------

In the ECO 1 revision a layer whose input buffer is more than three-quarters
full is served ahead of the round robin of section 2.4. The fullest buffer is
then drained first, before it stops ``sb_ready`` for every layer.

A layer is *urgent* in a cycle when its fill count (``FILL``, section 2.2) is
above 12 and it could take a step in that cycle under section 2.4, the free
cycle after a step aside. It is then used, has a complete step, may write its
next survivor step and is not restarting. At the end of every cycle the first
urgent layer after the layer issued last, in the order A, B, C, is registered
as the *priority layer*. In the next cycle the issue logic searches for a
layer to issue from the priority layer onwards, instead of from the layer
after the one issued last. With no urgent layer nothing is registered and the
search is that of section 2.4. A step issued by priority becomes the layer
issued last, like any other step.

The fill count is therefore sampled in the cycle before the issue decision.
With 32 ACS units that cycle is the free cycle after a step or a cycle with
no step, so the pops of all earlier steps are counted. A beat written at the
end of the sampling cycle counts from the next decision. The rules give the
issue order below.

=====================================  ================================================================
Case                                   Issue order
=====================================  ================================================================
No layer urgent                        Round robin of section 2.4
One layer urgent                       That layer takes every step it can, one in two cycles, until its
                                       fill count is sampled at 12 or less
Two or three layers urgent             The urgent layers take turns in the order A, B, C, starting after
                                       the layer issued last. The other layers wait
Priority layer cannot take the step    The priority layer is restarting or has no complete step in the
                                       decision cycle. The search goes on to the layers after it, as in
                                       section 2.4
Urgent layer sampled at 12 or less     Round robin of section 2.4 from the next decision, starting after
                                       the layer issued last, which is normally the layer that has just
                                       reached the mark
=====================================  ================================================================

The priority only moves the start of the search. A step is issued in every
cycle in which the round robin alone would issue one, so the array is as busy
as in the base revision and the peak of 60.95 Mbit/s is unchanged. The
sustained workload of the testbench still measures 60.95 Mbit/s. A layer at
or below the mark waits while another layer stays urgent, so its wait is no
longer bounded by the four cycles of section 3.2. A layer whose own beats keep
arriving becomes urgent at 13 beats and takes its turn. Only the last steps of
a layer whose input has paused can wait longer, until the urgent layers reach
the mark.

The change lies in the issue logic (``u_trellis.u_issue``), in front of the
registered context select. Its parts are listed below.

=============  ====================================================================
Part           Description
=============  ====================================================================
Register       ``priority_pick[1:0]`` (0 none, 1 A, 2 B, 3 C). Two flops on the
               free-running ``clk``, loaded in every cycle with no enable, cleared
               by the synchronized core reset. A restart needs no action, because
               a restarting layer is not urgent
Logic          Three compares of a fill count with 12, the urgent terms, a
               three-way round-robin pick and the select of the search start
Timing         The pick is registered, and the search-start select works from
               registers in parallel with the step-ready logic, so the path from
               the fill counts through the grant to the buffer pop gains no level
=============  ====================================================================

9.2 Transport error indicator (ECO 2)
-------------------------------------

Revision eco2 marks uncorrectable packets in their own header. While the
control bit ``TEI_EN`` is set, a packet delivered with ``ts_error`` high has
bit 7 of its second byte set, which is the transport error indicator of the
MPEG-2 transport stream header. The bit is ORed into the byte, so a received
1 is never cleared, and corrected and error-free packets leave as in the base
revision. The register bit, the packet on which a write takes effect and the
effect of each reset are given in *ODEC Interface Specification*, section
5.2.

``TEI_EN`` is one flop on ``axi_clk`` in the register file (``tei_enable`` in
``odec_regs``), cleared by the AXI reset only. The packet output reads it as a
level, as the core reads the layer enables of ``CTRL`` (section 5.1), over a
synchronous path of one core cycle with no synchronizer and no core register.
It is read at the ``clk`` edge that loads the packet's second byte into the TS
output register. ``ts_start`` still holds the first byte's flag at that edge,
so the mark needs no byte count. The added logic is listed below.

==========================  ===========  ======================================================
Logic                       Clock        Function
==========================  ===========  ======================================================
``tei_enable`` flop         ``axi_clk``  Loaded from ``s_axi_wdata[3]`` by a ``CTRL`` write
``CTRL`` read data, bit 3   ``axi_clk``  Returns ``tei_enable``
Mark                        ``clk``      ``ts_start`` AND the packet's error flag AND
                                         ``tei_enable``, ORed into bit 7 of the byte loaded
                                         into ``ts_data``
==========================  ===========  ======================================================

The mark joins the next-state logic of ``ts_data[7]``, which keeps its leaf
clock gate (enabled by the byte load). ``tei_enable`` is loaded by the
``CTRL`` write strobe, which already enables the three layer-enable flops. A
fourth flop on that strobe would get a new leaf clock gate, which the frozen
clock tree cannot take. The revision's synthesis settings therefore name the
flop in ``LEAF_GATE_EXCLUDE``, and synthesis keeps its enable as a
multiplexer in front of the flop. ``tei_enable`` is a plain flop on a
free-running ``axi_clk`` leaf.
