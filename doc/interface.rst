.. ===========================================================================
.. interface.rst : Bobr-CE ports, registers, packets and resets
.. ===========================================================================

=================================
Bobr-CE Interface Specification
=================================

Bobr-CE delays, rotates and scales one complex 16-bit I/Q sample stream at
15.36 MS/s through eight taps. Samples enter and leave on the core clock. The
host programs the block with packets on a 32-bit AXI4-Stream command stream and
receives register values and event reports on a status stream, both on the host
clock. This document gives every port, register, packet and reset rule that a
user or a testbench needs. The arithmetic of the taps is given in the Bobr-CE
specification, section 3.

1 Ports
=======

The ports of ``bobr_ce`` are listed in the table below. All data ports are
sampled and driven on the rising edge of the clock named in the domain column.

===================  =====  ======  ========  ==================================================
Port                 Dir    Width   Domain    Function
===================  =====  ======  ========  ==================================================
``core_clk``         in     1       .         core clock, 122.88 MHz
``host_clk``         in     1       .         host clock, 100 MHz, asynchronous to the core clock
``test_clk``         in     1       .         scan shift clock, 25 MHz
``core_rst_n``       in     1       async     core reset, active low
``host_rst_n``       in     1       async     host reset, active low
``test_mode``        in     1       static    1 selects ``test_clk`` at both domain roots
``scan_en``          in     1       test      scan shift enable
``scan_in``          in     8       test      scan chain inputs
``scan_out``         out    8       test      scan chain outputs
``smp_in_i``         in     16      core      input sample, in-phase, two's complement
``smp_in_q``         in     16      core      input sample, quadrature, two's complement
``smp_in_valid``     in     1       core      input sample strobe
``smp_out_i``        out    16      core      output sample, in-phase
``smp_out_q``        out    16      core      output sample, quadrature
``smp_out_valid``    out    1       core      output sample strobe, one cycle per slot
``cmd_tdata``        in     32      host      command stream data
``cmd_tvalid``       in     1       host      command stream valid
``cmd_tlast``        in     1       host      last word of a command packet
``cmd_tready``       out    1       host      command word accepted when high with ``cmd_tvalid``
``sts_tdata``        out    32      host      status stream data
``sts_tvalid``       out    1       host      status stream valid
``sts_tlast``        out    1       host      last word of a status packet
``sts_tready``       in     1       host      status word taken when high with ``sts_tvalid``
===================  =====  ======  ========  ==================================================

In functional use ``test_mode`` and ``scan_en`` must be held at 0. The scan ports
are present in both revisions. ``scan_out`` is low in functional mode.

2 Sample Stream
===============

2.1 Slots
---------

Each input sample opens a slot of eight core cycles, and the eight taps are
served one per cycle within the slot. The slot sequencer starts on the first
accepted ``smp_in_valid`` after a core reset and then runs freely with a period
of eight cycles. The strobe is expected in the last cycle of each slot (the
cycle before the next slot opens). Once running, the sequencer behaves as
follows.

* A strobe in the expected cycle supplies the sample of the next slot.
* A slot whose expected cycle has no strobe is given a zero sample, and the gap
  counter ``CNT_GAP`` is incremented.
* A strobe in any other cycle is off the cadence. Its sample is dropped and
  ``CNT_REALIGN`` is incremented. The slot in progress completes all eight
  turns. The cycle eight cycles after the off-cadence strobe becomes the new
  expected cycle, so the next slot opens nine cycles after it, and a source
  that steps its phase once is taken again on its next strobe. The
  sequencer is idle in between, and no sample time passes while it is idle.

The first accepted strobe supplies the sample of the first slot. The first
slot after a core reset has the sample time held in ``TIME_LO`` and
``TIME_HI`` (0 unless loaded). A slot is complete only when all eight taps
have been served. The sample time and the history advance once for each
complete slot, so every tap advances exactly once per slot. Strobes sampled
on the first three rising edges of ``core_clk`` after ``core_rst_n`` rises
are ignored, because the reset synchronizer releases the sequencer after the
second of them and the input is armed on the third.

2.2 Output
----------

Each slot produces one output sample, marked by a one-cycle ``smp_out_valid``,
at a fixed latency from the strobe that opened the slot. The output sample of
slot n is the sum over the taps of the history interpolated at the tap's delay,
rotated by its phase and scaled by its gain, rounded and saturated to 16 bits
(Bobr-CE specification, section 3). While the engine is inactive the output
samples are zero and still marked valid. Output samples continue through input
gaps with the same latency. A core reset discards every slot in flight, so no
output strobe follows the reset until the first slot after it.

