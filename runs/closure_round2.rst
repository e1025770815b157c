.. ===========================================================================
.. closure_round2.rst : closure of the base revision, second round
.. ===========================================================================

==========================================
Closure of the Base Revision, Second Round
==========================================

This round changed the RTL for the long paths, fixed a clock tree fault that
the new placement brought out, and traced the global-route overflow to its
nets. Changes were judged at global route before the tree (stage 8_grt),
with the sign-off's wire values, ideal clocks and placement estimates of the
slow corner. Section 6 gives the clean run.

1 RTL Long Paths
================

The first pass's 124 failing endpoints were classified by unit. Four units
had a cause in the RTL, and each was restructured as listed in the design
review's timing section (T1 to T4): the rotator's directions one stage ahead,
the sequencer's time increment in two halves from registers, a row-before
register in the history buffer, and the trajectory unit's anchor decision at
the check. The interpolator's coefficient sums were rewritten as single sums
of scaled words. Latency stays at 44 cycles.

The bench, the mutants and the coverage passed on the changed RTL
(``signoff run --only design,bench,mutants,coverage``: 17 of 17 bench runs,
mutants 2 of 2 items, coverage 3 of 3), and so did the four-state run on its
netlist. The mutant run has one new survivor, which is equivalent (design
review, section 4). Two assertions check that each new register copy in the
trajectory unit equals its original. With the Doppler mask's copy loading
on every edge, the bench failed on the first of them (``cadence`` run).

At global route before the tree, the worst path is now in the interpolator
(``mu_dup`` to ``second_high``, -2.02 ns). Its cells are close in logic
depth to the clock, but two of its gates drive 0.11 pF and 0.18 pF wires
(1.2 ns and 0.7 ns), which lie in the congested region of section 4.

2 Clock Select Clones
=====================

The first tree of the new netlist left the host register mean at 3.13 ns
against 4.30 ns for the core, with 24 delay cells after the host select, the
host macros clocked 14 to 16 ns late, and 7,272 hold buffers that
legalization could not place (DPL-0036). The tree builder had cloned the
host select (``clonenet_1_host_root_clk``), since its sinks lie far apart,
and hung the registers and macros on the clone, behind buffers of its own on
the port's net. The delay chain after the original select then reached two
sinks only.

The clock stage now merges every clone of a clock select back into the
select, traced through the tree builder's buffers to the same port, removes
the clone's input buffers and moves the select to the middle of its loads.
The host tree then came out longer than the core tree (5.55 ns against
4.22 ns), since the tree builder had balanced the clone's branch against
the original's. The delay chain therefore now goes after the select of
whichever tree is shorter. The stage stops with an error when the two
register means differ by more than 0.1 ns after the chain, and it did so on
each of the runs before these two fixes. Setup repair at placement also
holds the RTL's clock selects and gates.

3 Supply Stacks over Upright Macros
===================================

Over an upright macro, Metal5 is the only free signal layer, and it runs
across the macro. TopMetal1 reached each supply bar of the macro through a
stack at every crossing (120 stacks a net on each macro), whose Metal5 pads
left no track across each TopMetal1 column. The global router reported those
cells with a capacity of 0. Nets between the channels on either side of a
south macro then overflowed there, for example the write data and address of
``u_hist.g_bank[2]``, whose drivers lay in the gap east of the macro while
its pins face west.

The grid now keeps every fourth stack along each TopMetal1 stripe over an
upright macro (``PDN_STACK_KEEP``), which removed 3,192 of 3,840 via shapes.
The IR drop of the macros' supply has not yet been judged with it.

4 Global-Route Overflow
=======================

Most of the remaining overflow lies in one place: the passage between the
west layer's top macro (``u_hist.g_bank[7]``) and the notch ring
(``u_ring.g_word[5]``), at x 695 to 942 um and y 1,571 to 1,800 um, and over
those two macros, where no layer runs north to south. Of the 874 nets in
that region's overflowing cells, 298 have every pin in the passage and 258
join it to the pocket north of the west layer. The passage holds 2,575
cells at a cell density of 0.69, most of them unnamed logic of the
trajectory unit and its neighbours.

