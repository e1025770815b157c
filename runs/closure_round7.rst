.. ===========================================================================
.. closure_round7.rst : closure of both revisions, seventh round
.. ===========================================================================

==========================================
Closure of Both Revisions, Seventh Round
==========================================

The sixth round (Closure of Both Revisions, Sixth Round) left the base
revision with 430 overflows at global route on the T13 netlist (c41a9af),
two detoured nets of the trajectory unit at -14.3 ns, and a reroute whose
detailed routing stalled at 17 shorts; the final revision overflowed 10,501
times. This round changed the router's capacity reserve and its congestion
passes, turned the antenna jumpers off, tried a new form of the gain
step's sum and reverted it, and ran the base again. Every figure names the
run or trial that gave it; the flow's own reports give setup at the slow
corner with the stage's parasitics.

1 Router Capacity and Congestion Passes
=======================================

The router kept back 50% of Metal2, 35% of Metal3, 20% of Metal4 and 15%
of Metal5 (``GRT_ADJUST``), values set in the first global-route trial and
never measured since. Global placement reads the same values in its
routability mode. On the clock-tree database of c41a9af (stage
``9_shift``), the 430 overflows of its global route were all of one or two
tracks in a box, horizontal, most at the band's east end, and the detailed
router of that run cleared them in 14 passes. The reserve therefore held
back capacity that the detailed router used. The kit's own flow keeps 5% on
every layer.

Each trial below is the flow's ``groute.tcl`` on that database, with the
settings named (7 threads for the first two, 4 for the rest):

==========================================  =========  ==============  ============  ===============================
Reserve, passes                             Overflow   Core setup      Host setup    Remark
==========================================  =========  ==============  ============  ===============================
0.50/0.35/0.20/0.15, 50 (run of c41a9af)    430        -14.31 ns       not kept      two nets detoured
0.50/0.20/0.10/0.05, 50                     33         -17.90 ns       -2.71 ns      the same two nets detoured
same, 50, 10% critical nets first           33         -17.90 ns       -2.71 ns      no change at all
same, router CUGR                           see right  -4.13 ns        -1.98 ns      17,743 by its own count
same, 15                                    55         -2.94 ns        -1.52 ns      no detour
same, 5                                     503        -2.90 ns        -1.52 ns      no detour
==========================================  =========  ==============  ============  ===============================

The smaller reserve gave Metal3 20%, Metal4 9% and Metal5 14% more
capacity (407,785 to 487,851, 425,200 to 463,148 and 589,106 to 670,891
tracks' worth), and the overflow fell from 430 to 33. Of the 31 congested
boxes left, 12 stand in one column at x 2,016 um over ring macro 3, 11 of
them a single net in a box where the router counts no horizontal capacity
(the supply grid has no shape there; the cause was not found), 17 at the
band's east end (x 2,016 to 2,180 um, y 680 to 750 um), most one track
over, and 2 in the west (x 734 and 777 um, y 1,425 and 1,454 um).

With 50 passes the router then detoured two nets of the trajectory unit's
delay selection, ``_067391_`` and ``_067393_``, whose pins lie 70 um
apart at (2,026, 779) and (2,060, 711) um: their guides ran down the macro
channels to y 58 um and west to x 1,368 um, 0.52 and 0.61 pF on a
``nand3_1`` and a ``nor2_1``, and ``u_traj.apply_select[6]`` to
``u_traj.delay[333]`` read -17.90 ns. The path into the same register was
detoured on the old reserve too (-14.31 ns, 0.48 and 0.61 pF), so the
detour comes from the passes, not from the reserve: each pass rips up the
nets in overflowing boxes and routes them
again at a higher cost there, and after enough passes these two found
their way round the band. With 15 passes the router stopped at 55
overflows and routed both nets short; its total demand was 667,973 tracks
against 687,245 with 50 passes, so the later passes had added about 3% of
wire. ``-critical_nets_percentage 10`` changed nothing; which nets the
router took as critical was not read out. The router CUGR
(``-use_cugr``) finished in 8 seconds but reported 17,743 of its own
overflow on 21,951 nets and writes no congestion report, so the flow's
gate read none; it was not used.

The flow now keeps 50%, 20%, 10% and 5% (``GRT_ADJUST``) and runs 15
congestion passes (``GRT_ITERATIONS``), in the routing stages, the
reroute and the touch-up alike. Global placement keeps the old values as
``PLACE_ADJUST``, which its stage's stamp now includes (it read
``GRT_ADJUST`` before without stamping it), so the placement of every run
so far stands.

