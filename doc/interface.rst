.. ============================================================================
.. interface.rst
.. ODEC ports, registers and access rules
.. ============================================================================

================================
ODEC Interface Specification
================================

1 Ports
=======

All ports are listed below. Inputs are sampled and outputs are driven on the
rising edge of the clock given. No combinational path runs from an input port
to an output port.

=================  =====  =====  ========  =====  ==========================================================================
Port               Dir    Width  Clock     Edge   Description
=================  =====  =====  ========  =====  ==========================================================================
clk                in     1                north  Core clock, 121.905 MHz
rst_n              in     1                north  Core reset, active low, asynchronous to the port
axi_clk            in     1                north  AXI clock, ``clk`` divided by two, rising edges aligned
axi_rst_n          in     1                north  AXI reset, active low, asynchronous to the port
sb_valid           in     1      clk       west   Soft-bit beat valid
sb_ready           out    1      clk       west   Soft-bit beat accepted when high with ``sb_valid``
sb_soft0           in     4      clk       west   First soft value, two's complement, positive for a 0
sb_soft1           in     4      clk       west   Second soft value
sb_layer           in     2      clk       west   Layer of the beat: 0 = A, 1 = B, 2 = C, 3 = discarded
sb_frame           in     1      clk       west   Beat is the first of an OFDM frame
tmcc_strobe        in     1      clk       west   ``tmcc_data`` is a new TMCC word
tmcc_data          in     40     clk       west   TMCC transmission parameters
ts_valid           out    1      clk       east   TS byte valid
ts_ready           in     1      clk       east   TS byte taken when high with ``ts_valid``
ts_data            out    8      clk       east   TS byte
ts_start           out    1      clk       east   First byte of a packet
ts_error           out    1      clk       east   Packet is uncorrectable
ts_layer           out    2      clk       east   Layer of the packet
s_axi_awvalid      in     1      axi_clk   north  Write address valid
s_axi_awready      out    1      axi_clk   north  Write address ready
s_axi_awaddr       in     12     axi_clk   north  Write byte address
s_axi_wvalid       in     1      axi_clk   north  Write data valid
s_axi_wready       out    1      axi_clk   north  Write data ready
s_axi_wdata        in     32     axi_clk   north  Write data
s_axi_wstrb        in     4      axi_clk   north  Write byte strobes
s_axi_bvalid       out    1      axi_clk   north  Write response valid
s_axi_bready       in     1      axi_clk   north  Write response ready
s_axi_bresp        out    2      axi_clk   north  Write response
s_axi_arvalid      in     1      axi_clk   north  Read address valid
s_axi_arready      out    1      axi_clk   north  Read address ready
s_axi_araddr       in     12     axi_clk   north  Read byte address
s_axi_rvalid       out    1      axi_clk   north  Read data valid
s_axi_rready       in     1      axi_clk   north  Read data ready
s_axi_rdata        out    32     axi_clk   north  Read data
s_axi_rresp        out    2      axi_clk   north  Read response
irq                out    1      axi_clk   north  Interrupt, active high, level
test_mode          in     1                south  Test mode, opens the root clock gates and bypasses the reset synchronizers
scan_en            in     1                south  Scan shift enable, opens every clock gate
scan_in            in     8      both      south  Scan chain inputs, chains 0 to 6 on ``clk``, 7 on ``axi_clk``
scan_out           out    8      both      south  Scan chain outputs
=================  =====  =====  ========  =====  ==========================================================================

In functional use ``test_mode`` and ``scan_en`` are held at 0. ``scan_in`` and
``scan_out`` are joined to the chains after placement, and ``scan_out`` is 0
in the RTL. Bit 0 of each soft value, bits 31:3 of ``s_axi_wdata`` and bits
3:1 of ``s_axi_wstrb`` are not read.

2 Transfers
===========

2.1 Soft-bit input
------------------

