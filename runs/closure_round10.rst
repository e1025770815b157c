.. ===========================================================================
.. closure_round10.rst : closure of both revisions, tenth round
.. ===========================================================================

=========================================
Closure of Both Revisions, Tenth Round
=========================================

The ninth round (Closure of Both Revisions, Ninth Round) left the base
revision at -0.57 ns (core) and -0.18 ns (host) extracted after its first
detailed routing, and at -3.45 and -3.00 ns at sign-off after the ECO, its
reroute and the touch-up. This round looked for where the ECO lost the
difference, on that run's own routed database (the run of d67220e, stage
``11_route``), and changed the ECO stages accordingly. No stage before the
ECO changed, so the round's runs continue that database: each stage from
``12_eco`` on was run by hand with the scripts of the commit named, one
stage after the other, as the Makefile runs them (``CORNERS="slow fast"``,
``TREE=1``, 7 threads). Every figure names the run that gave it; setup is
at the slow corner with the stage's parasitics, hold the worse of the two
corners.

1 The ECO Repaired Against the Wire Load Model
==============================================

The ECO stage reads the extracted parasitics (``read_spef``) and repairs
slew, capacitance, setup and hold on them. Its log of d67220e shows, before
each repair::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

``read_spef`` feeds the timer but does not set the resizer's parasitics
source, so every net that a repair changed was timed with the wire load
model, which gives it no wire. The ECO of d67220e reported -0.026 ns at its
end; the rerouted wires then read -1.80 ns. The worst path there runs
through ``wire26203``, a ``sg13g2_buf_1`` that ``repair_design`` put in
the middle of the 2.2 mm select net of ``u_traj.apply_select[0]``: it
drove 0.26 pF of 1,265 um of wire at 1.65 ns of slew, 1.42 ns of delay,
where the model had seen no wire at all.

The ECO now routes the design globally in its own session, makes the
global routes the resizer's source (``estimate_parasitics
-global_routing``), and only then reads the extracted parasitics
(``repair_parasitics`` in ``flow/load.tcl``). The global router counts the
routed wires as used tracks and routes only the nets without wires, so
each net that a repair changes is routed again in that session and timed
from its route, and every other net keeps its extracted values. On the
same routed database (1c1a664):

=====================================  =======================  =======================
Figure                                 ECO of d67220e           ECO of 1c1a664
=====================================  =======================  =======================
before the ECO, core / host            -0.570 / -0.855 ns       -0.570 / -0.178 ns
slew repair                            83 buffers, 120 resized  106 buffers, 115 resized
setup after sizing and pin swaps       -0.026 ns (1 endpoint)   -0.390 ns (10 endpoints)
hold buffers                           204                      39
antenna diodes                         440 on 391 nets          343 on 313 nets
nets left for the reroute              1,104 (357 pin swaps)    1,072 (325 pin swaps)
=====================================  =======================  =======================

The host figure before the ECO differs because 1c1a664 reads the SDC
again after the parasitics (ninth round, section 2). The -0.39 ns is the
path ``u_farrow.g_lane[1].horner1[4]`` to ``second_low[25]``, 43 gates of
the 20 by 9 bit product, which sizing alone does not close.

The touch-up stage (``flow/touchup.tcl``) was given the same parasitics
and stopped in ``repair_design`` on the continued database::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    '_143718_/Y' and net '_053037_' ... found route to 1 pins, expected 2

``_053037_`` is a net that no stage after the first routing had changed;
its wire is intact and its five stored guides reach only one of its two
sinks. The touch-up keeps the extracted parasitics with the wire load
model for changed nets, as before, and the ECO now logs a repair that
stops so and goes on; the touch-up repairs slew and setup again.

2 The Reroute Detoured the ECO's Nets
=====================================

The reroute (``flow/reroute.tcl``) gives the nets without wires fresh
global routes and routes them in detail around the wires of the rest. On
the ECO database of 1c1a664 it reached no violation after 16 passes
(1 h 27 min with its two diode rounds), and the extracted wires read
-3.17 ns (core), -0.05 ns (host) and -0.026 ns of hold at slow, against
-0.39 ns estimated at the end of the ECO. The worst path is
``u_traj.apply_select[4]`` to ``u_traj.delay[321]``: ``_066141_``, 132 um
between its pins, now has 1,304 um of wire (491 um after the first
routing), and its ``sg13g2_nand2_1`` takes 3.31 ns to drive it.

