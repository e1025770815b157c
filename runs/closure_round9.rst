.. ===========================================================================
.. closure_round9.rst : closure of both revisions, ninth round
.. ===========================================================================

=========================================
Closure of Both Revisions, Ninth Round
=========================================

The eighth round (Closure of Both Revisions, Eighth Round) left the base
revision at -1.22 ns (core) and -0.60 ns (host) at global route on the
clean run of 42e73a2, with the core registers' clock arrivals spread over
1.32 ns at slow and hold at -0.54 ns at fast. This round moved the clock
nets to the upper metals, found why the flow's host port budgets read
short, and tried five RTL changes on the worst core paths. Every figure
names the run or trial that gave it. The flow's own reports give setup at
the slow corner with the stage's parasitics, and hold at the worse of the
two corners.

1 Clock Nets on Metal4 and Metal5
=================================

The platform's clock wire value (``set_wire_rc -clock``) is 2.49 ohm/um,
which is Metal2's resistance, and the router was free to put clock nets
on Metal2 and Metal3. Metal4 and Metal5 have 0.63 and 0.68 ohm/um. The
clock tree of 42e73a2 was estimated at 4.67 ns of insertion with a 0.74 ns
register spread after the tree, and at global route the spread grew to
1.32 ns (registers from 4.21 to 5.54 ns), which every path between the
early and the late registers paid.

Clock nets are now routed on Metal4 and Metal5 only
(``set_routing_layers -clock``, ``CLOCK_LAYERS`` in the flow's settings),
and the tree is estimated with the mean of those two layers' values
(``clock_layer_rc`` in ``flow/load.tcl``). The trial of d67220e started
from the same netlist and placement as 42e73a2 (the placement stages'
reports are equal to the last digit):

================================  ========================  ========================
Figure                            42e73a2                   d67220e
================================  ========================  ========================
clock tree, core / host / hold    -0.33 / -0.13 / -0.003    -0.088 / +0.109 / +0.040
core insertion, mean and spread   4.67 ns, 0.74 ns          3.74 ns, 0.59 ns
global route, core / host / hold  -1.22 / -0.60 / -0.544    -0.92 / -0.56 / -0.030
core insertion, mean and spread   4.54 ns, 1.32 ns          3.99 ns, 0.55 ns
overflow (congested boxes)        88 (79)                   43 (33)
wire length                       6.03 m                    5.88 m
================================  ========================  ========================

The host register spread stayed at 0.66 to 0.69 ns. Its late registers are
the keyframe data registers (``kf_data``) and the ring's write address
copies beside the ring macros, about 0.4 ns after the bulk.

2 Port Budgets at the Wrong Reference Register
==============================================

Port budgets count from the register that ``at_mean_arrival`` finds
nearest the mean clock arrival at the moment the SDC is read. Every stage
read its SDC right after the database, before any parasitics, so the
register was chosen on arrivals without wires. On the global-route
database of d67220e the host budget's register was ``kf_data[100]``:

=====================================  ===================  ===================
Read (global-route parasitics)         host mean at slow    reference register
=====================================  ===================  ===================
SDC before the parasitics (the flow)   4.210 ns             4.740 ns
SDC read again after them              4.210 ns             4.192 ns
=====================================  ===================  ===================

Every host input path therefore read 0.53 ns short, and every host output
path 0.53 ns long. Read again, the worst host path (``cmd_tlast`` to
``u_sts.entry_data[71]``) went from -0.559 ns to +0.017 ns. The core
reference register happened to lie within 4 ps of its mean. On the routed
database of b1fa52f, with its extracted SPEF, reading the SDC again moved
the host reference register onto the mean (4.100 against 4.097 ns) and the
worst host path from -2.61 ns to -2.71 ns. The signoff command reads the
SPEF before the SDC, so its budgets were right.

The routed stages now read the SPEF, the SDC and the SPEF again (a load
set after the SPEF is timed wrongly until it is read again), and the
global-route and shift hold stages estimate, read the SDC and estimate
again (``constraints_again`` in ``flow/load.tcl``). The change reaches no
stage before the clock tree, and the clock-tree stage already read its SDC
after estimating. No full run with it has been made.

3 RTL Trials on the Worst Core Paths
====================================

At global route on d67220e the worst core endpoints by class were the
interpolator (97 endpoints, ``q2[0]`` to ``coef3[18]`` with 7.5 ns of data,
-0.92 ns), the trajectory unit's delay step (``delay[145]`` to
``delay[142]``, -0.79 ns), the gain multiply (``rotated_x[2]`` to
``product_low[25]``, -0.75 ns) and the gain step (``slope[144]`` to
``gain[239]``, -0.69 ns). Five changes were tried, each bit-exact on the
bench (17 runs, both revisions), with mutants and coverage passing:

- T18: the interpolator registers its window sums (q3 - q0, q1 - q2,
  q0 + q2 - 2 q1, 2 q2 - q1, 2 q0 + q3) one stage ahead of the
  coefficients, which adds one stage (output strobe 37 cycles after its
  slot's strobe, latency 45 of 48).
- T19: the gain multiply splits the gain into nibbles, four 20 x 5 bit
  parts summed in its second stage.
- T20: each Horner step is one sum of the coefficient, placed above the 16
  fraction bits, and the product parts, instead of the product sum
  followed by a second add.
- T21: the interpolator's products by mu are split on the nibbles of mu.
- T22: the delay step and its limit test are carry selects of three
  groups (bits 15:0, 31:16 and 49:32) instead of two. ``make traj-equiv``
  proves the unit equal to its earlier form.

Each trial ran from synthesis to global route at 4 threads, with the clock
layers of section 1:

==================  =========  ============  =========================  ===========================  ==================  ========
Trial               cells      area (um2)    clock tree, core / host    global route, core / host    overflow (boxes)    wire
==================  =========  ============  =========================  ===========================  ==================  ========
d67220e             99,732     3,450,962     -0.09 / +0.11              -0.92 / -0.56                43 (33)             5.88 m
T18, T19            100,991    3,457,007     -1.41 / +0.13              -4.92 / -0.10                1,865 (981)         6.70 m
T18 to T20          .          .             -0.39 / +0.13              -6.15 / -0.15                2,865 (1,270)       6.80 m
T18 to T21          102,975    3,486,840     -1.55 / +0.22              -15.20 / -0.06               10,390 (3,950)      7.56 m
T18 to T22, 0.85    103,283    3,480,240     -1.38 / -0.29              -7.91 / -0.83                5,246 (2,132)       7.43 m
T20, T22            98,648     3,442,293     -0.80 / +0.10              -1.45 / -1.01                13 (12)             5.81 m
==================  =========  ============  =========================  ===========================  ==================  ========

Area is the synthesized chip area with the macros. The row "T18 to T22,
0.85" is the full set placed at a target density of 0.85 instead of 0.95.
The T18 to T20 trial's synthesis was overwritten by a later one before its
figures were copied. Host figures at global route carry the reference
error of section 2.

The changes that add registers (T18 adds about 270, T19 about 80 and T21
about 250) each pushed global routing over a cliff at the band's east end
(x 1,800 to 2,400 um, y 400 to 800 um), where the trajectory unit's cells
sit between the ring macros: 560 of the 1,270 congested boxes of the T18 to
T20 trial lie in one 200 um square there (x 2,000, y 600 um). The cell area
in that region rose by only 7% (39,434 to 42,114 um2 of a 240,000 um2
window that the macros mostly fill), while the router's demand rose by
17% as detours spread. Forty congestion passes on the T18 to T20 database
made it worse (-15.25 ns), and a lower target density did not cure it.
The same region overflows in the final revision (Eighth Round, section 4).

The area-neutral pair T20 and T22 lowered the overflow to 13 and the wire
length by 1.2%. Its own targets improved (``delay[144]`` to ``delay[140]``
-0.32 ns against -0.79 ns for the path before), but other paths came out
worse than on d67220e after a placement that differed everywhere: the gain
step (``slope[144]`` to ``gain[238]``, -1.45 ns, a carry-select line of
0.18 pF on a ``nand2_2``) and the delay limit (``delay[144]`` to
``cnt_sat_delay_inc``, -0.83 ns). Between two placements of nearly the
same netlist, single paths moved by 0.5 to 1.5 ns, so one trial each
cannot judge a change of a few tenths. None of the five changes is kept,
and the RTL stays at its freeze with T1 to T17.

4 Repair at Global Route and the Final Revision
===============================================

The global-route stage repairs setup only where at most 10 congested boxes
are left (``GRT_REPAIR_OVERFLOW``), since its incremental routing stopped
with GRT-0232 at 83 overflows on f70b0bf. On the global-route database of
d67220e, with 33 congested boxes, a repair with the gate raised to 40
stopped with GRT-0232 again, so the gate stays. That trial also ran the
stage with the SDC read again (section 2), which gave host +0.017 ns and
no error.

The final revision at global route with the clock layers of section 1
(trial of d67220e, its placement seeded from the base's) left 6,588
overflows in 2,669 congested boxes at -6.31 ns (core), against 8,290 in
3,296 boxes with the flow of e8ad34f. It was not routed.

5 Run of d67220e, Base
======================

The trial of section 1 was built from an empty build folder at 4 threads
up to global route, and the run went on from its global-route database at
7 threads (``make signoff``) on the same files. The clean run of 42e73a2
was stopped in its first detailed-routing pass to make room for it.

Detailed routing took 3 h 16 min. The violations fell from 27,238 after
the first pass to 809 after the 4th, 85 after the 13th, 11 after the 22nd
and 2 after the 32nd, the last pass allowed. Both were shorts on Metal2 at
(2,080.8, 738.3) um between ``_065814_`` and ``kf_head[92]``, at the band's
east end. ``route_violations`` took the two nets' wires away twice and
routed them again from a new global route, and each time the router ended
on the same two shorts (43 and 60 violations at the start of each round).
The routed wire came to 4.62 m.

The extracted database before the ECO read as follows, with the SDC as
the flow read it and read again after the SPEF (section 2):

=======================  ===================  ===================
Figure                   flow's SDC order     SDC after the SPEF
=======================  ===================  ===================
core_clk WNS / TNS       -0.570 / -7.0 ns     -0.570 ns
host_clk WNS / TNS       -0.855 / -28.3 ns    -0.178 ns
hold, slow / fast        -0.249 / -0.075 ns   -0.249 ns (worst)
=======================  ===================  ===================

The worst core path there is ``u_traj.apply_select[0]`` to
``u_traj.doppler[437]``, and the worst host path ``cmd_tdata[30]`` to
``cmd_tready``. Core setup is 0.35 ns better extracted than at global
route, and the best extracted figure of the base so far (the sign-off run
of 2c7b5a1 read -0.97 ns core and -4.36 ns host). The ECO then repaired
setup to -0.026 ns on one endpoint (``cnt_sat_doppler_inc``) on the
extracted wires, inserted 204 hold buffers and 440 antenna diodes on 391
nets, and took the wires of 1,104 nets (357 of them on swapped pins) for
the reroute.

The reroute of those nets reached no violation after 6 passes, and its
two diode rounds left 115 and then 87 nets over the antenna ratio. Setup
on the rerouted, extracted wires read -1.80 ns (core) and -2.06 ns (host),
against -0.03 ns estimated at the end of the ECO. The worst paths are the
ECO's own buffers on detoured wires: ``kf_write`` reaches the write enable
of ring word 4 through a ``buf_1`` that drives 0.45 pF at 2.8 ns of slew
(-2.06 ns), and ``u_traj.apply_select[0]`` reaches ``doppler[437]``
through a chain of ``buf_1`` cells on 0.12 to 0.33 pF (-1.80 ns). The
touch-up stage's sizing brought its own estimate to -0.32 ns
(``cnt_sat_delay_inc``), with 3 hold buffers and 145 second diodes, of
which 122 were removed again as more than 20 um from their pins.

The touch-up's routing of its touched nets ended with no violation, but
the final database read -3.45 ns (core) and -3.00 ns (host) in the flow's
report: the chain from ``apply_select[0]`` now drives 0.54 and 0.39 pF
through a ``buf_2`` and a ``buf_1``. ``signoff run --record`` on it gave
SIGNOFF OPEN with 25 checks passed, open on antenna, slack, clocks and
electrical (runs/excerpts/signoff_d67220e_base.txt):

==========================  =========================  =========================
Check                       2c7b5a1                    d67220e
==========================  =========================  =========================
setup at slow, core / host  -0.97 / -4.36 ns           -3.45 / -3.00 ns
failing endpoints, TNS      118, -65 ns                88, -81.05 ns
hold, worst corner          +0.045 ns (fast)           +0.025 ns (fast)
antenna                     107 nets                   98 nets
slew / capacitance, slow    30 / 0 pins                54 / 15 pins
port registers              core 0.59 ns (1 of 73)     host 0.66 ns (2 of 493)
clock-pin slew, typical     149 ps, met                217 ps on 12 pins
DRC, LVS, grid, IR          clean                      clean
==========================  =========================  =========================

The flow's final slack equalled sign-off's on the core path to the
picosecond (-3.4498 ns), since the worst path has no port. The figures
show that this run lost its timing in the ECO's reroute and the touch-up's
routing, not in placement or the first routing: -0.57 ns extracted after
the first detailed routing became -1.80 ns after the reroute and -3.45 ns
after the touch-up. The ECO's buffers on the trajectory unit's and the
ring's nets are placed for the old wires, and the nets routed again around
the kept wires detour at the band's east end.

6 Not Done
==========

- The ECO's reroute and the touch-up's routing lost 2.9 ns of core setup
  on this run (section 5). Routing the ECO's nets from a full new routing
  of the database, or an ECO that sizes only where the wires are kept,
  was not tried.
- No full run has used the SDC read after the parasitics (section 2). The
  run of d67220e repaired its host paths against a budget 0.68 ns short,
  and its stage reports keep that error.
- The RTL trials of section 3 were each placed once. Their register
  growth and the congestion at the band's east end were not separated
  from placement noise by a second placement, and the east end's routing
  room (floorplan, channels or a region for the trajectory unit) was not
  changed.
- The host registers' spread (0.69 ns at global route) and the core
  registers' (0.55 ns) were not brought to 0.3 ns.
- The final revision was not routed, so it has no sign-off, views or pin
  table.
