========================
Macro arrangement trials
========================

The base floorplan lines the south core edge with four upright macro pairs
(ring, even history, sample gap, even history, ring), the odd history banks
in two flat pairs along the west edge above a 70 um strip, and two ring
macros backed onto the notch. At a target density of 0.90 its global-route
trial overflowed 5,516 times, all of it over the south layer and mostly
horizontal::

  Metal3   399820   190052   47.53%   7 / 0 / 2793
  Metal4   414814   130564   31.48%   1 / 4 / 1857
  Metal5   576724    78896   13.68%   8 / 1 / 834
  Total   1637887   540441   33.00%  16 / 6 / 5516

Cause
=====

The nets named in the congestion report were traced to their drivers. Most
of the overflow was driven from cells in the sample gap, between the backs
of banks 2 and 4 (x 1,050 to 1,150 um). The gap is the only open floor
inside the south layer and lies midway between the two even channels, so
global placement put there the write-data and read-address registers of the
even banks, tie cells for their pins and repair buffers. Their nets then ran
straight east and west to the channels across banks 2 and 4, where only
Metal5 crosses::

  u_hist.g_bank[0].u_sram.write_data[20]_reg/Q (1131, 184)
      -> place24002 (1438, 21), place24001 (1437, 252)
  place21367/X (1074, 229) -> u_hist.g_bank[2].u_sram.u_macro (830, 381)
  tie_tiehi_415/L_HI (1067, 77) -> u_hist.g_bank[2].u_sram.u_macro (830, 32)

Once the gap was closed, the next group came from the strip between the two
layers (y 697 to 767 um). Repair buffers there drove the odd banks' shared
pins straight north through bank 1, which no layer crosses in that
direction, and lane 0 of the interpolator was partly pulled into it::

  place24803/X (86, 739) -> u_hist.g_bank[7].u_sram.u_macro (75, 1568),
      u_hist.g_bank[5] (75, 1497), u_hist.g_bank[3] (75, 1057), u_hist.g_bank[1] (75, 987)

Fix
===

The arrangement is kept. Soft blockages now keep global placement out of the
sample gap above its lowest 120 um, which leaves rows for the sample
registers within 100 um of their pins, and out of the whole strip between
the layers. The strip still takes the corner pair's channel east into the
band. With that floor gone, the bank logic is placed in the band, and at
0.90 the placed worst path (the interpolator's second multiply-add stage,
u_farrow.mu_high to u_farrow.g_lane[0].second_high) fell to -1.61 ns. A target density of 0.95
keeps that unit compact, and the placed worst slack is then -0.20 ns (one
endpoint), inside the 5% target. Overflow fell from 5,516 to 395::

  Metal2   246529   136004   55.17%   0 / 0 / 0
  Metal3   399820   183608   45.92%   1 / 0 / 3
  Metal4   414798   135769   32.73%   0 / 2 / 79
  Metal5   576796    74878   12.98%   1 / 0 / 313
  Total   1637943   530259   32.37%   2 / 2 / 395

The remaining overflow is spread thinly over the south macros (repair
buffer nets, tie nets and ring read data), with no cluster. After global route
the worst slack is -0.76 ns, against -1.27 ns before.

Trials
======

Every trial used the same netlist and flow at the 50% outline (placed
utilization 53.4% in the committed run). The gap east puts both even pairs
side by side nearest the corner, with the sample gap between bank 6 and the
east ring pair. Gap closed and strip closed name the soft blockages above.

.. list-table::
   :header-rows: 1

   * - Trial
     - Density
     - Placed WNS (ns)
     - Routed WNS (ns)
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Overflow
   * - base arrangement
     - 0.90
     - -0.34
     - -1.27
     - 32
     - 2,793
     - 1,857
     - 834
     - 5,516
   * - gap east
     - 0.90
     - -0.72
     - -4.40
     - 44
     - 1,113
     - 1,049
     - 765
     - 2,971
   * - gap closed
     - 0.90
     - -3.78
     - -7.57
     - 14
     - 351
     - 706
     - 476
     - 1,547
   * - gap and strip closed
     - 0.90
     - -1.61
     - -2.23
     - 0
     - 6
     - 74
     - 270
     - 350
   * - gap east, gap and strip closed
     - 0.90
     - -1.76
     - -2.45
     - 0
     - 66
     - 110
     - 251
     - 427
   * - base arrangement
     - 0.95
     - -0.36
     - -2.33
     - 57
     - 2,735
     - 1,933
     - 823
     - 5,548
   * - gap east, gap and strip closed
     - 0.95
     - -0.68
     - -1.29
     - 0
     - 88
     - 176
     - 289
     - 553
   * - gap and strip closed (committed)
     - 0.95
     - -0.20
     - -0.76
     - 0
     - 3
     - 79
     - 313
     - 395

The placed figures of the base arrangement at 0.90 come from the committed
placement run, and its routed figures from the route trial at the same
density, whose placement read -0.55 ns.

Failures and open points
========================

- Moving the gap east of both even pairs halved the overflow, but the new
  gap filled with logic in the same way and the overflow moved over bank 6.
  With both blockages it stays worse than the base order (553 against 395)
  and misses the placed target (-0.68 ns).
- Closing the gap alone pulled interpolator cells into the strip between
  the layers (placed -3.78 ns).
- With the blockages at 0.90, 200 repair passes instead of 60 gave the same
  result (-1.60 ns), so the loss is in placement, not repair.
- Density 0.95 alone leaves the overflow unchanged (5,548).
- The interpolator's second multiply-add stage stays the worst path and
  still needs another pipeline register. Its slack moves by more than 1 ns
  between placements of the same netlist.
- Hold, the clock tree and detailed routing were not run. The host_clk
  paths missed by 0.18 ns after global route in the 0.90 trial with both
  blockages, and met by 0.33 ns in the committed run.
