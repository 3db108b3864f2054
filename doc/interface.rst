=====================================
Caliper-IMG imaging engine: interface
=====================================

1. Ports
========

The block has four interfaces and a scan port. The table below lists every
port. Directions are seen from the block.

=======================  =====  ====  ==========  ==================================================
port                     dir    bits  clock       function
=======================  =====  ====  ==========  ==================================================
``clk``                  in     1                 core clock, 1.0 GHz
``rst_n``                in     1     clk         core reset, active low, synchronous
``s_axis_tdata``         in     32    clk         four antennas a beat, byte ``k`` = antenna ``4b + k``
``s_axis_tvalid``        in     1     clk         beat valid
``s_axis_tready``        out    1     clk         beat register can take a beat
``s_axis_tlast``         in     1     clk         last beat of a sample
``m_axis_tdata``         out    64    clk         two pixels a beat
``m_axis_tvalid``        out    1     clk         output beat valid
``m_axis_tready``        in     1     clk         downstream takes the beat
``m_axis_tlast``         out    1     clk         last beat of an image
``s_axil_aclk``          in     1                 AXI4-Lite clock ``lite_clk``, ``clk`` divided by 2
``s_axil_aresetn``       in     1     lite_clk    AXI4-Lite reset, active low, synchronous
``s_axil_awaddr``        in     16    lite_clk    write byte address
``s_axil_awvalid``       in     1     lite_clk
``s_axil_awready``       out    1     lite_clk
``s_axil_wdata``         in     32    lite_clk
``s_axil_wstrb``         in     4     lite_clk    byte strobes
``s_axil_wvalid``        in     1     lite_clk
``s_axil_wready``        out    1     lite_clk
``s_axil_bresp``         out    2     lite_clk    OKAY, SLVERR or DECERR
``s_axil_bvalid``        out    1     lite_clk
``s_axil_bready``        in     1     lite_clk
``s_axil_araddr``        in     16    lite_clk    read byte address
``s_axil_arvalid``       in     1     lite_clk
``s_axil_arready``       out    1     lite_clk
``s_axil_rdata``         out    32    lite_clk
``s_axil_rresp``         out    2     lite_clk    OKAY, SLVERR or DECERR
``s_axil_rvalid``        out    1     lite_clk
``s_axil_rready``        in     1     lite_clk
``scan_en``              in     1                 scan shift enable, 0 in functional mode
``test_mode``            in     1                 opens every clock gate, 0 in functional mode
``scan_in``              in     8                 chain inputs
``scan_out``             out    8                 chain outputs
=======================  =====  ====  ==========  ==================================================

``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast`` and
all AXI4-Lite outputs are driven from flip-flops. ``m_axis_tready`` and
``s_axis_tvalid`` drive only flip-flop inputs.

2. Input stream
===============

A sample is 64 beats. Beat ``b`` carries antennas ``4b`` to ``4b + 3``, and
TLAST must come with beat 63. The beat register in ``axis_in`` holds one
beat. ``s_axis_tready`` is high in every cycle in which that register is
empty, the core is out of reset and the reset clear has ended. A beat is
taken in a cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both
high. The register may take the first beat of the next sample while the
engine still transforms the previous one.

The gridder takes the four antennas of a beat in byte order, antenna ``4b``
first, while the sequencer is in its grid phase. It takes an antenna only on
every second cycle of a fixed cadence, so a beat that comes after a gap can
wait one cycle for its first antenna. An antenna is accepted in the cycle the
gridder takes it. The register empties after the fourth, and
``s_axis_tready`` rises in the next cycle. With ``s_axis_tvalid`` always
high a sample is taken in 512 cycles.

A sample is malformed when TLAST comes with a beat other than 63, or beat 63
comes without TLAST. The table gives the outcome.

=================================  ==================================================================
case                               outcome
=================================  ==================================================================
TLAST with beat ``b`` < 63         beat ``b`` discarded, sample dropped
beat 63 without TLAST              beat 63 and every later beat up to and including the next TLAST
                                   discarded, sample dropped
=================================  ==================================================================

A dropped sample does not count in the integration, increments
``DROP_COUNT``, and is followed by a clear of the four grids (256 cycles),
after which the engine takes the next sample. When the beats of a sample come
without gaps and the drop is found on a beat after beat 0, beat 1 of the next
sample, offered at once, is taken 272 cycles after the beat that shows the
drop. A drop found during a clear adds one more clear after it. Discarded
beats are taken with ``s_axis_tready`` high and have no other effect.
Antennas of a dropped sample that were already gridded are removed by the
clear.