Three attempts are recorded below. Closing the pocket to logic left the
placer 137% utilization (GPL-0301), since the logic needs about half of the
free area and the pocket is a quarter of it. A lower density spread every
unit and doubled the overflow. Padding of two sites on each side of every
cell did not fit either.

==================================  =========  ===============  =========  ========
Run (stage 8_grt)                   Overflow   core_clk (ns)    host_clk   Hold
==================================  =========  ===============  =========  ========
new RTL, density 0.95               383        -2.02 / -70.7    +0.03      -0.57
same placement, stacks thinned      333        -2.20 / -80.5    +0.03      -0.57
density 0.80                        1,130      -3.10 / -96.6    +0.12      -0.56
pocket closed to logic              not run    GPL-0301         .          .
padding 2 sites                     not run    GPL-0301         .          .
committed flow (df731b9 settings)   450        -2.38 / -78.4    -0.14      -0.55
==================================  =========  ===============  =========  ========

The overflow of the two runs at density 0.95 differs by more than the
thinning gained, because the placement differs between them (setup repair
no longer touches the clock cells). Of the 450, 420 lie in or beside the
passage. The passage was not changed in this round.

5 Clock Trees
=============

With the select clones merged and the delay after the core select, the
clock stage of the clean run below gave these arrivals at the slow corner
(flow tree report of 9_cts, placement estimates). The core spread fell from
1.41 ns to 0.82 ns, and the host tree now carries the larger spread. The
delay cells after the core select raised both trees' insertion by about
1.4 ns.

==========================  ===============  ===============
Figure                      9_cts (b3188a7)  9_cts (5cc1a6c)
==========================  ===============  ===============
core register mean          4.21 ns          5.60 ns
core register spread        1.41 ns          0.82 ns
host register mean          4.72 ns          5.52 ns
host register spread        0.41 ns          1.11 ns
core macro lead             0.51 to 0.60 ns  0.65 to 0.75 ns
==========================  ===============  ===============

Functional hold after the tree was +0.076 ns (slow) and +0.040 ns (fast),
with 685 hold buffers. The shift stage found shift hold short and added 397
buffers, leaving +0.072 ns and +0.034 ns.

6 Clean Run of 5cc1a6c
======================

``make signoff THREADS=8`` was started on a clean checkout of 5cc1a6c with
an empty build folder. It built every stage up to global route after the
tree, and was stopped there, because that route could not lead to a routed
design:

==================  ============================  ==========  =========
Stage               core_clk WNS / TNS (ns)       host_clk    Overflow
==================  ============================  ==========  =========
7_place             -0.57 / -1.3                  +0.35       .
9_cts               -1.08 / -17.9                 -1.24       .
10_grt              -12.08 / -253.5               -3.19       6,820
==================  ============================  ==========  =========

The router's picture (``doc/images/bobr_ce_10_grt_round2.png``, overflow in
red) shows the cause. About half of the logic lies in the pocket north of
the west layer, and that pocket reaches the band only through the passage
of section 4 between the west layer's top macro and the upright notch ring.
Once the tree's and hold repair's cells were added, the passage was full,
and the router took nets straight over the west macro, where no layer runs
north to south, and into the notch. The worst setup path, in the
interpolator, then ran through wires of 0.1 to 0.24 pF. Hold was -0.24 ns
at fast with global-route estimates.

The host paths from ``sts_tready`` to ``sts_tdata`` missed by 1.24 ns after
the tree. The locked input budget takes 4.5 ns of the 10 ns period, and the
path then holds a 0.66 ns hold buffer at the input and 14 cells of logic
(4.95 ns), with the capture register's clock 0.44 ns earlier than the
reference register's.

7 Flat North Ring
=================

The passage was narrow because the north ring macro (``u_ring.g_word[5]``)
stood upright beside the notch, 686 um tall, between the logic north of the
west layer and the band. It now lies flat against the north edge and the
notch, with its pins facing south into that logic (commit 67bd81a). The
passage is then 477 um wide from the west layer's top macro to the notch.
The same RTL and settings gave these figures in the flow's own build folder
(``doc/images/bobr_ce_10_grt_flat_ring.png`` shows global route after the
tree, with no overflow):

