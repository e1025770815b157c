.. ===========================================================================
.. closure_round16.rst : closure of the base revision, sixteenth round
.. ===========================================================================

==============================================
Closure of the Base Revision, Sixteenth Round
==============================================

The fourteenth round signed off the run of 2381c0d as OPEN at -2.319 ns of
core setup at the slow corner, with hold met, 30 nets over the antenna
ratio and every clock and electrical item met. The figure to reach is
-0.623 ns, that of the clean run with the detour stage (1525e97) of the RTL
before the repairs. The fifteenth round's run of the trajectory unit's own
Liberty pass with the 60 um soft blockage above the ring word 3 macro read
-0.587 ns extracted after its first detailed routing and stopped in its
detour stage (Closure of the Base Revision, Fifteenth Round, section 7).
This round took that form again (3df65f2) and ran it from an empty build
folder on one machine; that run showed the detour stage's stall and two
faults at sign-off, which c635b66 (clock nets left out of the detour
census) and 9b7d055 (a last repair stage on the routed database,
``18_fit``) mend, continuing that build folder (sections 1 to 4). That
machine and its build folder were then lost, and the run that this round
records is one ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at
9b7d055 from an empty build folder on another machine of the same kind
(section 5). No RTL changed. Setup is at the slow corner; figures are the
flow's own reports unless a sign-off run is named.

1 The Run from an Empty Build Folder (3df65f2)
==============================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at 3df65f2 started from
an empty build folder and reached the detour stage after 1 h 40 min. Every
stage up to the touch-up's routing gave the figures of the fifteenth
round's run to the last digit (its synthesis and floorplan were built
then from an empty folder at 12 threads too, and its later stages at 12):

=========================================  ================================================
Stage                                      Figures
=========================================  ================================================
global placement                           core -0.780 ns, 96 endpoints
placement repair                           core -0.256 ns, 3 endpoints
clock tree                                 core -0.371 ns, 11 endpoints; host -0.490 ns
global route, before its repair            core -0.969 ns, 197 endpoints; host -0.829 ns
global route, repaired                     core -0.976 ns, 92 endpoints, -24.7 ns in all;
                                           host +0.199 ns
first detailed routing                     0 violations after 9 passes (29,847 after the
                                           first), 26 min
extracted after it                         core -0.587 ns, 26 endpoints, -4.78 ns in all;
                                           host -0.113 ns
ECO and reroute                            core -0.588 ns, 18 endpoints; host -0.083 ns;
                                           hold +0.068 ns (slow), +0.041 ns (fast)
shift-mode hold round                      hold +0.068 ns (slow), +0.050 ns (fast)
touch-up and its routing                   core -0.584 ns, 18 endpoints, -3.50 ns in all;
                                           host -0.076 ns; hold +0.072 / +0.046 ns
=========================================  ================================================

The touch-up's legalization put back 59 of its resized cells, which it
had taken over 8 um (``ECO_MAX_MOVE``) from their places, and removed 60
new diodes over 40 um from their pins (``DIODE_REACH``).

2 The Detour Stage and the Clock Nets (c635b66)
===============================================

The detour census listed three nets: ``clknet_3_5_0_u_hist.gated_clk``
(1,078 um of wire on a 247 um box), ``net23280`` and ``net21801``. After
the stage's 32 passes 14 violations were left, all shorts of the clock net
with the ``VDD`` and ``VSS`` straps on Metal5 at x 370 to 405 um and y
1,580 to 1,777 um; both rounds of ``route_violations`` routed that one net
again and ended on the same 14, and the stage was stopped in its second
round. Clock nets route on ``CLOCK_LAYERS`` alone (Metal4 and Metal5), and
the pattern route that the stage gives a net took this one straight over a
macro, where Metal4 is blocked and the macro grid's Metal5 straps cross its
way. This is the stall of the fifteenth round's run, at the same count.

c635b66 leaves clock nets out of ``flow/detour_census.py``. With it the
stage listed the two signal nets (1,555 um of extra wire), routed them
clean in five passes (24, 5, 2, 2, 0 violations), and the census after it
read 18.5 um of extra wire on them. Extracted: core -0.584 ns, 18
endpoints, -3.50 ns in all; host -0.076 ns; hold +0.072 ns (slow), +0.046
ns (fast).

3 Sign-off of the Detour Stage's Database
=========================================