Of the 62,926 nets that both databases hold (supply nets aside), 1,163 had other wires after the reroute than
after the first routing, nearly all of them the ECO's own. Their wire grew
from 584 to 615 mm in all, but single nets grew many times over:
``net25598`` from 190 to 2,887 um (190 um between its pins), ``_066368_``
from 567 to 2,694 um (140 um), ``kf_data[113]`` from 554 to 2,636 um
(286 um). 68 nets were more than twice as long as their pins' box and over
200 um long after the reroute, and had not been so before.

The detailed router follows the global router's guides, so the guides of
the ECO's 1,414 unrouted nets were measured on the same ECO database in
three global routes of those nets alone (the routed wires counted as used
tracks):

==============================  ====================  =====================  =========================
Global route of the ECO's nets  reserve, 15 passes    no reserve, 15 passes  no reserve, no pass
==============================  ====================  =====================  =========================
overflow                        226                   79                     2,408
wire of the ECO's nets          751 mm                644 mm                 561 mm
nets over twice the last        123 (29 over three)   55 (19 over three)     .
``net25598``                    3,305 um              954 um                 382 um
``_066368_``                    3,269 um              857 um                 259 um
``_066141_``                    1,829 um              950 um                 245 um
==============================  ====================  =====================  =========================

The reserve (``GRT_ADJUST``, 50% of Metal2's tracks, 20% of Metal3's) is
kept back for the detailed router's own losses in a first routing. In a
reroute the routed wires already occupy their tracks, and the reserve on
top of them leaves the global router little room, so its congestion
passes sent the nets round. The ECO's routing stages (reroute, its diode
rounds, and the touch-up's routing) now use no reserve
(``ECO_GRT_ADJUST``, ``set_eco_routing`` in ``flow/load.tcl``; 3607ae1).

3 Trial T23: the Applied Fields Registered at the Check
=======================================================

The worst path after the first routing of d67220e, ``apply_select[0]`` to
``doppler[437]``, spends 4.7 ns in the buffer tree of one select bit,
which picks 136 bits of a pending register spread over 2.2 mm of the band
(``net22433``, 2,180 um between its pins). Trial T23 selects the fields
at the check, a cycle earlier, from each pending register as it stands
after the check's edge, and registers them (136 registers and a copy of
the check's select). The first trial's netlist had lost the copy and 26 of
the rotator's 40 direction copies: the keep of ``*_dup*`` registers in
``flow/synth.tcl`` selects ``$dff`` cells, and the frontend gives a
register with an asynchronous reset as an ``$aldff``. With that fixed in
the trial's synthesis, the placement of the trial stopped
(``DPL-0036``, ``u_ring.g_word[2].read_addr_dup_q[2]``) after
``repair_design`` had inserted 2,435 buffers: the free placement area was
already 93% full for the base. T23 is not kept (branch ``rtl-t23``). The
equivalence proof against the earlier unit did not close either: with the
new register matched to the earlier selection, 408 of 13,462 equivalences
on the applied fields stayed unproven at a depth of 2 and of 4.

4 Runs of the Round
===================

Both runs start from the routed database of d67220e and its extracted
parasitics (``11_route``: -0.570 ns core, -0.178 ns host with the SDC read
after the SPEF, -0.249 ns of hold at slow).

The continued run of 1c1a664 ran the ECO with the global routes as its
source (section 1), the reroute with the router's reserve (section 2),
and the touch-up and its routing as before. The reroute read -3.17 ns; the
touch-up's sizing (34 cells, changed nets by the wire load model) reported
-0.25 ns, and its routing left -3.41 ns (core) and -0.39 ns (host).
``signoff run`` on its final database gave SIGNOFF OPEN with 26 checks
passed, open on antenna, slack, clocks and electrical
(runs/excerpts/signoff_1c1a664_continued.txt). Its worst path is the
reroute's: ``apply_select[4]`` to ``delay[321]`` through ``_066141_``.

