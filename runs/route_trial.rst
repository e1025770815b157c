============================
First route trial on the RTL
============================

The integrated RTL was taken through synthesis, the L outline, macro and pin
placement, scan replacement, the power grid, placement and a global-route
trial. Synthesis gives 49,453 cells once ABC's 49,433 buffers are removed,
8,360 of them flops, and 0.937 mm2 of cell area with every flop counted as
its scan twin. At 50% utilization this sets the core's bounding box to
2,305 um with a 1,142 um notch; the macro arrangement alone would allow
2,140 um.

Placement
=========

The first placement left the history and ring read data 1 ns of wire from
the macro pins. The read capture registers are now moved onto their pins
after global placement, and the worst read path went from -0.46 ns to the
following, with about 15 ps of wire::

  u_ring.g_word[3].u_sram.u_macro/B_DOUT[31]  7.006
  kf_head[127]_reg/D                           7.021
  slack (MET)                                  0.503

The worst placed path is the interpolator's second multiply-add stage
(u_farrow.mu_high to u_farrow.g_lane[1].second_high), 10.6 ns of logic
before repair, which placement cannot close. The macro input hold misses
by up to 0.43 ns with ideal clocks (the macro needs 0.77 ns), which the
planned early macro clocks are to cover.

Global route
============

With the channels between facing pin edges open to the placer, the router
overflowed 17,191 times, almost all over the macros::

  Metal3   406531   243481   59.89%   5 / 1 / 3626
  Metal4   423667   161374   38.09%   1 / 4 / 8341
  Total   1667021   689416   41.36%  13 / 9 / 17191

The channels were full of logic, so their mouths could not carry the nets
out, and the router crossed the macros on layers they block. Setup repair
had also strung 45 single buffers along one side path, which took the worst
slack to -10.1 ns once routed. Soft placement blockages now keep logic out
of every channel (the capture registers and repair buffers are still
legalized into them), and repair no longer rebuffers. Overflow fell to
7,830 and the routed worst slack to -3.92 ns.

Widening the south channels from 70 to 80 um with the core's spare width
left overflow unchanged (7,898). A further trial that also kept logic out of
the sample-pin gap gave 7,594, so the gap is not the cause and stays open.
What remains is horizontal overflow over the south macros on both sides of
the sample gap and over the corner pair. The routed worst paths in those
runs carry 0.5 pF on single-fanout nets of the interpolator, which the
placer put in the northwest logic area (median at 609, 1981 um), far from
the history banks and the band corner.

Open
====

- Overflow over the south macros and the datapath's distance from the band
  corner; the next arrangement or a region for the interpolator is decided
  by the next trials.
- The interpolator's multiply-add stage needs another pipeline register.
- Cell count: 58,742 instances after placement against the limit of
  60,000, before the clock tree and hold buffers.
