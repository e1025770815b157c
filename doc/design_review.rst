.. ===========================================================================
.. design_review.rst : review findings against the plan
.. ===========================================================================

=========================
Bobr-CE Design Review
=========================

The plan was reviewed against the requirements before design work began, and
again later by a second reading of the plan. Each finding below was shown with
a failing case. The fix is part of the Bobr-CE specification or the interface
specification, and the last column names the testbench run (``+test=NAME``) or
flow run that covers it.

1 First Review
==============

The findings of the first review are listed below.

=====  ============================================================  ========  ==============================================================  ================================
Ref    Failing case                                                  Severity  Fix                                                             Covered by
=====  ============================================================  ========  ==============================================================  ================================
R1     A host reset clears the write pointer while the core samples  high      Ring cleared by a four-phase reset handshake. Neither side      ``resets_host``, ``resets_core``,
       it. A partly cleared Gray value (0x1BA to 0x03A) makes the              sees a pointer jump, and queued entries are emptied by either   ``resets_both``
       core apply a stale keyframe.                                            reset (interface specification, section 6.3).
R2     A core reset reaches the host late, so the last beat of a     high      ``cmd_tready`` is low during either reset and the handshake.    ``resets_core``
       keyframe is accepted while the core is in reset and the cut             A cut packet is discarded through ``cmd_tlast`` and reported
       keyframe is stored after the release.                                   with error code 5.
R3     An unsigned live delay wraps when a zero-delay anchor meets   high      Live delay signed 13.36 with a guard bit, saturated at 0 and    ``kinematics``
       positive Doppler, and a gain fade past zero wraps to full               4,090. Gain saturated at 0 and full scale. Both counted.
       scale.
R4     A four-entry prefetch cannot feed eight taps that start       high      A pending register for each tap, loaded from the ring head      ``taps``
       together, so taps 4 to 7 switch one slot late.                          as soon as it is free.
R5     32-bit Doppler and phase, 16-bit gain and a fixed-point K     medium    Doppler and phase 64 bits, gain 16.24, K as a 24-bit mantissa   ``chirp``
       lose slow chirps, slow fades and carrier precision.                     with a 5-bit exponent.
R6     The 40-bit sample time wraps after 19.9 hours. An unsigned    medium    Start times judged on bit 39 of (T - start), scheduling at      ``wrap``
       compare applies keyframes early or blocks the ring.                     most 2^39 samples ahead, and a separate history fill counter.
R7     Slots opened only on a strobe push the output past 48         medium    Free-running sequencer; a gap writes a zero sample and an       ``gaps``, ``cadence``
       cycles after a gap, and an early strobe overlaps two slots.             off-cadence strobe is dropped and realigns; both counted.
R8     Stacked macro farms fix the outline near 2,250 um, so the     high      Outline sized from the trial netlist at 50%, and the macro      trial placement and global
       base would start at 43 to 46%.                                          arrangement chosen by global-route trials at that outline.      route (run records)
R9     Two macro channels open only into the sample-pin gap, which   medium    Every channel opens into the logic; the sample pins have a      global-route congestion map
       then carries 74% of its vertical tracks.                                gap of their own below the interpolator.                        (run records)
R10    About 5,500 core flops do not fit seven chains of 700, and a  medium    Chain lengths follow from the flop count, balanced within       scan shift simulation,
       chain ending on a flop without reset leaves ``scan_out``                10%, each chain ending on a flop with a reset.                  floorplan and scan check
       unknown.
=====  ============================================================  ========  ==============================================================  ================================

2 Second Review
===============

The second reading worked further cases through the plan. Each held for the
plan as written and is fixed in the specification as listed below.

=====  ============================================================  ========  ==============================================================  ================================
Ref    Failing case                                                  Severity  Fix                                                             Covered by
=====  ============================================================  ========  ==============================================================  ================================
S1     The joint ring reset clears the pending registers             high      Each reset reaches the other domain through a synchronizer.     ``resets_host``, ``resets_core``
       asynchronously while the core is applying one, and a core               The core stops reading and clears its side on a clock edge,
       reset alone drops ``cmd_tready`` in mid-cycle.                          then the host clears its pointer (section 6.3).
