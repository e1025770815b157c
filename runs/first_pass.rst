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