3. Output stream
================

An image is 512 beats, in order of ``l`` and then ``m``. Beat
``16 l + i`` holds pixel ``(l, 2i)`` in bits [31:0] and pixel ``(l, 2i + 1)``
in bits [63:32]. TLAST comes with beat 511. ``m_axis_tvalid`` stays high,
and ``m_axis_tdata`` and ``m_axis_tlast`` stay unchanged, until the beat is
taken. The output buffer holds 16 beats. When ``m_axis_tready`` is held low
the engine stops at the start of the next column store of the last sample
until the buffer is empty, and then continues; nothing is lost, and the input
stream waits behind it.

4. Image and integration
========================

The pixel ``(l, m)`` is defined in the datasheet, Arithmetic. ``l`` is the
frequency index conjugate to ``u`` and ``m`` the one conjugate to ``v``,
both from 0 to 31 without a shift, so index 0 is the phase centre and
indices 16 to 31 are the negative frequencies.

The integration length ``INT_LEN`` is copied into the core when the row pass
of the first good sample of an integration begins. A length of 0 is taken as
1. An image leaves after that many good samples. A write of ``INT_LEN`` or an
AXI4-Lite reset during an integration takes effect at the next integration.

5. AXI4-Lite
============

5.1 Transfers
-------------

The slave takes one write and one read at a time. A write is in progress
from the cycle in which it is taken until its B handshake, and a read until
its R handshake. ``s_axil_awready`` and ``s_axil_wready`` rise together for
one cycle, the cycle after ``s_axil_awvalid`` and ``s_axil_wvalid`` are seen
high with no write in progress, and the write is taken in that cycle.
``s_axil_arready`` rises in the same way for a read, the cycle after
``s_axil_arvalid`` is seen high with no read in progress. ``s_axil_bvalid``
holds until ``s_axil_bready``, and ``s_axil_rvalid`` until
``s_axil_rready``. Bits [1:0] of an address are ignored. Byte strobes apply
to every writable location.

The response of a register access, or of an access to an unmapped address,
is first valid at the second ``lite_clk`` edge after the one that takes it. A
table or screen access goes through ``cfg_port`` to the core. It waits for a
cycle in which the engine does not use that macro. The engine uses the table
and each screen at most every second cycle, so the access always completes,
in at most 16 ``lite_clk`` cycles. A table or screen write is a
read-modify-write of the macro word in the core, so byte strobes and single
screen values need no mask. When a read and a write wait for the core at the
same time, the write is performed first.

5.2 Register map
----------------

The map below gives every location. Unmapped addresses complete with DECERR;
reads return 0 and writes are ignored. Writes to read-only registers complete
with OKAY and change nothing.

===========  ================  ======  ==========  =============================================================
address      name              access  reset       contents
===========  ================  ======  ==========  =============================================================
0x0000       ``ID``            RO      0x43494D47  block identifier
0x0004       ``PARAM``         RO      LANES       [3:0] ``LANES``
0x0008       ``INT_LEN``       RW      1           [15:0] samples per image, 0 taken as 1
0x000C       ``STATUS``        RO      0           [0] core ready (out of reset and its clear),
                                                   [1] engine busy (a sample is in its rows or columns)
0x0010       ``SAMPLE_COUNT``  RO      0           [15:0] good samples in the current integration
0x0014       ``DROP_COUNT``    RO      0           [15:0] dropped samples since ``rst_n``, saturating
0x0018       ``IMAGE_COUNT``   RO      0           [15:0] images sent since ``rst_n``, wrapping
0x0400-07FC  ``TABLE``         RW      none        entry of antenna ``(addr - 0x400) / 4``
0x1000-1FFC  ``SCREEN1``       RW      none        screen value of layer 1 at ``32 l + m = (addr - 0x1000) / 4``
0x2000-2FFC  ``SCREEN2``       RW      none        layer 2, as ``SCREEN1``
0x3000-3FFC  ``SCREEN3``       RW      none        layer 3, as ``SCREEN1``
===========  ================  ======  ==========  =============================================================