A beat is taken in a ``clk`` cycle in which ``sb_valid`` and ``sb_ready`` are
high. ``sb_ready`` is a register shared by the three layers, and a full buffer
of one layer stops the beats of every layer. It may fall at any time and never
depends on the current beat's layer. The source may raise ``sb_valid`` before
``sb_ready``. A beat that has not been taken may be withdrawn or changed.
Beats of the three layers may come in any order. Each layer's beats between
two ``sb_frame`` beats form that layer's frame, which must hold at least 512
trellis steps. Transmitters that follow ARIB STD-B31 send whole puncture
periods in each frame. Values of an incomplete step at the end of a frame are
discarded.

2.2 TMCC
--------

``tmcc_data`` is taken in every cycle with ``tmcc_strobe`` high, and the last
word taken becomes the frame word at the next ``sb_frame`` beat. A strobe in
the same cycle as an ``sb_frame`` beat, or later, counts for the next frame.

2.3 TS output
-------------

A byte is taken in a cycle in which ``ts_valid`` and ``ts_ready`` are high.
While ``ts_valid`` is high and ``ts_ready`` low, every TS output holds its
value. ``ts_valid`` may fall between the bytes of a packet. Every packet has
188 bytes, and ``ts_start`` marks the first. ``ts_error`` and ``ts_layer`` are
constant over a packet. Packets of different layers never interleave.

For each layer, the first packet delivered after the layer starts is the one
whose sync byte follows the eleventh packet end, counted from the byte that
leaves the deinterleaver at the layer's first frame start (*ODEC
Specification*, section 2.11). In a standard broadcast that sync byte leaves
2,243 byte slots after the frame start, and the packets before it come from
delay lines that were not yet filled. Packets of one layer are delivered in order, and packets are delivered
in the order in which their codewords were completed.

Nothing flushes the decoder. A traceback pass decodes a survivor block only
once the next block of the layer is complete, and a packet leaves the
deinterleaver only when the byte that enters in the slot of its last byte has
been decoded. When a layer's input stops, its last 64 to 127 trellis steps stay
undecoded, and the packets that wait on them are delivered only when more input
of that layer arrives.

2.4 AXI4-Lite
-------------

The slave accepts one write and one read at a time, and the two run
independently. Its ready outputs are registers, so that no combinational path
runs from an input port to an output port. The handshakes are timed as below,
in ``axi_clk`` cycles.

=======  ==========================================================  ===========================================
Channel  Ready raised for one cycle, in the cycle after a cycle in    Response
         which
=======  ==========================================================  ===========================================
Write    ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, no     ``s_axi_bvalid`` with ``s_axi_bresp`` in the
         ready is high, and ``s_axi_bvalid`` is low or                cycle after the transfer, held until
         ``s_axi_bready`` is high (``s_axi_awready`` and              ``s_axi_bready``
         ``s_axi_wready`` rise together)
Read     ``s_axi_arvalid`` is high, ``s_axi_arready`` is low, and     ``s_axi_rvalid`` with ``s_axi_rdata`` and
         ``s_axi_rvalid`` is low or ``s_axi_rready`` is high          ``s_axi_rresp`` in the cycle after the
                                                                      transfer, held until ``s_axi_rready``
=======  ==========================================================  ===========================================

A request must be held until it is taken. The slave takes at most one write
and one read every two ``axi_clk`` cycles. A write acts, and a read samples its
register, at the edge of the transfer. ``s_axi_rdata`` and the responses hold
their last values after their valid falls.

Bytes with ``s_axi_wstrb`` low are not written. All writable fields sit in
byte lane 0, so a write with ``s_axi_wstrb[0]`` low changes nothing and is
answered ``OKAY``. Addresses are byte addresses with bits 1:0 at 0. A
misaligned or unmapped address gives ``SLVERR`` (2) whatever the strobes,
reads 0 and writes nothing. Other accesses give ``OKAY`` (0). Writes to read-only registers are
ignored with ``OKAY``.

3 Registers
===========

3.1 Map
-------

