.. ===========================================================================
.. closure_round3.rst : closure of the base revision, third round
.. ===========================================================================

=========================================
Closure of the Base Revision, Third Round
=========================================

The clean run of 67bd81a (Closure of the Base Revision, Second Round,
section 8) left setup at -4.20 ns, a VDD to VSS short behind the grid, IR and
LVS faults, 46 slew pins, 26 clock pins over their slew limit and 56 ports
without a buffer. This round traced each to its cause on that run's
databases and changed the flow and the RTL. Section 9 gives the release
run, which is the first clean run with every change.

1 The Routed ECO
================

The ECO of the clean run estimated -0.32 ns after its repair; sign-off read
-4.20 ns. Its worst path (``time_load_value[3]`` to ``u_seq.next_time[39]``)
was traced cell by cell through the databases before and after the ECO.

- The legalization after the repair moved 1,054 cells, up to 235.6 um. On
  the worst path five cells moved 14 to 85 um, one of them (``_176273_``)
  without a change of size.
- The nets that the ECO touched were routed around the wires of all the
  others. With the cells kept in place (the second row below), the worst
  path's net from ``_176276_`` still went from 0.038 pF before the ECO to
  0.095 pF after the reroute, and the one from ``_176333_`` from 0.022 to
  0.091 pF.

Three changes were tried on the clean run's own routed database
(``11_route.odb`` with its extracted parasitics), each through the ECO, the
reroute and extraction:

=====================================================  ================  =====================  ==================
ECO variant                                            Estimate (ns)     After reroute (ns)     Hold, fast (ns)
=====================================================  ================  =====================  ==================
as in the clean run (free legalization)                -0.317            -4.20 (sign-off)       -0.038 (sign-off)
unchanged cells locked, 70 far-moved cells put back    -0.317            -3.63                  +0.032
same ECO, every net routed again from fresh guides     -0.317            -1.44                  +0.008
=====================================================  ================  =====================  ==================

The rows after the first are the flow's own reports (``flow/reroute.tcl``
and ``flow/final.tcl``, extracted at each corner), not sign-off runs. The
host clock read -1.06 ns and -1.23 ns in the second and third rows, and the
worst hold at slow -0.0001 ns in the third.

Locking helped little, because the damage came from rerouting around
routed wires. Routing every net again removed the detours but not the gap
to the ECO's estimate: the new routes differ from those that the ECO
repaired against, by about as much as the first routes differed from
global route (-1.68 ns against -1.16 ns). The flow now routes every net
again after the ECO (``flow/reroute.tcl``), a detailed route from scratch on
fresh guides, which took 24.5 minutes at 6 threads; keeping the unchanged
nets' guides was not tried.

Legalization after any repair (``legalize_changed`` in ``flow/load.tcl``)
now locks every cell whose place, master and orientation are unchanged, so
only new and resized cells move, and a resized cell that moves more than
``ECO_MAX_MOVE`` (8 um) gets its old master and place back. In the ECO on
the clean run's database, 70 of 105 resized cells came back.

Antenna diodes that legalization took far from their nets protect little
and lengthen the net: 70 of the ECO's 349 diodes landed more than 20 um
from every other pin of their net, 44 more than 50 um. A new diode further
than ``DIODE_REACH`` (20 um) is now removed again (``drop_far_diodes``), and
its pin is left to the next antenna check.

2 Supply Short at a Hold Buffer
===============================

The grid check found ``hold24934`` cut off from both supplies, the IR check
stopped on it, and LVS reported a VDD to VSS short at a filler 360 um away.
The rows and rails at the buffer are intact. The buffer stood in orientation
R0 on an MX row, so its VDD pin lay on the VSS rail: one Metal1 short joined
the two nets, and LVS named the first device that it found on the joined
net. The ECO's legalization had left the buffer where the hold repair put
it.

Every legalization is now followed by ``fix_row_orientation``, which flips
a cell that its row does not allow and stops the stage if one is left.
``make orientation`` checks the final database (``flow/orientation.tcl``)
and is part of ``make signoff``; ``make orientation-selftest`` mirrors one
cell and must see the check fail. On the clean run's final database the
check failed on ``hold24934`` alone, 1 of 129,894 cells; on its
``11_route.odb`` it passed, 62,173 cells.

3 RTL: Gain Step and Status Ready
=================================

At global route of the clean run, the worst core path ran from
``u_traj.update_1`` through the trajectory unit's 42-bit gain sum to the
limit flags (-1.16 ns, 38 cells), and the worst host path from
``sts_tready`` through the status queue's pop and next-header select
(-0.82 ns; -0.47 ns at sign-off). Both were restructured (design review,
rows T5 and T6) and proven equal to their earlier forms by induction over
the matched registers (``make traj-equiv``, ``make sts-equiv``; each
self-test gives the proof a broken copy and sees it fail). The design,
bench, mutants and coverage checks passed on the changed RTL
(``signoff run --only design,bench,mutants,coverage``: 4 of 4; the two
mutant survivors are those of the second round).

