.. ===========================================================================
.. closure_round15.rst : closure of the base revision, fifteenth round
.. ===========================================================================

==============================================
Closure of the Base Revision, Fifteenth Round
==============================================

The fourteenth round (Closure of the Base Revision, Fourteenth Round)
signed off the run of 2381c0d as OPEN at -2.319 ns of core setup at the
slow corner; the figure to reach is -0.623 ns, that of the clean run with
the detour stage (1525e97) of the RTL before the repairs. Its synthesis
that keeps the fast carries of the trajectory unit and the interpolator
(70c1eef) read -0.46 ns after the tree but overflowed at global route in
the band's rows above the ring word 3 macro, and its first detailed
routing stalled. This round tried routing room over those rows, the
Doppler sum alone taken from the fast-carry netlist into the present
layout and a delay target for the Liberty mapping; it counted the depth
of each synthesis form, and ran the form whose trajectory unit takes a
Liberty pass of its own, without and with the routing room; the last
read -0.59 ns extracted after its first detailed routing but was not
signed off within the round (section 7). Every flow change was reverted,
and the signed database and its figures are those of the fourteenth
round. No RTL
changed. Setup is at the slow corner; all figures are the flow's own
reports, read as written.

1 Where the Signed Layout Misses
================================

The signed database of the fourteenth round (its final database, with the
flow's slow-corner SPEF, timed in OpenSTA with the flow's ``load.tcl``)
has 79 failing core endpoints, as at sign-off. Grouped by register:

=====================================================  =========  ==========
Registers                                              Endpoints  Worst (ns)
=====================================================  =========  ==========
``u_traj.doppler`` (stage 3 of the ring)               35         -2.319
``cnt_sat_doppler_inc``                                1          -2.205
``u_traj.doppler_over_3``                              1          -1.870
``u_traj.doppler_negative_3``                          1          -1.414
``cnt_sat_delay_inc``                                  1          -0.948
``u_farrow.g_lane[0].second_high``                     4          -0.764
``u_traj.delay``                                       9          -0.620
``u_traj.gain``                                        7          -0.415
``u_traj.phase``                                       12         -0.322
``u_farrow`` coefficients and ``second_low``           7          -0.225
``u_traj.delay_over_5``                                1          -0.101
=====================================================  =========  ==========

Of the 34 endpoints at or below -0.62 ns, 31 end the Doppler sum's cone (28 Doppler bits,
both limit flags and the saturation pulse); the other three are
``cnt_sat_delay_inc`` (-0.948 ns), the interpolator's
``second_high[25]`` (-0.764 ns) and ``u_traj.delay[143]`` (-0.620 ns).
A faster Doppler sum alone would therefore leave about -0.95 ns before
any further repair.

2 Routing Room Above the Ring Word 3 Macro
===========================================

On the fast-carry netlist the global router's overflow (348 in all) lay
in the band's lowest rows above the ring word 3 macro, between the mouth
of the channel on its west edge (x 1,893 to 1,974 um) and the core's east
edge, and over the macro's top: 105 of the 247 overflow units in the
router's congestion report lie between 28 and 53 um above the macro. The
boxes' nets are mostly the trajectory unit's pending registers
(``u_pending.g_tap[*].entry_segment``), the ring's read data
(``kf_head``, ``kf_data``) and their gated clocks.

b9cc3ac (reverted at c185231, taken up at 60 um with the synthesis of
section 7) gave ``flow/macros.py`` a soft placement
blockage over those rows: ``MOUTH_STRIP`` um tall from the macro's top,
from ``MOUTH_WEST`` um west of the channel to the core's east edge. Three
forms ran on the fast-carry netlist of 70c1eef from the macro stage, at 4
threads each, side by side:

==============================  ======  ======  ======  ========  ======  ======  ======
Form                            GPL     Place   Tree    Overflow  GRT     GRT     Host
                                                                  before  after   GRT
