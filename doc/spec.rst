.. ===========================================================================
.. spec.rst : Bobr-CE specification and implementation plan
.. ===========================================================================

===========================
Bobr-CE Specification
===========================

Bobr-CE is the fading channel emulator core of the vehicle and satellite link
emulator ASIC. It plays a motion scenario onto one complex stream of 16-bit I/Q
samples at 15.36 MS/s. Eight taps each delay the stream by a fractional number
of samples, rotate it by a Doppler phase and scale it by a gain, and the
combiner sums the taps. Each tap's delay, Doppler and gain follow a scenario of
keyframes that the host writes into a ring ahead of time.

The block is one flat level, ``bobr_ce``, in IHP SG13G2. It runs at 122.88 MHz
(eight core cycles per sample) with a 100 MHz host clock and holds 14 two-port
512x32 SRAM macros and about 30,000 standard cells. The ports, registers and
packets are specified in the Bobr-CE interface specification. This document
gives the units, the arithmetic, the clocks and resets, the floorplan and the
power plan.

Two revisions share one outline and one pin list. The base has no noise
injector. The final adds ``noise_gen``, selected at build time by the macro
``BOBR_CE_FINAL``. In the base its register, ``NOISE_LEVEL``, reads 0 and
ignores writes, without an error report.

1 Units
=======

Each input sample opens a slot of eight core cycles. Tap k is served in cycle k
of the slot by one shared datapath, so every unit below is time-multiplexed
over the taps. The units are listed below with their domain.

===================  ======  ================================================================
Unit                 Domain  Function
===================  ======  ================================================================
``cmd_decoder``      host    packet parse, register requests, keyframe assembly
``sts_encoder``      host    status queue and status packets
``reg_bank``         both    core and host registers, counters, write and snapshot crossings
``kf_ring``          both    512 x 192-bit ring in six macros, Gray pointers, ring reset
``seq``              core    slot sequencer, input register, sample time, engine activity
``traj_unit``        core    live tap state, pending keyframes, eight-stage recurrence
``hist_buf``         core    eight history banks, write path, read addressing, steering
``farrow``           core    cubic Lagrange interpolator in Horner form, I and Q
``cordic_rot``       core    16-iteration rotator with quadrant pre-rotation
``gain_mul``         core    gain multiply, I and Q
``combiner``         core    eight-term sum, round and saturate, output register
``noise_gen``        core    Gaussian source scaled by ``NOISE_LEVEL`` (final only)
===================  ======  ================================================================

SRAMs, clock gates, clock muxes and synchronizers are used only through the
wrappers ``sram_2p_512x32``, ``clk_gate``, ``clk_mux``, ``sync_2ff`` and
``rst_sync``. The SRAM wrapper ties ``A_DLY`` and ``B_DLY`` to 1, holds the BIST
port off and writes whole words.

1.1 Core timing of a slot
-------------------------

The sequencer announces each turn with ``turn_valid`` and ``turn`` (the tap
number) in cycles 0 to 7 of the slot, together with the slot's sample time and
activity. ``traj_unit`` presents the tap's integer delay, fraction, phase and
gain exactly three cycles after the turn is announced. The datapath then reads
the window from the history, interpolates, rotates, scales and accumulates.
The pipeline from the input strobe to the output strobe is 36 cycles long, as
budgeted below.