``make signoff`` continued from the detour stage through ``final`` and the
project's own checks, and the sign-off run gave **SIGNOFF FAIL, 25 checks
passed**, failing on clocks and electrical, open on antenna and slack:

- setup at slow: core -0.584 ns (``u_traj.update_2`` to
  ``cnt_sat_doppler_inc``), 19 of 17,859 endpoints, -3.572 ns in all
  (the flow's report of the same database counts 18 on core_clk and one
  on host_clk, -0.076 ns);
- antenna: 61 nets over the ratio (30 at 2381c0d);
- electrical: ``scan_out_gate_0/X`` at 740.4 fF in shift mode at slow
  (at most 600) and 661.7 fF at typical, and 2.827 ns of slew at
  ``output26237/A`` (at most 2.507) in both modes at slow. The gate
  (``sg13g2_and2_2``, at 2,312, 752 um) drives the output buffer of its
  ``scan_out`` port at 10, 2,094 um;
- clocks: 179 ps of slew at typical (at most 150) at four register clock
  pins of the ring's read-pointer synchronizer (``u_ring.u_read_sync``),
  on the leaf of ``clkbuf_5_10_0_host_root_clk_regs``, whose net also
  reaches the far-sink buffer ``farclk_38_buf`` some 800 um away.

Every other check passed: hold, DRC, LVS, routing, grid, IR, gate-level
runs, equivalence, mutants and coverage. That run's record in
runs/signoff.csv was not kept.

The scan-out net is constant in the functional constraints (``test_mode``
held at 0), so the routed stages' ``repair_design`` never saw it; the four
clock pins read 295 ps at slow in the flow's sessions, which hold no
typical corner.

4 The Fit Stage (9b7d055)
=========================

The routed ECO stages size and buffer and then legalize; in the full rows
the legalizer takes resized cells and diodes far from their places, and
the flow puts the first back and removes the second. ``18_fit``
(``flow/fit.tcl``) runs on the detour stage's database and changes cells
only where they fit as they stand:

- slew and capacitance repair with ``test_mode`` and ``scan_en`` free, new
  buffers legalized alone as in the touch-up (2 violations, the scan-out
  net, to 0; 42 resized cells put back by the legalization);
- every leaf buffer whose register clock pins read over
  ``FIT_CLOCK_SLEW`` (0.22 ns at slow, which stands for 134 ps at typical
  at the ratio of 0.607 read on the four pins of section 3) takes the
  strongest buffer that fits the free sites beside it, if that lowers the
  slew and costs no setup on a failing clock and no hold below
  ``FIT_HOLD_MARGIN``: ``clkbuf_5_10_0_host_root_clk_regs`` went from
  ``buf_8`` to ``buf_16``, 0.295 to 0.181 ns at slow;
- setup swaps on the worst paths of up to 50 failing endpoints a clock: a
  stronger drive of the same function that fits the free sites beside the
  cell, or a faster delay cell no wider than the old one while hold through
  it stays 0.15 ns or more at both corners. Each swap is timed at once on
  the extracted parasitics and kept only if neither clock's worst slack
  falls, the failing total improves and no slew or capacitance limit is
  newly broken. Three rounds tried 343, 307 and 289 cells and kept 15
  swaps; among them ``hold26539`` on ``cmd_tdata[31]`` went from
  ``dlygate4sd3_1`` to ``dlygate4sd2_1`` (host -0.056 to +0.100 ns), and
  core went from -0.583 to -0.491 ns before routing;
- antenna diodes in the free sites nearest each pin that the check names,
  within ``FIT_DIODE_REACH`` (80 um), in two rounds: 52 of the 76 pins of
  the first check found room (a trial with a reach of 40 um, without
  routing, on the same database placed 11 of 68), and 5 of the second
  check's pins; 135 and then
  5 nets were routed again around the rest (2,627 violations to 0 in five
  passes, then 167 to 0 in four).

The stage took 18 minutes at 12 threads. Extracted after it: core -0.545
ns, 18 endpoints, -3.08 ns in all; host +0.096 ns; hold +0.065 ns (slow),
+0.046 ns (fast); 23 nets over the antenna ratio in the flow's check.

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at 9b7d055 then ran
``final``, the project's own checks and the sign-off run on that build
folder and gave SIGNOFF OPEN, 27 checks passed, open on antenna and slack:
core -0.545 ns (``u_traj.gain[247]`` to ``cnt_sat_gain_inc``), 18 of
17,859 endpoints, -3.081 ns in all; 23 antenna nets; every electrical and
clock item met; hold +0.046 ns at worst. Its record, report and database
were lost with the machine before they were committed.