S2     A full ring holds ``cmd_tready`` low, so the enable write     high      A keyframe that finds the ring full is accepted, dropped,       ``ring``
       behind 600 keyframes never arrives and the block hangs.                 counted and reported; ``RING_FREE`` lets the host pace.
S3     Realigning in mid-slot serves taps 0 to 2 twice and taps 3    medium    The slot in progress completes, the off-cadence sample is       ``cadence``
       to 7 once, so the taps drift apart in phase.                            dropped and the next strobe is expected eight cycles after it.
S4     After a host reset the decoder cannot tell the rest of a cut  medium    The decoder discards through the first ``cmd_tlast`` after      ``resets_host``
       packet from a new one and may perform a false write.                    every host reset, and the host sends a no-op first.
S5     A host reset in mid-crossing clears the held address and      medium    Level request, held address and data never reset, and no new    ``resets_host``
       data while the core captures them, so a partial K is stored.            request until request and acknowledge are both low.
=====  ============================================================  ========  ==============================================================  ================================

3 Lesser Points
===============

The largest delay of 4,090 samples keeps the oldest read two samples clear of
the bank that is written in the same slot, and must not be raised. An
assertion in ``hist_buf`` checks it. The latency test keeps the input running
after its impulse. The engine enable takes effect at a programmed start time,
so it cannot overtake keyframes in the ring.

4 Timing Review
===============

The first sign-off static timing of the routed base revision (slow corner,
extracted wires) missed setup on 124 endpoints. The paths with a cause in the
RTL were restructured as listed below. Each change keeps every port's
behaviour cycle for cycle, except that T11 updates the ``RING_FREE`` register
one host cycle later and T15 answers a register read one host cycle later,
and every unit keeps its number of stages (Bobr-CE specification, section
1.1).

=====  ============================================================  ========  ==============================================================  ================================
Ref    Failing case                                                  Severity  Fix                                                             Covered by
=====  ============================================================  ========  ==============================================================  ================================
T1     Each rotator stage decided its directions from a 16-bit       high      The angle pipeline decides each stage's directions one stage    every bench run (bit-exact),
       compare of the residual angle and fanned them out to about              ahead and registers them with the angle, in three copies (x     placement run
       40 operand inverters ahead of two chained 20-bit adds:                  adders, y adders, angle); the last stage keeps directions
       -2.63 ns, the worst path.                                               only, no angle.
T2     The sequencer's 40-bit ``next_time`` increment followed the   high      Both the held time and the load value are incremented from      ``wrap``, every bench run,
       load multiplexer: -2.45 ns from ``time_load``.                          their registers in two 20-bit halves, the low half's carry      placement run
                                                                               held in a register; the load and the slot opening only select.
T3     The history read address took the row before the newest       medium    ``slot_count_before``, eight slots behind ``slot_count`` and    every bench run,
       by a decrement after the newest row's subtraction:                      loaded with it, gives that row by a subtraction of its own.     placement run
       -1.04 ns.
T4     An anchor keyframe's load and its delay limit came from the   medium    Anchor and limit are registered from the check a cycle          ``kinematics``, ``taps``,
       pending selection and a 32-bit compare ahead of the 112                 earlier, the limit judged per pending register as it loads; a   two assertions in
       bits it steers, and ``update_1`` drove 88 mask gates:                   pending register cannot load between its check and its apply.   ``traj_unit`` (each copy
       -0.45 ns.                                                               Copies of the anchor load and of ``update_1`` split the loads.  equals its original),
                                                                                                                                               placement run
T5     The trajectory unit's stage-1 gain step added the 24-bit      high      Only the low 24 bits are summed; the high 16 bits are formed    ``make traj-equiv`` (proof by
       slope to the 40-bit gain in one 42-bit sum, whose carry ran             unchanged, one up and one down beside that sum, and its carry   induction against the earlier
       on to the limit flags: -1.16 ns at global route on the clean            and the slope's sign select one and set the flags.              unit), every bench run
       run of 67bd81a (``update_1`` to ``cnt_sat_gain_inc``).
