.. ===========================================================================
.. closure_round12.rst : closure of both revisions, twelfth round
.. ===========================================================================

==========================================
Closure of Both Revisions, Twelfth Round
==========================================

The eleventh round (Closure of Both Revisions, Eleventh Round) left a
clean run of b80c9ca in its routed ECO stages, continued by
``make signoff THREADS=12`` at f9ed503. This round finished that run, read
why its figures are worse than those of the continued run of ea9bf35,
added a routed ECO stage for the detoured nets (``17_detour``), tried a
placement change at the band's east end, and wrote the base revision's
views and pin table. Setup is at the slow corner, hold the worse of the
corners named.

1 The Clean Run
===============

``make signoff THREADS=12`` at f9ed503 was started again on the clean
run's build folder (the stop of the last round had ended it in the
reroute). It rebuilt no stage before the reroute, since their stamps were
equal, and ran the reroute, the shift-mode hold round, the touch-up and its
routing, the final stage, the project's own runs and the sign-off tool.
The stages from synthesis to the first detailed routing ran at b80c9ca
from an empty build folder (Eleventh Round, section 7), with the same
scripts and settings. The figures of each stage, from the flow's own
reports (each routed stage extracted, both clocks at slow):

============================================  ==================  =========  ======================  ===========  ========
Stage                                         core_clk WNS / TNS  host_clk   Hold (slow / fast)      Antenna      Endpoints
============================================  ==================  =========  ======================  ===========  ========
global route, repaired (``10_grt``)           -0.98 / -66.1 ns    -0.04 ns   -0.073 / -0.040 ns      366 nets     228
first detailed routing (``11_route``)         -1.15 / -12.5 ns    -0.22 ns   -0.263 / -0.081 ns      375 nets     63
ECO, its own estimate (``12_eco``)            -0.46 ns            .          .                       .            .
reroute of the ECO's nets (``13_reroute``)    -1.96 / -10.3 ns    +0.045 ns  +0.076 / +0.036 ns      93 nets      27
touch-up and its routing (``16_touchroute``)  -1.78 / -10.9 ns    +0.040 ns  +0.076 / +0.045 ns      95 nets      34
============================================  ==================  =========  ======================  ===========  ========

The first detailed routing ended on 12 violations in one spot (Eleventh
Round, section 7); the reroute's detailed routing, which routes the
ECO's 1,156 nets and the nets of its two diode rounds, ended on none, and
sign-off's DRC passed. The ECO put 86 resizes back, which found no room
within 8 um, and dropped 97 of its 371 diodes; the touch-up put 58 back and
dropped 102 of 112.

``signoff run`` on the result (from the Makefile, without ``--record``)
gave SIGNOFF FAIL, 25 checks passed: open on antenna, slack, clocks and
electrical, and failed on record only, whose setup figure (-1.78 ns) lies
outside 2% of the run recorded in runs/signoff.csv (the continued run of
ea9bf35, -0.48 ns). With the pending rows brought to this run's figures
(c00919e), ``signoff run signoff/bobr_ce.toml --record`` on the same
build folder gave SIGNOFF OPEN, 25 checks passed, open on antenna, slack,
clocks and electrical, and wrote runs/signoff.csv. Its figures:

================================  ===================================================  =====================================
Figure                            clean run (f9ed503)                                  continued run of ea9bf35
================================  ===================================================  =====================================
setup, slow                       -1.78 ns, 34 endpoints, -10.94 ns                    -0.48 ns, 32 endpoints, -4.40 ns
worst setup path                  ``u_traj.apply_select[0]`` to ``u_traj.doppler[446]``  ``u_traj.update_2`` to ``cnt_sat_doppler_inc``
hold, func (slow / typ / fast)    +0.086 / +0.064 / +0.045 ns                          +0.087 / +0.056 / +0.043 ns
hold, shift (slow / typ / fast)   +0.094 / +0.076 / +0.045 ns                          -0.009 / -0.001 / +0.029 ns
antenna                           95 nets                                              97 nets
slew at slow                      11 pins (4.24 ns at ``_157672_/B1``)                 2 pins (3.24 ns)
capacitance at slow               4 pins (345.5 fF at a ring macro's ``B_DOUT[19]``)   1 pin (318 fF)
host port registers               0.65 ns (``kf_data[101]``, 3 of 493)                 0.70 ns (2 of 493)
clock-pin slew, typical           168 ps on 9 pins (``u_traj.chirp[16]``)              162 ps on 6 pins
power (workload)                  109.23 mW                                            109.16 mW
IR drop                           0.19%                                                passes
utilization (flow report)         59.4%                                                59.4%
wire length                       4.68 m                                               4.65 m
DRC, LVS, routing, gatesim        pass                                                 pass
================================  ===================================================  =====================================

The figures are from the report of the run without ``--record``; the
record run wrote the same setup, hold, power and wire length into
runs/signoff.csv, and its excerpt is
runs/excerpts/signoff_f9ed503_clean.txt. In shift mode 6 pins are over the
capacitance limit at slow, among them the scan-out gates (666.9 fF at
``scan_out_gate_2``, against 600), which the functional repairs see as
constant.

2 Why the Clean Run Reads Worse
===============================

The two worst paths at sign-off both end in the trajectory unit and both
run through a net that the routing took a long way round:

.. code-block:: text

   _157671_/Y (sg13g2_nand2_1)  0.447 pF  4.17 ns slew  3.10 ns   net _066368_
   place22425/X (sg13g2_buf_1)  0.415 pF  2.61 ns slew  1.78 ns   net net22425

Net ``_066368_`` has two pins, at (2,099, 716) and (2,055, 811) um, a box
of 140 um half perimeter, and 2,484 um of wire. ``net22425`` has eight
pins within a 92 by 136 um box and 2,086 um of wire. The ring macro output
over its capacitance limit, ``u_ring.g_word[4].u_sram.read_data[19]``, has
two pins, a 408 um box and 1,672 um of wire. All three lie at the band's
east end (x 2,000 to 2,150 um, y 700 to 950 um), the spot where the first
detailed routing left its 12 violations. After the touch-up's routing, 167
nets are over twice their box and 150 um beyond it, with 75.9 mm of extra
wire (151 after the first routing of d67220e, 158 after the touch-up's
routing of the continued run of ea9bf35, whose worst slew pin sat on a
net with a 355 um box and 1,299 um of wire). Which nets the routing sends
round decides single paths by more than a nanosecond between runs of the
same flow.

The touch-up could not repair ``_066368_``: its slew repair found 87 slew
violations and resized 63 cells, and legalization then put back 58 resized
cells that had moved more than 8 um, in rows that are 93% full.

3 Routed ECO of the Detoured Nets
=================================

A new stage, ``17_detour`` (``flow/detour.tcl``, with the census of
``flow/detour_census.py``), takes the touch-up's routed database, lists
every net whose wire is over ``DETOUR_RATIO`` times its pins' half
perimeter and longer than it by ``DETOUR_EXTRA`` um, removes their wires,
gives them a global route with no congestion passes (the router's pattern
routes, straight through the congestion), and lets the detailed router
make room for them among the routed wires; nets left in violation are
routed again as in the other routed stages. The census is taken again on
the result, and the stage fails if the detoured wire over the limits grew
or a listed net has no wire. ``make detour-selftest`` holds the census to
two bad lists (a net that does not exist, and detours shorter than the
database's); both were refused by hand on the clean run's database before
the stage was run.

The stage was first run by hand on the clean run's touch-up routing
(``16_touchroute``) at 10 threads, with the scripts of the branch
``detour-stage`` (358a8cf), which 1525e97 merged with the limits below:

- With 2 times and 300 um, 105 nets were listed, with 61.9 mm of extra
  wire. Their pattern routes crossed the routed wires at the band's east
  end so often that the detailed router's passes went from 4,392
  violations to 2,707, 2,735, 2,505 and 2,335 in its first five passes, at
  4 to 8 minutes a pass. It was stopped there.
- With 3 times and 500 um, 18 nets were listed, with 17.5 mm of extra
  wire (among them ``_066368_``, ``net22425`` and the ring macro output).
  The passes went from 438 violations to 272, 263, 172, 172, 122 and 64
  in the first seven, 9 after 15, 5 after 26 and none at the end of the
  32; the stage took 1 h 20 min. The 18 nets now carry 815 um of extra
  wire, and none is over the limits.

===================================  ======================  ======================
Figure (extracted, slow)             touch-up routing        detour stage
===================================  ======================  ======================
core_clk WNS / TNS                   -1.78 / -10.94 ns       -0.62 / -4.57 ns
failing endpoints                    34                      26
host_clk WNS                         +0.040 ns               +0.040 ns
hold, slow / fast                    +0.076 / +0.045 ns      +0.076 / +0.043 ns
antenna nets (flow's check)          95                      92
nets over 2 times and 150 um         167, 75.9 mm extra      149, 58.3 mm extra
===================================  ======================  ======================

A first try ran the whole stage as a Python script; there the detailed
router's pin access ran on one thread (12 minutes of CPU at 100% of one
core where the Tcl stages spread 36 minutes of CPU over 3 minutes at 12
threads), so the routing is in Tcl and the census in Python.

The stage's database in the clean run's build folder is that hand run's,
made with the scripts and limits of 1525e97 on the same input; its stamp
was computed by the Makefile's own rule, and ``make signoff`` at 1525e97
then ran the final stage, the project's own runs and the sign-off tool
from it (section 7).

4 A Partial Blockage at the Band's East End
===========================================

The placed clean run fills the rows at the band's east end (x 1,629 to
2,314 um, y 697 to 944 um, between the ring words 2 and 3 to the south and
word 4 to the north) to 85%, against 74% and 75% in the band west of it
(x 700 to 1,629 um, y 697 to 1,100 um). A trial gave global placement a
partial blockage over that window with 70% of its sites open
(``dbBlockage`` maximum density, read by the placer as filler cells) and
took it away before legalization; the stages from global placement to
global route ran with the scripts of f9ed503 otherwise, on the clean run's
databases up to the supply grid, at 3 threads.

==============================  =====================  =====================
Figure                          clean run              partial blockage
==============================  =====================  =====================
global placement, core / host   -0.45 / +1.07 ns       -1.31 / +1.38 ns
placement, repaired             +0.05 / +1.01 ns       -0.01 / +1.38 ns
global route, core / host       -0.98 / -0.04 ns       -1.23 / -1.19 ns
global route, hold (slow)       -0.073 ns              -0.142 ns
overflow (global route)         93                     101
==============================  =====================  =====================

Global route overflowed more and timed worse on both clocks, so the
blockage is not kept; the trial's script change stays on the branch
``trial-partial``.

5 Views and Pin Table
=====================

``make views REVISION=base THREADS=4`` wrote the base revision's views
from the clean run's final database into ``build/views/base``: GDS,
abstract (its check passed: 161 pins, the supply pins on TopMetal1, the
L blocked up to Metal5 and on ``OVERLAP``), netlist, SPEF at slow and
fast, Liberty models at slow and fast (each in a session of its own), the
two mode SDCs and the timing reports of each mode and corner, which the
integration notes give (section 5.3.2 there). ``make views-selftest`` saw
the abstract check refuse the unedited abstract and one without
``scan_en``. ``make pin-table FINAL_BUILT=0`` wrote doc/pin_table.rst from
the same database: 159 signal pins, the final revision's column not
filled, since that revision has no database. The table is the same,
line for line, as one written from the continued run of ea9bf35. The
views were written again from the database with the detour stage
(section 7); the integration notes give that second set.

6 Detailed Routing Time
=======================

The first detailed routing of the clean run took 4 h 10 min at 12
threads. Its log shows where: the first four passes took 37 minutes
(27,394 violations to 747), passes 4 to 12 took 63 minutes (to 85), and
passes 13 to 32 took 1 h 38 min (to 12), most of them at one thread's
pace (each pass's CPU time equal to its elapsed time; the stubborn-tile
passes 16, 21, 27 and 32 aside), since the few violations left fill only
a few of the router's work windows. The two rounds of
``route_violations`` after it took about 50 minutes more. The flow keeps its
32 passes (``DRT_ITERATIONS``); no change was made.

7 Sign-off with the Detour Stage
================================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` at 1525e97 on the
clean run's build folder rebuilt no stage before the final one (the detour
stage's stamp was equal to its database's inputs), ran the final stage,
the project's own runs (among them ``make detour-selftest``, whose two bad
lists were refused) and the sign-off tool, which wrote runs/signoff.csv:
SIGNOFF OPEN, 25 checks passed, open on antenna, slack, clocks and
electrical (runs/excerpts/signoff_1525e97_clean.txt).

=================================  ===========================  ===========================
Figure                             before the detour stage      with it (1525e97)
=================================  ===========================  ===========================
setup, slow                        -1.78 ns, 34 ep., -10.94 ns  -0.62 ns, 26 ep., -4.57 ns
worst setup path                   ``apply_select[0]`` to       ``apply_select[4]`` to
                                   ``doppler[446]``             ``delay[321]``
host setup, slow (views)           +0.030 ns                    +0.030 ns
hold, func (slow / typ / fast)     +0.086 / +0.064 / +0.045     +0.086 / +0.064 / +0.043
hold, shift (slow / typ / fast)    +0.094 / +0.076 / +0.045     +0.094 / +0.076 / +0.043
antenna                            95 nets                      92 nets
slew at slow                       11 pins (4.24 ns)            1 pin (2.64 ns)
capacitance at slow                4 pins (macro 345.5 fF)      1 pin (macro 95.6 fF)
host port registers                0.65 ns (3 of 493)           0.65 ns (3 of 493)
clock-pin slew, typical            168 ps on 9 pins             164 ps on 9 pins
power (workload)                   109.23 mW                    109.21 mW
wire length                        4.68 m                       4.66 m
DRC, LVS, routing, gatesim         pass                         pass
=================================  ===========================  ===========================

The scan-out gates stay over their limit in shift mode (666.9 fF at
``scan_out_gate_2``, against 600). The views of section 5 were written
again from this database (integration notes, section 5.3.2): -0.623 ns
(core) and +0.030 ns (host) at slow, hold +0.086 ns at slow and +0.043 ns
at fast in functional mode.

The final revision was taken from synthesis to global route at 8 threads
with the flow of 71a9c44 (the same scripts up to global route as
1525e97), its pins copied from the clean run's final database and its
global placement seeded from the clean run's: 6,588 overflows, the
figure of the trial of d67220e. Its tree stage read -0.61 ns (core) and
-0.17 ns (host). The stage's extra passes were stopped, and it was not
routed.

8 Not Done
==========

- Setup at slow misses by 0.62 ns on the clean run with the detour stage;
  its worst paths are the trajectory unit's select paths at the band's
  east end, and 149 nets are still over twice their pins' box and 150 um
  beyond it.
- The detour stage's database came from a hand run with the stage's
  scripts; no ``make signoff`` from an empty build folder has run it.
- The final revision was not routed: no sign-off, views or release.
- The room in placement that the detours, the resizes put back and the
  diodes that find no site call for was not found: the partial blockage
  of section 4 made global routing worse.