============================  ==========================  ==========================
Stage                         Upright ring (5cc1a6c)      Flat ring (67bd81a)
============================  ==========================  ==========================
7_place, core / host          -0.57 / +0.35 ns            +0.06 / +0.25 ns
8_grt overflow                450                         0
8_grt, core / host            -2.38 / -0.14 ns            -1.00 / -0.20 ns
9_cts, core / host            -1.08 / -1.24 ns            -0.55 / -0.88 ns
9_cts hold, slow / fast       +0.076 / +0.040 ns          +0.087 / +0.027 ns
10_grt overflow               6,820                       0
10_grt, core / host           -12.08 / -3.19 ns           -1.16 / -0.82 ns
10_grt hold, slow / fast      -0.17 / -0.24 ns            -0.08 / -0.12 ns
core register mean, spread    5.60 / 0.82 ns              3.76 / 1.02 ns
============================  ==========================  ==========================

With the flat ring the tree builder did not clone the host select, and the
delay went after the host select again (2 cells). A clean run of 67bd81a was
started from an empty build folder with 12 threads.

8 Clean Run of 67bd81a
======================

``make signoff THREADS=12`` ran on a clean checkout of 67bd81a with an empty
build folder. Every stage up to global route gave the same figures as the
flow's 8-thread build of section 7. Detailed routing ended with no violation
after 18 minutes, where the first round's run had reached 70% in 1.7 hours.

==============================  ============================  ==========  =====================
Stage                           core_clk WNS / TNS (ns)       host_clk    Hold, slow / fast (ns)
==============================  ============================  ==========  =====================
10_grt                          -1.16 / -74.2                 -0.82       -0.08 / -0.12
11_route, extracted             -1.68 / -40.6                 -1.22       -0.38 / -0.22
12_eco, estimate after repair   -0.32                         .           +0.02 (98 buffers)
13_reroute and final            -4.20 / -34.8                 -0.47       +0.073 / -0.038
==============================  ============================  ==========  =====================

The routed ECO sized 105 cells and inserted 98 hold buffers, and the reroute
stage routed the 957 changed nets again, with two antenna rounds (21, then
3, then 1 net over the ratio; the detailed router ended with none of its own
violations). Setup then fell to -4.20 ns on three endpoints of the
sequencer's ``next_time``, from ``time_load_value``. The path's cells lie
within 150 um of each other, but the resized ones were moved by the ECO's
legalization, and their rerouted nets carry 0.09 to 0.20 pF, the length of
700 to 900 um of wire: the reroute detoured them around the routed wires.
The next path is 2 ns better. Repairing setup and hold again on the rerouted
database, and rerouting changed nets with their neighbours' wires released,
are the next steps.

The final database gives these clock figures at slow: core registers
3.87 ns mean with 0.94 ns spread, host registers 3.81 ns with 0.58 ns. The
standard cells fill 57.7% of the core less the macros. The scan shift run
on the final netlist passed through all 8 chains with ``scan_out`` low in
functional mode, its three bad cases were refused, and the four-state run
passed with its self-test.

The sign-off run of ``make signoff`` gave SIGNOFF FAIL with 20 checks
passed. DRC was clean, so its open item (the NW.b1 markers) is closed. The
failures were these:

==============  ================================================================
Check           Finding on 67bd81a
==============  ================================================================
slack           setup -4.20 ns at slow (76 endpoints), hold -0.038 ns at fast
                (2 endpoints) and -0.004 ns at typical (1 scan input)
grid            VDD and VSS each with one cut-off piece: hold buffer
                ``hold24934`` at 1,593.6 x 1,133.8 um, placed by the routed ECO
                where the Metal1 rails are missing
ir              stopped, since neither supply net is in one piece
routing         1 VDD to VSS short on Metal1 at that hold buffer
lvs             1 VDD to VSS short at filler ``FILLER_289_2538``
antenna         1 net, ratio 538.9 against 200
clocks          26 clock pins over 150 ps at typical (358 ps worst)
electrical      46 pins over the slew limit and 8 over the capacitance limit
                at slow
record          the recorded figures were the first pass's
==============  ================================================================

The open-item list was then brought up to date (the DRC row removed, grid
and IR rows added) and ``signoff run --record`` was run on the same build
to renew the recorded figures.