T6     ``sts_tready`` reached the status output register through     medium    When the output register loads and holds no header, a packet    ``make sts-equiv`` (proof by
       the queue's pop, the next header's index and a 4-to-1 word              leaves exactly when the register is valid, so the next          induction against the earlier
       select: -0.47 ns under the input budget on the clean run of             header's index and the count left come from registers, and the  encoder), every bench run
       67bd81a.                                                                port only enables the load.
T7     The load increment from ``time_low_q``                        high      No logic change. ``time_low_q`` reaches the sequencer only      an assertion in ``reg_bank.sv``
       (``time_load_value[0]`` to ``[31]``) into ``next_time`` came            through selects that ``time_load_q`` drives, after a host       (``time_low_q`` stable in the
       out of synthesis 36 cells deep: -2.85 ns at global route on             access of its own; the functional SDC gives those paths two     cycle before a load), every
       the first release attempt.                                              cycles, hold at the launch edge.                                bench run
T8     The event counter's 16-bit increment was one ripple chain     high      The count is incremented as two bytes. The carry into the high  ``make counter-equiv`` (proof by
       (``cnt_late[0]`` to ``[15]``, 15 stages, 7.4 ns of data),               byte and the full flag are registers of their own, loaded from  induction against the earlier
       and the full-scale detect ``&count_q`` ahead of the clock               a compare with the value one below, so the gate's enable is     counter, with the flags'
       gate's enable shared it: -2.94 ns at the gate's GATE pin on             ``increment`` and ``full_q`` alone.                             invariant asserted in the RTL),
       the clean run of 0906316, routed.                                                                                                       every bench run
T9     Each 20-bit half of the ``next_time`` increment (T2) was      high      The increment is split into four 10-bit groups. The carry into  ``make seq-equiv`` (proof by
       still a 20-stage ripple chain: ``next_time[20]`` to ``[37]``            each group (all bits below it ones) is a register of its own,   induction against the earlier
       was 9.9 ns of data, -2.86 ns on the clean run of 0906316,               for the held time and the load value alike. Loads still reach   sequencer, with the flags'
       routed.                                                                 the sequencer only through ``time_load`` selects (T7).          invariant asserted in the RTL),
                                                                                                                                               ``wrap``, every bench run
T10    The gain step's 24-bit low sum (T5) was mapped as one         high      Bits 23:12 are summed twice, with a carry in of 0 and of 1,     ``make traj-equiv`` (proof by
       ripple chain of 30 gates: ``update_1`` to ``gain[239]``                 beside bits 11:0, and the low half's carry selects one. The     induction against the earlier
       -1.80 ns at global route on the carry RTL of T8 and T9.                 carry in of 1 rides in an extra low bit, so that synthesis      unit), every bench run
                                                                               cannot share the two sums.
T11    The host's free count converted the synchronized Gray read    high      The Gray pointer is converted to binary in a register of its    ``ring``, ``resets_host``,
       pointer (nine XOR gates) and subtracted it from the write               own, held at zero while the ring is reset, and the subtraction  ``resets_both`` (512 free after
       pointer in one cycle: ``read_gray_seen[8]`` to                          takes the next cycle. The count follows a pop one host cycle    each reset), mutants, every
       ``ring_free[9]``, -4.77 ns at slow on the release run of                later; it can still read low, never high (Bobr-CE interface,    bench run
       6c18bec (an XOR gate driving 0.14 pF at 1.8 ns of slew).                section 7).
T12    The trajectory unit's stage-4 delay step subtracted the       high      The difference is a carry select (bits 49:24 summed twice,      ``make traj-equiv`` (proof by
       36-bit step from the 48-bit delay in one ripple chain of                with a carry in of 0 and of 1, beside bits 23:0). The limit     induction against the earlier
       about 45 gates, and the limit test followed it: from                    test reads the sign of delay plus inverted step minus limit,    unit), every bench run
       ``delay[145]`` to ``cnt_sat_delay_inc``, to ``delay_over_5``            a carry-save step and a carry select of its own, beside the
       and to ``delay[143]``, -1.90, -1.68 and -1.40 ns at global              difference rather than after it.
       route on the T11 RTL (3504951).
