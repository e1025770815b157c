.. ===========================================================================
.. closure_round13.rst : closure of both revisions, thirteenth round
.. ===========================================================================

==============================================
Closure of Both Revisions, Thirteenth Round
==============================================

The twelfth round (Closure of Both Revisions, Twelfth Round) signed off
the clean run with the detour stage as OPEN at -0.62 ns. This round
repaired three faults of the RTL that its port-level tests showed, keyed
the sign-off's pending rows by item, took the repaired RTL from an empty
build folder to sign-off, and kept antenna diodes up to 40 um from their
pins. Setup is at the slow corner, hold the worse of the corners named.

1 RTL Repairs
=============

Three faults were shown at the ports with input that the interface
specification allows. Each has a test in the project's testbench that
fails on the RTL of 9a7ca95 and passes on the repaired RTL (5b1d8f7).

============================  ===============================================  ===============================================
Fault                         Cause and repair                                 Test and its result on 9a7ca95
============================  ===============================================  ===============================================
A source that steps its       ``seq`` restarted ``beat`` at 1 on a realign,    ``cadence`` (also alone as ``phase_step``):
phase once is never taken     so the next expected cycle came seven cycles     14 steps of 1 to 7 cycles, early and late.
again                         after the off-cadence strobe, one cycle ahead    ``CNT_REALIGN rose by 4 over a phase step of
                              of a steady source. It restarts at 0, so the     1 cycles, not 1`` and 232 more errors.
                              expected cycle is eight cycles after it.
``RING_FREE`` read right      The free count was registered from the write     ``ring`` (also alone as ``ring_free``): 1, 2
after a keyframe counts it    pointer, two host cycles after the keyframe's    and 3 keyframes, each followed by a read.
as free                       last word. It is registered from the next        ``RING_FREE reads 512 right after 1
                              write pointer, one cycle sooner, and held at     keyframes, expected 511`` (and 510, 507 for
                              512 while the ring is reset.                     509, 506).
The I and Q noise terms of    ``noise_gen`` multiplied the I sum by the live   ``final_noise`` (also alone as
one sample take different     level after turn 3 and the Q sum after turn 7.   ``noise_level``): 32 writes of
levels (final revision)       The level is read with the I term and held for   ``NOISE_LEVEL`` swept over the slot's cycles
                              the Q term.                                      and the host clock's phase. 15 errors, such as
                                                                               ``slot 13 output 0c9b 0081, expected 0c9b
                                                                               0815 (level ffff) or 00ca 0081 (level 1000)``.
============================  ===============================================  ===============================================

The testbench's own view of the sequencer now follows the realign rule of
the interface specification (section 2.1): with the view of the old rule,
``cadence`` on the repaired RTL failed with 1,635 errors. The free count
from the next write pointer also makes ``ring_full`` one cycle sooner, so
no keyframe can enter a full ring: the decoder reads it on a keyframe's
last word, at least seven host cycles after the word that wrote the entry
before it. No other value was found that the design reads at two moments
for one sample, nor another count read ahead of its event: the host
counters count on the report's own edge, and both noise terms reach the
combiner on one edge.

The reference model states the sequencer's rule in a function of its own
(``cadence``), with tests of a steady source with gaps, of the three
ignored edges after reset, and of phase steps of 1 to 7 cycles, each taken
again on its next strobe with one realign and no gap. With the expected
cycle seven cycles after a realign, each step test reads 199 gaps and 200
realigns. The earlier form of ``seq`` that ``make seq-equiv`` compares
with takes the same rule, and the proof and its self-test pass.

Sign-off's bench, mutant and coverage checks on the repaired RTL
(``signoff run --only lock,design,bench,mutants,coverage``, base) passed:
17 of 17 bench items, all 30 mutants of the full draw and 19 of 20 in
control logic caught. The survivor is ``hist_buf``'s ``open_delay[1]``
stuck at 1, which the design review shows equivalent. The final
revision's ``design`` and ``bench`` checks passed (17 of 17). Every run of
both revisions keeps 44 core cycles of latency and 8.0 cycles a sample.

2 Pending Rows by Item
======================

The four rows of ``signoff/pending`` were keyed by check (``bobr_ce:slack``
and so on), so each turned every failing item of its check into OPEN: the
slack row, written for functional setup at slow, also covered hold in both
modes and setup in shift mode. The rows are now keyed by the 13 items that
failed in the sign-off run of the clean run with the detour stage
(runs/excerpts/signoff_1525e97_clean.txt), each with its figure, and
narrowed to the base configuration (``bobr_ce-base``), so a new miss in
any other item reads FAIL.

3 Carry Selects in the Trajectory Unit
======================================

