.. ===========================================================================
.. integration.rst : Bobr-CE integration notes for the chip
.. ===========================================================================

==============================
Bobr-CE Integration Notes
==============================

Bobr-CE is delivered as one hard block, ``bobr_ce``, placed in the chip beside
the host-interface block, which fills the notch of its L-shaped outline. These
notes give what the chip needs from the block and what the block needs from the
chip. The ports and their behaviour are specified in the Bobr-CE interface
specification.

1 Outline and Pins
==================

The die is an L whose notch takes a quarter of the bounding box at the
northeast corner. The core side is derived from the trial netlist so that the
base revision starts at 50% utilization (standard-cell area over the core area
less the macro footprints), as set out below.

.. code-block:: text

   core area      A = C^2 x (1 - 0.5^2)         notch of C/2 x C/2
   free area      F = A - 14 x 685.49 x 219.77  = A - 2,109,102 um2
   utilization    U = cell area with scan flops / F = 0.50
   core side      C = sqrt((cell area / U + 2,109,102) / 0.75)

The frozen RTL gives 936,913 um2 of cells with scan flops, so C is
2,304.5 um (2,304.48 um set in the flow). Rounded to the site and row grid, the outline is fixed at RTL
freeze as below, and the final revision keeps it. The measured figures of
each run are kept in the run records.

=====================  ===========  ===========  ==============
Outline                x (um)       y (um)       Area (um2)
=====================  ===========  ===========  ==============
die bounding box       2,324.64     2,328.48     5,412,877.7
core bounding box      2,304.48     2,305.80     5,313,670.0
notch                  1,152.48     1,152.90     1,328,694.2
die (L)                .            .            4,084,183.5
core (L)               .            .            3,984,975.8
core less macros       .            .            1,875,873.9
=====================  ===========  ===========  ==============

The pins are placed by edge, as listed below. Pins are on Metal2 (south edge)
and Metal3 (west and notch edges).

=============================================  ==============================================
Edge                                           Ports
=============================================  ==============================================
south, in a 100 um gap below the interpolator  ``smp_in_*``, ``smp_out_*``
notch inner vertical edge, lower 400 um        ``cmd_*``, ``sts_*``
west, between the macro pairs                  clocks, resets, ``test_mode``, ``scan_*``
=============================================  ==============================================

The final revision keeps every pin where the base placed it.

2 Clocks and Timing Budgets
===========================

The block's clocks and port budgets are listed below. Input and output delays
are counted from the mean clock arrival at the block's port registers. The
neighbours are taken to drive each input with ``sg13g2_buf_4`` and to load each
output with 20 fF.

===============  ==========  ===============  =================  ==================
Ports            Clock       Period           Input delay (max)  Output delay (max)
===============  ==========  ===============  =================  ==================
``smp_in_*``     core_clk    8.138 ns         3.3 ns             .
``smp_out_*``    core_clk    8.138 ns         .                  3.7 ns
``cmd_*``        host_clk    10.0 ns          4.5 ns             5.0 ns
``sts_*``        host_clk    10.0 ns          4.5 ns             5.0 ns
``scan_*``       test_clk    40.0 ns          shift mode only    shift mode only
===============  ==========  ===============  =================  ==================

``core_clk`` and ``host_clk`` are asynchronous. ``test_clk`` is used only with
``test_mode`` high. ``test_mode`` and ``scan_en`` must be held low in
functional use. Both resets are asynchronous and must be held low for at least
80 ns with both clocks running.

3 Power
=======

The block's supply pins are TopMetal1 stripes (``VDD`` and ``VSS``) over the
whole core. The chip feeds them from TopMetal2 straps, which run east-west
across the block with one ``VDD`` and one ``VSS`` strap every 200 um. The
block's static drop is judged with the sources at these crossings, and it is
allowed 3% per rail. TopMetal2 belongs to the chip, and no block signal runs
above Metal5.

4 Memories
==========

The block contains 14 two-port SRAM macros (``RM_IHPSG13_2P_512x32_c2_bm_bist``)
along its south and west core edges, placed in facing pairs with their pin
edges towards a channel. Pairs that stand back to back are at least 1.8 um
apart, since the bit arrays' NWell reaches the macro's back edge.

The macro's LEF gives its pins no antenna values, so neither the router nor
the sign-off's antenna check can judge the nets that reach them. Every
signal input of a macro therefore has an ``sg13g2_antennanp`` diode placed in
front of its pin, and every gate that a macro output drives has one placed
beside it. The clock pins have none, because the clock tree drives each macro
from a buffer within 30 um of its pins. The test, mask and delay inputs are
constants, each run of up to eight neighbouring pins tied by its own tie cell
in front of those pins. ``A_DLY`` and ``B_DLY`` are tied high, as the macro
datasheet requires.