The output strobe of slot n is sampled exactly **36** ``core_clk`` edges after
the edge that sampled the input strobe that supplied its sample (or the edge at
which that strobe was expected). At zero programmed delay the output of slot n
carries the sample of slot n - 1, because the interpolation window needs one
sample beyond the output point. An impulse therefore leaves the block 8 + 36 =
**44 core cycles** after its strobe, within the limit of 48.

3 Command Stream
================

3.1 Packets
-----------

The command stream carries packets of 32-bit words. ``cmd_tlast`` marks the
last word of each packet. The first word of a packet is its header, laid out as
shown below.

==========  ========  =====================================================
Bits        Field     Meaning
==========  ========  =====================================================
31:28       opcode    0 no operation, 1 register write, 2 register read, 3 keyframe
27:24       .         reserved, written as 0 and ignored
23:16       tag       returned in status packets that answer this packet
15:8        .         reserved, written as 0 and ignored
7:0         address   register address (write and read packets)
==========  ========  =====================================================

Each opcode has a fixed length, given in the next table.

============  ======  ========================================================
Opcode        Words   Words after the header
============  ======  ========================================================
0 no-op       1       none
1 write       2       register data
2 read        1       none; the value returns in a read-data status packet
3 keyframe    7       keyframe words 0 to 5 (section 5)
============  ======  ========================================================

Packets are executed strictly in arrival order. A register read returns the
value after every earlier register write of the stream has taken effect.

3.2 Malformed packets
---------------------

A packet with an opcode from 4 to 15 is discarded through its ``cmd_tlast`` and
reported with error code 1. A packet whose ``cmd_tlast`` comes before its
length is discarded and reported with error code 2. A packet that has no
``cmd_tlast`` on its last word is discarded, together with every following word
up to and including the next ``cmd_tlast``, and reported with error code 3. A
discarded packet has no effect besides the report and the increment of
``CNT_PKT_ERR``. A write or read to an address that is not in the register map
has no effect and is reported with error code 4. A read of such an address is
also answered with a read-data packet holding 0, after the error report. A
write to a read-only register has no effect and no report.

3.3 Flow control
----------------

``cmd_tready`` is low while either reset or the ring reset handshake
(section 6.3) is in progress, while a register write or read is being served
(one to three host cycles for a host register or an unmapped address, and
until its crossing completes for a core register), and while the status queue
is full (section 4). It is
never held low because the keyframe ring is full: a keyframe that finds the
ring full is accepted, discarded, counted in ``CNT_KF_DROP`` and reported by a
keyframe-dropped status packet. The host can read ``RING_FREE`` to pace its
keyframes.

4 Status Stream
===============

Status packets are two words long. The first word is the header shown below,
and the second word, marked by ``sts_tlast``, carries data.

==========  ========  =====================================================
Bits        Field     Meaning
==========  ========  =====================================================
31:28       type      1 read data, 2 error, 3 keyframe dropped
27:24       .         0
23:16       tag       tag of the command packet that caused the report
15:0        info      read data: register address; error: error code;
                      keyframe dropped: tap number
==========  ========  =====================================================

The data word holds the register value for read data, the header word of the
offending packet for an error (0 for error code 5), and keyframe word 0 (start
time bits 31:0) for a dropped keyframe. The error codes are listed below.

======  =========================================================================
Code    Meaning
======  =========================================================================
1       unknown opcode
2       packet shorter than its opcode's length
3       packet longer than its opcode's length
4       register address not in the map
5       packet cut by a reset, discarded through its ``cmd_tlast``
======  =========================================================================

The status queue holds four packets, counting the one being presented on the
stream. The words of a packet are presented
back to back as long as ``sts_tready`` is high. While the queue is full the
decoder accepts no word, so status back-pressure can stall the command stream,
and no report is ever lost.

5 Keyframes
===========

5.1 Format
----------

A keyframe is 192 bits, sent as words 0 to 5 after the keyframe header and
stored as one ring entry. Its fields are laid out as follows.

======  ======  =========  ==============================================================
Word    Bits    Field      Format
======  ======  =========  ==============================================================
0       31:0    start      start time, bits 31:0 (sample count)
1       7:0     start      start time, bits 39:32
1       10:8    tap        tap number, 0 to 7
1       11      anchor     1 loads the delay and clears the phase
1       15:12   .          reserved, 0
1       31:16   gain       gain, unsigned 0.16
2       31:0    delay      delay in samples, unsigned 12.20 (anchor keyframes only)
3       31:0    doppler    phase increment per sample, signed, turns x 2^-32
4       31:0    chirp      Doppler increment per sample, signed, on the live Doppler LSB
5       23:0    slope      gain increment per sample, signed, on the live gain LSB
5       31:24   .          reserved, 0
======  ======  =========  ==============================================================