The first routing of the run of the repaired RTL (section 5) read
-2.32 ns of core setup, and 35 of its 102 failing endpoints were the
trajectory unit's Doppler registers (and the Doppler saturation flags)
behind the chirp registers::

    u_traj.chirp[164]_reg/Q (sg13g2_sdfrbpq_1)      4.648
    _114444_/Y (sg13g2_inv_1)                        4.935
    ...  49 gates, nand2 and nand3 in turn           ...
    _115338_/Y (sg13g2_xnor2_1)                     13.739
    u_traj.doppler[317]_reg/D                      -2.319   slack (VIOLATED)

The 65-bit Doppler sum, written as one addition, was mapped as a ripple
chain, with two ``nand3_1`` in its middle driving 65 and 70 fF at over
0.5 ns each. The 64-bit phase sum of stage 1 is the same kind of chain
(11 endpoints, -0.31 ns in that run). Both are now built as the gain step
already was: the Doppler sum as a carry select on two 16-bit halves, with
the high 32 bits and the sign extension stepped up, down or not at all by
the carry out of them and the chirp's sign, and the phase sum as a carry
select in three parts of 16, 16 and 32 bits. ``make traj-equiv`` proves
the unit equal to its earlier form (13,606 equivalence cells). Copies with
the Doppler steps swapped and with the phase sum selected on the wrong
carry were refused (63 and 64 unproven cells). The bench and the mutant
run passed (17 of 17, all 30 mutants of the full draw caught).

A run of 273dae0 from an empty build folder (the stages to global
placement at 3 threads) gave a netlist of 96,179 cells (98,421 on
90bbb59), and its placement fell onto the cliff of global routing:

=========================================  ==================  =========  ======================  ================
Stage                                      core_clk WNS / TNS  host_clk   Hold (slow / fast)      Overflow
=========================================  ==================  =========  ======================  ================
global placement (``6_gpl``)               -2.57 / -153.0 ns   +1.03 ns   .                       .
placement and repair (``7_place``)         -1.94 / -71.7 ns    +1.26 ns   .                       .
clock tree (``9_cts``)                     -4.18 / -224.8 ns   -0.75 ns   +0.102 / +0.033 ns      .
global route, not repaired (``10_grt``)    -11.47 / -769.9 ns  -0.82 ns   -1.470 / -1.031 ns      211 (160 boxes)
=========================================  ==================  =========  ======================  ================

The congested boxes spread over the whole band (x 850 to 2,175 um, y 14
to 734 um; on 90bbb59 x 871 to 2,016 um and y 108 to 612 um), and the core
registers' arrivals spread over 1.97 ns at global route (0.64 ns after the
tree). The worst path after the tree ran from ``update_2`` through seven
placement buffers (3.0 ns) into the low half of the Doppler sum. The run
was not routed, main went back to the sums of 90bbb59 (198975b), and the
change stays in the history (1b58602 and 273dae0).

A smaller change, the Doppler sum's chirp taken in its low 32 bits only
and its high part stepped beside it, with the phase sum left as one
addition (a071b3b, reverted at dc6710e, proven by
``make traj-equiv``), was run from an empty build folder at 10 threads.
Its netlist had 96,526 cells. Placement read -2.03 ns, the tree -4.21 ns
and global route -4.90 ns (98 overflows in 54 congested boxes, hold
-0.138 ns at fast), and the run was stopped in its first routing. Its
worst path after placement was the phase sum's ripple chain
(``update_1_dup`` to ``phase[383]``, 9.4 ns of gates), and at global route
the delay limit test (``delay[145]``). The three netlists of this round
put three different sums of the trajectory unit at the top: the Doppler
sum (90bbb59), the Doppler sum's masked low half behind 3 ns of placement
buffers (273dae0), and the phase sum and the delay limit (a071b3b). Each
of the unit's long sums is mapped as a ripple chain near the period, and
the placement decides which of them is worst.

4 The Gate of the Repair on Global Routes
=========================================

The run of 90bbb59 left 19 overflows in 15 congested boxes at global route,
over ``GRT_REPAIR_OVERFLOW`` (10), so the repair on global routes was
skipped, and the first routing started from -2.29 ns. A trial ran the
stage again on the same database with the gate at 20. The repair's
incremental routing stopped the stage at once::

    groute: 15 congested boxes after global route; repairing on global routes
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

This is the failure that the gate was set for (83 overflows on f70b0bf),
so the gate stays at 10.


5 The Run of the Repaired RTL
=============================

``make signoff THREADS=12`` at 90bbb59 (the repaired RTL, with the first
detailed routing limited to 12 passes) ran from an empty build folder on a
new machine. The stages from synthesis to the detour stage took 1 h 24 min
(synthesis at 22:36, the detour stage's database at 23:59). On the clean
run of b80c9ca, with other runs sharing the machine, synthesis to global
route took 32 minutes and the first detailed routing alone 4 h 10 min. The first routing reached no
violation at its eighth pass, in 17 min 30 s (25,616, 8,851, 8,103, 422,
62, 7, 1, 1, 0), so the new limit of 12 passes did not act. The figures
of each stage, from the flow's own reports (routed stages extracted, both
clocks at slow):