5 The Recorded Run (9b7d055)
============================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at 9b7d055 started
from an empty build folder on a machine of the same kind at 14:45 and
built every stage in one piece. Every stage up to the touch-up's routing
gave the figures of section 1 to the last digit (global placement -0.780
ns, placement repair -0.256 ns, global route -0.976 ns with its repair,
-0.587 ns extracted after the first detailed routing, -0.588 ns after the
reroute, -0.584 ns after the touch-up's routing). On this machine the
first detailed routing took 56.5 minutes for the same nine passes
(26 minutes on the first), and the touch-up's routing ended at 18:12.

The detour stage listed the same two signal nets (1,555 um of extra
wire), routed them clean in five passes (24, 5, 2, 2, 0 violations), and
left 18 um of extra wire on them; extracted: core -0.584 ns, 18
endpoints, -3.50 ns in all; host -0.076 ns; hold +0.072 ns (slow), +0.046
ns (fast). The fit stage repaired the same two electrical violations, gave
the same leaf buffer a stronger drive, kept the same 15 swaps (core
-0.583 to -0.491 ns and host -0.056 to +0.100 ns before routing) and
placed 52 and then 5 diodes, 24 pins finding no free sites within 80 um;
its routing went from 2,627 violations to 0 in five passes and from 167
to 0 in four. Extracted after it: core -0.545 ns, 18 endpoints, -3.08 ns
in all; host +0.096 ns; hold +0.065 ns (slow), +0.046 ns (fast). The
final database, with fill, holds standard cells over 60.1% of the core
less the macros. Its registers' clock arrivals at slow spread over 0.742
ns on core_clk (mean 4.392 ns) and 0.621 ns on host_clk (mean 4.094 ns)
(flow tree report of the final stage).

The sign-off run, started by the same ``make signoff`` after the
project's own checks (every cell in an orientation its row allows, the
detour census's self-test, scan shift through every chain of the final
netlist, the four-state run, each refusing its bad cases), gave
**SIGNOFF OPEN, 27 checks passed, open on antenna and slack**
(runs/excerpts/signoff_9b7d055_fit.txt), the same verdict and figures as
the sign-off at the end of section 4:

- setup at slow: core -0.545 ns (``u_traj.gain[247]`` to
  ``cnt_sat_gain_inc``), 18 of 17,859 endpoints, -3.081 ns in all, against
  -2.319 ns, 79 endpoints and -55.87 ns at 2381c0d; host met; +2.12 ns at
  typical and +3.29 ns at fast;
- hold met in both modes at every corner: func +0.065 (slow), +0.058
  (typical), +0.046 ns (fast); shift +0.065, +0.058, +0.046 ns;
- antenna: 23 nets over the ratio (30 at 2381c0d), worst cumulative area
  ratio 562.39 on ``net26198`` (787.43 at 2381c0d);
- electrical: 19 of 19 items, no pin over in either mode at any corner;
- clocks: 13 of 13 items; clock-pin slew 117 ps at typical (at most 150),
  port-register skew 0.40 ns (host_clk) and 0.29 ns (core_clk) at slow;
- routing (0 violations, 4.76 m of wire), DRC, LVS, grid, IR (0.22%),
  gate-level runs (24 of 24), equivalence, mutants and coverage passed;
  power 113.3 mW on the workload; latency 44 cycles and 8.0 cycles per
  sample (bench).

The sign-off run took 21 minutes, DRC being its last check. The base
views were written again from this database (integration notes, section
5.3.2).

6 Not Done
==========

- Core setup is not met. The worst paths stay in the trajectory unit's
  Doppler sum, whose drivers into the largest loads had no free sites to
  grow into.
- Twenty-four antenna pins had no free sites within 80 um; nothing but
  room in the rows is known to serve them.
- The fit stage's swaps are timed on the stage before's parasitics, and
  routing the swapped nets again took 0.054 ns of the estimated gain back.
- The final revision was not worked on.
- No ECO or metal-change script became unneeded with this layout, so none
  is kept outside the flow.