==============================  ======  ======  ======  ========  ======  ======  ======
no blockage (70c1eef)           -1.30   -0.23   -0.46   348       -1.12   -1.03   -0.24
60 um                           -1.75   -1.10   -1.38   31        -2.14   -2.15   -0.83
110 um                          -1.03   -0.76   -0.79   105       -1.21   -1.62   -3.59
60 um, 220 um further west      -1.99   -1.40   -1.51   1,032     -2.11   -2.08   -3.41
==============================  ======  ======  ======  ========  ======  ======  ======

GPL is core setup (ns) after global placement, Place after the placement
repair, Tree after the clock tree, GRT before and after the repair on
global routes; Host is host_clk setup after that repair. Overflow is the
global router's total before the repair. The row without a blockage is
the fourteenth round's run of 70c1eef from an empty build folder at 6
threads; the blockage forms took its netlist (byte-identical when
synthesized again) from the macro stage on.

The 60 um strip cleared the overflow (31 left, on Metal4 and Metal5), but
every form with a blockage placed worse. Their worst paths after the
placement repair are all in the interpolator (``mu_dup[0][25..26]`` to
``second_high[23..26]`` of lane 0), which lies far from the strip: the
blockage changed the whole placement, not the rows it covers. With the
60 um strip the worst path at global route is that interpolator sum,
-2.15 ns: 45 cells, about 9.5 ns of logic, against -0.99 ns for the same
path on the form without it. The host figures of the 110 um and west
forms fell during the repair at global route; their paths were not
read. None of the three was routed.

3 The Doppler Sum from the Fast-Carry Netlist (Tried, Reverted)
===============================================================

Section 1 suggests keeping the present layout and changing only the
Doppler sum. 5c9fb44 (reverted at 6a21228) added that as a stage before
global route: ``flow/synth.tcl`` with ``FAST_CARRY=1`` writes the
fast-carry netlist beside the main one, and ``flow/cone.py`` takes from it
the combinational fan-in of the D pins of the 67 registers that end the
sum (``CONE_TARGETS``: the 64 Doppler bits of ring stage 3, both limit
flags and ``cnt_sat_doppler_inc``), traced through buffers up to
registers. In the clock-tree database it removes the old cone's cells that
drive nothing else, adds the new cells, joins their inputs to the same
registers' outputs (register names match in both netlists), places each
new cell at the mean place of its nets' cells, and repairs as after the
tree, with only new and resized cells legalized.

Run on the fourteenth round's ``9_shift`` database (the stages to the tree
of 90bbb59) at 6 threads:

- 725 of the old cone's 730 cells were removed, 644 cells and 644 nets
  added; 100 register outputs feed the new cone.
- Core setup on placement estimates: -5.55 ns before repair, -2.69 ns
  after the stage's repair (73 cells resized, 26 buffers), against
  -1.53 ns after the tree on the same database with the ripple cone.
- The worst path, ``update_2`` to ``cnt_sat_doppler_inc``, has 30 of the
  new cells (a21oi, o21ai and nand2b in turn, as in a ripple chain) and
  five fanout buffers; ``o21ai_1`` gates drive 46 to 55 fF at up to
  0.85 ns of slew. The fourteenth round's unit timing counted 19 cells to
  that register in the fast-carry netlist without wires or ABC's buffers,
  but that count is of the path with the largest delay there, not of the
  deepest: timed again so, that path runs from ``update_2`` through a
  ``nand2_1`` with 38 loads and an ``inv_1`` with 32 (3.0 ns of the 6.3 ns
  arrival) and then 17 cells, while the chain that the placed path takes
  (about 18 a21oi and o21ai cells before the same tail) reads less
  there only because its loads are small. The fast-carry netlist's cone
  is about 30 cells deep, so the cell counts of the fourteenth round's
  table understate its depth.
- 33 Doppler bits failed, the worst at -2.51 ns.

The stage was not taken to global route, and no equivalence check was run
on its database.