============================================  ==================  =========  ======================  ===========
Stage                                         core_clk WNS / TNS  host_clk   Hold (slow / fast)      Antenna
============================================  ==================  =========  ======================  ===========
global placement (``6_gpl``, ideal clocks)    -1.67 / -21.6 ns    +1.17 ns   .                       .
placement and repair (``7_place``)            -0.78 / -3.1 ns     +1.11 ns   .                       .
clock tree (``9_cts``)                        -1.53 / -25.2 ns    +0.40 ns   +0.095 / +0.044 ns      .
global route, not repaired (``10_grt``)       -2.29 / -124.4 ns   -0.30 ns   +0.080 / -0.025 ns      354 nets
first detailed routing (``11_route``)         -2.32 / -58.8 ns    -0.28 ns   +0.031 / -0.054 ns      .
ECO, its own estimate (``12_eco``)            -2.06 ns            .          .                       .
reroute of the ECO's nets (``13_reroute``)    -2.46 / -55.4 ns    +0.23 ns   +0.084 / +0.048 ns      85 nets
touch-up and its routing (``16_touchroute``)  -2.35 / -51.6 ns    +0.24 ns   +0.094 / +0.050 ns      87 nets
detour stage (``17_detour``)                  -2.35 / -51.6 ns    +0.24 ns   +0.094 / +0.050 ns      87 nets
============================================  ==================  =========  ======================  ===========

Global route left 19 overflows in 15 congested boxes (93 in 37 on
b80c9ca). The detour census found no net over 3 times its box and 500 um
beyond it, so the detour stage routed nothing. The worst paths are the
Doppler sum's (section 3) from the first routing on. The synthesized
netlist has 98,421 cells (99,718 on b80c9ca), and its scan chains hold
1,115 flops in chains 0 to 2, 1,114 in chains 3 to 6 and 729 in chain 7.

The project's own checks then ran. The detour census's self-test passed
its grown list: that list named one net at its box length and relied on
the database having some detour over the limits, and this one had none.
The list now gives its net 990 um less wire than its box, which is less
than the detours of any database, and the census refused it.




6 The Final Revision at Global Route
====================================

``make REVISION=final build/final/10_grt.odb THREADS=3`` at 198975b, with
its pins copied from the run's final database and its placement seeded
from the run's global placement, took the final revision (the repaired
noise level included, 104,888 cells) to global route:

=========================================  ==================  =========  ======================
Stage                                      core_clk WNS / TNS  host_clk   Hold (slow / fast)
=========================================  ==================  =========  ======================
global placement (``6_gpl``)               -1.27 / -29.0 ns    +1.53 ns   .
placement and repair (``7_place``)         -0.19 / -0.6 ns     +1.49 ns   .
clock tree (``9_cts``)                     -0.33 / -2.4 ns     -0.03 ns   +0.125 / +0.045 ns
global route, not repaired (``10_grt``)    -6.38 / -328.3 ns   -0.62 ns   -0.182 / -0.329 ns
=========================================  ==================  =========  ======================

The placer's minimum feasible density was 0.97 (0.93 for the base), and
global route left 8,079 overflows in 3,095 congested boxes, 2,696 of them
at x of 1,800 um and more, the band's east end. It was not routed.

7 Sign-off
==========

The run's own ``make signoff`` at 90bbb59 stopped in the detour census's
self-test (section 5). The sign-off run that it would have made was run
once with the testbench of 90bbb59, whose view of the sequencer still held
the realign rule of the old RTL: ``cadence`` failed in the bench, the gate
runs, coverage and mutants, and the rows of ``bobr_ce:clocks`` and
``bobr_ce:electrical`` were reported with nothing failing under them.
``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at c32289e, with the
present testbench and the pending rows of this run, rebuilt no stage and
gave SIGNOFF OPEN, 27 checks passed, open on antenna and slack
(runs/excerpts/signoff_c32289e_repaired.txt), and wrote runs/signoff.csv.