4 Setup Repair on Global Routes
===============================

The flow repaired setup after the tree on placement estimates only, and
lost about 0.6 ns to global route and 0.5 ns more to extraction. A repair on
the global routes (``flow/groute.tcl``) was tried on the clean run's
``9_shift.odb``, from -1.16 ns:

=========================================  ==================  =====================================
Repair at global route                     After repair (ns)   After legalization and reroute (ns)
=========================================  ==================  =====================================
sizing, swaps and buffering, margin 0.30   -0.144              -3.04 (a chain of 19 buffers)
sizing and swaps, margin 0.30              -1.097              -1.17 (61 resized cells put back)
=========================================  ==================  =====================================

Buffering strung single buffers along one side path, as after the tree in
the first round, so the stage repairs by sizing and pin swaps alone. The
margins of the earlier repairs were raised to keep the loss in hand: 0.20 ns
after placement and 0.40 ns after the tree (``PLACE_SETUP_MARGIN``,
``CTS_SETUP_MARGIN``).

5 Synthesis Target
==================

ABC mapped against the clock period, with delays that leave out wires. The
incrementer from ``time_load_value`` to ``next_time`` came out as a chain of
36 cells, about 10 ns at global route in a trial with the new RTL. ABC's
target was tightened; each row is a run to placement of the new RTL:

===================  =====================  =======================  =====================  ===============
ABC target (ps)      Placement margin (ns)  Cell area after          Global placement       Placement
                                            synthesis (um2)          WNS (ns)               WNS (ns)
===================  =====================  =======================  =====================  ===============
8,138 (clean run,    0.05                   3,436,040                -0.41                  +0.06
old RTL)
5,800                0.05                   3,444,793                -0.62                  -0.26
4,500                0.20                   3,431,884                -0.63                  +0.21
===================  =====================  =======================  =====================  ===============

The last two rows differ in the placement margin as well, so the table
does not separate the two settings. The second release attempt (3cbd459,
with 4,500 ps and margins of 0.20 ns at placement and 0.40 ns after the
tree) reached global route with 1,164 overflows, 412 of its 541 congested
boxes in one 200 um square at x 2,000 to 2,200 um, y 600 to 800 um, on the
trajectory unit's pending registers and their gated clocks (-6.17 ns, hold
-1.12 ns at slow). The first attempt (3461d02, same settings) had 85. The
flow went back to the period and to margins of 0.05 ns (``ABC_PERIOD_PS``,
``PLACE_SETUP_MARGIN``, ``CTS_SETUP_MARGIN``), the settings of the clean run
of 67bd81a; the repair on global routes keeps its 0.30 ns margin. The third
attempt, with those settings, overflowed in the same square, and section 7
traces it to the far-sink reach, which the second attempt shared. So the
4,500 ps target and the larger margins were not judged past placement.

The tighter target did not shorten the incrementer: in the first release
attempt (commit 3461d02, stopped at global route) the path from
``time_load_value[4]`` to ``u_seq.next_time[39]`` was still 36 cells and
read -2.85 ns at global route (five congestion passes) and -4.71 ns in the
stage's own report. Its start, the register bank's ``time_low_q``, reaches
the sequencer only through selects that ``time_load_q`` drives, and a load
follows the TIME_HI write, a host access of its own after the TIME_LO
write. The functional SDC therefore gives the paths from ``time_low_q``
(``time_load_value[0]`` to ``[31]``) into the sequencer's registers two
cycles, with the hold check at the launch edge, and an assertion in
``reg_bank.sv`` checks in every bench run that ``time_low_q`` has not
changed in the cycle before a load. The bench passed with it (17 of 17).
A copy whose ``time_low_q`` also loads on the TIME_HI write failed the
assertion in 6 of the 17 runs (``taps``, ``wrap``, ``cadence`` and the
three reset runs). With the exception, that path read +6.49 ns on the same
tree database with placement estimates.

6 Port Buffers
==============

The electrical check found 56 ports that meet logic: the scan ports, which
the stitching adds after placement, ``test_mode`` and ``scan_en``, which
``buffer_ports`` skips under case analysis, the resets, and outputs driven
straight from their registers. The tree stage now runs ``buffer_ports`` on
inputs and outputs with those two inputs set free (``flow/cts.tcl``). In the
trial run it inserted 48 input and 76 output buffers.

7 Clock Sinks Far from Their Leaf
=================================

The worst of the 26 clock pins over 150 ps at typical, the host reset
synchronizer, sat 1,100 um from its leaf buffer. In the clean run's final
database 252 clock nets reach a sink more than 250 um from their driver,
the furthest 1,242 um; among them are leaf nets of the trajectory unit's
pending registers that reach up to 600 um. After the tree,
sinks further than ``CTS_SINK_REACH`` from their leaf buffer are grouped,
and each group gets a buffer at its middle. At 200 um the trial inserted
190 buffers and the core registers' arrival spread at slow grew from 0.80
to 1.14 ns. With 350 um the first release attempt still read a spread of
1.21 ns, so the spread does not come from these buffers, and 600 um was
tried next (12 buffers). The third attempt (ff031fa) then reached global
route with 1,141 overflows, 403 of its 542 congested boxes in the same
200 um square as in the second attempt. From that attempt's placement, the
tree stage was run again twice, each followed by a global route of 20
congestion passes:

=============================================  ===============  =================  ==============
Tree stage on the third attempt's placement    Congested boxes  In the hot square  Setup WNS (ns)
=============================================  ===============  =================  ==============
600 um, functional SDC without the exception   435              325                -3.14
350 um, functional SDC as committed            81               9                  -1.95
=============================================  ===============  =================  ==============

The pending registers' gated clock leaves, left at their 300 to 600 um
reach, crowd that square; buffers at their far sinks clear it. The flow
uses 350 um again (``CTS_SINK_REACH``). The worst hold of the second row was
-0.60 ns at fast on the global routes; the routed ECO repairs hold.

8 Trials Stopped
================

A trial from synthesis with the changes up to section 7 (before sections 4
and 5 took their final form) reached global route with 170 overflows and
-5.29 ns, on the incrementer path of section 5, and its slew repair on the
global routes had not ended its first pass after 20 minutes. It was
stopped; the slew repair now runs only after the tree and on the routed
wires.

The first release attempt (3461d02) was stopped at global route for the
path above: -4.71 ns and a hold miss of -0.86 ns at both corners there, with
a core register spread of 1.21 ns at slow. Its far-sink pass had also put a
buffer between the ``core_clk`` port's buffer and the core clock select,
which the pass now skips. The second attempt is described in section 5 and
the third in section 7; each was stopped at global route.

The fourth attempt (f70b0bf, far sinks at 350 um again) reached global
route with 83 overflows and no hot square, but -4.74 ns and a hold miss of
-0.87 ns at slow on the global routes, and the repair there stopped the
stage: its incremental routing of the changed nets failed with GRT-0232
(routing congestion too high). The stage now repairs only where global
route leaves no overflow, and otherwise only reports, leaving setup, hold
and antennas to the routed ECO, as in the clean run of 67bd81a. The
repair on global routes has therefore been judged only on that run's tree
database (section 4), never in a full run. The fifth attempt (0906316) is
the run of section 9.

9 Clean Run of 0906316
======================

``make signoff THREADS=14 SIGNOFF_FLAGS="--release --record"`` was started
on a clean clone of 0906316 with an empty build folder, as the base
revision's run for release 1.0. The final revision was to follow. Its
figures, from the flow's own reports (slow corner for setup):

=========================  =======================  =================  =============  ========
Stage                      core_clk WNS / TNS (ns)  host_clk WNS (ns)  Hold WNS (ns)  Overflow
=========================  =======================  =================  =============  ========
placement                  +0.12 / 0                +0.37              .              .
clock tree                 -0.44 / -7.3             +0.04              +0.036 (fast)  .
global route, no repair    -4.74 / -125.0           -0.45              -0.87 (slow)   83
detailed route, extracted  -5.06 / -133.6           -0.45              -0.23 (fast)   .
ECO estimate               -1.74                    .                  .              .
=========================  =======================  =================  =============  ========

Global route left overflow, so its repair was skipped (section 8).

- The tree stage inserted 48 input and 76 output port buffers and 65
  far-sink buffers. At global route the core registers' arrival spread was
  1.94 ns at slow (3.47 to 5.41 ns), against 0.80 ns on the clean run of
  67bd81a; the hold miss at global route and much of the setup miss follow
  from it. Its cause was not found. The same settings on the same
  placement, run at 6 threads in section 7's trial, read -1.95 ns and
  -0.60 ns at global route; the difference was not traced either.
- The worst path at global route and after routing ends at
  ``slot_sample[31]``: an ``o21ai_1`` drives 0.55 pF (8.3 ns of slew at
  slow) to that register.
- Detailed routing took 17 minutes at 14 threads and left 398 antenna
  violations for the ECO.
- The ECO repaired 55 slew misses with 58 buffers, resized 206 cells (134
  put back after moving over 8 um), swapped 60 pins, inserted 678 hold
  buffers, and removed 78 diodes that landed over 20 um away; 1,846 nets
  lost their wires before every net was routed again.

The full reroute after the ECO did not converge like the first route. The
detailed route of the routed stage went from 25,786 violations to 308 by
its fourth pass and to 1 by its eighth, in 17 minutes; the reroute went
from 11,872 to 2,847 by its third pass and then only to 2,285 by its
seventh, 31 minutes in, with the ECO's 678 hold buffers and 58 repair
buffers among the dense units. The run was stopped there, since the time
left would not have covered the reroute, the sign-off and the final
revision. Neither revision has a sign-off run from this round's flow, and
release 1.0 was not made. The next steps that these figures point to: the
clock tree's spread at global route, the gate that drives 0.55 pF to
``slot_sample[31]``, and an ECO whose hold repair fits the space it has.