===================================================  ============
Step                                                 Core cycles
===================================================  ============
input register, slot opens                           2
turns of taps 0 to 7 (the last tap's turn)           7
tap parameters from ``traj_unit``                    3
window address, SRAM read, capture, steering         5
Farrow (coefficients, three multiply-adds)           8
CORDIC (pre-rotation merged with iteration 0)        8
gain multiply                                        2
last accumulate, round, saturate and output          1
total, strobe to output strobe                       36
===================================================  ============

An impulse at zero programmed delay appears in the output of the next slot,
so the figure ``latency_cycles`` is 8 + 36 = 44 cycles against the limit of 48.
The history write of the slot's sample overlaps the parameter step, so the
window of a tap at zero delay already holds the new sample.

1.2 Internal interfaces
-----------------------

The core units exchange the signals below. All are registered outputs on
``core_clk``.

========================  ==============  =======================================================
Signal                    From            Meaning
========================  ==============  =======================================================
``slot_open``             ``seq``         first cycle of a slot (turn of tap 0)
``slot_sample[31:0]``     ``seq``         sample of the slot, I in bits 31:16; zero for a gap
``turn_valid``            ``seq``         a tap is served this cycle
``turn[2:0]``             ``seq``         tap served this cycle
``slot_time[39:0]``       ``seq``         sample time of the slot
``slot_active``           ``seq``         engine active in this slot
``tap_valid``             ``traj_unit``   three cycles after ``turn_valid``
``tap_index[2:0]``        ``traj_unit``   tap of these parameters
``tap_delay[11:0]``       ``traj_unit``   integer delay D, 0 to 4,090
``tap_mu[15:0]``          ``traj_unit``   fractional delay, unsigned 0.16
``tap_phase[17:0]``       ``traj_unit``   phase, turns x 2^-18
``tap_gain[15:0]``        ``traj_unit``   gain, unsigned 0.16
``tap_active``            ``traj_unit``   the slot is active (zero output otherwise)
``kf_head_valid``         ``kf_ring``     ring head is in the read capture
``kf_head[191:0]``        ``kf_ring``     ring head keyframe (word 5 in bits 191:160)
``kf_pop``                ``traj_unit``   head moved into its tap's pending register
``ring_clear``            ``kf_ring``     ring reset in the core: clear pending keyframes
========================  ==============  =======================================================

2 Formats
=========

The live state of each tap is held in flops and is cleared by the core reset.
Its fields and formats are listed below. A signed field saturates where it can
cross a limit, and every saturation is counted.

============  =======  ============================  ===========================================
Field         Bits     Format                        Limit
============  =======  ============================  ===========================================
phase P       64       unsigned, turns x 2^-64       wraps
Doppler F     64       signed, turns x 2^-64         saturates at the signed limits
chirp C       32       signed, F LSB per sample      .
delay L       49       signed 13.36 (guard bit)      saturates at 0 and 4,090 samples
gain G        40       unsigned 16.24                saturates at 0 and 2^40 - 1
slope S       24       signed, G LSB per sample      .
============  =======  ============================  ===========================================

The delay step is derived from the Doppler through the programmed ratio K of
sample rate to carrier frequency, held as a 24-bit mantissa M and a 5-bit
exponent E with K = M x 2^-(24+E). At a 40 GHz carrier K is 3.84e-4, E is 11
and M keeps its full 24 bits.

3 Arithmetic
============

The arithmetic is defined on integers. Here ``>>`` is an arithmetic shift
(floor division by a power of two), ``sat(v, lo, hi)`` clamps and counts, and
``sx32`` sign-extends a 32-bit field. A saturation is counted only when the
value is outside its range, so a tap resting exactly at a limit is not
counted, while a tap pushed against a limit is counted on every turn. The reference model and the RTL follow
these definitions bit for bit.

3.1 Trajectory
--------------

On each turn of tap k in a slot with sample time T, while the engine is active:

.. code-block:: text

   if pending[k] and ((T - start) mod 2^40) < 2^39:
       F = sx32(doppler) << 32
       C = chirp
       G = gain << 24
       S = slope
       if anchor:
           L = sat(delay << 16, 0, 4090 << 36)      # counted in CNT_SAT_DELAY
           P = 0
       if T != start: CNT_LATE += 1
       pending[k] = 0

   D     = L >> 36                  # tap_delay
   mu    = (L >> 20) & 0xFFFF       # tap_mu
   phase = P >> 46                  # tap_phase
   g     = G >> 24                  # tap_gain

   step  = ((F >> 24) * M) >> (28 + E)
   P     = (P + F) mod 2^64
   F     = sat(F + C, -2^63, 2^63 - 1)               # CNT_SAT_DOPPLER
   L     = sat(L - step, 0, 4090 << 36)              # CNT_SAT_DELAY
   G     = sat(G + S, 0, 2^40 - 1)                   # CNT_SAT_GAIN

The delay and phase advance with the Doppler held before the chirp is added.
A counter advances at most once per turn, so an anchor delay that saturates
and a step that saturates in the same turn count as one delay saturation.
An ordinary keyframe leaves phase and delay running, so a segment change steps
neither. While the engine is inactive no keyframe is applied and no tap state
changes.

3.2 History
-----------

The sample of slot n (counted from the first slot after a core reset) is
written to bank n mod 8 at address (n div 8) mod 512, as the word
{I[15:0], Q[15:0]}. A gap slot writes zero. A sample older than the first slot
after the core reset reads as zero, which a saturating fill counter (0 to
4,096) decides. For tap k in slot n the window is

.. code-block:: text

   q0 = x[n - D],  q1 = x[n - 1 - D],  q2 = x[n - 2 - D],  q3 = x[n - 3 - D]

Every window holds two even and two odd samples, so the even and the odd banks
each return exactly two words per cycle. The largest delay of 4,090 keeps the
oldest read (n - 4,093) two samples clear of the bank that is written in the
same slot, which the macros do not arbitrate. It must not be raised.

3.3 Interpolator
----------------

For I and Q separately, with mu from section 3.1:

.. code-block:: text

   c3 = -q0 + 3*q1 - 3*q2 + q3
   c2 =  3*q0 - 6*q1 + 3*q2
   c1 = -2*q0 - 3*q1 + 6*q2 - q3
   c0 =  6*q1
   h  = c2 + ((c3 * mu) >> 16)
   h  = c1 + ((h  * mu) >> 16)
   h  = c0 + ((h  * mu) >> 16)
   f  = (h * 26531) >> 16

The coefficients are six times those of the cubic Lagrange interpolator on the
points q0 to q3, evaluated at mu between q1 and q2. The constant 26,531 divides
by six and by the CORDIC gain 1.64676 and multiplies by four, so f carries two
bits below the sample LSB and fits 18 signed bits (at most 100,000 in
magnitude).

3.4 Rotator
-----------

.. code-block:: text

   a = phase                                   # 18 bits, unsigned
   r = ((a + 32768) >> 16) & 3                 # quadrant
   z = ((a + 32768) & 0xFFFF) - 32768          # residual, -32768 .. 32767
   (x, y) = (fI, fQ), (-fQ, fI), (-fI, -fQ), (fQ, -fI)   for r = 0, 1, 2, 3
   for i in 0 .. 15:
       if z >= 0: x, y, z = x - (y >> i), y + (x >> i), z - A[i]
       else:      x, y, z = x + (y >> i), y - (x >> i), z + A[i]

x and y are 20-bit signed and never leave that range, because \|f\| is at most
100,000 and the CORDIC gain is 1.647. Each iteration uses the old x and y. The angle table is A = round(atan(2^-i) / 2pi x
2^18), which gives the values below.

.. code-block:: text

   32768 19344 10221 5188 2604 1303 652 326 163 81 41 20 10 5 3 1

3.5 Gain, noise and combiner
----------------------------

.. code-block:: text

   tI = (x * g) >> 16,  tQ = (y * g) >> 16
   accI = nI + sum over taps of tI,  accQ = nQ + sum over taps of tQ
   outI = sat((accI + 2) >> 2, -32768, 32767)     # CNT_SAT_OUT once per sample
   outQ = sat((accQ + 2) >> 2, -32768, 32767)

The output is zero in a slot in which the engine is inactive, with no noise
and no saturation count. In the base nI
and nQ are zero. In the final they come from a xorshift32 generator whose state
is set to 0x0B0B0001 by the core reset and advanced once on every turn of every
slot once the sequencer runs:

.. code-block:: text

   s ^= (s << 13) mod 2^32;  s ^= s >> 17;  s ^= (s << 5) mod 2^32
   r[k] = s >> 20                               # after the advance on turn k
   nI = ((r[0] + r[1] + r[2] + r[3] - 8190) * level) >> 14
   nQ = ((r[4] + r[5] + r[6] + r[7] - 8190) * level) >> 14

The sum of four uniform values is close to Gaussian, with a standard deviation
of 2,365 x level / 2^14 accumulator LSBs. The noise is the combiner's initial
value, so it is added ahead of rounding and saturation without a pipeline
stage, and both revisions have the same latency.

4 Clocks, Resets and Test
=========================

``core_clk`` (8.138 ns) and ``host_clk`` (10.0 ns) are asynchronous. The only
crossings are the ring's Gray pointers (one each way), the ring reset request
and acknowledge, the register write request with held address and data, the
register snapshot with held data, and each reset into the other domain. Every
crossing goes through ``sync_2ff``. The ring macros take ``host_clk`` on port A
(write) and ``core_clk`` on port B (read), and the pointer protocol keeps a
write and a read of one entry apart. The history macros take ``core_clk`` on
both ports.

Both resets assert asynchronously and release through ``rst_sync`` in their
own domain. The ring reset follows the handshake of the interface
specification, section 6.3, so neither side ever reads a pointer in mid-jump
and no flop that a running domain reads is cleared asynchronously.

Clock gates (``sg13g2_slgcp_1`` behind ``clk_gate``) gate the trajectory unit
and datapath while the engine is inactive, the keyframe assembly buffer, and
register groups.

The SRAM read data are captured in a register at the macro pins with no logic
in between, because the macro's slow-corner clock-to-output is 6.6 to 6.7 ns.
The macro clock pins are fed from each domain root by a short tree of their
own, so they are clocked ahead of the register leaves, which adds read time
and covers most of the macro input hold of 0.85 to 1.0 ns. The macro inputs
have more than 5 ns of setup slack with ideal clocks, so they can give up
the same lead.

4.1 Scan chains
---------------

Every flop is a scan flop. In ``shift`` mode ``test_mode`` is 1, both domains
run on ``test_clk`` through ``clk_mux`` wrappers at the domain roots, resets are
held inactive, and clock gates are transparent through their test enable
(``scan_en``). The chains are stitched by placement after detailed placement.
Core and host flops are on separate chains, each ending on a flop with a
reset and none starting or ending on a synchronizer. The last flop of each
chain drives its ``scan_out`` port through an AND gate with ``test_mode``, which
holds the port low in functional mode.

The seven core chains must be balanced within 10% of each other. The host
chain holds every ``host_clk`` flop and can be shorter than the core chains,
but not longer, because the longest chain sets the shift time. Filling it up
would need core flops behind a lockup latch and would not shorten the shift.
The chains of the signed-off base netlist are listed below.

=======  ============  ==============
Chain    Clock domain  Flops
=======  ============  ==============
0 to 2   ``core_clk``  1,115
3 to 6   ``core_clk``  1,114
7        ``host_clk``  729
=======  ============  ==============

A full load of the chains, overlapped with the unload of the previous
pattern, takes 1,115 ``test_clk`` cycles. At the 40 ns period of ``test_clk``
this is 44.6 us per pattern.

5 Floorplan
===========

The die is an L whose notch, the host-interface block of the chip, takes about
a quarter of the bounding box at the northeast corner. The outline is sized
from the trial netlist so that the base starts at 50% utilization
(standard-cell area over the core area less the macro footprints), and it is
fixed at RTL freeze. The figures and the macro arrangement are given in the
integration notes.

The pins are placed on the edges listed below.

=============================================  ==============================================
Edge                                           Ports
=============================================  ==============================================
south, in a gap below the interpolator         ``smp_in_*``, ``smp_out_*``
notch inner vertical edge, lower part          ``cmd_*``, ``sts_*``
west                                           clocks, resets, ``test_mode``, ``scan_*``
=============================================  ==============================================

6 Power
=======

Metal1 rails feed the rows. TopMetal1 stripes cover the whole core and are the
block's supply pins, which the chip feeds from TopMetal2. Metal5 stripes over
the macros cross their Metal4 supply pins. ``VDDARRAY!`` joins ``VDD``. No signal
runs above Metal5. The static drop must stay within 3% per rail at the
workload's power, with the sources at the chip's TopMetal2 crossings.