Bits outside the listed fields read 0 and writes to them are ignored, so a
read of ``INT_LEN`` returns bits [15:0] of the value last written, or the
reset value.

``STATUS``, ``SAMPLE_COUNT``, ``DROP_COUNT`` and ``IMAGE_COUNT`` are core
registers, read directly by the AXI4-Lite side. They read 0 while the core is
in reset. A good sample counts in ``SAMPLE_COUNT`` at the end of its column
pass, and the last sample of an integration returns the count to 0, so it
reads from 0 to one less than the length of the integration in progress. An
image counts in ``IMAGE_COUNT`` when its beat with TLAST is taken on
``m_axis``, and the register holds the new count from the ``clk`` edge after
that handshake.

6. Shared resources
===================

The cases below are those in which two requests meet on one address or
resource. Each gives its outcome, or states that the order is free.

==========================================================  ================================================================
case                                                        outcome
==========================================================  ================================================================
table or screen access while the engine uses that macro     the access waits for a free cycle of that macro (at most one
                                                            cycle in two is taken by the engine) and then completes normally
screen write during a column pass                           pixels stored after the write use the new value, pixels stored
                                                            before it the old one; which sample sees it first is free
table write during gridding                                 an antenna is looked up when the gridder accepts it; antennas
                                                            accepted after the write's response use the new entry, and
                                                            antennas accepted before the write is taken the old one
table or screen access in ``rst_n`` or the clear after it   completes with SLVERR without waiting for the macro, within 5
                                                            ``lite_clk`` cycles of being taken; a write is dropped and a
                                                            read returns 0
access outstanding when ``rst_n`` asserts                   completes with SLVERR; the write may or may not have been made
table or screen access in the clear after a dropped sample  served normally; the table and screens are idle
``s_axil_aresetn`` with an access in the core               the access is made completely or not at all, and no response is
                                                            given for it after the reset
two antennas in one grid word, one after the other          both voltages are added, in acceptance order (forwarding of the
                                                            whole word)
read and write to the core at the same time                 the write first
``INT_LEN`` written during an integration                   used from the next integration
``s_axil_aresetn`` during an integration                    ``INT_LEN`` returns to 1 for the next integration; the one in
                                                            progress keeps its length
``m_axis_tready`` low                                       the engine waits at the next column store, nothing is lost
==========================================================  ================================================================

7. Resets
=========

``rst_n`` must be held low for at least 4 ``clk`` cycles and
``s_axil_aresetn`` for at least 2 ``lite_clk`` cycles. Both are sampled on the
rising edge of their own clock. The first cycle after a reset ends is the
first rising edge at which the reset input is seen high.

The block registers each reset input once, and its ready registers also
see the reset input itself. The table below gives the rising edges at which
each handshake output is low during a reset, counted among the edges at
which that reset input is seen low.

==========================================================  ======================  ================================
output                                                      low at                  until
==========================================================  ======================  ================================
``s_axis_tready``                                           second and later        the end of the clear after
                                                            edges of ``rst_n``      ``rst_n``
``m_axis_tvalid``                                           third and later edges   the first beat of the next image
                                                            of ``rst_n``
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``   second and later        a transfer offered after the
                                                            edges of                reset
                                                            ``s_axil_aresetn``
``s_axil_bvalid``, ``s_axil_rvalid``                        third and later edges   the response to a transfer
                                                            of ``s_axil_aresetn``   taken after the reset
==========================================================  ======================  ================================

An output beat, or a B or R response, can therefore still be taken at the
first two edges of a reset, and an input beat or an AXI4-Lite transfer at
the first.

A beat taken on ``s_axis`` at the first edge of ``rst_n`` is lost. A source
that is not reset with ``rst_n`` continues with the rest of its sample,
which is dropped as malformed (section 2). An image cut by ``rst_n`` ends
without TLAST, and the next image follows on the stream.

After ``rst_n`` the core clears the grids for 256 cycles. ``STATUS[0]``
rises 257 cycles after the first cycle after the reset ends, and
``s_axis_tready`` is first high one cycle later, 258 cycles after it. No
table or screen access is made before ``STATUS[0]`` rises.

After ``s_axil_aresetn`` the AXI4-Lite readies can first be high at the third
rising edge at which the reset input is seen high.

Until the first reset of each domain has reached its registers, after two
rising edges of its clock, the block's outputs are undefined and no
transfer may be taken from them.
