.. ===========================================================================
.. closure_round11.rst : closure of both revisions, eleventh round
.. ===========================================================================

==========================================
Closure of Both Revisions, Eleventh Round
==========================================

The tenth round (Closure of Both Revisions, Tenth Round) left the base
revision at -1.18 ns (core) and -0.03 ns (host) at sign-off on the
continued run of 3607ae1, and found that the touch-up after the reroute
had taken core setup from -0.96 to -1.18 ns. This round traced that loss,
tried three ways to give the routed stages' resizes and diodes room, added
clock-pin slew, port-register and shift-mode electrical repairs to the
touch-up, and made a clean run. The trials continue the databases of the
continued run of 3607ae1 (its stage ``14_shift``, with the extracted
parasitics of ``13_reroute``): each stage was run by hand with the scripts
of the commit or trial named (``CORNERS="slow fast"``, ``TREE=1``, 3 or 4
threads). Setup is at the slow corner with the stage's parasitics, hold
the worse of the two corners.

1 The Touch-up Judged Its Changes by the Wire Load Model
========================================================

The touch-up (``flow/touchup.tcl``) reads the reroute's extracted
parasitics and repairs slew, capacitance, setup and hold. As in the ECO
before the tenth round, its log showed before each repair::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The worst path at sign-off of 3607ae1 starts at
``u_farrow.g_lane[0].mu_dup[0][23]`` and runs through ``fanout26537``, a
``sg13g2_buf_1`` that this stage's ``repair_design`` had put in as a
fanout buffer at (422, 1988) um for loads spread to (826, 1580) um: once
routed, its net ``net26537`` held 940 um of wire, 212 fF, and the buffer
took 1.05 ns at 1.34 ns of slew. The wire load model had given the net no
wire. With global routes as the source, as in the ECO, ``repair_design``
stopped here on the tenth round's continued run (RSZ-0074, a net whose
stored guides miss a pin). The touch-up now makes placement estimates its
source (``estimate_parasitics -placement``, Steiner trees at the slow
corner's layer values) and then reads the extracted parasitics, so that a
net that it changes is timed from its pins' places and every other net
keeps its extracted values (ea9bf35). On the same database:

=====================================  =======================  =======================
Figure                                 touch-up of 3607ae1      touch-up of ea9bf35
=====================================  =======================  =======================
before the touch-up, core / host       -0.958 / -0.158 ns       -0.958 / -0.158 ns
slew repair                            26 buffers, 73 resized   27 buffers, 75 resized
setup after sizing (its estimate)      -0.28 ns                 -0.259 ns
resizes put back (moved over 8 um)     78                       74
nets routed in the next stage          222                      231
after routing, extracted, core / host  -1.184 / -0.032 ns       -0.477 / -0.021 ns
failing endpoints, TNS                 46, -14.12 ns            32, -4.37 ns
hold, slow / fast                      +0.086 / +0.047 ns       +0.087 / +0.043 ns
antenna nets                           100                      97
=====================================  =======================  =======================

A second touch-up round on the result of ea9bf35 (the stage run again on
its own extracted parasitics) read -0.53 ns (core) and -0.04 ns (host)
after its routing: it put back 81 of its 95 resizes, and the routing of
its 88 nets lost more than its sizing gained. It is not kept.

2 No Room for Resizes and Diodes
================================

The routed stages legalize only new and resized cells, with every other
cell locked (``legalize_changed`` in ``flow/load.tcl``), and put a resized
cell back to its old master where the legalizer took it over
``ECO_MAX_MOVE`` (8 um). In the touch-up of ea9bf35 that undid 74 of the
113 resizes, and ``drop_far_diodes`` removed 102 of its 107 new antenna
diodes, legalized over 20 um from their pins. The free placement area is
93% full (tenth round), so the sites beside a cell are taken. Three ways
to make room were tried on the same database, touch-up only:

.. list-table::
   :header-rows: 1

   * - Trial
     - resizes put back
     - diodes removed
     - unchanged cells moved
     - nets to route again
   * - every unchanged cell locked, as ea9bf35
     - 74
     - 102
     - 0
     - 152
   * - limit 25 um instead of 8
     - 58
     - 103
     - 0
     - 188
   * - neighbours free within 10 to 30 um, in three rows
     - 13
     - 61
     - 1,244 (up to 121 um)
     - 8,671
   * - neighbours free in the row, 4 to 12 um
     - 17
     - 81
     - 281 (up to 151 um)
     - 1,729
   * - the same, far moves put back, three passes
     - 57
     - 90
     - .
     - 2,291

Freeing the neighbours lets the legalizer push them to the nearest free
sites, which in the full rows lie up to 150 um away; putting those back
brings back the resizes' moves. None of the trials is kept: the fix is
room in the placement (the placement density and the free area of the
floorplan), which no stage after the first routing can give.

3 Clock-Pin Slew, Port Registers and Shift-Mode Loads in the Touch-up
=====================================================================

Three classes that sign-off found open on the continued run of 3607ae1
were given repairs in the touch-up in a trial (branch ``touchup-clock``,
265baeb, ``flow/eco_lib.tcl``), on the same database as section 1:

- Clock-pin slew (162 ps at typical on 6 pins, at most 150): each clock
  buffer that drives a clock pin over 0.20 ns at slow (262 ps at slow stood
  for 162 ps at typical) is sized up one step, and may move 40 um at
  legalization. 8 drivers were sized; 2 kept their new size
  (``clkbuf_5_10_0_host_root_clk_regs``, moved 15 um, and a leaf of
  ``u_traj.u_pending.g_tap[3]``, 35 um), and the other 6 found no room
  within 40 um and were put back. Their sinks' earlier clock took hold at
  fast from +0.050 to -0.015 ns before the hold repair, which then put in
  42 hold buffers (none in section 1's run).
- Port registers (host_clk 0.68 ns after the mean at sign-off, at most
  0.5): a flip-flop on a port path clocked over 0.40 ns after its clock's
  mean, behind a far-sink buffer that drives its clock pin alone, loses
  that buffer. That removed the buffers of ``kf_data[100]``,
  ``kf_data[101]`` and ``sts_tdata[0]``; the reset synchronizer and
  ``kf_write`` over the target have no such buffer.
- Shift-mode loads (the scan-out gates drive up to 683 fF against 600 in
  shift mode): slew and capacitance are repaired with neither test-mode
  constant set, so that nets that switch only in shift mode are seen (108
  slew, 9 fanout and 4 capacitance misses found, against 96, 5 and 1 in the
  functional mode alone).

The touch-up's routing then had 354 nets to route, against 231, and held
42 violations through three passes of 10 to 15 minutes before it reached
none (1 h 21 min at 4 threads, against 12 to 20 minutes). Extracted, the
result read -0.457 ns (core), -0.018 ns (host), +0.048 ns of hold at fast
and 102 antenna nets. The flow's own check of clock-pin slew at slow found
15 pins over 0.20 ns, against 20 after section 1's touch-up, and
``sts_tdata[0]_reg/CLK``, now hung on its leaf's wire, at 337 ps. The
trial was not run through sign-off and is not kept: it closes neither
clock class, adds a slew miss and costs an hour of routing. Port-register
timing wants the tree to treat port registers as a group of their own
(clock-tree stage), and clock-pin slew room beside the leaf buffers.

4 Diodes on the Global Routes
=============================

79 of the 100 nets over the antenna ratio at sign-off of 3607ae1 were
already over it after the first detailed routing (362 nets there), when no
diode had yet been placed. Two ways to place diodes before the first
detailed routing, while every cell may still move, were tried on the
global-route database of d67220e (``10_grt``), 2 threads:

- ``repair_antennas -iterations 3`` (jumpers and diodes) found 357 nets,
  put in 169 jumpers on 144 nets and 322 diodes, and then stayed in the
  global router's incremental rerouting (``updateDirtyRoutes``,
  ``getCongestionNets``) for over 35 minutes at one core; it was stopped.
- The flow's own ``add_antenna_diodes`` on the global routes' antenna
  report, a free ``detailed_placement`` and a new global route: 388 diodes
  on 357 nets, 340 of them within 20 um of their pins, 442 cells moved
  (8.8 mm in all, at most 120 um, 36 of them clock cells), and 156 nets
  over the ratio on the new global routes, against 357. It took 5
  minutes.

The second is the lead for the next full run. It changes the stage before
the first detailed routing, which this round's clean run had passed when
the trial ended, so it is not in that run.

5 Detoured Nets
===============

Nets with over twice their pins' box of wire and over 150 um more than it
(Python OpenDB, wire length against the box of the pins):

==========================================  ======  =================
Database                                    nets    wire over the box
==========================================  ======  =================
d67220e, first detailed routing             151     74.6 mm
continued 3607ae1, reroute                  148     57.9 mm
touch-up of ea9bf35 routed                  158     61.2 mm
==========================================  ======  =================

The first routing detours as many nets as the reroute, so the detours are
the router's answer to the congestion of the band, not the ECO's alone.
``_066497_`` (355 um between its two pins, 1,299 um of wire, 0.25 pF on
an ``sg13g2_a21oi_1``, 2.47 ns) is on the second worst path of the touch-up
of ea9bf35.

6 Runs of the Round
===================

The continued run of ea9bf35 takes the continued run of 3607ae1 at its
shift-mode hold round (``14_shift``; the scripts of stages ``12_eco`` to
``14_shift`` are the same at ea9bf35) and runs the touch-up of section 1,
its routing (231 nets, no violation after 4 passes), ``make final``, the
project's own runs and ``signoff run --record``. SIGNOFF OPEN, open on
antenna, slack, clocks and electrical (runs/excerpts/signoff_ea9bf35_continued.txt):

================================  =====================  =====================
Figure (sign-off)                 continued, 3607ae1     continued, ea9bf35
================================  =====================  =====================
setup at slow, worst              -1.18 ns               -0.48 ns
failing endpoints, TNS            46, -14.12 ns          32, -4.40 ns
hold, func, worst                 +0.047 ns (fast)       +0.043 ns (fast)
hold, shift, worst at slow        +0.008 ns              -0.009 ns
antenna nets                      100                    97
slew / capacitance pins, slow     12 / 2                 2 / 1
capacitance, shift, scan-out      683 fF on 3 pins       683 fF on 2 pins
clock-pin slew at typical         162 ps, 6 pins         162 ps, 6 pins
host port registers from mean     0.68 ns                0.70 ns
================================  =====================  =====================

The worst path is ``u_traj.update_2`` to ``cnt_sat_doppler_inc``, and the
trajectory unit's select paths follow (``u_traj.apply_select[2]`` to
``u_traj.delay[307]`` through ``_066497_``, section 5); the interpolator's
products now miss by up to 0.25 ns. The two slew pins are that net's. The
shift-mode hold miss is the path that was +0.008 ns before, from the input
port ``cmd_tdata[6]`` to ``kf_data[102]``: the shift-mode round (stage
``14_shift``) repairs it with 0.05 ns of margin on the reroute's wires,
and the touch-up after it changed the path's neighbourhood.