2 Antenna Jumpers Off
=====================

The one reroute with antenna jumpers (c41a9af) stalled at 17 shorts, all
on Metal5, from its 39th detailed-routing pass to its 59th, when it was
stopped (the sixth round's record gives pass 51, where it was read); the
runs without jumpers had routed clean. A jumper from Metal4 climbs to Metal5, the
layer of those shorts, and its guide does not avoid the macro grid's
straps. The report of that routing was not kept (the run was stopped), so
the link is not shown. ``JUMPER_ROUNDS`` is 0 until it is; the reroute then
skips the step.

3 Sums after Synthesis: a Gain Step Tried and Reverted
======================================================

The worst core path at global route in the trials above, ``update_1`` to
``gain[239]`` (-2.94 ns), runs through the gain step's 24-bit low sum and
the step of the high 16 bits. T10 had made the low sum a carry select and
formed both high steps beside it. The trajectory unit synthesized alone
with the flow's script (``flow/synth.tcl``, OpenSTA at slow without wires)
gave 4.81 ns for that path, 44 gates, and a chain of two-input gates after
the carry: synthesis had folded the high step, written as a multiplexer of
the two steps, into the carry's ripple. Marking the steps and sums ``keep``
alone gave 4.84 ns, since the multiplexer no longer used them.

Trials on the unit alone (unplaced, slow corner):

==============================================================  ================  ===============
Form of the gain step                                           Gain path         Unit area
==============================================================  ================  ===============
T10 (halves, multiplexers)                                      4.81 ns           288,728 um2
T10 with the steps and sums kept                                4.84 ns           289,559 um2
high step as AND-OR terms, steps and sums kept                  3.60 ns           289,520 um2
and the halves' pick as AND-OR terms                            3.60 ns           289,520 um2
four six-bit blocks, AND-OR picks, nothing kept                 4.71 ns           288,092 um2
four six-bit blocks, AND-OR picks, block sums and steps kept    3.38 ns (3.59     290,484 um2
                                                                into any gain)
==============================================================  ================  ===============

The last form was committed as RTL T14 (a6c2f85): ``make traj-equiv``
proved it against the earlier unit, lock, design, bench (17 of 17 runs),
mutants (the same survivor in ``hist_buf``) and coverage passed, and the
design's logic without buffers and flops went from 401,767 to 401,419 um2.
Judged in the flow (a6c2f85 from synthesis to global route, 4 threads), it
was worse: -4.39 ns core after the tree (b1fa52f: -2.14 ns) and -4.39 ns
core, -2.22 ns host and 46 overflows at global route (b1fa52f: -2.94 ns,
-1.52 ns, 55). The worst path, ``u_traj.gain[264]`` (the high part's bit
0) to ``cnt_sat_gain_inc``, ran through a chain of twelve ``nor2_1`` and
``inv_1`` pairs at 0.4 to 0.6 ns each on 0.02 to 0.05 pF, most likely
the kept increment's carry chain, which the all-ones test of the overflow
flag can share (the gates were not traced one by one). Without wires such
a chain costs little, so the unplaced figures did not show it. T14 was reverted; its row is not in the design
review. The high steps would need a lookahead that synthesis keeps, which
was not tried.

The same trials showed why the flow's sums are ripples: synth's generic ABC
pass, ahead of the mapping to the library, turns the Kogge-Stone lookahead
that ``synth.tcl`` maps into a ripple. A registered 32-bit sum alone came
out 33 gates deep (3.14 ns); without that pass (``-noabc``) 1.42 ns. For the
whole design that costs a quarter more logic (401,767 to 504,857 um2 without
buffers and flops), more than the free area holds, so the pass stays. Two
area-mapping scripts for ABC (``amap``, ``map -a``) gave more logic, not
less (428,596 and 478,946 um2). The clock period given to ABC as its
target (``ABC_PERIOD_PS``) reaches no command: Yosys puts the target only
into its own scripts and inline ones, and the unit synthesized with 8,138,
4,000 and 3,000 ps gave the same netlist. The comments of ``synth.tcl`` and
``settings.mk`` now say so.

4 Final Revision
================

The final revision's clock-tree database of c41a9af, routed globally with
the smaller reserve and 50 passes, left 8,169 overflows (10,501 with the
old reserve), at -16.95 ns core. Most of its boxes lie over and between
the south macros (x 1,200 to 2,200 um, y 0 to 700 um), where the base has
12, all in the column at x 2,016 um. The final revision's global placement
reads 96.1% of its free area, against 93.1% for the base, and with the
timing-driven step's buffers its target density rose to 1.069, which the
placer could not reach. The macro channels, soft blockages that the
placer keeps free, held about 400 cells each after the placement stage in
both revisions alike (the base's channel at x 1,372 um: 440 cells, 7,047
um2; the final's: 442, 7,185 um2), so the final's extra crossings do not
come from cells legalized into them; what routes its nets over the macros
was not found.

The placer's utilization counts each cell one site wider on either side
(``PLACE_PAD``): 183,000 um2 of the base's 1,222,000 um2, besides 89,000
um2 that it adds for pin density. A trial of the final revision without
the padding (b1fa52f's flow, ``PLACE_PAD=0``, from the floorplan on, 4
threads) read 79.3% and met the target density, but the cells then packed
to it locally: -0.05 ns after placement, -5.72 ns after the tree
(``u_traj.update_2`` to ``cnt_sat_doppler_inc``), and 32,103 overflows at
global route, four times as many. The padding stays; it is the whitespace
that the routing uses. The final revision needs about 27,000 um2 of cells
less (its synthesized cells without buffers are 3.1% more than the base's)
or more free area, and neither was found in this round.

5 Displacement at the Clock Tree
================================

Core setup loses 1.5 to 4 ns between placement and the clock tree in every
run of this round (b1fa52f: -0.61 to -2.14 ns; a6c2f85: -0.34 to -4.39 ns).
A script that compares each cell's position before and after a stage
(odb, run by hand, not in the flow) gave, for the base of b1fa52f:

==================================  ============  ============  ============  ==========
Stage                               Cells moved   Over 20 um    Over 50 um    99th pct.
==================================  ============  ============  ============  ==========
placement (global to legal)         55,968        1,316         664           81.8 um
clock tree (scan chains to tree)    12,413        5,411         3,043         149.2 um
==================================  ============  ============  ============  ==========

The clock-tree stage adds 3,746 cells of 73,897 um2 to a placement that
its placer had packed to a target density above 1 (1,221 ``buf_4`` leaf
buffers, 903 ``buf_8`` and 474 ``buf_16`` in the tree and its repeaters,
518 ``dlygate4sd3_1`` for hold), and the legalization that follows pushes
the logic aside: a fifth of the cells move, 5,411 of them over 20 um. On
a6c2f85 eight gates of the worst path, placed within 35 um of each other,
moved 70 to 140 um each (along x plus y). The placement leaves no room for the tree.

Padding only the flops, beside which the leaf buffers go, cannot be given
to this global placer: with ``set_placement_padding -masters`` for the
scan flops (3 sites a side) its count of the cells' area stayed 1,133,091
um2, as with its own uniform padding alone, and without that uniform
padding it fell to 949,999 um2, the cells' bare area, so it reads no
padding but its own (two trials of the placement stage on the base of
b1fa52f, stopped after the count). A placement that reserves room for the
tree otherwise, or a tree of less area, was not tried in this round.

6 Run of b1fa52f, Base
======================

The base revision was built at b1fa52f (``make signoff THREADS=7``) in the
build folder of c41a9af: the stages up to the clock tree have the same
inputs, global placement was run again for its new stamp and gave the
same database, and the rest was rebuilt from global routing on.

- Clock tree (the database of c41a9af): -2.14 ns core, -1.20 ns host,
  hold +0.038 ns at fast; shift-mode hold after its repair +0.050 ns at
  fast.
- Global route: 55 overflows in 47 boxes, -2.94 ns core (``update_1`` to
  ``gain[239]``), -1.52 ns host (``cmd_tlast`` to ``u_sts.entry_data``),
  hold -0.41 ns at fast; the repair on global routes was skipped (more
  than 10 boxes).
- Detailed routing: 31,778 violations after the first pass, 34 from the
  13th to the 15th pass (Metal2 spacing and shorts), 2 after the 16th and
  none after the 19th.
- Extracted, before the ECO: -3.52 ns core (``u_traj.gain[239]``) and
  -2.61 ns host, hold -0.17 ns at slow and -0.22 ns at fast. The worst
  host paths run from ``cmd_tdata`` to ``reg_rdata`` (the register bank's
  read data): the register address comes straight from the incoming
  header word (``header_word`` is ``cmd_tdata`` in the idle state), so the
  4.5 ns input budget is followed by the address decode and the read
  multiplexer in the same cycle, through ``inv_1`` and ``a21oi_1`` gates
  on 0.08 to 0.11 pF.
- The ring pointers' paths, read from the same database: into the write
  Gray register ``u_ring.u_write_sync.d[8]`` -0.54 ns (host; -4.36 ns on
  2c7b5a1) and into ``u_ring.read_gray_q[8]`` -1.63 ns (core; -0.97 ns
  on 2c7b5a1). Both start at word 5's copies
  (``g_word[5].u_sram.write_addr[1]``, ``g_word[5].read_addr_dup_q[1]``):
  synthesis merged each pointer into the copy of word 5, whose macro is
  the north one, and the increment runs from there to the Gray registers
  through 14 gates on 0.02 to 0.23 pF. In the synthesized netlist every
  bit of both pointers sits in word 5's copy (its output has 3 to 6
  loads, each other copy's 2); the design review's row T13 said word 0's
  and is corrected. Keeping the pointers
  apart from their copies, so that the increment stays by the Gray
  registers, was not done in this round.
- ECO: slew repair resized 206 cells and put 91 buffers on 140 nets;
  setup sizing resized 235 cells and swapped 168 pins, reaching -2.38 ns on
  its own estimate; 245 hold buffers; 454 antenna diodes on 413 nets, of
  which 113 were legalized over 20 um from their pins and removed.
- Reroute: the global route of every signal net left 75 congested boxes,
  in the same places as before. Its detailed routing went from 33,295
  violations after the first pass to 692 after the tenth (mostly Metal2
  shorts and spacing), against 235 at that pass in the first routing, and
  its passes grew to 28 minutes (the tenth used 1.2 cores of 7 on
  average). It was stopped in its eleventh pass, without its diode
  rounds, the touch-up stages or a final database; ``12_eco.odb`` is kept
  in the build folder for the next run.

7 Not Done
==========

- The run of b1fa52f was stopped in its reroute's detailed routing when
  the round ended (see section 6 for where it stood), so no run of this
  round reached sign-off: ``signoff/pending`` and runs/signoff.csv keep
  the figures of 2c7b5a1, and the README's targets table stays on that
  run.
- The detailed routing of b1fa52f took 1 h 42 min at 7 threads (6 h 30
  min of processor time), beside trials on the other cores; the smaller
  reserve's effect on the router's time was not measured apart from that.
- The gain step, the register read from the incoming command word, and the
  ring pointers merged into word 5's copies remain the worst paths; none
  was changed in this round after T14's reversal.
- The clock tree's room in the placement (section 5) and the final
  revision's area (section 4) were measured, not fixed.
- The column of boxes without horizontal capacity at x 2,016 um over ring
  macro 3 was not explained.
