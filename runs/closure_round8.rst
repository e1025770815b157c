.. ===========================================================================
.. closure_round8.rst : closure of both revisions, eighth round
.. ===========================================================================

=========================================
Closure of Both Revisions, Eighth Round
=========================================

The seventh round (Closure of Both Revisions, Seventh Round) left the base
revision of b1fa52f at -3.52 ns (core) and -2.61 ns (host) once extracted,
with a reroute that was stopped at 692 violations, and the final revision
overflowing 8,169 times at global route. This round changed three RTL paths
and the synthesis of the ring pointers, tried a faster carry mapping for
the trajectory unit, and made the reroute after the ECO route only the nets
that the ECO touched. Every figure names the run or trial that gave it; the
flow's own reports give setup at the slow corner with the stage's
parasitics, and hold at the worse of the two corners.

1 RTL Paths and the Ring Pointers
=================================

The worst paths of the run of b1fa52f each had a cause in the RTL or in
synthesis (Seventh Round, section 6). The design review gives each change
and its coverage (rows T13 and T15 to T17):

- T15: a register read took its address from ``cmd_tdata`` in the cycle
  of its header, so the input budget was followed by the address decode
  and the read multiplexer (-2.61 ns host, extracted). The read now starts
  one host cycle later from the header register.
- T16: ``cmd_tlast`` chose the status report's content as well as its
  strobe (``cmd_tlast`` to ``u_sts.entry_data[109]`` -1.52 ns at global
  route). The content now follows the state, the cut flag and the opcode.
- T17: ``update_1`` masked the slope ahead of the gain's carry select
  (``update_1`` to ``gain[239]`` -2.94 ns at global route). It now selects
  the stepped or held gain after the sum.
- T13: every bit of both ring pointers had been merged into word 5's
  address copy. Synthesis now keeps ``write_ptr_q`` and ``read_ptr_q`` as
  it keeps the copies.

The bench (17 runs), the mutants and coverage
(``signoff run --only design,bench`` and ``--only mutants,coverage``) and
``make traj-equiv`` passed on this RTL, and again in a dry run of the
continuous integration on a clean clone of e8ad34f (8 min 38 s). The trajectory unit synthesized
alone, with ideal wires, had its gain path fall out of the worst three
(worst endpoint 4.81 ns of data before, ``doppler[317]`` at 4.74 ns after).
The synthesized cell area without buffers and flops was 400,098 um2,
against 400,377 um2 for b1fa52f.

The run of e8ad34f below was built from an empty build folder at 7
threads. Its stages up to detailed routing ran before the commit, on files
of the same content except that ``gain_sum`` was renamed later, which left
the synthesized netlist unchanged byte for byte:

==================  ========================  ========================  ========================
Stage               b1fa52f                   e8ad34f                   fast carries (s. 2)
==================  ========================  ========================  ========================
placement           -0.61 / 0.82 / ideal      0.05 / 1.01 / ideal       -0.04 / 1.12 / ideal
clock tree          -2.14 / -1.20 / 0.038     -0.33 / -0.13 / -0.003    -0.69 / 0.32 / 0.026
global route        -2.94 / -1.52 / -0.41     -1.03 / -0.66 / -0.126    -1.38 / -0.51 / -0.358
overflow (boxes)    55 (47)                   99 (89)                   13 (12)
wire length         6.21 m                    6.03 m                    5.80 m
==================  ========================  ========================  ========================

Each cell gives core setup, host setup and hold in ns (hold with ideal
clocks is not given for placement). At global route the
worst core paths of e8ad34f are the interpolator's third coefficient
(``u_farrow.g_lane[0].q2[0]`` to ``coef3[18]``, -1.03 ns) and the
trajectory unit's delay step (``delay[145]`` to ``delay[143]``, -0.99 ns);
the worst host paths run from ``cmd_tvalid`` to ``cmd_tready`` and to the
status queue's clock gates (-0.66 and -0.54 ns). No ring pointer path is
among them. The interpolator path has 7.5 ns of data and pays 0.68 ns of
clock skew (launch at 4.77 ns, capture at 4.10 ns). The core registers' arrivals spread over 0.81 ns at slow
(insertion 4.12 to 4.94 ns).

2 Fast Carries in the Trajectory Unit
=====================================

