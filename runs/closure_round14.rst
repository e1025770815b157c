.. ===========================================================================
.. closure_round14.rst : closure of the base revision, fourteenth round
.. ===========================================================================

==============================================
Closure of the Base Revision, Fourteenth Round
==============================================

The thirteenth round (Closure of Both Revisions, Thirteenth Round) signed
off the run of the repaired RTL as OPEN at -2.467 ns of core setup at the
slow corner, against -0.623 ns on the clean run with the detour stage
(1525e97) of the RTL before the repairs. The three repairs do not touch
the trajectory unit; that run's placement put the unit's 65-bit Doppler
sum, mapped as a ripple chain, at the top. This round changed no RTL. It
tried a synthesis that keeps the long sums' fast carries, which routed
badly and was reverted, made the repair on global routes run at any
overflow, and ran the present flow on the netlist of 90bbb59 from its
clock tree on. Setup is at the slow corner, hold the worse of the corners
named. Runs at 6 or 8 threads shared the machine with one other run.

1 Fast Carries Kept Out of the Generic ABC Pass (Tried, Reverted)
=================================================================

Synthesis maps every ``$alu`` to a Kogge-Stone lookahead, and the generic
ABC pass at the end of Yosys's fine step then remaps much of it to a
ripple (Closure of Both Revisions, Seventh Round, section 3). The signed
worst path of the thirteenth round shows it: from ``u_traj.update_2``
the Doppler sum ran through 40 nand2, nand3 and a21oi gates in turn, two
``nand3_1`` of them driving 66 and 70 fF at 0.57 and 1.02 ns.

70c1eef wrote the fine step out in ``flow/synth.tcl`` and ran the generic
pass on every cell but those made from the trajectory unit's and the
interpolator's sources (``traj_unit.sv``, ``traj_product_tree.sv``,
``farrow.sv``); techmap passes a cell's source attribute on to the gates
it makes (10,707 of 67,148 cells carried the trajectory unit's source
after the lookahead was mapped). Each variant below was synthesized with
the flow's settings and timed by OpenSTA at the slow corner with ABC's
buffers removed (``remove_buffers``) and no wires. The table gives the
number of cells on the worst path to each group of registers (Dopp. is
``cnt_sat_doppler_inc``, the end of the signed worst path) and the logic
area without ABC's buffers, which the floorplan stage removes:

==========================================  =====  =====  =====  =======  ======  ====  ==========
Generic ABC pass left out for               Dopp.  Phase  Delay  Interp.  CORDIC  Gain  Area (um2)
==========================================  =====  =====  =====  =======  ======  ====  ==========
nothing (the flow of 90bbb59)               41     46     37     41       38      39    813,881
trajectory unit                             18     30     30     37       34      39    814,862
trajectory unit and interpolator (70c1eef)  19     32     33     37       36      40    815,134
the above and the gain multiplier           15     31     33     36       38      34    824,391
trajectory unit and CORDIC                  20     23     27     37       28      38    832,660
every cell                                  15     16     8      22       27      16    919,726
==========================================  =====  =====  =====  =======  ======  ====  ==========