4 A Delay Target for the Liberty Mapping (Tried, Reverted)
==========================================================

The flow's Liberty mapping runs the platform's script file
(``abc_area.script``: ``strash; dch; map -B 0.9`` and sizing), which takes
no delay target: Yosys puts ``-D`` only into its own and inline scripts.
9dff788 (reverted at 14cb830) gave the same script inline with
``map -D 4000``. Counted as the deepest register-to-register path in cells
(buffers taken as wires, inverters counted; a script over the netlist,
not a timer), the netlist changed against the flow's:

=====================================  =======  =====  =====  =======  ======  ==========
Netlist                                Doppler  Phase  Delay  Interp.  CORDIC  Logic
                                                                               (um2, no
                                                                               buffers)
=====================================  =======  =====  =====  =======  ======  ==========
flow's (90bbb59)                       49       54     39     42       45      813,307
``map -D 4000`` (9dff788)              31       28     33     35       35      822,099
``map -D 2800`` and ``-D 2000``        31       28     33     35       35      822,099
=====================================  =======  =====  =====  =======  ======  ==========

Logic is the synthesis area less ABC's buffers and the 14 macros
(150,650.14 um2 each in their Liberty view). The three targets gave one
and the same netlist, so the target itself did not act; the change of
script text did. A run from an empty build folder at 12 threads read
-1.22 ns after the placement repair (-0.78 on 90bbb59) and -2.75 ns after
the tree (-1.53), its worst paths from ``update_2`` to the Doppler limit
flags through about 30 a21oi and o21ai cells in turn, and was stopped in
its global route.

5 Depth of the Synthesis Forms
==============================

The same count over the netlists of the fourteenth round's synthesis
forms, which replaces that round's counts of the path with the largest
delay (section 3):

==============================================================  =======  =====  =====  =======  ======  ==========
Form                                                            Doppler  Phase  Delay  Interp.  CORDIC  Logic
==============================================================  =======  =====  =====  =======  ======  ==========
flow's (90bbb59)                                                49       54     39     42       45      813,307
generic pass without the trajectory unit                        37       33     32     43       42      815,519
the same, and the interpolator (70c1eef)                        31       34     33     41       43      815,017
the same, and the gain multiplier                               31       30     33     40       42      824,593
generic pass without the trajectory unit and CORDIC             30       26     29     40       39      833,187
no generic pass                                                 23       24     22     31       32      919,916
generic pass without the trajectory unit, whose cells take a    16       19     31     43       43      823,833
Liberty pass of their own
the same, the interpolator's cells also apart in both passes    17       18     31     41       43      842,388
the same, the CORDIC's cells also apart in both passes          18       17     31     41       39      865,995
==============================================================  =======  =====  =====  =======  ======  ==========

The last form maps the trajectory unit's cells in a Liberty pass of their
own, ahead of the pass over the rest: ABC then relaxes them only up to
their own worst path, not up to the whole design's. It is the only form
with the Doppler and phase sums under 20 cells, for 1.3% more logic; a
pass of their own took the interpolator from 43 to 41 cells and the CORDIC
from 43 to 39, for 2.3% and 5.1% more logic than that form; where their
depth lies was not looked into. A netlist of the own-pass form from a
variant of its script (not byte-identical) stopped in the fourteenth
round in the placement stage's legalization (DPL-0036) on one read
capture register of history bank 6, which the stage moves next to its
macro pin before legalizing.

6 The Trajectory Unit's Own Liberty Pass Without the Blockage
=============================================================

dc80be8 made the last form of section 5 the flow's synthesis (bc85305
wrote its comments; the netlist is byte-identical), reverted at
96106f4 and taken up again with the blockage in section 7. Its run from an empty build folder at 12 threads, with the
flow's own reports:

=========================  ==========================  ==================
Stage                      This form                   90bbb59 (signed)
=========================  ==========================  ==================
global placement           -0.81 ns                    -1.67 ns
placement repair           -0.04 ns, 2 endpoints       -0.78 ns
clock tree                 -0.30 ns, 5 endpoints       -1.53 ns
global route, before       -4.75 ns, host -0.76 ns     -2.29 ns, host
its repair                                             -0.30 ns
global route, repaired     -8.85 ns, host +0.35 ns     -2.25 ns
overflow                   1,031                       19
=========================  ==========================  ==================

Up to the clock tree
this form is the best the flow has shown: 5 endpoints fail, the worst
on the keyframe switch (``apply_select[4]`` to ``u_traj.chirp``). Global
route then overflowed on Metal4 (546) and Metal5 (310) above all, and 838
of the 1,060 overflow units of its congestion report lie at x 1,800 to
2,400 um and y 600 to 800 um: the band's rows above the ring word 3 macro
again. The worst paths after the repair run through single gates driving
0.31 and 0.37 pF (``a221oi_1`` at 7.1 ns of slew), the detoured wires of
that spot; 81 resized cells were put back by the legalization. It was not
routed.

7 The Own Pass with the Blockage Above Ring Word 3 (Tried, Not Signed)
======================================================================

3f5e066 took the own pass of section 6 up again and 9f01540 added the
60 um soft blockage of section 2 (b9cc3ac); both were reverted at
27778cd. The run was made from the macro stage on at 12 threads, with the
synthesis and floorplan stages of the run of section 6 (equal stamps; the
netlist is byte-identical to a synthesis with the committed script), in a
worktree whose flow files are byte-identical to 9f01540. Flow's own
reports up to the detour stage:

=========================================  ================================================
Stage                                      Figures
=========================================  ================================================
global placement                           core -0.78 ns
placement repair                           core -0.26 ns, 3 endpoints
clock tree                                 core -0.37 ns, 11 endpoints
global route, before its repair            core -0.97 ns, 197 endpoints; host -0.83 ns
global route, repaired                     core -0.98 ns, 92 endpoints, -24.7 ns in all;
                                           host +0.20 ns; overflow 42 (Metal3 1,
                                           Metal4 16, Metal5 25)
first detailed routing                     0 violations after 9 passes (29,847 after the
                                           first), 26 min 27 s
extracted after it                         core -0.587 ns, 26 endpoints, -4.78 ns in all;
                                           host -0.113 ns; hold -0.202 ns (slow)
ECO and reroute                            core -0.588 ns; host -0.083 ns; hold +0.068
                                           (slow), +0.041 ns (fast)
shift-mode hold round                      hold +0.068 (slow), +0.050 ns (fast)
detour stage                               3 nets over 3 times their box and 500 um
                                           beyond it (2,387 um of extra wire) lose
                                           their wires; 14 violations at its 25th
                                           pass
=========================================  ================================================

The round ended with the detour stage's routing still at 14 violations in
its 25th pass, before the stage's own reroute of the violating nets, so
the run has no final database and no sign-off, and the flow keeps the
signed form. Extracted after the first routing the run read -0.587 ns
of core setup, within the -0.62 ns to be reached, and -0.588 ns after
the ECO and reroute, where hold was met at both corners; host setup read
-0.083 ns there; the paths behind these figures were not read. A full
run of 3f5e066 and 9f01540 from an empty build folder, and its sign-off,
are the next step.

8 Not Done
==========

- No run of this round was signed off, and the signed database is still
  that of the fourteenth round (-2.319 ns). The run of section 7 stopped
  short of its final database when the round ended.
- The ECO of the three RTL repairs onto the layout of 1525e97 rebuilt at
  its commit was not started: that layout's first detailed routing took
  over 4 h in the twelfth round.
- The interpolator's depth (41 to 43 cells in every form but the one
  without any generic pass) was not looked into.
- The fourteenth round's run of a netlist of the own-pass form (from a
  variant of its script, not byte-identical to this round's) stopped in
  the placement stage's legalization (DPL-0036); this round's two runs
  did not, and the cause of that stop was not found.