5.2 Order and application
-------------------------

Keyframes must be sent in start-time order, and in tap order within one start
time. Each tap has a pending register that holds its next keyframe. The head of
the ring moves into its tap's pending register as soon as that register is
free. The head moves at most once every six core cycles, so keyframes waiting
behind several pending keyframes that are applied together reach their
registers six cycles apart and can be late. A keyframe for a tap whose pending
register is full stays at the head of the ring, and the keyframes behind it
wait, until the pending keyframe has been applied.

A pending keyframe is applied on its tap's turn in the first slot, while the
engine is active, whose sample time T satisfies bit 39 of (T - start) mod 2^40
equal to 0. The host must therefore schedule keyframes at most 2^39 samples
(9.9 hours) ahead. A keyframe applied in a slot whose time is not equal to its
start time is late and is counted in ``CNT_LATE``. A keyframe with no other
keyframe ahead of it in the ring reaches a free pending register within nine
core cycles of the host edge that takes its last word. It is applied on time if
it is in that register by the second ``core_clk`` edge after the slot of its
start time opens (section 2.1), so a keyframe whose packet ends at least seven
core cycles before that slot opens is never late.

6 Resets
========

6.1 Reset pins
--------------

Both resets are asserted asynchronously and released through a synchronizer in
their own domain. Both clocks must run while either reset is asserted. Each
reset must be held low for at least **8 cycles of each clock (80 ns)**. This
covers the reset synchronizers and the two-flop synchronizers that carry a
reset into the other domain.

6.2 What each reset clears
--------------------------

The table below gives the state that each reset clears. The ring is cleared by
either reset through the ring reset handshake.

====================================  ==============  ==============
State                                 ``core_rst_n``  ``host_rst_n``
====================================  ==============  ==============
trajectories (live tap state)         cleared         kept
pending keyframes, ring, read side    cleared         cleared
ring write side, assembly buffer      cleared         cleared
history fill, sample time, sequencer  cleared         kept
core registers and counters           cleared         kept
packet decoder, status queue          kept            cleared
host registers and counters           kept            cleared
====================================  ==============  ==============

After a host reset alone the engine keeps playing its current segments: no
pending keyframe is applied once the reset has been seen in the core, and the
live state is never touched. After a core reset alone the decoder keeps its
state. A packet still open when ``cmd_tready`` falls is then cut: its
remaining words are discarded through ``cmd_tlast`` after the handshake
completes and it is reported with error code 5. A core reset during the
discard of a malformed packet adds no report.

After every host reset the decoder discards every word up to and including
the first ``cmd_tlast``, because it cannot know whether that word belongs to a
packet cut by the reset. The host must therefore send a single-word no-op
packet as its first packet after a host reset. A discarded stretch that is not
exactly one no-op word is reported with error code 5, tag 0 and data 0.

6.3 Ring reset handshake
------------------------

Either reset empties the ring without either side ever seeing a pointer jump.
The core side owns a request flag and the host side an acknowledge flag, each
carried to the other domain by a two-flop synchronizer.

1. A core reset sets the request at once. A host reset is seen in the core
   through a synchronizer, and the request is set on a core clock edge. While
   the request is set, the core applies no pending keyframe, reads no ring
   entry, and clears its read pointer, read capture and pending registers
   synchronously.
2. The host side holds its write pointer until it sees the request. It then
   clears the write pointer and the keyframe assembly buffer on a host clock
   edge and sets the acknowledge.
3. When the acknowledge is seen and neither reset is asserted, the core
   clears the request. When the host sees the request cleared, it clears the
   acknowledge. The core reads the ring again once it sees the acknowledge
   cleared.

``cmd_tready`` falls on a host clock edge, never in mid-cycle, when a core
reset alone starts the handshake. The request is set through the core reset
synchronizer's clear and the reset tree and reaches the ready register through
the two-flop synchronizer, so ``cmd_tready`` falls on the third host clock edge
after ``core_rst_n`` falls when the first edge captures the request. A request
that misses the first edge and a metastable capture add one edge each, so
``cmd_tready`` falls at most five host clock edges after ``core_rst_n`` falls.
A packet whose last word is taken on those edges completes as usual: a write
takes effect after the core reset ends, and a keyframe goes to the ring, which
the reset then clears. A packet still open when ``cmd_tready`` falls, including
one whose header was taken on those edges, is cut. ``cmd_tready`` is low from a
host reset until the handshake has completed.

