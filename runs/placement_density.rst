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

Two causes were found. Yosys maps each 20 x 9 product of the interpolator as
an array of adders, about 35 gate levels deep, which leaves little time for
wire. The logic fills about half of
the free core area, and at a target density of 0.60 the placer spread it over
nearly all of that area, so the cells of one multiplier ended up hundreds of
microns apart. Setup repair with ten passes could not recover either.

2 Fix
=====

Global placement runs at a target density of 0.90, so each unit is placed
compactly and the rest of the free area is left open, and setup repair runs
60 passes instead of 10, still without rebuffering. Radix-4 Booth multipliers
(``synth -booth``) were tried on the way and then dropped: a unit run of the
interpolator with ideal wires gave 1.50 ns of slack with them against 2.40 ns
without, and the final placement below gave -0.200 ns with them against
-0.097 ns without.

3 Results
=========

The first four runs below start from the same netlist (Booth multipliers)
and outline. The last two add the soft blockages of the macro arrangement
trials at density 0.95, with and without Booth multipliers.

=================================  ===============  ===============  ==========
Run                                gpl WNS (ns)     placed WNS (ns)  placed TNS
=================================  ===============  ===============  ==========
density 0.60, 10 passes            -5.995           -5.302           -108.9
density 0.90, 10 passes            -0.943           -0.548           -2.15
density 0.95, 10 passes            -0.816           -0.448           -2.15
density 0.90, 60 passes            -0.943           -0.342           -0.90
blockages, 0.95, Booth             .                -0.200           -0.20
blockages, 0.95, no Booth          .                -0.097           -0.10
=================================  ===============  ===============  ==========

The last run is the committed flow. Its route trial gave -0.78 ns of setup
slack with global-route parasitics, +0.80 ns on ``host_clk``, and 319
overflows (Metal3 3, Metal4 71, Metal5 245). In the density 0.90 run with 60
passes the worst path was the interpolator's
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