The registers are listed below. Domain is where the register is held. A core
register read over AXI returns the value that the register held before the
``axi_clk`` edge that takes the read address.

======  ============  ======  ======  ============  ==================================================
Offset  Name          Access  Domain  Reset         Description
======  ============  ======  ======  ============  ==================================================
0x000   ID            RO      AXI     0x0DEC0100    Block identifier and revision
0x004   CTRL          RW      AXI     0x00000007    Control
0x008   STATUS        RO      core    0x00000000    Layer state
0x00C   IRQ_STATUS    W1C     AXI     0x00000000    Interrupt status
0x010   IRQ_ENABLE    RW      AXI     0x00000000    Interrupt enables
0x014   TMCC_HI       RO      core    0x00000000    Frame word bits 39:32 in bits 7:0
0x018   TMCC_LO       RO      core    0x00000000    Frame word bits 31:0
0x01C   FILL          RO      core    0x00000000    Input buffer fill counts
0x020   PKT_A         RO      AXI     0x00000000    Packets delivered, layer A
0x024   PKT_B         RO      AXI     0x00000000    Packets delivered, layer B
0x028   PKT_C         RO      AXI     0x00000000    Packets delivered, layer C
0x030   ERR_A         RO      AXI     0x00000000    Uncorrectable packets, layer A
0x034   ERR_B         RO      AXI     0x00000000    Uncorrectable packets, layer B
0x038   ERR_C         RO      AXI     0x00000000    Uncorrectable packets, layer C
0x040   FIX_A         RO      AXI     0x00000000    Packets with corrected bytes, layer A
0x044   FIX_B         RO      AXI     0x00000000    Packets with corrected bytes, layer B
0x048   FIX_C         RO      AXI     0x00000000    Packets with corrected bytes, layer C
0x050   CNT_CLEAR     WO      AXI     0x00000000    Counter clear, reads 0
======  ============  ======  ======  ============  ==================================================

3.2 Fields
----------

The fields of the registers with more than one field are given below.
Reserved bits read 0 and ignore writes.

============  ======  =============  ===========================================================
Register      Bits    Name           Description
============  ======  =============  ===========================================================
CTRL          0       LAYER_A_EN     Layer A may be used. Sampled at each ``sb_frame`` beat
CTRL          1       LAYER_B_EN     Layer B may be used
CTRL          2       LAYER_C_EN     Layer C may be used
CTRL          3       TEI_EN         Revision eco2 only (section 5.2). Reserved in the base
                                     and eco1 revisions, reads 0
CTRL          31:4    reserved       Kept for later changes
STATUS        2:0     LAYER_USED     Used set under the current frame word, bit 0 for A
STATUS        3       FRAME_SEEN     An ``sb_frame`` beat was taken since the core reset
IRQ_STATUS    0       FRAME          An ``sb_frame`` beat was taken
IRQ_STATUS    1       TMCC_CHANGE    The frame word differs from the previous frame word
IRQ_STATUS    2       UNCORRECTABLE  An uncorrectable packet was delivered, any layer
IRQ_ENABLE    2:0     as IRQ_STATUS  ``irq`` is high while any enabled status bit is set
FILL          4:0     FILL_A         Beats in layer A's input buffer, 0 to 16
FILL          12:8    FILL_B         Beats in layer B's input buffer
FILL          20:16   FILL_C         Beats in layer C's input buffer
CNT_CLEAR     0       CLEAR          Writing 1 clears all nine counters
============  ======  =============  ===========================================================

Counters are 32 bits wide and wrap. A packet counts as corrected when its
codeword had at least one correction, even when every correction was in the
parity bytes, and an uncorrectable packet is never counted as corrected. The
fill counts leave out a beat that is taken but not yet written (one cycle).
After a core reset the frame word is 0, and the first frame word that is not
0 raises TMCC_CHANGE.

