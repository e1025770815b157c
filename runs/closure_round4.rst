.. ===========================================================================
.. closure_round4.rst : closure of the base revision, fourth round
.. ===========================================================================

==========================================
Closure of the Base Revision, Fourth Round
==========================================

The clean run of 0906316 (Closure of the Base Revision, Third Round,
section 9) read -5.06 ns once routed and stalled in the reroute after its
ECO. This round traced its misses on that run's own databases, changed the
clock tree, three RTL units and four flow stages, and judged each change at
global route before a full run. Section 6 gives the runs.

1 Causes on the Clean Run of 0906316
====================================

The routed database (``11_route.odb`` with its extracted parasitics) had
177 failing core endpoints. Grouped by start and end, they fall into the
classes below. Each figure is the worst slack of its class at slow.

========================================================  ===============  =========  ======================================
Class                                                     Worst (ns)       Endpoints  Cause
========================================================  ===============  =========  ======================================
``u_seq.strobe`` to ``slot_sample``                       -5.06            3          one net routed 3,030 um for a 109 um
                                                                                      box (0.53 pF)
event counters (``cnt_late``, ``cnt_sat_*``)              -2.94            14         16-bit ripple increment, shared by the
                                                                                      full-scale detect
``u_seq.next_time``                                       -2.86            18         20-bit ripple in each half
trajectory unit, ``apply_select`` fan-out                 -1.51            76         0.29 to 0.38 pF on ``buf_2`` and
                                                                                      ``buf_1``, 1.3 ns of clock skew
``u_hist.slot_count`` to ``bank_read_address``            -1.38            12         ``xor2_1`` driving 0.21 pF
``term_i`` to ``smp_out_i``                               -1.05            15         30 gates of sum and saturation
========================================================  ===============  =========  ======================================

The clock tree made most of the skew. After the tree the core registers'
arrivals at slow fell in two groups, 6,400 registers between 3.6 and
3.9 ns and 1,300 between 4.0 and 4.3 ns. Grouped by the clock gate in front
of them, the branches' means ran from 3.67 ns (the trajectory ring's gate,
2,391 registers) to 4.19 ns (the 646 ungated registers), while the spread
inside each branch stayed between 0.1 and 0.5 ns. The tree builder balances
the gated branches against each other only coarsely.

The shift-mode hold stage made the sequencer's path worse. Its repair added
83 hold buffers, and the free legalization after it spread the increment's
cells: ``next_time[21]`` to ``next_time[37]`` went from -0.06 ns after the
tree to -1.72 ns on the same placement estimates.

The detoured nets lie mostly in the 100 um pocket between history banks 2
and 4 below y = 131 um, where the sample registers sit beside both banks'
pins. On the routed database 46 nets were routed over 1 mm longer than
their bounding box, against 20 on the clean run of 67bd81a. The tree stage's
legalization had moved the driver of ``slot_sample[31]`` 106 um away from
its register. This class was not changed in this round.

2 Gated Clock Branches
======================

After the tree, each clock gate's branch is now delayed to the latest
branch of at least ``CTS_BRANCH_MIN`` (64) registers, to within
``CTS_BRANCH_TOLERANCE`` (0.06 ns) at slow (``flow/cts.tcl``). Delay cells
go in front of the gate's clock input, one a round, each the largest whose
nominal delay fits the shortfall, and the tree is timed again after each
round. The balancing runs before the two trees are evened for shift mode
and before the macro leads are set.

The change was first tried on the clean run of 0906316's placement, from
the tree stage on:

==============================================  =============  =============
Figure (slow corner)                            0906316        Balanced
==============================================  =============  =============
core branch means after the tree (ns)           3.67 - 4.24    4.08 - 4.24
core registers' spread at global route (ns)     1.94           0.81
core setup WNS at global route (ns)             -4.74          -1.18
core setup TNS at global route (ns)             -125.0         -68.6
host setup WNS at global route (ns)             -0.45          -0.82
hold WNS at global route, fast (ns)             -0.76          -0.12
congested boxes after global route              83             1
==============================================  =============  =============