===============================  ====================================  ============================================
Figure                           run of the repaired RTL (90bbb59)     clean run with the detour stage (1525e97)
===============================  ====================================  ============================================
setup, slow                      -2.35 ns, 73 endpoints, -51.6 ns      -0.62 ns, 26 endpoints, -4.57 ns
worst setup path                 ``update_2`` to ``cnt_sat_doppler``   ``apply_select[4]`` to ``delay[321]``
host setup, slow (flow report)   +0.24 ns                              +0.03 ns
hold, func (slow / typ / fast)   +0.091 / +0.062 / +0.050 ns           +0.086 / +0.064 / +0.043 ns
hold, shift (slow / typ / fast)  +0.115 / +0.082 / +0.050 ns           +0.094 / +0.076 / +0.043 ns
antenna                          87 nets                               92 nets
slew and capacitance             no pin over                           1 slew pin, 1 macro output, scan-out gates
port registers, slow             host 0.34 ns, core 0.12 ns            host 0.65 ns (3 of 493)
clock-pin slew, typical          146 ps, no pin over                   164 ps on 9 pins
power (workload)                 108.9 mW                              109.21 mW
IR drop                          0.24% (VSS), 0.16% (VDD)              0.19%
wire length                      4.46 m                                4.66 m
DRC, LVS, routing, gatesim       pass                                  pass
===============================  ====================================  ============================================

``make views REVISION=base THREADS=8`` and ``make views-selftest`` then
wrote the base revision's views from the same database (the abstract
check passed, and both bad abstracts were refused), and
``make pin-table FINAL_BUILT=0`` its pin table, which is the same line for
line as the one written from the clean run. The views' reports read
-2.352 ns (core) and +0.239 ns (host) at slow, and hold +0.091 ns at slow
and +0.050 ns at fast in functional mode (integration notes, section
5.3.2).

8 Diode Reach
=============

The sign-off of section 7 left 87 nets over the antenna ratio. The routed
stages had put diodes at the pins over it, and ``drop_far_diodes`` took
out every new diode that the legalizer put over ``DIODE_REACH`` (20 um)
from its net's pins: 87 of the ECO's 346, 87 of 113 and 87 of 87 in the
reroute's two rounds, and 93 of 101 in the touch-up. With the reach at
40 um, ``make touchup THREADS=12 DIODE_REACH=40.0`` at eb111ea built the
stages from the ECO on again on the run's build folder. Global route ran
again, since its stamp reads the setting, and its database came out the
same byte for byte, so the first routing was kept. ``DIODE_REACH`` was
then set to 40 um in the settings (93a0ca9), whose stamps equal those of
that build, and ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at
93a0ca9 rebuilt no stage and gave SIGNOFF OPEN, 27 checks passed, open on
antenna and slack (runs/excerpts/signoff_93a0ca9_diodes.txt), and wrote
runs/signoff.csv.

================================  ====================  ====================
Figure                            reach 20 um           reach 40 um
================================  ====================  ====================
diodes dropped, ECO               87 of 346             39 of 346
diodes dropped, reroute rounds    87 of 113, 87 of 87   39 of 75, 39 of 41
nets over the ratio, reroute      85                    40
diodes dropped, touch-up          93 of 101             42 of 55
antenna at sign-off               87 nets               37 nets
setup, slow                       -2.352 ns, 73 ep.     -2.467 ns, 69 ep.
core TNS                          -51.63 ns             -53.90 ns
hold, func (slow / fast)          +0.091 / +0.050 ns    +0.100 / +0.051 ns
hold, shift (slow / fast)         +0.115 / +0.050 ns    +0.116 / +0.051 ns
wire length                       4.456 m               4.458 m
DRC, LVS, electrical, clocks      pass                  pass
================================  ====================  ====================

Setup moved by 0.12 ns on the same worst path, and the worst antenna net
(``kf_head[127]``, 786.95 on Metal4) is the same. The reach is kept at
40 um. ``make views REVISION=base THREADS=8`` and ``make views-selftest``
wrote the base revision's views again from this database, and
``make pin-table FINAL_BUILT=0`` its pin table again, the same as before.
The abstract check passed and both bad abstracts were refused; the views'
reports read -2.467 ns (core) and +0.227 ns (host) at slow, and hold
+0.100 ns at slow and +0.051 ns at fast in functional mode (integration
notes, section 5.3.2).

9 Not Done
==========

- The recorded sign-off's setup miss (-2.47 ns) is larger than that of
  the RTL before the repairs (-0.62 ns on 1525e97). The repairs do not
  touch the trajectory unit; the difference is the placement of its
  Doppler sum (section 3). No further run was made with the present RTL.
- The carry selects and the Doppler step of section 3 were not routed
  (the second was stopped in its first routing), and no other placement
  of either was tried.
- The final revision was not routed, so it has no sign-off, views or pin
  table.
- No run has ended its first detailed routing at the new limit of 12
  passes with violations left, so the reroute's handling of them is
  untried at that count.
- ``make signoff`` was not run from an empty build folder in one piece at
  a single commit: the stages to the first routing ran at 90bbb59, the
  stages from the ECO on at eb111ea with ``DIODE_REACH=40.0`` on the
  command line, and the checks and sign-off at 93a0ca9, all with the same
  RTL and flow scripts.