T13    Synthesis merged the ring's write and read pointers into the  high      Each ring macro takes its write and read addresses from copies  ``ring``, ``resets_host``,
       macro wrappers' address nets, so each pointer's flops sat by            of the two pointers of its own (``g_word[N].write_addr_dup_q``  ``resets_both``, mutants,
       one macro and drove all six: its increment's gates drove                and ``read_addr_dup_q``), loaded with the same next value as    assertions in the RTL that each
       0.05 to 0.13 pF, from ``write_ptr_q`` to the write Gray                 the pointer. The pointer's increment and Gray code then stay    copy equals its pointer after
       register -4.36 ns (host) and from ``read_ptr_q`` to                     beside it. The copies have no reset, like the pointers, and     the first ring reset, every
       ``read_gray_q[7]`` -0.97 ns (core) at slow on the run of                equal them from the first ring reset on; the ``*_dup*`` keep    bench run
       2c7b5a1.                                                                of synthesis holds them apart. Synthesis still merges each
                                                                               pointer's bits 8:0 with word 5's copy, an equal register that
                                                                               the keep holds, so word 5's macro (the north one) is driven by
                                                                               the pointer's own flops and the other five by their copies,
                                                                               and the increment starts there. Synthesis now keeps the
                                                                               pointers too, so that no copy absorbs them.
T15    A register read took its address straight from ``cmd_tdata``  high      The read starts one host cycle after its header, from the       ``ring``, ``cadence``,
       in the cycle that the read header arrived, so the 4.5 ns                header register (decoder state ``READ_ADDR``), and the          ``resets_host``, mutants, every
       input budget was followed by the address decode and the read            register address never comes from the command bus. A read is    bench run
       multiplexer into ``reg_rdata``: -2.61 ns (host) from                    answered one host cycle later, and ``cmd_tready`` stays low
       ``cmd_tdata``, extracted, on the run of b1fa52f.                        meanwhile, as it did while a read crossed.
T16    The status report's type, tag, code and data were chosen by   medium    The report's content follows the decoder state, the cut flag    ``ring`` (error codes 1 to 4,
       ``cmd_tlast`` along with the report strobe, so ``cmd_tlast``            and the opcode alone, and ``report_valid`` says when the queue  dropped keyframes),
       ran through eight gates of state decode into the status                 takes it. Only the last keyframe word still chooses by          ``resets_host`` (code 5),
       queue's data registers: -1.52 ns (host) from ``cmd_tlast``              ``cmd_tlast`` between the long-packet error and the dropped     mutants, every bench run
       to ``u_sts.entry_data`` at global route on the run of                   keyframe.
       b1fa52f.
T17    The gain step masked the 24 slope bits with ``update_1``      high      The slope is summed unmasked, and ``update_1`` selects the      ``make traj-equiv`` (proof by
       ahead of the carry select, so the flop's fanout of 24 AND               stepped or the held gain after the sum, and masks the limit     induction against the earlier
       gates came first on the path: ``update_1`` to ``gain[239]``             flags.                                                          unit), every bench run
       -2.94 ns at global route on the run of b1fa52f.
=====  ============================================================  ========  ==============================================================  ================================

The mutant run after T3 has one new survivor: ``open_delay[1]`` stuck at 1
where it loads ``slot_count_before``. It is equivalent. The mutant loads
``slot_count_before`` one cycle early, one slot ahead. The row before the
newest then changes only when the newest slot ends a row
(``newest[2:0]`` = 7), and in that case every bank reads the newest row.
No bench run can tell it apart.

The carry and full flags of T8 and T9 have no counterpart in the earlier
forms, so an induction over the matched registers alone does not close. Each
flag is asserted in the RTL to equal the AND of the bits it stands for. That
assertion is proven first, by induction from the reset state, and the
equivalence induction then assumes it.

The mutant run after T8 and T9 has one new survivor: ``full_q`` stuck at 0
in the ``CNT_GAP`` counter. It is not equivalent. The counter then wraps to
zero instead of holding at full scale, which shows only after 65,535 gaps,
and no bench run counted that far. The ``gaps`` run now also plays the
``gap_saturation`` case, whose 65,600 gaps must leave ``CNT_GAP`` at 65,535.
With the mutant the counter reads 64 there, and the run fails. The mutant run
that followed caught all 30 mutants of the full draw and 18 of 20 in control
logic. Both survivors are in ``hist_buf`` (``open_delay[1]`` stuck at 1 and
``write_pending`` without its reset).