The balancing inserted 27 delay cells on the core tree and 1 on the host
tree. The host clock lost 0.4 ns on its input ports, whose budgets count
from the registers' mean arrival, and a hold buffer of 0.68 ns stands at
some of them.

3 RTL
=====

Three long paths were restructured, each proven equal to its earlier form
(design review, rows T8 to T10):

- The event counter increments as two bytes, with the carry into the high
  byte and the full flag in registers of their own (``make counter-equiv``).
- The sequencer increments ``next_time`` in four 10-bit groups, with the
  carry into each group in a register (``make seq-equiv``).
- The gain step's 24-bit low sum is a carry select of two 12-bit halves
  (``make traj-equiv``).

Timed without wires at slow after synthesis, the sequencer's longest
increment path fell from 5.63 to 3.20 ns and the counter's from 3.55 to
1.69 ns; the path into the counter's clock gate fell from 3.49 to 0.53 ns.
The mutant run found one new survivor, ``full_q`` stuck at 0 in the
``CNT_GAP`` counter, which shows only past 65,535 gaps. The ``gaps`` run
now also plays a case of 65,600 gaps (``gap_saturation``), which the
mutant fails, and the following mutant run caught every mutant of the full
draw. Design, bench and mutants passed on the changed RTL.

4 Flow
======

- The shift-mode hold repair moves only its new buffers
  (``legalize_changed``).
- Slew and capacitance repair after placement, after the tree and on the
  routed wires aims 60% and 20% below Liberty's limits (``SLEW_MARGIN``,
  ``CAP_MARGIN``), about 1.0 ns and 0.24 pF at slow, since the worst paths
  of section 1 ran through 0.3 pF nets within the 2.5 ns limit.
- The repair on global routes runs with up to ``GRT_REPAIR_OVERFLOW`` (10)
  congested boxes left, and no longer checks antennas while the incremental
  route is open, where ``check_antennas`` stopped the stage with ANT-0008.
  With 33 boxes the resizer's own incremental routing stopped the repair
  with GRT-0232, also with ``-allow_congestion`` on the route, so the stage
  still skips the repair then.

5 Trial Runs
============

Two trial runs took the changes from synthesis on, each in a build folder of
its own at 8 and 6 threads. The first had the RTL of T8 and T9 and the flow
of sections 2 and 4, the second added T10. The figures are the flow's own
reports at slow for setup:

==============================  =====================  =====================
Stage                           T8, T9                 T8 to T10
==============================  =====================  =====================
placement, core / host (ns)     -0.67 / +0.85          -0.09 / +0.74
clock tree, core / host (ns)    -0.88 / -1.18          -0.46 / -1.01
global route, congested boxes   4                      33 (20 passes), 0 (50)
global route, core / host (ns)  -1.69 / -1.16          -3.61 / -1.78 (50)
after its repair (ns)           -1.80 / -0.09          -1.17 / -2.85
core spread at global route     0.71 ns                1.75 ns
routed, extracted (ns)          -1.68 / -1.07          not routed
==============================  =====================  =====================

The first trial routed without a violation after seven passes. Its routed
hold was -0.17 ns at slow and -0.13 ns at fast, with 79 core endpoints
failing (TNS -38.1 ns). The ECO repaired 335 slew misses with 93 buffers,
resized 261 cells and swapped 81 pins, and inserted 471 hold buffers at a
margin of 0.10 ns and 396 antenna diodes; 173 resized cells were put back
after moving over 8 um. Its estimate was -1.18 ns. The reroute after it
converged in nine passes, but its global route left 35 congested boxes, 12
of them in one 200 um square above ring words 2 and 3, and nets there were
routed up to 2 mm longer than before (``_062545_``, 167 um before and
2,124 um after, 0.42 pF). The result was -3.67 ns for the core clock and
-1.54 ns for the host clock, hold -0.21 ns at fast and 60 nets over the
antenna ratio. The ECO's hold margin is now 0.05 ns.

