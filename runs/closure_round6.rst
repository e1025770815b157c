.. ===========================================================================
.. closure_round6.rst : closure of both revisions, sixth round
.. ===========================================================================

==========================================
Closure of Both Revisions, Sixth Round
==========================================

The sign-off run of 2c7b5a1 (Closure of Both Revisions, Fifth Round,
section 5) left the base revision open on setup at slow (-4.36 ns host and
-0.97 ns core, both on the ring's pointer increments), 107 antenna nets,
one port register 0.59 ns late and 30 slew pins, and the final revision
overflowed at global route. This round changed the ring's address
registers, the placement area and the reroute's antenna repair, and ran
both revisions again. Every figure below names the run that gave it; the
flow's own reports give setup at the slow corner with the stage's
parasitics.

1 Ring Address Copies (T13)
===========================

The two worst paths of 2c7b5a1 started at flops named after word 0's
macro-wrapper address pins: synthesis had merged the ring's write and read
pointers (bits 8:0) with the address nets of all six macros, so the
pointer flops sat by one macro, drove all six, and each increment gate
drove 0.05 to 0.13 pF (``place22510``, a buffer of 0.29 pF on the read
pointer). Each macro now takes its addresses from copies of the two
pointers of its own, ``g_word[N].write_addr_dup_q`` and
``read_addr_dup_q``, loaded with the pointers' next values; the ``*_dup*``
keep of synthesis holds them apart (design review, row T13). Synthesis
still merges each pointer's bits 8:0 with word 0's copy, an equal register
that the keep holds, so word 0's macro is driven by the pointer itself and
the other five by their copies; bit 9 of each pointer is merged with the
top bit of its Gray register, as before. Assertions in the RTL check that
each copy equals its pointer from the first ring reset on. Lock, design,
bench, mutants (the same two survivors in ``hist_buf``) and coverage pass
(``make signoff-ci`` on 21a3fab). The synthesized netlist has 8,528
registers, 90 more than on 2c7b5a1.

2 Placement Area
================

Global placement fills its free area (the core less the macros, their
halos and the soft blockages) to the target density of 0.95 with each
cell padded by a site on each side. The free area was 1.31 mm2, and the
placer's utilization read 91.8% for the base of 2c7b5a1, 93.1% for the
base of 21a3fab (T13 and a netlist that synthesis mapped with about
10,000 um2 more) and 95.0% for the final revision of 9048649. The base of
21a3fab then overflowed 410 times at global route (327 congested boxes,
138 of them in x 2,000 to 2,200 um, y 600 to 800 um, the band's east end),
where 2c7b5a1 had routed without overflow, and read -3.05 ns core and
-2.21 ns host there with the repair skipped. The final revision's worst
window (x 2,100 to 2,320 um, y 680 to 920 um) held 76 to 79% of its area
in cells after placement and 88 to 90% after the tree.

Trials on the final revision of 9048649, each from its seeded database
(stage ``5_seed``) to global route:

- Global placement without its timing-driven step, which had raised the
  target density to 1.03 against the placer's maximum of 0.99: placement
  then read -20.06 ns, ``repair_design`` put 6,851 buffers into 1,344
  nets, and detailed placement failed (DPL-0036). Dropped.
- The sample gap and the strip between the macro layers open to logic
  (0.105 mm2): utilization 89.5%, and global route left 1,243 overflows in
  1,182 boxes (7.19 m of wire before, 5.58 m now), -2.61 ns core. The
  band's east end was clear; the overflow had moved to the south layer
  round the sample gap (x 800 to 1,400 um, y 0 to 600 um: 897 boxes), where
  cells in the gap reach the channels on both sides across the history
  macros, as when the gap was first closed.
- The strip alone, and the strip with a macro halo of 4 um instead of
  10 (92.6% and 90.6%): stopped at placement, once the clean runs below
  had started.

The halo of 10 um kept 63,300 um2 of free area from the placer outside
the blockages, a halo of 4 um 31,500 um2 (measured on the final revision's
``5_pdn`` of 9048649). Two pairs of clean runs from the synthesized
netlists of 21a3fab, base and final revision side by side, judged at
global route (flow reports, slow corner):

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Revision
     - Placer utilization
     - After the tree, core / host (ns)
     - Global route overflows (boxes)
     - Where
   * - strip and gap closed, halo 10 um (21a3fab)
     - base
     - 93.1%
     - -2.14 / -1.20
     - 410 (327)
     - band's east end (138 boxes)
   * - strip open, halo 4 um (245d0ca)
     - base
     - 88.8%
     - -0.28 / -0.49
     - 1,986 (1,523)
     - band's east end (367), south-west corner
   * - strip open, halo 4 um (245d0ca)
     - final
     - 91.6%
     - -0.72 / -0.54
     - 2,879 (2,780)
     - over west bank 1 and round the strip (x 0 to 600 um, y 600 to 1,000 um)
   * - strip open, halo 10 um (c41a9af with ``STRIP_OPEN=1``)
     - base
     - 90.7%
     - -0.31 / -0.09
     - 964 (877)
     - south-west corner (x 600 to 800 um, y 600 to 800 um: 138), east end (109)
   * - strip open, halo 10 um (c41a9af with ``STRIP_OPEN=1``)
     - final
     - 93.7%
     - -0.49 / -0.44
     - 2,696 (2,594)
     - over west bank 1 and round the strip (550 and 327 boxes)

More area lowered the final revision's east end (its worst window held
60% of its area in cells after placement with the strip open and the halo
at 4 um, against 76 to 79% before), and the tree met timing better, but
the overflow moved to the corridors that were opened. A halo of 4 um let
cells crowd the macros' pin edges (the base's east end got worse, 138 to
367 boxes), and cells in the strip reach the west history pins across
bank 1, where no layer runs north-south, as when the strip was first
closed. Both changes were reverted: the flow keeps the halo at 10 um and
the strip closed (``STRIP_OPEN`` 0). The pins did not move in any of
these runs: ``flow/pins.py`` now keeps them clear of the macros by
``PIN_INSET`` (10 um, the halo that placed them) whatever the halo, and
the pin digest of each new base's ``3_pins`` equals that of 2c7b5a1's.