``irq`` is a register output in the ``axi_clk`` domain. It is computed from
the next values of ``IRQ_STATUS`` and ``IRQ_ENABLE``. It therefore changes at
the same ``axi_clk`` edge as the status or enable bit that moves it.

3.3 Events
----------

Each core event is recorded at one ``axi_clk`` edge, the *recording edge*.
The events and what they change are listed below. The handshake edge *H* is
the ``clk`` edge at which the beat or byte named is taken.

====================  ==========================================  ==========================================
Event                 Handshake at *H*                            Changed at the recording edge
====================  ==========================================  ==========================================
Frame                 ``sb_frame`` beat                           IRQ_STATUS.FRAME
TMCC change           ``sb_frame`` beat with a new frame word     IRQ_STATUS.TMCC_CHANGE
Packet                Last (188th) byte of a packet on ``ts_*``   PKT of the packet's layer
Uncorrectable packet  Last byte of a packet with ``ts_error``     ERR of its layer, IRQ_STATUS.UNCORRECTABLE
Corrected packet      Last byte of a packet with corrections      FIX of its layer
====================  ==========================================  ==========================================

The event pulses in the ``clk`` cycle after *H*. The recording edge is the
first ``axi_clk`` edge at least two ``clk`` cycles after *H*, which is
*H* + 2 cycles when that edge is an ``axi_clk`` edge and *H* + 3 otherwise.
The counter increments and the status bit sets at the recording edge, and
``irq`` changes at that edge when the bit is enabled. A read accepted at the
recording edge returns the value from before the event, and a read accepted
at a later edge the new value.

3.4 Requests that meet
----------------------

The outcomes below hold wherever two requests meet on one register or
resource.

=============================================================  ============================================================
Requests                                                       Outcome
=============================================================  ============================================================
A read and a write of one register accepted at the same        The read returns the value from before the write
``axi_clk`` edge
A core event and a write of 1 to its IRQ_STATUS bit at the     The bit stays set, so the event is not lost
recording edge
A core event and a counter clear at the recording edge         The counter becomes 1, so the event is counted after the
                                                               clear
Two core events of one kind for one layer                      Each is counted once. Packet events of one layer are at
                                                               least 188 core cycles apart, frame events far more
A ``CTRL`` write accepted at the ``clk`` edge that takes an    The frame takes the layer enables from before the write
``sb_frame`` beat
The internal AXI reset asserting at the ``clk`` edge that      The frame takes the layer enables from before the reset.
takes an ``sb_frame`` beat                                     A beat taken at a later edge takes the defaults
A TMCC strobe in the same cycle as an ``sb_frame`` beat         The strobed word waits for the next frame
Codewords of several layers completing together                Delivered in the order in which their last bytes are taken,
                                                               which the round robin sets. The order between layers is
                                                               free for verification
Byte traffic of the three layers on one deinterleaver bank     The order of the accesses is free, and each layer's bytes
                                                               keep their order
=============================================================  ============================================================

4 Resets
========

Each reset input is sampled by a two-stage synchronizer on its own clock. The
internal reset asserts at the second clock edge after the input falls and
releases at the second clock edge after it rises. Each input must stay low for
at least three cycles of its clock, with that clock running. Either reset may
be applied alone.

4.1 Core reset
--------------

While the core is in reset, ``sb_ready`` and ``ts_valid`` are low and every
layer is unused. Data in flight is lost, including a packet partly delivered.
A frame or packet event whose handshake is at the last ``clk`` edge before the
internal reset asserts is not counted. One whose handshake is at the edge
before that is counted only when the internal reset asserts at an ``axi_clk``
edge, and earlier events are counted. The register file keeps its values and
the AXI slave keeps serving. A read of a core register (STATUS, TMCC_HI,
TMCC_LO, FILL) during a core reset returns the core register's reset
value, which is 0. Core events are neither raised nor counted.

