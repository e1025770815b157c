====
Runs
====

The table lists the flow's runs on the integrated RTL, at the slow corner
(1.08 V, 125 C) with 5% derates and ideal clocks. Overflow is the global
router's total over Metal2 to Metal5. Area is the placed standard-cell area
over the core less the macros. Rows up to the first pass have ideal clocks;
from the clock tree on, clocks are propagated, hold is the worst of the slow
and fast corners, and the routed rows are read with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - core_clk WNS / TNS (ns)
     - host_clk WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Route violations
     - Utilization
   * - open channels
     - global route
     - -10.13 / -287.8
     - 0.60
     - -0.60
     - 17,191
     - .
     - not measured
   * - soft channels
     - global route
     - -3.92 / -74.3
     - 0.71
     - -0.62
     - 7,830
     - .
     - 53.8%
   * - 80 um channels
     - global route
     - -11.82 / -198.5
     - 0.65
     - -0.62
     - 7,898
     - .
     - 54.0%
   * - base arrangement, density 0.90
     - global route
     - -1.27 / -48.0
     - 0.19
     - -0.61
     - 5,516
     - .
     - not measured
   * - gap east, density 0.90
     - global route
     - -4.40 / -118.0
     - 0.28
     - -0.62
     - 2,971
     - .
     - not measured
   * - gap closed, density 0.90
     - global route
     - -7.57 / -228.3
     - 0.39
     - -0.63
     - 1,547
     - .
     - not measured
   * - gap and strip closed, density 0.90
     - global route
     - -2.23 / -96.3
     - -0.18
     - -0.63
     - 350
     - .
     - not measured
   * - gap east, gap and strip closed, density 0.90
     - global route
     - -2.45 / -84.7
     - 0.36
     - -0.62
     - 427
     - .
     - not measured
   * - base arrangement, density 0.95
     - global route
     - -2.33 / -49.1
     - -0.12
     - -0.62
     - 5,548
     - .
     - not measured
   * - gap east, gap and strip closed, density 0.95
     - global route
     - -1.29 / -64.7
     - 0.24
     - -0.62
     - 553
     - .
     - not measured
   * - gap and strip closed, density 0.95
     - global route
     - -0.76 / -46.7
     - 0.33
     - -0.62
     - 395
     - .
     - 53.4%
   * - Booth netlist, density 0.60
     - placement
     - -5.30 / -108.9
     - 0.66
     - -0.65
     - not routed
     - .
     - not measured
   * - Booth netlist, density 0.90
     - placement
     - -0.55 / -2.15
     - 0.39
     - -0.65
     - not routed
     - .
     - not measured
   * - Booth netlist, density 0.95
     - placement
     - -0.45 / -2.15
     - 0.34
     - -0.65
     - not routed
     - .
     - not measured
   * - density 0.90, 60 repair passes
     - placement
     - -0.34 / -0.90
     - 0.39
     - -0.65
     - not routed
     - .
     - not measured
   * - gap and strip closed, density 0.95
     - placement
     - -0.20 / -0.20
     - not measured
     - -0.62
     - not routed
     - .
     - 53.4%
   * - gap and strip closed, density 0.95, no Booth
     - global route
     - -0.78 / -19.4
     - 0.80
     - -0.62
     - 319
     - .
     - 53.0%
   * - gap and strip closed, density 0.95, no Booth
     - placement
     - -0.10 / -0.10
     - 1.00
     - -0.65
     - not routed
     - .
     - 53.0%
   * - committed flow with scan chains
     - global route
     - -0.71 / -15.4
     - 0.79
     - -0.61
     - 556
     - .
     - 53.0%
   * - committed flow with scan chains
     - placement
     - +0.07 / 0
     - 0.94
     - -0.66
     - not routed
     - .
     - 53.0%
   * - first pass, per-lane mu registers
     - placement
     - +0.01 / 0
     - 0.41
     - ideal clocks
     - not routed
     - .
     - 53%
   * - first pass
     - clock tree and repair
     - -1.02 / -4.6
     - 0.26
     - +0.83
     - not routed
     - .
     - .
   * - first pass
     - global route
     - -1.57 / -50.3
     - 0.03
     - +0.77
     - 760
     - .
     - .
   * - first pass
     - detailed route, extracted
     - -1.91 / -24.5
     - 0.03
     - +0.77 (func)
     - 8 router shorts
     - .
     - .
   * - first pass, sign-off run 1
     - final layout
     - -2.65 (125 endpoints)
     - met
     - -1.28 (shift)
     - 8 shorts
     - .
     - 57.0%
   * - closure, b3188a7 (sign-off wire values)
     - clock tree
     - -1.63 / -16.6
     - -0.86
     - +0.04 (func, fast); +0.04 (shift)
     - .
     - .
     - .
   * - closure, b3188a7 (sign-off wire values)
     - global route
     - -3.42 / -185.9
     - -2.33
     - -0.30 (fast)
     - 1,054
     - .
     - .
   * - closure round 2, new RTL, density 0.95
     - global route before the tree
     - -2.02 / -70.7
     - 0.03
     - -0.57
     - 383
     - .
     - .
   * - same placement, upright stacks thinned
     - global route before the tree
     - -2.20 / -80.5
     - 0.03
     - -0.57
     - 333
     - .
     - .
   * - closure round 2, density 0.80
     - global route before the tree
     - -3.10 / -96.6
     - 0.12
     - -0.56
     - 1,130
     - .
     - .
   * - closure round 2, committed settings
     - global route before the tree
     - -2.38 / -78.4
     - -0.14
     - -0.55
     - 450
     - .
     - .
   * - clean run of 5cc1a6c
     - clock tree
     - -1.08 / -17.9
     - -1.24
     - +0.040 (fast)
     - .
     - .
     - .
   * - clean run of 5cc1a6c
     - global route, stopped
     - -12.08 / -253.5
     - -3.19
     - -0.24 (fast)
     - 6,820
     - .
     - .
   * - flat north ring, 67bd81a
     - global route before the tree
     - -1.00 / -49.0
     - -0.20
     - -0.58
     - 0
     - .
     - .
   * - flat north ring, 67bd81a
     - clock tree
     - -0.55 / -4.8
     - -0.88
     - +0.027 (fast)
     - .
     - .
     - .
   * - flat north ring, 67bd81a
     - global route
     - -1.16 / -74.2
     - -0.82
     - -0.12 (fast)
     - 0
     - .
     - .
   * - clean run of 67bd81a
     - detailed route, extracted
     - -1.68 / -40.6
     - -1.22
     - -0.38 (slow)
     - 0 router violations
     - .
     - .
   * - clean run of 67bd81a, sign-off
     - final layout
     - -4.20 (76 endpoints)
     - -0.47
     - -0.038 (fast)
     - DRC clean
     - .
     - 57.7%
   * - ECO on 67bd81a's routed database, unchanged cells locked
     - ECO and reroute of the touched nets, extracted
     - -3.63 / -40.9
     - -1.06
     - +0.032 (fast)
     - .
     - .
     - .
   * - same ECO, every net routed again
     - ECO and full reroute, extracted
     - -1.44 / -28.2
     - -1.23
     - -0.0001 (slow)
     - .
     - .
     - .
   * - repair on global routes, 67bd81a's tree database
     - global route, sizing, swaps and buffering
     - -3.04
     - .
     - .
     - .
     - .
     - .
   * - repair on global routes, 67bd81a's tree database
     - global route, sizing and swaps
     - -1.17 / -27.0
     - -0.62
     - -0.12 (fast)
     - .
     - .
     - .
   * - new RTL, ABC 5,800 ps
     - placement
     - -0.26
     - .
     - .
     - .
     - .
     - .
   * - new RTL, ABC 4,500 ps, margin 0.20
     - placement
     - +0.21
     - +0.37
     - .
     - .
     - .
     - .
   * - first release attempt, 3461d02
     - clock tree
     - -0.29 / -2.4
     - +0.43
     - +0.036 (fast)
     - .
     - .
     - .
   * - first release attempt, 3461d02
     - global route, before repair (stopped)
     - -4.71 / -85.7
     - +0.03
     - -0.88 (fast)
     - 85
     - .
     - .
   * - third release attempt, ff031fa
     - global route (stopped)
     - -6.25 / -154.1
     - -0.53
     - -0.82 (fast)
     - 1,141
     - .
     - .
   * - fourth release attempt, f70b0bf
     - global route (stopped, GRT-0232)
     - -4.74 / -125.0
     - -0.45
     - -0.87 (slow)
     - 83
     - .
     - .
   * - clean run of 0906316
     - placement
     - +0.12
     - +0.37
     - .
     - .
     - .
     - .
   * - clean run of 0906316
     - clock tree
     - -0.44 / -7.3
     - +0.04
     - +0.036 (fast)
     - .
     - .
     - .
   * - clean run of 0906316
     - global route
     - -4.74 / -125.0
     - -0.45
     - -0.87 (slow)
     - 83
     - .
     - .
   * - clean run of 0906316
     - detailed route, extracted
     - -5.06 / -133.6
     - -0.45
     - -0.23 (fast)
     - .
     - .
     - .
   * - balanced branches on 0906316's placement
     - global route
     - -1.18 / -68.6
     - -0.82
     - -0.12 (fast)
     - 1 box
     - .
     - .
   * - trial, RTL T8 and T9
     - placement
     - -0.67 / -2.3
     - +0.85
     - .
     - .
     - .
     - .
   * - trial, RTL T8 and T9
     - clock tree
     - -0.88 / -9.6
     - -1.18
     - +0.043 (fast)
     - .
     - .
     - .
   * - trial, RTL T8 and T9
     - global route, repaired
     - -1.80 / -31.1
     - -0.09
     - -0.09 (fast)
     - 4 boxes
     - .
     - .
   * - trial, RTL T8 and T9
     - detailed route, extracted
     - -1.68 / -38.1
     - -1.07
     - -0.17 (slow)
     - .
     - .
     - .
   * - trial, RTL T8 and T9
     - ECO and reroute, extracted
     - -3.67 / -83.3
     - -1.54
     - -0.21 (fast)
     - 35 boxes
     - .
     - .
   * - trial, RTL T8 to T10
     - global route, 50 passes, repaired
     - -1.17 / -36.2
     - -2.85
     - -0.79 (slow)
     - 0
     - .
     - .
   * - release run of 6c18bec, base
     - placement
     - -0.09 / -0.1
     - +0.74
     - .
     - .
     - .
     - .
   * - release run of 6c18bec, base
     - clock tree
     - -0.46 / -2.4
     - -1.01
     - +0.015 (fast)
     - .
     - .
     - .
   * - release run of 6c18bec, base
     - global route, repaired
     - -1.17 / -36.2
     - -2.85
     - -0.79 (slow)
     - 0
     - .
     - .
   * - release run of 6c18bec, base
     - detailed route, extracted
     - -1.28 / -14.2
     - -3.56
     - -0.43 (slow)
     - .
     - .
     - .
   * - release run of 6c18bec, base
     - final, sign-off
     - -1.67 / -20.6
     - -4.77
     - -0.18 (fast)
     - 6 boxes
     - .
     - 59.3%
   * - release run of 6c18bec, final revision
     - global route, no repair
     - -11.33 / -412.8
     - -0.81
     - -1.44 (slow)
     - 6,750 boxes
     - .
     - .
   * - trial of 3504951 (T11), base
     - placement
     - -0.04 / -0.0
     - +0.54
     - .
     - .
     - .
     - .
   * - trial of 3504951 (T11), base
     - clock tree
     - -0.65 / -1.3
     - -0.39
     - +0.034 (fast)
     - .
     - .
     - .
   * - trial of 3504951 (T11), base
     - global route, repaired
     - -1.90 / -23.0
     - -0.08
     - -0.07 (slow)
     - 0
     - .
     - .
   * - trial of 3504951 (T11), final revision
     - placement
     - -1.58 / -16.0
     - +0.74
     - .
     - .
     - .
     - .
   * - trial of 3504951 (T11), final revision
     - clock tree
     - -1.54 / -28.6
     - -0.04
     - +0.038 (fast)
     - .
     - .
     - .
   * - trial of 3504951 (T11), final revision
     - global route, no repair
     - -15.59 / -560.9
     - -4.53
     - -1.96 (slow)
     - 18,727
     - .
     - .
   * - trial of 241ddbb (T12), base
     - placement
     - +0.04 / 0.0
     - +0.39
     - .
     - .
     - .
     - .
   * - run of 674b6de (east strip open), base
     - placement
     - -0.25 / -0.4
     - +0.90
     - .
     - .
     - .
     - .
   * - run of 674b6de (east strip open), base
     - clock tree
     - -1.97 / -46.5
     - -0.96
     - +0.043 (fast)
     - .
     - .
     - .
   * - run of 674b6de (east strip open), base
     - global route, no repair
     - -7.53 / -200.0
     - -1.69
     - -2.27 (slow)
     - 4,415
     - .
     - .
   * - run of 674b6de (east strip open), final revision
     - placement
     - -0.69 / -4.3
     - +0.67
     - .
     - .
     - .
     - .
   * - run of 674b6de (east strip open), final revision
     - clock tree
     - -2.51 / -53.5
     - -0.29
     - +0.015 (fast)
     - .
     - .
     - .
   * - run of 9048649, base
     - placement
     - +0.04 / 0.0
     - +0.39
     - .
     - .
     - .
     - .
   * - run of 9048649, base
     - clock tree
     - -0.15 / -0.2
     - -1.10
     - +0.028 (fast)
     - .
     - .
     - .
   * - run of 9048649, base
     - global route, repaired
     - -0.94 / -22.3
     - -0.59
     - -0.26 (fast)
     - 0
     - .
     - .
   * - run of 9048649, base
     - detailed route, extracted
     - -1.19 / -4.8
     - -2.57
     - -0.16 (fast)
     - .
     - 0
     - .
   * - run of 9048649, base
     - ECO and reroute, extracted
     - -0.84 / -4.6
     - -3.67
     - -0.01 (fast)
     - .
     - .
     - .
   * - run of 2c7b5a1, base
     - touch-up, extracted
     - -0.97 / -5.3
     - -4.36
     - +0.045 (fast)
     - .
     - .
     - 58.9%
   * - run of 2c7b5a1, base
     - sign-off (--record)
     - -0.97
     - -4.36
     - +0.045 (fast)
     - .
     - .
     - 58.9%
   * - run of 9048649, final revision, seeded
     - placement
     - -0.04 / -0.0
     - +0.87
     - .
     - .
     - .
     - .
   * - run of 9048649, final revision, seeded
     - clock tree
     - -0.94 / -11.3
     - -0.49
     - +0.045 (fast)
     - .
     - .
     - .
   * - run of 9048649, final revision, seeded
     - global route, no repair
     - -11.27 / -328.6
     - -0.65
     - -1.05 (slow)
     - 7,013
     - .
     - .
   * - run of 21a3fab, base
     - placement
     - -0.61 / -0.6
     - +0.82
     - .
     - .
     - .
     - .
   * - run of 21a3fab, base
     - clock tree
     - -2.14 / -21.7
     - -1.20
     - +0.038 (fast)
     - .
     - .
     - .
   * - run of 21a3fab, base
     - global route, no repair
     - -3.05 / -107.7
     - -2.21
     - -1.92 (slow)
     - 410
     - .
     - .
   * - run of 245d0ca (strip open, halo 4 um), base
     - placement
     - -0.22 / -0.5
     - +0.68
     - .
     - .
     - .
     - .
   * - run of 245d0ca (strip open, halo 4 um), base
     - clock tree
     - -0.28 / -1.9
     - -0.49
     - +0.033 (fast)
     - .
     - .
     - .
   * - run of 245d0ca (strip open, halo 4 um), base
     - global route, no repair
     - -5.89 / -155.3
     - -1.73
     - -1.85 (slow)
     - 1,986
     - .
     - .
   * - run of 245d0ca (strip open, halo 4 um), final revision, seeded
     - placement
     - -0.41 / -1.1
     - +0.79
     - .
     - .
     - .
     - .
   * - run of 245d0ca (strip open, halo 4 um), final revision, seeded
     - clock tree
     - -0.72 / -5.3
     - -0.54
     - +0.037 (fast)
     - .
     - .
     - .
   * - run of 245d0ca (strip open, halo 4 um), final revision, seeded
     - global route, no repair
     - -7.82 / -225.3
     - -1.49
     - -3.00 (slow)
     - 2,879
     - .
     - .
   * - run of c41a9af with STRIP_OPEN=1, base
     - clock tree
     - -0.31 / -1.0
     - -0.09
     - .
     - .
     - .
     - .
   * - run of c41a9af with STRIP_OPEN=1, base
     - global route, no repair
     - -5.62 / -154.1
     - -0.48
     - -1.73 (slow)
     - 964
     - .
     - .
   * - run of c41a9af with STRIP_OPEN=1, final revision, seeded
     - clock tree
     - -0.49 / -1.5
     - -0.44
     - .
     - .
     - .
     - .
   * - run of c41a9af with STRIP_OPEN=1, final revision, seeded
     - global route, no repair
     - -4.91 / -147.4
     - -0.72
     - -0.68 (slow)
     - 2,696
     - .
     - .
   * - run of c41a9af, final revision, seeded
     - placement
     - -0.47 / -2.0
     - +0.97
     - .
     - .
     - .
     - .
   * - run of c41a9af, final revision, seeded
     - clock tree
     - -0.93 / -10.6
     - -0.40
     - .
     - .
     - .
     - .
   * - run of c41a9af, final revision, seeded
     - global route, no repair
     - -13.12 / -557.7
     - -1.86
     - -0.84 (slow)
     - 10,501
     - .
     - .
   * - trial of c41a9af, final revision, placer's buffers not kept
     - placement
     - -0.59 / -2.0
     - +0.16
     - .
     - .
     - .
     - .
   * - trial of c41a9af, final revision, placer's buffers not kept
     - clock tree
     - -6.24 / -164.7
     - -0.93
     - .
     - .
     - .
     - .
   * - trial of c41a9af, final revision, placer's buffers not kept
     - global route, no repair
     - -22.64 / -930.4
     - -1.87
     - -1.58 (slow)
     - 39,294
     - .
     - .
   * - trial of c41a9af, base, router reserve 0.50/0.20/0.10/0.05, 50 passes
     - global route, no repair
     - -17.90 / -146.4
     - -2.71
     - -0.77 (slow)
     - 33
     - .
     - .
   * - trial of c41a9af, base, same reserve, 5 passes
     - global route, no repair
     - -2.90 / -86.2
     - -1.52
     - -0.15 (fast)
     - 503
     - .
     - .
   * - trial of c41a9af, final revision, same reserve, 50 passes
     - global route, no repair
     - -16.95 / -680.4
     - -1.12
     - -4.52 (slow)
     - 8,169
     - .
     - .
   * - trial of b1fa52f, final revision, no placement padding
     - placement
     - -0.05 / -0.1
     - +0.59
     - .
     - .
     - .
     - 79.3%
   * - trial of b1fa52f, final revision, no placement padding
     - clock tree
     - -5.72 / -342.6
     - -0.92
     - +0.030 (fast)
     - .
     - .
     - .
   * - trial of b1fa52f, final revision, no placement padding
     - global route, no repair
     - -10.17 / -910.0
     - -1.45
     - -0.59 (fast)
     - 32,103
     - .
     - .
   * - run of a6c2f85 (T14, reverted), base
     - placement
     - -0.34 / -0.7
     - +0.39
     - .
     - .
     - .
     - 93.3%
   * - run of a6c2f85 (T14, reverted), base
     - clock tree
     - -4.39 / -34.4
     - -2.18
     - +0.032 (fast)
     - .
     - .
     - .
   * - run of a6c2f85 (T14, reverted), base
     - global route, no repair
     - -4.39 / -108.7
     - -2.22
     - -0.084 (slow)
     - 46
     - .
     - .
   * - run of b1fa52f, base
     - global route, no repair
     - -2.94 / -87.9
     - -1.52
     - -0.41 (fast)
     - 55
     - .
     - .
   * - run of b1fa52f, base
     - detailed route, extracted
     - -3.52 / -92.0
     - -2.61
     - -0.22 (fast)
     - .
     - 0
     - .
   * - run of b1fa52f, base
     - ECO, setup sizing estimate
     - -2.38 / -37.4
     - .
     - .
     - .
     - .
     - .
   * - run of e8ad34f, base
     - placement
     - 0.05 / 0.0
     - 1.01
     - .
     - .
     - .
     - .
   * - run of e8ad34f, base
     - clock tree
     - -0.33 / -1.3
     - -0.13
     - -0.003 (fast)
     - .
     - .
     - .
   * - run of e8ad34f, base
     - global route, no repair
     - -1.03 / -76.8
     - -0.66
     - -0.126 (fast)
     - 99
     - .
     - .
   * - trial, base, fast carries in the trajectory unit
     - placement
     - -0.04 / -0.0
     - 1.12
     - .
     - .
     - .
     - .
   * - trial, base, fast carries in the trajectory unit
     - clock tree
     - -0.69 / -6.0
     - 0.32
     - 0.026 (fast)
     - .
     - .
     - .
   * - trial, base, fast carries in the trajectory unit
     - global route, no repair
     - -1.38 / -93.8
     - -0.51
     - -0.358 (fast)
     - 13
     - .
     - .
   * - trial of e8ad34f, final revision
     - clock tree
     - -0.67 / -5.2
     - -0.71
     - 0.030 (fast)
     - .
     - .
     - .
   * - trial of e8ad34f, final revision
     - global route, no repair
     - -5.83 / -160.5
     - -0.69
     - -0.383 (fast)
     - 8,290
     - .
     - .
   * - trial, final revision, fast carries
     - clock tree
     - -3.85 / -205.0
     - 0.32
     - 0.034 (fast)
     - .
     - .
     - .
   * - trial, final revision, fast carries
     - global route, no repair
     - -4.18 / -279.9
     - -0.73
     - -0.515 (fast)
     - 1,090
     - .
     - .
   * - run of e8ad34f, base
     - detailed route, stopped in the 41st pass
     - .
     - .
     - .
     - .
     - 3
     - .
   * - run of 42e73a2, base
     - clock tree
     - -0.33 / -1.3
     - -0.13
     - -0.003 (fast)
     - .
     - .
     - .
   * - run of 42e73a2, base
     - global route, no repair
     - -1.22 / -84.6
     - -0.60
     - -0.544 (fast)
     - 88
     - .
     - .
   * - trial on the ECO database of b1fa52f
     - reroute of the ECO's nets only, extracted
     - -4.20 / -109.6
     - -4.10
     - -0.30 (slow)
     - .
     - 9
     - .
   * - run of 42e73a2, base
     - detailed route, stopped in its first pass
     - .
     - .
     - .
     - .
     - .
     - .
   * - run of d67220e, base
     - clock tree
     - -0.09 / -0.1
     - 0.11
     - 0.040 (fast)
     - .
     - .
     - .
   * - run of d67220e, base
     - global route, no repair
     - -0.92 / -62.1
     - -0.56
     - -0.030 (fast)
     - 43
     - .
     - .
   * - run of d67220e, base
     - detailed route, extracted
     - -0.57 / -7.0
     - -0.86
     - -0.249 (slow)
     - .
     - 2
     - .
   * - run of d67220e, base
     - reroute of the ECO's nets, extracted
     - -1.80 / -20.1
     - -2.06
     - -0.126 (slow)
     - .
     - 0
     - .
   * - run of d67220e, base
     - final, sign-off
     - -3.45 / -81.1 (both clocks)
     - -3.00
     - 0.025 (fast)
     - .
     - 0
     - 59.4%
   * - trial of T18 and T19, base
     - global route, no repair
     - -4.92 / -141.9
     - -0.10
     - -0.362 (slow)
     - 1,865
     - .
     - .
   * - trial of T18 to T20, base
     - global route, no repair
     - -6.15 / -86.0
     - -0.15
     - -0.250 (fast)
     - 2,865
     - .
     - .
   * - trial of T18 to T21, base
     - global route, no repair
     - -15.20 / -300.0
     - -0.06
     - -0.385 (fast)
     - 10,390
     - .
     - .
   * - trial of T18 to T22 at density 0.85, base
     - global route, no repair
     - -7.91 / -296.7
     - -0.83
     - -0.546 (slow)
     - 5,246
     - .
     - .
   * - trial of T20 and T22, base
     - global route, no repair
     - -1.45 / -56.8
     - -1.01
     - -0.006 (fast)
     - 13
     - .
     - .
   * - trial of d67220e, final revision
     - global route, no repair
     - -6.31 / -140.4
     - -0.51
     - -0.150 (fast)
     - 6,588
     - .
     - .
   * - continued run of 1c1a664 (d67220e from 11_route)
     - ECO, its own estimate
     - -0.39 / -2.9
     - .
     - +0.050 (repair's figure)
     - .
     - .
     - .
   * - continued run of 1c1a664 (d67220e from 11_route)
     - reroute of the ECO's nets, extracted
     - -3.17 / -17.2
     - -0.05
     - -0.026 (slow)
     - .
     - 0
     - .
   * - continued run of 1c1a664 (d67220e from 11_route)
     - final, sign-off
     - -3.41 / -37.1 (both clocks)
     - -0.39
     - 0.048 (fast)
     - .
     - 0
     - 59.4%
   * - continued run of 3607ae1 (ECO database of 1c1a664)
     - reroute of the ECO's nets, extracted
     - -0.96 / -6.3
     - -0.01
     - 0.013 (fast)
     - .
     - 0
     - .
   * - continued run of 3607ae1 (ECO database of 1c1a664)
     - touch-up routing, extracted
     - -1.18 / -14.1
     - -0.03
     - 0.047 (fast)
     - .
     - 0
     - .
   * - continued run of 3607ae1 (ECO database of 1c1a664)
     - final, sign-off
     - -1.18 / -14.1 (both clocks)
     - -0.03
     - 0.008 (shift, slow)
     - .
     - 0
     - 59.4%
   * - clean run of b80c9ca
     - global route
     - -0.98 / -66.1
     - -0.04
     - -0.073
     - 93
     - .
     - .
   * - clean run of b80c9ca
     - first detailed routing, extracted
     - -1.15 / -12.5
     - -0.22
     - -0.263
     - .
     - 12
     - .
   * - continued run of ea9bf35 (3607ae1 from 14_shift)
     - touch-up routing, extracted
     - -0.48 / -4.3
     - -0.02
     - 0.043 (fast)
     - .
     - 0
     - .
   * - continued run of ea9bf35 (3607ae1 from 14_shift)
     - final, sign-off
     - -0.48 / -4.4 (both clocks)
     - -0.02
     - -0.009 (shift, slow)
     - .
     - 0
     - 59.4%
   * - second touch-up round (continued run of ea9bf35)
     - touch-up routing, extracted
     - -0.53 / -4.5
     - -0.04
     - 0.050 (fast)
     - .
     - 0
     - .
   * - clock and port-register repairs (265baeb, 3607ae1 from 14_shift)
     - touch-up routing, extracted
     - -0.46 / -4.4
     - -0.02
     - 0.048 (fast)
     - .
     - 0
     - .
   * - diodes on global routes (4ea71a9, d67220e from 9_shift)
     - global route
     - -0.98 / -77.0
     - -0.09
     - -0.011
     - 63 boxes
     - .
     - .
   * - clean run of b80c9ca, continued at f9ed503
     - reroute of the ECO's nets, extracted
     - -1.96 / -10.3
     - +0.045
     - 0.036 (fast)
     - .
     - 0
     - .
   * - clean run of b80c9ca, continued at f9ed503
     - touch-up routing, extracted
     - -1.78 / -10.9
     - +0.040
     - 0.045 (fast)
     - .
     - 0
     - .
   * - clean run of b80c9ca, continued at f9ed503
     - final, sign-off
     - -1.78 / -10.9 (both clocks)
     - +0.030
     - 0.045 (fast)
     - .
     - 0
     - 59.4%
   * - partial blockage at the band's east end (trial-partial, clean run from 5_pdn)
     - placement
     - -0.01 / -0.0
     - +1.38
     - .
     - .
     - .
     - .
   * - partial blockage at the band's east end (trial-partial, clean run from 5_pdn)
     - global route
     - -1.23 / -82.2
     - -1.19
     - -0.142
     - 101
     - .
     - .
   * - clean run of b80c9ca, detour stage of 1525e97 (by hand, 10 threads)
     - detour stage, extracted
     - -0.62 / -4.6
     - +0.040
     - 0.043 (fast)
     - .
     - 0
     - .
   * - clean run of b80c9ca, detour stage of 1525e97 (by hand, 10 threads)
     - final, sign-off
     - -0.62 / -4.6 (both clocks)
     - +0.030
     - 0.043 (fast)
     - .
     - 0
     - 59.4%
   * - final revision at 71a9c44, seeded from the clean run
     - clock tree
     - -0.61 / -4.2
     - -0.17
     - 0.037 (fast)
     - .
     - .
     - .
   * - final revision at 71a9c44, seeded from the clean run
     - global route, no repair (stopped in its extra passes)
     - .
     - .
     - .
     - 6,588
     - .
     - .
   * - run of 90bbb59 (repaired RTL), base
     - clock tree
     - -1.53 / -25.2
     - +0.40
     - 0.044 (fast)
     - .
     - .
     - .
   * - run of 90bbb59 (repaired RTL), base
     - global route, no repair
     - -2.29 / -124.4
     - -0.30
     - -0.025 (fast)
     - 19
     - .
     - .
   * - run of 90bbb59 (repaired RTL), base
     - detailed route, extracted
     - -2.32 / -58.8
     - -0.28
     - -0.054 (fast)
     - .
     - 0
     - .
   * - run of 90bbb59 (repaired RTL), base
     - reroute of the ECO's nets, extracted
     - -2.46 / -55.4
     - +0.23
     - 0.048 (fast)
     - .
     - 0
     - .
   * - run of 90bbb59 (repaired RTL), base
     - detour stage, extracted
     - -2.35 / -51.6
     - +0.24
     - 0.050 (fast)
     - .
     - 0
     - .
   * - run of 90bbb59 (repaired RTL), base
     - final, sign-off (at c32289e)
     - -2.35 / -51.6 (both clocks)
     - +0.24
     - 0.050 (fast)
     - .
     - 0
     - 59.4%
   * - run of 90bbb59, stages from the ECO at DIODE_REACH 40 um
     - reroute of the ECO's nets, extracted
     - -2.46 / -53.4
     - +0.22
     - 0.026 (fast)
     - .
     - 0
     - .
   * - run of 90bbb59, stages from the ECO at DIODE_REACH 40 um
     - detour stage, extracted
     - -2.47 / -53.9
     - +0.23
     - 0.051 (fast)
     - .
     - 0
     - .
   * - run of 90bbb59, stages from the ECO at DIODE_REACH 40 um
     - final, sign-off (at 93a0ca9)
     - -2.47 / -53.9 (both clocks)
     - +0.23
     - 0.051 (fast)
     - .
     - 0
     - 59.4%
   * - run of 273dae0 (carry selects), base
     - clock tree
     - -4.18 / -224.8
     - -0.75
     - 0.033 (fast)
     - .
     - .
     - .
   * - run of 273dae0 (carry selects), base
     - global route, no repair
     - -11.47 / -769.9
     - -0.82
     - -1.470 (slow)
     - 211
     - .
     - .
   * - run of a071b3b (Doppler step), base
     - clock tree
     - -4.21 / -206.1
     - +0.29
     - 0.039 (fast)
     - .
     - .
     - .
   * - run of a071b3b (Doppler step), base
     - global route, no repair (stopped in its first routing)
     - -4.90 / -422.3
     - +0.06
     - -0.138 (fast)
     - 98
     - .
     - .
   * - final revision at 198975b, seeded from the run of 90bbb59
     - clock tree
     - -0.33 / -2.4
     - -0.03
     - 0.045 (fast)
     - .
     - .
     - .
   * - final revision at 198975b, seeded from the run of 90bbb59
     - global route, no repair
     - -6.38 / -328.3
     - -0.62
     - -0.329 (fast)
     - 8,079
     - .
     - .
   * - trial of the trajectory unit's fast carries (de3ae3d with its synthesis), base
     - clock tree
     - -0.80 / -11.0
     - -0.37
     - .
     - .
     - .
     - .
   * - trial of the trajectory unit's fast carries (de3ae3d with its synthesis), base
     - global route, no repair
     - -1.90 / -135.3
     - -0.34
     - -0.588 (fast)
     - 383
     - .
     - .
   * - run of 70c1eef (fast carries in the trajectory unit and interpolator), base
     - clock tree
     - -0.46 / -3.9
     - +0.06
     - 0.046 (fast)
     - .
     - .
     - .
   * - run of 70c1eef (fast carries in the trajectory unit and interpolator), base
     - global route, repaired at any overflow
     - -1.03 / -39.8
     - -0.24
     - -0.229 (slow)
     - 348
     - .
     - .
   * - run of 70c1eef (fast carries in the trajectory unit and interpolator), base
     - first detailed routing, stopped in its eleventh pass
     - .
     - .
     - .
     - .
     - 1,584
     - .
   * - run of 2381c0d (stages to the clock tree from the run of 90bbb59), base
     - global route, repaired at any overflow
     - -2.25 / -86.7
     - +0.24
     - -0.025 (fast)
     - 19
     - .
     - .
   * - run of 2381c0d (stages to the clock tree from the run of 90bbb59), base
     - first detailed routing, extracted
     - -2.34 / -60.1
     - +0.36
     - -0.054 (fast)
     - .
     - 0
     - .
   * - run of 2381c0d (stages to the clock tree from the run of 90bbb59), base
     - detour stage, extracted
     - -2.32 / -55.9
     - +0.54
     - 0.049 (fast)
     - .
     - 0
     - .
   * - run of 2381c0d (stages to the clock tree from the run of 90bbb59), base
     - sign-off
     - -2.32 / -55.9
     - +0.54
     - 0.038 (fast, shift)
     - .
     - 0
     - 59.6%
   * - blockage above ring word 3, 60 um (netlist of 70c1eef), base
     - global route
     - -2.15 / -53.2
     - -0.83
     - -0.214 (fast)
     - 31
     - .
     - .
   * - blockage above ring word 3, 110 um (netlist of 70c1eef), base
     - global route
     - -1.62 / -60.9
     - -3.59
     - -0.309 (fast)
     - 105
     - .
     - .
   * - blockage above ring word 3, 60 um, 220 um further west (netlist of 70c1eef), base
     - global route
     - -2.08 / -91.4
     - -3.41
     - -0.408 (slow)
     - 1,032
     - .
     - .
   * - Liberty mapping with map -D 4000 (9dff788), base
     - clock tree
     - -2.75 / -46.1
     - +0.44
     - 0.040 (fast)
     - .
     - .
     - .
   * - trajectory unit's own Liberty pass (dc80be8), base
     - global route
     - -8.85 / -45.4
     - +0.35
     - -0.260 (fast)
     - 1,031
     - .
     - .
   * - own Liberty pass and 60 um blockage above ring word 3, base
     - global route
     - -0.98 / -24.7
     - +0.20
     - -0.115 (slow)
     - 42
     - .
     - .
   * - own Liberty pass and 60 um blockage above ring word 3, base
     - first detailed routing, extracted
     - -0.59 / -4.8
     - -0.11
     - -0.202 (slow)
     - .
     - 0
     - .
   * - own Liberty pass and 60 um blockage above ring word 3, base
     - ECO and reroute, extracted
     - -0.59 / -3.4
     - -0.08
     - 0.041 (fast)
     - .
     - .
     - .
   * - run of 9b7d055 from an empty build folder, base
     - touch-up routing, extracted
     - -0.58 / -3.5
     - -0.08
     - 0.046 (fast)
     - .
     - 0
     - .
   * - run of 9b7d055 from an empty build folder, base
     - detour stage, extracted
     - -0.58 / -3.5
     - -0.08
     - 0.046 (fast)
     - .
     - 0
     - .
   * - run of 9b7d055 from an empty build folder, base
     - fit stage, extracted
     - -0.54 / -3.1
     - +0.10
     - 0.046 (fast)
     - .
     - 0
     - .
   * - run of 9b7d055 from an empty build folder, base
     - sign-off
     - -0.54 / -3.1
     - +0.10
     - 0.046 (fast)
     - .
     - 0
     - 60.1%

Route violations are the detailed router's own count at the end of the
stage, given where the round's record states it; the sign-off runs' DRC
results are in their records. The first three runs are recorded in First
route trial on the RTL, and the others in Macro arrangement trials. The placement rows are recorded in Placed
Setup Closure on core_clk. The two rows before those are the flow
after Booth multipliers were dropped. The two rows after them are the committed
flow with the scan chains stitched after placement, whose scan wiring adds
about 240 overflows. Its placement differs from the run before it by
0.17 ns of worst slack on the same netlist. The first-pass rows are recorded
in First full pass to GDS. The closure rows are recorded in Closure of the Base Revision; from
them on the flow uses the sign-off's cut resistance and per-corner
capacitance, so they are not comparable with the rows above. The second
round's rows are recorded in Closure of the Base Revision, Second Round, and
the third round's in Closure of the Base Revision, Third Round. The fourth
round's rows are recorded in Closure of the Base Revision, Fourth Round,
where overflow is counted in the router's congested boxes. The fifth
round's rows (from the trial of 3504951 on) are recorded in Closure of
Both Revisions, Fifth Round, where overflow is again the router's total.
The sixth round's rows (from the run of 21a3fab on) are recorded in
Closure of Both Revisions, Sixth Round, and the seventh round's (from the
trials of c41a9af with the router's smaller reserve on) in Closure of Both
Revisions, Seventh Round. The placement utilization of the trial without
padding is the placer's own figure, which counts padding where there is
some. The eighth round's rows (from the run of e8ad34f on) are recorded in
Closure of Both Revisions, Eighth Round. The ninth round's rows (from the stopped run
of 42e73a2 on) are recorded in Closure of Both Revisions, Ninth Round. Its
host figures at global route and in the routed rows read 0.5 to 0.7 ns
short from the port budgets' reference register, as its section 2
explains. The tenth round's rows (the continued runs of 1c1a664 and 3607ae1)
are recorded in Closure of Both Revisions, Tenth Round. Both continue the
routed database of the run of d67220e: their stages from the ECO on were
run by hand with the scripts of the commit named, and the stages before
are that run's. The eleventh round's rows (from the clean run of
b80c9ca on) are recorded in Closure of Both Revisions, Eleventh Round; its
continued runs and trials take the continued run of 3607ae1 at its
shift-mode hold round (stage 14_shift) and run the touch-up and its
routing with the scripts named, and its global-route trial takes the
tree stage of d67220e. Overflow of that trial is in congested boxes. The
twelfth round's rows (the clean run of b80c9ca continued by
``make signoff`` at f9ed503, and the trial of a partial blockage, which
takes the clean run's databases up to the supply grid, the detour stage
and the final revision's global route) are recorded in
Closure of Both Revisions, Twelfth Round; the sign-off row's host figure
is the views' report at slow. The thirteenth round's rows (the run of the
repaired RTL from an empty build folder, the carry-select and Doppler-step
trials and the final revision's global route) are recorded in Closure of Both Revisions,
Thirteenth Round; the host figures there are the flow's own reports.
The fourteenth round's rows (the fast-carry trials and the run of
2381c0d) are recorded in Closure of the Base Revision, Fourteenth Round;
its host figures are the flow's own reports.
The fifteenth round's rows (the blockage trials above the ring word 3
macro, which take the netlist of 70c1eef from the macro stage on) are
recorded in Closure of the Base Revision, Fifteenth Round, with its runs
of synthesis forms (the Liberty mapping with a delay target, stopped in
its global route, and the trajectory unit's own Liberty pass, without and
with the blockage); its figures are the flow's own reports.
The sixteenth round's rows (the run of 9b7d055 from an empty build
folder, through the detour and fit stages to sign-off) are recorded in
Closure of the Base Revision, Sixteenth Round; their host figures are
the flow's own reports.
