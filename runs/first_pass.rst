=========================
First full pass to GDS
=========================

The base revision was taken from the scan-stitched placement through clock
trees, routing, an ECO round, fill and GDS, and the whole sign-off was run on
the result with ``make signoff`` from a clean checkout. Figures are from that
run unless a row names another.

1 RTL change before the pass
============================

The worst global-route path of the trial started at the interpolator's mu
register, whose bits each fed both lanes' partial products::

  u_farrow.mu_low[11]_reg/Q            0.631   fanout 7, three buffers to 2.031
  u_farrow.g_lane[1].second_low[26]_reg/D      8.225
  slack (VIOLATED)                            -0.712

Each lane now takes mu from registers of its own (``mu_dup``), which
synthesis keeps apart. The bench, mutants and coverage pass unchanged, and
the latency is the same. Placed setup went from +0.072 ns to +0.010 ns on
the new netlist, but the mu registers left the top of the path list.

2 Clock trees
=============

The first tree took the tree builder's defaults for the buffer list, which
made every level a ``sg13g2_buf_16``. The 2,234 large buffers pushed a fifth
of the logic aside at legalization (average displacement 7.7 um, wire length
+11%) and the worst path fell from +0.01 ns placed to -3.37 ns after repair.
A placement density of 0.85 instead of 0.95 gave the same displacement
(6.6 um), so density was not the cause. With ``buf_2`` to ``buf_8`` in the
tree, ``buf_8`` on the trunks, ``buf_4`` at the clusters and ``buf_16`` at
the root only, the displacement fell to 2.7 um (+3%) and setup after repair
to -1.02 ns.

A standalone clock-net repair with repeaters every 100 um had added 2,422
buffers to the tree and 5 ns of insertion delay. It now runs only for the
macro trunks, every 600 um.

The macros' clock pins are taken off the tree before it is built, and a
``buf_16`` beside each domain root feeds one ``buf_8`` at each macro. With
the trunks repeated this reaches the macros well ahead of the registers::

  core_clk slow  registers 7694  insertion mean 3.910 ns  spread 0.896 ns
  host_clk slow  registers  666  insertion mean 2.816 ns  spread 0.584 ns
  core_clk slow  macro clock pins 1.807 to 2.452 ns

The read capture then has 1.67 ns of setup slack (0.50 ns with ideal clocks),
the macro inputs keep at least 1.98 ns of setup slack, and their hold is met
after repair.

3 Global routing
================

The tree's default non-default rule made the router give up the rule for
one clock net a round, each round a full set of 20 congestion passes, and
the stage had not finished after 25 minutes. The tree is now built with
``-apply_ndr none``.

Hold repair with global-route parasitics rerouted every changed net and had
not finished its first pass after 20 minutes. Hold is now repaired after the
clock tree with placement parasitics and a margin of 0.05 ns, and again on
the routed database with extracted wires.

The global route then overflows 760 times, 623 of them in cells of no
capacity over the south macros, and setup reads -1.57 ns::

  Metal4   424087   158501   37.37%   1 / 2 / 264
  Metal5   585743   111280   19.00%   2 / 1 / 426
  Total   1668723   629205   37.71%   6 / 5 / 760
  core_clk   setup WNS -1.569 ns  TNS -50.305 ns  failing endpoints 140

4 Antennas
==========

The global route left 423 nets over the antenna ratio. The router's own
repair placed 514 diodes, and the full legalization after them moved the
cells of 22,636 nets, whose reroute had not finished after 25 minutes. A
repair with jumpers only fixed 115 nets and then left no routes to estimate
parasitics from (EST-0005). Antennas are now repaired in the ECO stage on
the routed wires, with a diode beside each gate or macro pin that
check_antennas names and only the new cells legalized. On the global-routed
database this placed 496 diodes on 423 nets and moved 2 other cells.

5 Detailed route and ECO
========================

The detailed router started from 26,513 violations and reached none after 49
passes, in about 30 minutes on eight threads, with 4.57 m of wire. It left
383 nets over the antenna ratio.

The ECO stage reads parasitics extracted from the routed database and sizes
cells on the failing setup paths, then repairs hold with the scan enable
free and places the antenna diodes. Three faults were met on the way:

* Extracting in the ECO session itself dropped the router's patches, and the
  saved wires had diagonal segments that the router refused (DRT-1010).
  Extraction now runs in a session of its own that writes only the SPEF.
* The macro clock branches' names held a backslash before an underscore,
  which the SPEF reader refused (STA-1670). They are cleaned before
  extraction, and the clock-tree stage no longer makes them.
* A resize with the global router idle crashed in
  ``GlobalRouter::addDirtyNet``, and the router's incremental reroute of the
  1,181 touched nets had not ended after 15 minutes. The ECO now starts the
  router, removes the wires of every net on a changed cell and saves, and
  the next stage routes those nets from a fresh global route.

On extracted wires the ECO found::

  core_clk   setup WNS -1.908 ns  TNS -24.461 ns  failing endpoints 51
  sizing     38 cells up, 69 pin swaps   estimated WNS -0.493 ns, 12 endpoints
  hold       67 buffers on scan shift paths
  antennas   440 diodes on 382 nets; 1,183 nets rerouted

The fresh global route and detailed route of the touched nets took about 20
minutes and left 8 Metal5 shorts and 22 nets over the antenna ratio.

6 Sign-off runs
===============

``make signoff`` ran three times from one clean checkout, each run
continuing from the first stage that changed.

The first run (commit 4a5b869) failed the gate-level bench on the final
netlist in every run, from every start::

  BENCH FAIL: workload at 914.300 ns: scan_out reads 10 in functional mode

The interface holds ``scan_out`` low in functional mode, but the stitched
chains drove each port from their last flop. Power and IR, which simulate
the same workload, could not run. An ECO stage now puts an AND gate with
``test_mode`` in front of each scan output on the routed database, and the
touched nets are routed again (8 gates, 17 nets). The gating belongs in the
scan stitching, where it is not yet. Eight checks (equiv, rtl, structure,
placement, macros, grid, corners, parasitics) failed only on open-item rows
that were left over from before the layout, and those rows were removed.

The second run (commit 044de1c) passed the gate-level runs, power and IR,
but read a stale GDS: a rule for the DEF without a recipe kept the old DEF's
date, so the GDS was not streamed again, and drc and lvs found 1,175 shapes
and 41 cells of the database missing from it. The GDS now depends on the
database itself.

The third run (commit 8b96e9d) gives the figures of the README. Its
verdict::

  SIGNOFF OPEN bobr_ce-base (not signed off): 21 passed; open: crossings,
  routing, antenna, drc, lvs, slack, clocks, electrical; not applicable:
  frozen, rebuilt, levels, faults, record

It ran with ``--record``, which wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
   * - Setup WNS, func, slow (ns)
     - -2.65
     - -2.63
     - -2.63
   * - Hold WNS, shift, slow / fast (ns)
     - -1.28 / -0.60
     - -1.27 / -0.59
     - -1.27 / -0.59
   * - Gate-level runs passed
     - 12 of 24
     - 24 of 24
     - 24 of 24
   * - Power (mW), IR drop
     - not run
     - 107.3, 0.21%
     - 107.3, 0.21%
   * - Router violations, antenna nets
     - 8, 22
     - 1, 26
     - 1, 26
   * - DRC markers
     - 396 NW.b1
     - stale GDS
     - 396 NW.b1
   * - LVS
     - 4 shorts
     - stale GDS
     - 1 short

The NW.b1 markers lie on three lines inside three SRAM macros' bit-cell
arrays (x 529.77 and 1,669.77 um, y 1,277 um), in cells named
``RM_IHPSG13_2P_BITKIT_CELL_SUB``. The kit's wells rules, run on the macro's
own GDS with the same options, find none. The cause is not traced.

7 Not done
==========

* Clock-domain crossings are not yet listed for the tool.
* The macros' tied BIST inputs share tie cells with long wires, which break
  the slew limit. A tie cell for each macro pin group would end it.
* Shift-mode hold across the two domains' trees is not repaired, since the
  flow repairs hold in the functional SDC only, with scan_en free.
* The strict antenna deck of the kit was not run on the GDS, and the
  macros' pins carry no antenna values in their LEF, so their nets are
  protected only where check_antennas named them.
* No density fill was drawn, and the density rules were not checked.