Synthesis maps every sum to a Kogge-Stone lookahead, and its generic ABC
pass then remaps much of it to a ripple (Seventh Round, section 3). The
trajectory unit synthesized alone with ideal wires, without that pass,
gave 3.00 ns of data on its worst path against 4.74 ns, for 4.1% more area
with Brent-Kung carries (301,228 against 289,254 um2) and 8.5% more with
Kogge-Stone. Left out for the whole design with Brent-Kung carries, the
logic grew by 5% (420,585 um2) and the buffers by a third.

A trial left out the generic pass for the trajectory unit's sums alone.
Their adders were mapped first, and the generic pass then ran on every
other object, in place of the two ``synth`` calls of ``flow/synth.tcl``::

  synth -top $::env(TOP) -run :fine
  select -set before */*
  techmap -map +/techmap.v a:src=*traj_unit.sv* a:src=*traj_product_tree.sv* %u t:\$alu %i
  select -set fast_carry */* @before %d
  synth -top $::env(TOP) -run fine: -noabc {*}$extra_map
  select -set generic */* @fast_carry %d
  abc @generic
  opt -fast
  flatten
  opt

A first form took its selection of the unit's cells, by their source
attribute, before the sums were mapped. The cells that the mapping made
were not in it, so the generic pass ran on the sums as well and left the
phase sum a ripple of about 90 gates (-8.83 ns at placement). Selecting
by source attribute after the fine step matched 7,852 objects only, since
mapped cells lose the attribute, and was not taken further.
The logic came to 393,229 um2. The table in section 1 gives
the trial up to global route: overflow fell from 99 to 13 and the wire
length by 4%, but core setup was 0.35 ns worse and hold 0.23 ns worse at
global route, with the phase sum from ``update_1_dup`` and the anchor
decision (``check_select[1]`` to ``anchor_phase_dup``) the worst core paths
after the clock tree. The change was not kept; the lower overflow was not
explained.

3 Reroute of the ECO's Nets Only
================================

The reroute after the ECO routed every signal net again from fresh guides,
because on the first clean run (67bd81a) the routing of the touched nets
alone around the other wires had detoured the worst path's nets. That ECO
then moved 1,054 cells up to 235 um; the ECO now locks every unchanged cell
and puts back a resized cell that moves over 8 um. On the run of b1fa52f
the full reroute's detailed routing stood at 692 violations after ten
passes of up to 28 minutes, against 235 at that pass of the first routing.

Two trials routed only the nets that the ECO unrouted, around the wires of
the rest, on the routed database of b1fa52f at 4 threads:

- On that run's own ECO database: 17,074, 2,197 and 2,028 violations after
  the first three passes and 156 during the fourth, which then stopped with
  DRT-0206 (44 nets with "1 pin not visited"). Setup repair had swapped
  pins of 168 cells whose place and master stayed, so their nets kept
  their wires.
- With the ECO run again so that the nets of every cell whose pins changed
  nets also lose their wires (2,866 nets, against 1,256): 21,646, 2,025,
  1,706 and 271 violations after the first four passes (7 to 3.5
  minutes each), then passes of about 2 minutes on one core: 106 after the
  tenth, 17 after the 14th, 4 from about the 31st and 3 at the last (64
  passes, 60 minutes). The 3 were Metal5 shorts with the supply straps of
  one net, ``_063796_``, whose three pins lie at x 706 to 764 um and which
  was routed 300 um west of them. The two diode rounds that followed (104
  and 68 diodes, 66 and 65 of them removed as too far) left 9
  shorts of the same net and 65 nets over the antenna ratio.
- On that database, the net in violation lost its wires and was routed
  again from a new global route: no violation after four passes (12
  minutes at 4 threads, 5 of them in pin access).

Routed so, the ECO database of b1fa52f read -4.20 ns (core) and -4.10 ns
(host) once extracted, hold -0.30 ns at slow, against -3.52 and -2.61 ns
and -0.22 ns before the ECO (and -2.38 ns on the ECO's own estimate for
core). The worst path (``update_1`` to ``gain[223]``, the old gain step)
ran through gates on 0.06 to 0.16 pF, among them a ``nand2_1`` on
0.099 pF at 0.98 ns of slew: the nets that were routed again detour
around the kept wires, as on the first clean run. The full reroute would
avoid that, but on b1fa52f it had not converged after two hours. The flow
now takes the faster form: the ECO unroutes the nets on swapped pins as
well (only those nets, not every net of the cell as in the trial), the
reroute routes only the unrouted nets, and nets left in violation are
routed again, twice at most (``flow/eco.tcl``, ``flow/reroute.tcl`` and
``route_violations`` in ``flow/load.tcl``). The
touch-up stages after it repair slew, capacitance, setup by sizing and
hold on the rerouted wires.

4 Final Revision
================

The final revision was taken to global route with the files of e8ad34f, its
pins and seed from the base trial of section 1 (7 threads), and again with
the fast carries of section 2 (pins and seed from that trial):

==================  ========================  ========================
Stage               e8ad34f                   fast carries
==================  ========================  ========================
clock tree          -0.67 / -0.71 / 0.030     -3.85 / 0.32 / 0.034
global route        -5.83 / -0.69 / -0.383    -4.18 / -0.73 / -0.515
overflow (boxes)    8,290 (3,296)             1,090 (700)
wire length         6.98 m                    6.27 m
==================  ========================  ========================

With e8ad34f the overflow is that of the seventh round (8,169).
Binned in 200 um squares, 3,007 of the 8,290 lie at x 2,000 to 2,200 um,
y 600 to 800 um, and 7,736 in all at x 1,800 to 2,400 um, y 0 to 800 um:
the band's east end and the strip below it beside the south-east macros.
The nets named most often in the congested boxes are the trajectory unit's
pending registers (``u_traj.u_pending.g_tap[N].entry_segment``), their
gated clock leaves and the ring's head and data (``kf_head``,
``kf_data``). Global placement reported a minimum feasible density of 0.97
(cell area over free area, with padding). With the fast carries the
overflow fell to 1,090 and the wire length by 10%, for the same cell area
within 0.2%, but core setup after the tree was 3.2 ns worse. The detailed
routing of the trial with fast carries went from 34,248 violations after
the first pass to 13,851, 4,837 and 3,152 after the second, fourth and
ninth (2 h 20 min at 7 threads) and was stopped; the other was not
routed.

5 Run of e8ad34f, Base
======================

The base run of e8ad34f (``make THREADS=7``, from an empty build folder)
went on from global route (section 1) into detailed routing at 08:24. Its
violations fell from 29,860 after the first pass to 564 after the tenth,
96 after the 16th, 36 after the 27th and 3 at the 33rd, where they stayed
(two Metal2 shorts and one Metal4 spacing) through the 41st pass, which
was stopped after 20 minutes, when the round ended. The passes took 3 s to
15 minutes, most of the later ones on one core, against 19 passes to no
violation for b1fa52f. The run has no extracted database, ECO or sign-off
verdict.

A clean run of 42e73a2 (``make THREADS=7 signoff`` from an empty build
folder; its files differ from e8ad34f's only in the routing stages) gave
the same placement and clock-tree figures to the last digit, but not the
same global route: 88 overflows in 79 boxes against 99 in 89, -1.22 ns
(core) and -0.60 ns (host) against -1.03 and -0.66 ns, and hold -0.54 ns
at fast against -0.126 ns, from the trajectory unit's pending registers to
the ring's read-address copies (``g_word[2].read_addr_dup_q[7]``). The
global router's result therefore depends on more than its inputs and the
thread count: the global route of e8ad34f ran beside other runs (about 18
threads on 15 cores), that of 42e73a2 alone. The cause was not traced. That run went on into detailed routing when the round ended.

Both routings that held a few violations for many passes ended with the
same kind of remainder: a handful of nets whose wires the router could not
mend in place. The flow now stops detailed routing after 32 passes
(``DRT_ITERATIONS``, 64 before) and routes every net still in violation
again from a new global route, twice at most (``route_violations`` in
``flow/load.tcl``), in the first routing, the reroute and the touch-up's
routing. On the reroute trial's database (9 shorts of one net after its
diode rounds) the one net lost its wires and was routed clean in four
passes, about 12 minutes at 4 threads, most of it in global routing and
pin access.

6 Not Done
==========

- No run of this round reached extraction, the ECO or sign-off:
  ``signoff/pending`` and runs/signoff.csv keep the figures of 2c7b5a1,
  and the README's targets table stays on that run.
- The stop after 32 passes and ``route_violations`` were tried only on
  the reroute trial's database, not in a full run.
- The timing cost of routing only the ECO's nets (section 3) was measured
  on b1fa52f only; the touch-up stages' repair after it was not run on
  that database.
- The fast carries were not kept, and why they lower the overflow in both
  revisions was not found.
- The core registers' arrival spread (0.81 ns at slow on e8ad34f) and the
  clock tree's displacement of placed cells were not changed.
- The final revision was not routed, so it has no sign-off, views or pin
  table.
