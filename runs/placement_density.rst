.. ===========================================================================
.. placement_density.rst : placed setup closure on core_clk
.. ===========================================================================

==================================
Placed Setup Closure on core_clk
==================================

The first placements of the integrated RTL missed the placed target on
``core_clk`` (no worse than -0.41 ns) by 2.5 to 4.9 ns. The worst paths were
all in the interpolator's multiply-add stages. They mixed long gate chains
with wires of 0.15 to 0.69 pF driven by single-strength gates, for example
(placement at target density 0.60)::

  place19677/X (sg13g2_buf_16)     0.280 pF   0.266
  _100767_/Y   (sg13g2_nand2_2)    0.257 pF   1.031   slew 1.221
  _100826_/X   (sg13g2_xor2_1)     0.083 pF   0.981   slew 1.076
  u_farrow.g_lane[0].second_high[25]_reg/D  10.490    slack -2.969

1 Cause
=======

Two causes were found. Yosys mapped each 20 x 9 product of the interpolator as
an array of adders, about 35 gate levels deep. The logic fills about half of
the free core area, and at a target density of 0.60 the placer spread it over
nearly all of that area, so the cells of one multiplier ended up hundreds of
microns apart. Setup repair with ten passes could not recover either.

2 Fix
=====

Synthesis now builds multipliers as radix-4 Booth trees (``synth -booth``),
which gave the interpolator 0.9 ns more slack in a unit run with ideal wires.
Global placement runs at a target density of 0.90, so each unit is placed
compactly and the rest of the free area is left open. Setup repair runs 60
passes instead of 10, still without rebuffering.

3 Results
=========

The runs below start from the same netlist (Booth multipliers) and outline.

=================================  ===============  ===============  ==========
Run                                gpl WNS (ns)     placed WNS (ns)  placed TNS
=================================  ===============  ===============  ==========
density 0.60, 10 passes            -5.995           -5.302           -108.9
density 0.90, 10 passes            -0.943           -0.548           -2.15
density 0.95, 10 passes            -0.816           -0.448           -2.15
density 0.90, 60 passes            -0.943           -0.342           -0.90
=================================  ===============  ===============  ==========

The last run is the committed setting. Its worst path is the interpolator's
second product (``u_farrow.mu_high`` to ``u_farrow.g_lane[1].second_high``):
1.4 ns of fanout buffering of one ``mu`` bit into both lanes, 2.8 ns of Booth
encoding and compression, and 2.7 ns of the final adder. ``host_clk`` has
+0.39 ns. Hold with ideal clocks is -0.645 ns at the macro inputs, which the
early macro clocks of the plan are to cover.

The density 0.90 placement was taken through the global-route trial. Overflow
fell from 7,898 to 5,516 (Metal3 2,793, Metal4 1,857, Metal5 834), and the
worst setup slack with global-route parasitics was -1.27 ns. A run at density
0.80 returned the same placement as 0.60 to the last digit, which was not
investigated.