The continued run of 3607ae1 took the same ECO database and routed the
ECO's nets with no reserve. Its reroute reached no violation after 7
passes, against 16 with the reserve (1 h 2 min with the two diode rounds,
against 1 h 27 min), and the extracted wires read -0.96 ns (core),
-0.01 ns (host) and +0.013 ns of hold at fast. The ECO's rerouted nets now
hold 552 mm of wire, against 581 mm after the first routing, but 58 of
them became over twice as long as their pins' box and over 200 um long
(68 with the reserve). The worst path
is ``apply_select[0]`` to ``doppler[446]``, through two of them:
``net22425`` (228 um between its pins, 946 um of wire) and ``_062589_``
(163 um, 735 um). The shift-mode hold round added 3 buffers; the
touch-up's sizing (29 cells) reported -0.28 ns, and after its routing of
222 nets the extracted wires read -1.18 ns (core) and -0.03 ns (host).

``signoff run --record`` on the final database of 3607ae1 gave SIGNOFF
OPEN, open on antenna, slack, clocks and electrical
(runs/excerpts/signoff_3607ae1_continued.txt; a first run without
``--record`` failed only its record check, since setup had moved from the
recorded -3.45 ns). Setup at slow reads -1.18 ns, 46 endpoints and
-14.12 ns in all; the flow's final report gives the same -1.1836 ns for
core and -0.03 ns for host. The worst path is now the interpolator's
product, ``u_farrow.g_lane[0].mu_dup[0][23]`` to
``u_farrow.g_lane[1].second_low[25]``; the trajectory unit's select paths
follow. Slew at slow is over its limit on 12 pins (worst 1.41 ns on ring
word 4's ``A_ADDR[4]``) and capacitance on 2 (worst 320 fF at
``place22000/X``), against 54 and 15 on d67220e. Hold passes in both modes at
every corner: +0.047 ns at fast in func, and +0.008 ns at slow in shift
mode, from the input port ``cmd_tdata[6]`` to ``kf_data[102]``. DRC, LVS,
the grid, IR drop, routing, the gate-level runs and the mutants pass.

==============================  =====================  =====================  =====================
Figure                          run of d67220e         continued, 1c1a664     continued, 3607ae1
==============================  =====================  =====================  =====================
ECO's estimate, core            -0.03 ns               -0.39 ns               -0.39 ns
reroute, extracted, core/host   -1.80 / -2.06 ns       -3.17 / -0.05 ns       -0.96 / -0.01 ns
reroute's passes, no error      6                      16                     7
final, sign-off, core/host      -3.45 / -3.00 ns       -3.41 / -0.39 ns       -1.18 / -0.03 ns
failing endpoints, TNS          88, -81.05 ns          71, -37.05 ns          46, -14.12 ns
antenna nets                    98                     93                     100
slew / capacitance pins, slow   54 / 15                38 / 19                12 / 2
==============================  =====================  =====================  =====================

The antenna count stays near 100 in every run: each diode round places
one diode a pin, and the legalizer puts nearly all of them over 20 um away
in the full rows, where the flow takes them out again (92 of 95 in the
second round of 3607ae1, 104 of 107 in its touch-up).


5 Not Done
==========

- A clean run from an empty build folder was not made this round; both
  runs continue the database of d67220e, so no figure here is that of a
  full ``make signoff``.
- The 58 nets that the reroute of 3607ae1 still detours were not taken up
  again. A round that finds them (wire over twice the pins' box) and
  routes them once more with the rest in place is the next step, ahead of
  the touch-up, which lost 0.22 ns of core setup on that run with its
  changed nets judged by the wire load model.
- The touch-up was not given the global routes as its source, since
  ``repair_design`` then stopped on stored guides that miss a pin
  (section 1); clearing or rebuilding those guides was not tried.
- The antenna diodes that the legalizer puts out of reach (section 4)
  were not replaced by another repair.
- The interpolator's 20 by 9 bit products (-0.39 ns after the ECO's
  sizing) were not restructured; T23 (section 3) did not fit the
  placement area.
- The final revision was not taken further than in the ninth round.