Leaving the pass out for every cell gives the shallowest logic but 13%
more of it, more than the free area holds at the placement density of
0.95. Two of the forms were run from an empty build folder at 6 threads
(the flow's own reports; routed stages not reached):

=============================================  ======================  ======================  ======================
Stage                                          90bbb59 (12 threads)    trajectory unit         70c1eef
=============================================  ======================  ======================  ======================
global placement (``6_gpl``)                   -1.67 / +1.17 ns        -1.72 / +1.74 ns        -1.30 / +1.02 ns
placement and repair (``7_place``)             -0.78 / +1.11 ns        -0.28 / +1.68 ns        -0.23 / +1.01 ns
clock tree (``9_cts``), core / host            -1.53 / +0.40 ns        -0.80 / -0.37 ns        -0.46 / +0.06 ns
global route, before repair                    -2.29 / -0.30 ns        -1.90 / -0.34 ns        -1.12 / -0.37 ns
global route, after repair (section 2)         not repaired            not repaired            -1.03 / -0.24 ns
hold at global route (slow / fast)             +0.080 / -0.025 ns      -0.403 / -0.588 ns      -0.229 / -0.185 ns
overflow (congested boxes)                     19 (15)                 383 (239)               348 (187)
wire at global route                           5.73 m                  6.31 m                  6.07 m
=============================================  ======================  ======================  ======================

Both new netlists overflowed in the same place: of the 239 boxes of the
first, the overflow of 301 lay at x 2,000 to 2,200 um and y 600 to
800 um, and of the second's 348 nearly all at x 1,900 to 2,200 um and y
600 to 800 um, in the band's rows just above the ring word 3 macro
(``u_ring.g_word[3]``, x 1,974 to 2,193 um, y 11 to 697 um, its pins on
its west edge in the last south channel). Metal4 carried 198 and Metal5
101 of the second's 348. Those rows (y 697 to 800 um, x 1,900 to
2,200 um) were filled to 88% by the second netlist's cells against 79%
on 90bbb59; the trajectory unit's pending entries lie there in both
(211 and 206 of their registers).

The first detailed routing of 70c1eef's run reported 30,300, 12,171,
11,064, 2,421, 1,859, 1,746, 1,630, 1,594, 1,584 and 1,584 violations
after its first ten passes (25,616, 8,851, 8,103, 422, 62, 7, 1, 1 and 0
on 90bbb59), and was stopped in its eleventh. The change was reverted
(main at the synthesis of 90bbb59 again) and stays in the history.

2 The Repair on Global Routes at Any Overflow (Kept)
====================================================

The repair on global routes was skipped above 10 congested boxes
(``GRT_REPAIR_OVERFLOW``), because its incremental routing had stopped
the stage with GRT-0232 (Closure of Both Revisions, Thirteenth Round,
section 4). ``global_route`` sets the router's leave to finish with
congestion on every call, ``-start_incremental`` included, and the flow
made that call without ``-allow_congestion``. With the flag on both
incremental calls, the repair ran on 70c1eef's database with 187
congested boxes without the error, and took core setup there from
-1.124 to -1.031 ns and its total from -80.5 to -39.8 ns (840 cells
sized up, 622 pin swaps, 75 resized cells put back as they had moved
over 40 um). The gate and its setting are gone (8b5acd7).

3 Other Trials Not Kept
=======================

- The fast-carry form with the trajectory unit's cells also mapped by a
  Liberty pass of their own, ahead of the rest (the phase sum then had 20
  cells on its worst path, 823,934 um2 of logic): placement stopped in
  its first legalization after design repair, with DPL-0036 on
  ``u_hist.g_bank[6].bank_read_address[1]``. Not taken further.
- 70c1eef's netlist with a partial blockage capping global placement at
  60% over the rows above the ring word 3 macro (x 1,974 to 2,315 um, y
  697 to 777 um), taken away after global placement: placement read
  -1.05 ns (-0.23 ns without it). The script that took it away also
  deleted the notch's hard blockage (maximum density 0), so the trial
  was flawed as well as slower; stopped after placement.
- 70c1eef's netlist with no placement padding (``PLACE_PAD`` 0 instead
  of 1 site): the minimum feasible density of global placement fell from
  0.93 to 0.77, but the placer still reported that its routability mode
  could not reach its target and kept no inflation. Placement read
  -0.89 ns and the clock tree -5.95 / -1.09 ns (core / host); stopped
  there, the cause not read.

4 The Present Flow on the Netlist of 90bbb59
============================================

The flow at 2381c0d differs from that of 90bbb59 only from global route
on (section 2), and synthesis is that of 90bbb59 again. The stages up to
the clock tree were therefore taken from the run of 90bbb59 (built from
an empty build folder at 12 threads; every stamp up to ``9_shift`` was
equal), and ``make touchup THREADS=12`` built the stages from global route
on. ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at 2381c0d then
rebuilt no stage and ran the project's own checks and the sign-off run.