In the second trial the repair on global routes stopped with GRT-0232 at
33 congested boxes, with and without ``-allow_congestion`` on the
incremental route, inside ``repair_timing`` itself. With 50 congestion
passes the route left no congested box and the repair ran. Its worst core
path is still the gain step (``update_1`` to ``gain[239]``, -1.17 ns) and
its worst host path the ring's free count from the Gray pointer
(``read_gray_seen[8]`` to ``ring_free[9]``, -2.85 ns, a chain of nine
XOR gates and a subtraction). The clock spread of 1.75 ns there comes from a
few late registers (maximum 5.43 ns against a mean of 4.07 ns), which were
not traced.

6 Release Run
=============

Both revisions were built from one clean clone of 6c18bec at 7 threads
each, the final revision with its pins copied from the base's pin database
(``PINS_FROM``). The base revision's figures from the flow's own reports
(slow corner for setup) are given below.

===========================  =======================  =================  ===============  =================
Stage                        core_clk WNS / TNS (ns)  host_clk WNS (ns)  Hold WNS (ns)    Congested boxes
===========================  =======================  =================  ===============  =================
placement                    -0.09 / -0.1             +0.74              .                .
clock tree                   -0.46 / -2.4             -1.01              +0.015 (fast)    .
global route, repaired       -1.17 / -36.2            -2.85              -0.79 (slow)     0
detailed route, extracted    -1.28 / -14.2            -3.56              -0.43 (slow)     .
ECO and reroute, extracted   -1.67 / -20.6            -4.77              -0.18 (fast)     6
===========================  =======================  =================  ===============  =================

Detailed routing ended without a violation after nine passes. The ECO
repaired 319 slew misses with 114 buffers, resized 213 cells (141 put back
after moving over 8 um), swapped 72 pins, inserted 637 hold buffers at a
margin of 0.05 ns (732 endpoints under the margin) and 396 diodes, and
estimated -0.86 ns. The reroute converged in eight passes, and its two
antenna rounds left 63 nets over the ratio. The trial's reroute had read
-3.67 ns for the core clock; this one read -1.67 ns.

The sign-off command cannot write the record in a release run, so the run
was made in two parts: ``signoff run --record`` on the clone (SIGNOFF FAIL,
21 checks passed), after which the open items of routing, grid, IR and LVS
were removed, since those checks passed, and the others were brought up to
the new figures (163fb2a); then ``signoff run --release`` on the clone
checked out at 163fb2a, with no stage rebuilt: SIGNOFF FAIL with 26
checks passed, failed on the open items of antenna, slack, clocks and
electrical, whose figures the record check found unchanged.
``make views REVISION=base`` wrote every hand-off view of the base, and
runs/excerpts/views_base_6c18bec.txt gives their timing.

The final revision's global route left 14,189 overflows in 6,750 congested
boxes (12 boxes over the base's figure of none), with 8.09 m of wire against
4.79 m for the base and -11.33 ns, so its repair was skipped. Its global
placement had a wire length only 6% above the base's (3.29 against
3.12 m), and its tree stage read -1.42 ns, so the overflow comes after the
tree; the congestion lies over ring words 2 and 3 and history bank 6 and at
the west channels' mouths (doc/images/final_revision_10_grt.png). Detailed
routing went from 66,253 violations to 20,507 in three passes, about 12
minutes a pass, and was stopped there so that the base's sign-off could
finish. The final revision has no routed database, no sign-off run and no
views from this flow; the cause of its overflow was not traced further.

7 Not Done
==========

- The ring's free count (host, -4.77 ns) needs its Gray pointer converted
  a cycle earlier.
- The routed ECO repairs hold in functional mode only; shift-mode hold at
  slow reads -0.47 ns.
- The reroute after the ECO lengthens nets that the ECO's repairs were
  judged on (-0.86 ns estimated, -4.77 ns after). Keeping the unchanged
  nets' global routes was not tried.
- The history buffer's gated clock tree spans the die to reach the read
  capture registers at the banks.
- The detours in the pocket between history banks 2 and 4 (section 1) were
  not changed.