6.4 Register crossings
----------------------

Register writes and reads use a four-phase handshake with a level request and
held address and data. A core register holds the written value by the time
``cmd_tready`` rises after the write packet. The held address and data are
never reset. A host reset in mid-handshake therefore leaves the core with
either the old value of the register or the whole new value. After either reset
no new request is raised until both request and acknowledge are seen low. A
register write that is crossing when the core is reset takes effect after the
core reset ends.

7 Registers
===========

The registers are 32 bits wide and reset to 0. Unused bits read as 0 and are
ignored on write.
Core registers are written through the register crossing and read through a
snapshot of the core value. Counters are 16 bits, saturate at 65,535 and are
cleared by their domain's reset. The register map is given below.

=======  ===================  ======  ======  ===============================================================
Addr     Name                 Domain  Access  Function
=======  ===================  ======  ======  ===============================================================
0x00     ``CTRL``             core    RW      bit 0 enable
0x01     ``KSCALE``           core    RW      bits 23:0 mantissa M, bits 28:24 exponent E
0x02     ``START_LO``         core    RW      engine start time, bits 31:0
0x03     ``START_HI``         core    RW      engine start time, bits 39:32 in bits 7:0
0x04     ``TIME_LO``          core    RW      sample time, bits 31:0
0x05     ``TIME_HI``          core    RW      sample time, bits 39:32 in bits 7:0
0x06     ``NOISE_LEVEL``      core    RW      noise level, bits 15:0 (final revision); reads 0 and ignores
                                              writes in the base, without an error report
0x08     ``STATUS``           core    RO      bit 0 engine active in the last slot that opened (0 before the
                                              first), bit 1 sequencer started since the core reset, bits 15:8
                                              pending valid per tap
0x10     ``CNT_GAP``          core    RO      slots given a zero sample
0x11     ``CNT_REALIGN``      core    RO      off-cadence strobes dropped
0x12     ``CNT_LATE``         core    RO      keyframes applied late
0x13     ``CNT_SAT_DELAY``    core    RO      delay saturations
0x14     ``CNT_SAT_GAIN``     core    RO      gain saturations
0x15     ``CNT_SAT_DOPPLER``  core    RO      Doppler saturations
0x16     ``CNT_SAT_OUT``      core    RO      output samples saturated (I or Q)
0x20     ``RING_FREE``        host    RO      free ring entries, 0 to 512
0x21     ``CNT_KF_DROP``      host    RO      keyframes dropped because the ring was full
0x22     ``CNT_PKT_ERR``      host    RO      malformed packets (error codes 1 to 4)
0x23     ``CNT_CUT``          host    RO      packets cut by a reset (error code 5)
0x24     ``ID``               host    RO      0x0B0B_0001 in the base, 0x0B0B_0002 in the final
=======  ===================  ======  ======  ===============================================================

The engine is active in slot n when ``CTRL`` bit 0 is set and bit 39 of
(T - START) mod 2^40 is 0, where T is the sample time of slot n. The enable and
the start time are read once at the start of each slot. ``KSCALE`` is read on
each tap's turn, so the taps of one slot can step with the old and the new
value. A write to ``TIME_LO`` is held. A write to ``TIME_HI`` loads the sample
time with the held low word and the new high bits at the next slot boundary, or
at once while the sequencer is idle. A read of ``TIME_LO`` returns the time of
the last complete slot and captures its bits 39:32, which the next read of
``TIME_HI`` returns. ``TIME_LO`` reads 0 until the first slot after a core
reset completes, and ``TIME_HI`` reads 0 until ``TIME_LO`` has been read.
``RING_FREE`` counts from the host's write pointer and its synchronized copy of
the read pointer, so it can read low by a few entries and never high.

8 Request Collisions
====================

The outcome wherever two requests meet on one address or resource is given in
the table below.

===============================================  ===========================================================
Case                                             Outcome
===============================================  ===========================================================
ring full when a keyframe completes              keyframe dropped, counted and reported; ``cmd_tready`` stays high
ring empty                                       no pending register is loaded; taps keep their segments
register written and read in one stream          packets execute in order; the read sees the write
core register written while the core updates it  the write wins (``TIME_HI`` is applied at the slot boundary)
keyframe and register write in flight together   order between them is free; a keyframe takes effect at its start time
keyframe for a tap whose pending register is     it waits at the ring head; later keyframes wait behind it
full
two keyframes of one tap due in one slot         the first is applied in that slot, the second at the next turn (late)
both resets asserted together                    each clears its own state; the ring handshake completes after both release
===============================================  ===========================================================
