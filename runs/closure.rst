.. ===========================================================================
.. closure.rst : closure of the base revision, first round
.. ===========================================================================

============================
Closure of the Base Revision
============================

The first full pass (SIGNOFF OPEN at 8b96e9d) gave the work list. This record
covers the first round of closure. Its changes were judged at placement,
clock tree and global route. A clean ``make signoff`` of commit b3188a7 was
started from an empty build folder and stopped during its first detailed
route, so no sign-off figure of the changed design exists yet. Every figure
below names the stage and database that gave it.

1 Flow Timing Against Sign-off
==============================

The flow's last estimate on the first pass was -0.49 ns, while sign-off read
-2.63 ns. The platform's ``setRC.tcl`` sets the cut resistance with
``set_layer_rc -via``, which also writes it into the database: 2 ohm per
Via1 to Via4 cut, where the tech LEF gives 20 ohm. Every saved database then
carried 2 ohm cuts, and the flow extracted with them. Sign-off sets the LEF's
values before it extracts, and scales capacitance by 1.12 at the slow corner
and 0.88 at the fast one (the ``C_UNIT`` of its SPEF files).

The flow now restores the LEF's cut resistance, scales the estimates' and
the extraction's capacitance per corner (``RC_SCALE``) and reads one SPEF per
corner. On the first pass's final database the flow then reads the same
figures as sign-off, to the picosecond:

===================  ================  ================
Figure               Flow (new)        Sign-off, run 3
===================  ================  ================
setup WNS, slow      -2.633383 ns      -2.633383 ns
hold WNS, slow       +0.100528 ns      +0.100528 ns
hold WNS, fast       +0.004057 ns      +0.004057 ns
===================  ================  ================

The flow's hold report took the first path group's worst path in place of
the worst over all groups, and read +0.74 ns at fast. It now takes the
minimum.

2 DRC (NW.b1)
=============

The 396 markers did not lie inside the bit arrays but in the gaps between
three pairs of macros that stand back to back: 0.30 um at x 529.8 and
1,669.8 um, 0.76 um at y 1,277 um. The bit arrays' NWell strips reach the
macro's back edge, and sign-off reads each macro as its edge shapes only, so
the two sides' NWell count as different nets (NW.b1, 1.8 um). The gaps came
from rounding each pair's origin up to the site or row grid after abutment.
The kit's deck on 100 um windows of the layout found 23 markers per window
on the checked view, and none with the gap widened by 1.5 um.

Pairs now stand 1.8 um apart before rounding (2.22 um in the south layer,
4.54 um in the west layer), and the floorplan check refuses any two macros
closer than 1.8 um. Its bad case sets two macros 0.3 um apart and is refused.
The DRC has not been run on a layout with the new gaps.

3 Clock Trees
=============

The macro trunks had one buffer per root with a fanout of 14 and
``repair_clock_nets`` at 600 um over every clock net, which put ``wire``
buffers into the register tree too. Each root now has trunk buffers for
seven macros each, with repeaters every 500 um along an L path that ends
down the macro's channel. Delay cells before each macro's leaf buffer bring
its lead to ``CTS_MACRO_LEAD`` (0.70 ns at slow), and delay cells after the
host root's select even the two trees for shift mode. The global repair of
clock nets is gone.

Clock arrivals at the slow corner, from the flow's tree report, were as
follows (9_cts with placement estimates, 10_grt with global-route
estimates, both of b3188a7).

==========================  ===============  ===============  ===============
Figure                      First pass       9_cts (b3188a7)  10_grt (b3188a7)
==========================  ===============  ===============  ===============
core register mean          4.00 ns          4.21 ns          4.42 ns
core register spread        0.94 ns          1.41 ns          1.38 ns
host register mean          2.92 ns          4.72 ns          4.83 ns
host register spread        0.92 ns          0.41 ns          0.45 ns
core macro lead             1.62 to 2.21 ns  0.51 to 0.60 ns  0.33 to 0.75 ns
host macro lead             0.50 to 0.94 ns  0.50 to 0.75 ns  0.35 to 0.91 ns
==========================  ===============  ===============  ===============

The host chain was sized with its new nets unestimated, and legalization
then left the host mean 0.5 ns after the core's. Wires are now estimated
after each inserted cell (d61c4ea): the host mean was 4.262 ns against the
core's 4.233 ns before repair. That run was stopped before its repair, so
its final figures are not known. The core spread of 1.4 ns is not closed.
Its bulk lies within 0.4 ns (5% to 95% of the registers on the first pass),
and the tail comes from registers behind clock gates and from buffers that
long-wire repair put into the register tree.

4 Shift Mode
============

A stage (9_shift) repairs hold with the shift constraints after the tree.
On b3188a7 it found shift hold at -0.54 ns (slow) and -0.22 ns (fast),
inserted 114 buffers and left +0.044 ns and +0.047 ns. Functional timing is
read again at global route.

5 Macro Pins
============

Each run of up to eight tied macro pins of one value has its own tie cell in
front of those pins (462 tie cells in place of 440 shared ones). Every
signal input of a macro has a diode in front of its pin, and every read
capture gate one beside it (1,192 diodes). The integration notes give the
scheme. The slew and capacitance limits have not been judged on a layout
with these ties.

6 Antennas
==========

The reroute stage now repeats diode insertion and routing of the changed
nets up to ``ANTENNA_ROUNDS`` (2) times. It has not run to the end.

7 Crossings and Scan
====================

Seven [[crossing]] entries cover all 500 crossings. ``signoff run --only
crossings`` passed on the first pass's layout (9 of 9 items). The scan_out
gates with ``test_mode`` are now placed by the scan stitching, the ECO stage
and its reroute are gone, and the scan shift bench also checks that scan_out
stays low in functional mode. On 7_scan the shift run flushed all 8 chains.

8 Global Route and Setup
========================

Global route of b3188a7 overflowed 1,054 times (Metal4 544, Metal5 256,
Metal2 164, Metal3 90), against 760 on the first pass, and its estimated
setup was -3.42 ns (core_clk, 339 endpoints) and -2.33 ns (host_clk, 209
endpoints), with hold at -0.30 ns at fast. The worse figures come from the
sign-off's wire values that the flow now uses. The overflow cells were not
traced to their nets in this round. The RTL changes for the long paths
(CORDIC directions, the sequencer's time increment, history bank addresses)
were not finished, and the design is not signed off.

========================  ==============================  ======================
Run                       Stage                           Result
========================  ==============================  ======================
parity, 8b96e9d database  final, flow extraction          -2.633 ns, equal to sign-off
b3188a7                   7_place                         -0.18 ns core, +0.63 host
b3188a7                   9_cts                           -1.63 ns core, -0.86 host
b3188a7                   9_shift (shift constraints)     hold +0.044 / +0.047 ns
b3188a7                   10_grt                          -3.42 / -2.33 ns, 1,054 overflow
b3188a7                   11_route                        stopped during routing
========================  ==============================  ======================