A margin of 0.10 ns for that round alone (branch ``shift-margin``,
7ca33fc) was tried on the reroute database of 3607ae1: 746 endpoints
stood under it (62 under 0.05 ns), and the round left +0.14 ns at slow but
+0.041 ns at fast, with 1,358 nets to be routed again, against 231 for the
whole touch-up. It was stopped there and is not kept: the miss is one path
of 9 ps, and routing six times the nets costs more than it.

7 The Clean Run
===============

A clean run of b80c9ca (the tenth round's flow) was started at the
beginning of the round from an empty build folder at 12 threads
(``make route THREADS=12``): synthesis to global route took 32 minutes
(global route: -0.98 ns core, -0.04 ns host, -0.073 ns of hold before
detailed routing, overflow 93 in 37 congested boxes, 366 antenna nets).
Its first detailed routing reached 12 violations at its 22nd pass
(d67220e's: 11 at that pass, and 2 at its 32nd) and held them to its
32nd, 3 h 22 min after the start at 12 threads (other runs of the
round shared the machine). All 12 lie in one spot of 30 by 20 um at the
band's east end, (2,065 to 2,093, 729 to 747) um: Metal2 shorts and
spacing between the trajectory unit's pending registers
(``u_traj.u_pending.g_tap[5].entry_segment[119]``,
``g_tap[0].entry_segment[85]``) and the ring's head bits (``kf_head[87]``,
``kf_head[89]``), two Metal3 shorts and a Metal4 short to ``VSS``. The
flow then routes the nets in violation again from a new global route
(``route_violations`` in ``flow/load.tcl``): the 12 nets, globally routed
with the router's reserve on top of the routed wires, came back with 404
violations (d67220e's 2 nets: 43), and 32 more passes took them down to
the same 12. The
second such round ended at 12 as well, and the stage saved its database
with them, 4 h 10 min after it began (375 nets over the antenna ratio,
reported only). The reroute after the ECO, whose closing round routes
again the nets in its own violation report, is the next chance to clear
them.

The stages before the ECO have the same scripts and settings at f9ed503
as at b80c9ca: the 14 stamps of the clean run's build folder up to
``11_route`` (content digests of each stage's inputs) were computed again
from a checkout of f9ed503 and are equal. ``make signoff`` at f9ed503 on
that build folder therefore reruns only the stages from the extraction
after ``11_route`` on. ``make signoff THREADS=12`` at f9ed503 was started
on it and rebuilt none of the earlier stages. Its ECO read the extracted wires of
the first routing at -1.15 ns (core, 55 endpoints), -0.22 ns (host) and
-0.263 ns of hold at slow, against -0.57, -0.18 and -0.249 ns on the run
of d67220e: the same flow, at 12 threads instead of 4 up to global route
and 7 after, placed and routed differently, and single paths move by that
much between placements (ninth round). The run was in its ECO when this
record was written. A full run takes
about 6 hours, of which the first detailed routing takes over 3, so the
run is left to be taken on from its routed database.