The placement area is the limit for the final revision: every opening
tried moved its overflow rather than removing it. What was not tried is
reducing the cells themselves or a different macro arrangement that
widens the band's east end, which the notch's ring macro halves. After
the tree, the final revision's run with the strip open (halo 10 um) held
128,600 um2 of buffers and delay cells, 11.5% of its cell area, among
them 3,644 ``place`` buffers of the smallest size (26,400 um2); its run
with the halo at 4 um held 62,200 um2 of clock-net drivers, 661 of them
``sg13g2_buf_16``.

3 Antenna Jumpers
=================

The reroute's two diode rounds on 9048649 placed 228 and 101 diodes, and
legalization took 95 and 93 of them over 20 um from their pins (average
displacement of the second round's diodes about 57 um), which the flow
then removed: a full placement area has no free sites beside most pins.
``repair_antennas -jumper_only`` needs no site: it lifts the global route
of a net over the ratio to the next layer near the gate. On the ECO
database of 9048649, after the reroute's global route, it inserted 68
jumpers on 60 nets and took the global routes' antenna count from 202 to
144 nets; a second and third pass added none. The reroute now runs two
jumper passes between its global and detailed routing, and its diode
rounds follow as before.

4 Final Revision's Pins
=======================

The final revision copies its pins, die and core outlines and macro places
from the base (``flow/pins_copy.py``). Its pin stage now stamps a digest of
exactly those (``flow/pin_digest.py``) rather than the base database's
bytes, so that the base's pin database and its final database give the
same stamp: the digest of 2c7b5a1's ``3_pins.odb`` and of its final
database are equal, and that of its ``2_macros.odb``, which has no pins,
differs. Both revisions can then run side by side, the final revision from
the base's ``3_pins.odb`` (``PINS_FROM``) and the base's global placement
(``SEED_FROM``), and a later ``make signoff`` with the default
``PINS_FROM`` (the base's final database) reuses the final revision's
stages. The sign-off's frozen comparison still reads the base's final
database.

5 Runs of c41a9af
=================

The base revision was built again from the synthesized netlist of 21a3fab
with the flow of c41a9af (the floorplan of 21a3fab, jumpers in the
reroute) at 7 threads, and the final revision, seeded from that base's
global placement and with its pins from that base's pin database, was
taken to global route at 4 threads.

The final revision's global placement read 96.1% utilization (the base
93.1%), and its global route left 10,501 overflows in 6,958 boxes, with
7.60 m of wire and -13.12 ns core; it was not routed.

The base's global route left 430 overflows in 356 boxes (the repair on
global routes skipped), with two nets of the trajectory unit's delay
selection detoured to 0.48 and 0.61 pF (-14.31 ns, from
``u_traj.apply_select[1]`` to ``u_traj.delay[333]``). Detailed routing
ended without a violation after 14 passes. The extracted routed database
read -14.79 ns core and -2.53 ns host before the ECO; its setup sizing
reached -8.86 ns on its own estimate, and it put 591 hold buffers and 421
antenna diodes in. The reroute's global route found 237 nets over the
antenna ratio and put 98 jumpers on 91 of them (147 left). Its detailed
routing went from 21,631 violations after the first pass to 17 after the
fortieth and stood there through pass 51 (of at most 64); the run was
stopped there, without the reroute's
diode rounds, the touch-up stages or a final database.

The final revision's global placement on that run kept the buffers of
its timing-driven step (5,205 and 714 buffers in two passes, +8.87% of
area), which raised its target density. A trial on the same seeded
database that keeps none of them (``-keep_resize_below_overflow 0``)
read -15.92 ns after global placement; the placement stage's repair then
inserted 7,120 buffers in 1,404 nets instead (-0.59 ns core and +0.16 ns
host after it, -6.24 and -0.93 ns after the tree), and global route left
39,294 overflows (the stage counted 20,000 congested boxes) with 8.54 m of
wire. Dropped.

6 Not Done
==========

- No run of this round reached sign-off: the base run of c41a9af was
  stopped in the reroute's detailed routing (17 violations left, not
  converging), so the sign-off record (runs/signoff.csv) and
  ``signoff/pending`` keep the figures of 2c7b5a1. Whether the ring address
  copies remove the host path of -4.36 ns is therefore not known from a
  routed and extracted run: the copies' flops were placed, but the routed
  database of c41a9af before the ECO is dominated by the two detoured
  nets.
- The base's routability: with the T13 netlist its global route overflows
  again, and the two detoured nets of the trajectory unit's delay
  selection dominate its routed slack. No floorplan change tried in this
  round removed the overflow.
- The final revision is not routed, signed off or written as views, and
  the integration notes have no pin table for it.
- Reducing the cells' area, which the trials point to, was not tried
  beyond the trial of the placer's timing-driven buffers below.