=============================================  ==================  =========  ======================  ===========
Stage                                          core_clk WNS / TNS  host_clk   Hold (slow / fast)      Antenna
=============================================  ==================  =========  ======================  ===========
global route, before repair                    -2.29 / -124.4 ns   -0.30 ns   +0.080 / -0.025 ns      .
global route, repaired (``10_grt``)            -2.25 / -86.7 ns    +0.24 ns   +0.080 / -0.025 ns      .
first detailed routing (``11_route``)          -2.34 / -60.1 ns    +0.36 ns   +0.029 / -0.054 ns      350 nets
ECO, its own estimate (``12_eco``)             -2.07 ns            .          .                       .
reroute of the ECO's nets (``13_reroute``)     -2.48 / -61.7 ns    +0.53 ns   +0.085 / +0.032 ns      .
touch-up and its routing (``16_touchroute``)   -2.32 / -55.9 ns    +0.54 ns   +0.093 / +0.049 ns      .
detour stage (``17_detour``)                   -2.32 / -55.9 ns    +0.54 ns   +0.093 / +0.049 ns      30 nets
=============================================  ==================  =========  ======================  ===========

Global route came out as on 90bbb59 (19 overflows in 15 congested boxes,
5.73 m). Its repair sized up 1,052 cells and swapped pins on 773, and
put 72 resized cells back as they had moved over 40 um. The first
routing reported 25,623, 8,706, 7,687, 258, 14, 4, 2, 2, 2, 2 and 0
violations, so it ended clean in its eleventh pass. The routed figures
are the flow's own reports with extracted parasitics; the repair's gain
at global route (0.03 ns of worst slack, 37.7 ns of total) did not
survive routing: the worst slack after the detour stage is 0.03 ns
better than on 90bbb59 (-2.35 ns) and the worst paths are again the
Doppler sum's.

The sign-off run gave SIGNOFF OPEN with 26 checks passed, open on antenna
and slack (runs/excerpts/signoff_2381c0d_present.txt; the record item
writes runs/signoff.csv and is not counted):

- setup at slow: -2.319 ns core (``u_traj.update_2`` to
  ``u_traj.doppler[317]``, 79 of 17,859 endpoints, -55.87 ns in all),
  against -2.467 ns, 69 endpoints and -53.90 ns at 93a0ca9; host +0.54 ns;
- hold: func +0.094 / +0.065 / +0.049 ns and shift +0.086 / +0.073 /
  +0.038 ns at slow, typical and fast, met everywhere but below the
  +0.051 ns of 93a0ca9 at fast in both modes;
- antenna: 30 nets over the ratio (37 at 93a0ca9), worst cumulative area
  ratio 787.43 on ``kf_head[127]``;
- clocks and electrical: every item met (clock-pin slew 147 ps, port
  registers 0.33 ns host and 0.11 ns core at slow);
- DRC, LVS, routing (4.47 m), grid, IR (0.24% / 0.16%), gate-level runs,
  equivalence, mutants and coverage pass; power 109.4 mW.

``make views REVISION=base THREADS=3`` wrote the base views again from
this database (abstract check passed), and ``make views-selftest``
refused both bad abstracts. The scan chains hold 1,115, 1,114 and 729
flops as before, as the netlist is that of 90bbb59.

5 Not Done
==========

- Core setup at slow is not back at the -0.62 ns of the clean run of
  1525e97 (the RTL before the repairs), and that layout was not rebuilt
  to take the repairs as an ECO. The trajectory unit's long sums stay
  ripple chains in synthesis; the form that keeps their fast carries
  needs routing room in the band's rows above the ring word 3 macro,
  which no trial of this round found.
- The run is not one ``make signoff`` from an empty build folder at one
  commit: its stages up to the clock tree are those of 90bbb59, with
  equal stamps.
- No final-revision work was done.