After the internal reset ends, ``sb_ready`` rises at the next ``clk`` edge, so
a beat offered from the first cycle is taken at the second ``clk`` edge after
the release. A read in the first ``axi_clk`` cycle after the reset ends
returns the reset values of the core registers. Decoding starts again at the
first ``sb_frame`` beat.

4.2 AXI reset
-------------

While the AXI domain is in reset, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` are low, and
a transfer in progress is abandoned without a response. Every AXI register
returns to its reset value, so decoding goes on with ``CTRL`` at its default
(every layer enabled) from the next frame start. Core events during an AXI
reset are not counted.

After the internal reset ends, a request held on the inputs from the first
``axi_clk`` cycle is taken at the second ``axi_clk`` edge after the release,
because the ready registers follow the request of the cycle before (section
2.4). Core events are counted from those whose pulse starts at or after the
``axi_clk`` edge that releases the internal reset.

5 Late changes
==============

5.1 Context issue priority (ECO 1)
----------------------------------

The ECO 1 revision adds no port, register or field, and ``ID`` keeps its
value. It changes only the order in which the layers take trellis steps
(*ODEC Specification*, section 9.1). At the ports this is seen in the fill
counts of ``FILL``, in the cycles in which ``sb_ready`` is low, and in the
order in which codewords of different layers complete, which section 3.4
leaves free for verification. When every used layer runs at rate 1/2, each
step takes exactly one beat, so ``FILL`` and ``sb_ready`` follow cycle by cycle
from the beats taken, the ready rule of *ODEC Specification*, section 2.2,
and the issue rules. At a punctured rate a step takes one or two soft values
in the order of the pattern (*ODEC Specification*, section 2.4), and a beat
leaves the buffer with the step that takes its second value, or alone, when
that value is discarded at a frame start (*ODEC Specification*, section 2.4).
At rate 7/8 that
is steps 0, 2, 4 and 6 of the pattern, so four beats last seven steps, and
``FILL`` follows from the pattern position of each layer as well.

5.2 Transport error indicator (ECO 2)
-------------------------------------

Revision eco2 adds the control bit below. In the base and eco1 revisions the
bit is reserved and reads 0. The reset value of ``CTRL`` stays 0x00000007, and
in this revision bit 3 of ``s_axi_wdata`` is read.

======  ========  ====  ======  ======  ======  =====  ================================================
Offset  Register  Bit   Name    Access  Domain  Reset  Description
======  ========  ====  ======  ======  ======  =====  ================================================
0x004   CTRL      3     TEI_EN  RW      AXI     0      Uncorrectable packets leave with bit 7 of their
                                                       second byte set
======  ========  ====  ======  ======  ======  =====  ================================================

While ``TEI_EN`` is 1, every packet delivered with ``ts_error`` high has bit 7
of its second byte (the transport error indicator) set on ``ts_data``. The bit
is ORed in and never cleared. Packets with ``ts_error`` low, and every other
byte, are delivered as in the base revision.

The packet output samples ``TEI_EN`` once per packet, at the ``clk`` edge that
puts the packet's second byte on ``ts_data`` (the edge after which
``ts_valid`` is first high with that byte). A write acts at the ``axi_clk``
edge of its transfer, *W*, which is the edge at which ``s_axi_bvalid`` rises.
A packet whose second byte is put on ``ts_data`` at *W* or earlier takes the
old value, and a packet whose second byte is put there at a later edge takes
the new one. With ``ts_ready`` high, the second byte follows the first by one
cycle, so a write takes effect from the first packet whose first byte is put
on ``ts_data`` at *W* or later.

An AXI reset clears ``TEI_EN`` at the edge at which the internal AXI reset
asserts (section 4). Packets whose second byte is put on ``ts_data`` after
that edge are not marked until the bit is written 1 again, and a read of
``CTRL`` in the first cycle after the reset ends returns 0x00000007. A core
reset leaves ``TEI_EN`` as it is. A read of ``CTRL`` during a core reset or in
the first cycle after it ends returns the bit as written, and uncorrectable
packets are marked again as soon as decoding restarts.
