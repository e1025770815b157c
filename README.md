# Bobr-CE

Bobr-CE is the time-varying fading channel emulator core of a vehicle and
satellite link emulator ASIC. It plays a motion scenario onto one complex
stream of 16-bit I/Q samples at 15.36 MS/s. Eight taps each delay the stream
by a fractional number of samples (cubic Farrow interpolator), rotate it by a
Doppler phase (CORDIC) and scale it by a gain, and a combiner sums, rounds and
saturates them. Each tap follows keyframes that the host writes over a 32-bit
AXI4-Stream into a 512-entry ring. The block is one flat level, `bobr_ce`, in
IHP SG13G2 at 122.88 MHz, with 14 two-port 512x32 SRAM macros in an L-shaped
outline. A final revision adds a Gaussian noise injector in the same outline
and pins (build selection `BOBR_CE_FINAL`).

![Base revision, final layout with fill, clean run with the detour stage (1525e97)](doc/images/bobr_ce_final.png)

**The design is not signed off.** Release 1.0 is declared at commit
163fb2a, whose flow is that of 6c18bec. From one clean clone the base
revision was built by `make signoff THREADS=7`, and
`signoff run signoff/bobr_ce.toml --release` at 163fb2a gave SIGNOFF FAIL
with 26 checks passed, failing on the open items of antenna, slack, clocks
and electrical (runs/excerpts/release_1.0_base.txt). Routing, DRC, LVS, the
supply grid and IR drop were clean in that run.

The last sign-off run is the clean run with the detour stage (twelfth
round), the first full `make signoff` of the present flow: its stages from
synthesis to the first detailed routing were built from an empty build
folder at b80c9ca (`THREADS=12`), `make signoff THREADS=12` at f9ed503,
whose scripts and settings for those stages are the same (their stamps
were equal), built the routed ECO stages up to the touch-up's routing, and
the new detour stage (`17_detour`) was run by hand at 10 threads with the
scripts and limits of 1525e97 and its stamp written by the Makefile's rule.
`make signoff THREADS=10 SIGNOFF_FLAGS=--record` at 1525e97 then ran the
final stage, the project's own runs and the sign-off run: SIGNOFF OPEN, 25
checks passed, open on antenna, slack, clocks and electrical
(runs/excerpts/signoff_1525e97_clean.txt). `signoff/pending`,
runs/signoff.csv and the targets table below hold its figures. Setup at
slow reads -0.62 ns (core, 26 endpoints) and +0.03 ns (host); hold passes
in both modes at every corner. Before the detour stage the same run read
-1.78 ns: the routed ECO stages had sent 18 nets at the band's east end
up to 2,484 um round for boxes of 140 um, and the stage routes them again
on their pattern routes (runs/closure_round12.rst, sections 2 and 3). The
base revision's hand-off views were written from this run by
`make views REVISION=base` (integration notes, section 5.3.2), and its
pin table by `make pin-table FINAL_BUILT=0` (doc/pin_table.rst).

The best sign-off figures so far are those of the continued run of
ea9bf35 (eleventh round): the routed database of the run of d67220e, with
the ECO stages run by hand with the scripts of 1c1a664, 3607ae1 and
ea9bf35, then the final stage and the project's own runs by the Makefile.
`signoff run --record` gave SIGNOFF OPEN, 25 checks passed, at -0.48 ns
(core) and -0.02 ns (host), with hold in shift mode 0.009 ns short at
slow (runs/excerpts/signoff_ea9bf35_continued.txt). It had no detour
stage; the same flow before that stage gave -1.78 ns on the clean run's
placement and routing.

The final revision has never been routed to the end. With the flow of the
eighth round (e8ad34f) its global route left 8,290 overflows in 3,296 congested boxes, nearly all at
the band's east end (x 1,800 to 2,400 um, y 0 to 800 um), on the
trajectory unit's pending registers and the ring's head and data nets. It
has no sign-off verdict, no hand-off views and no pin table. A trial with
the trajectory unit's sums kept out of synthesis's generic ABC pass left
1,090 overflows (runs/closure_round8.rst, section 2), which is the lead
for the next round. With the present flow, its pins copied from the clean
run's final database and its placement seeded from the clean run's, its
global route again left 6,588 overflows (runs/closure_round12.rst,
section 7).

Each closure round has a record in runs/ with the tool's lines, the cause
found, the fix and the figures before and after:

| Round | Record | Main changes | Outcome |
|---|---|---|---|
| 4 | runs/closure_round4.rst | gated clock branches balanced; RTL T8 to T10 | release 1.0 run: -1.67 ns core, -4.77 ns host |
| 5 | runs/closure_round5.rst | RTL T11, T12; touch-up round after the reroute | run of 2c7b5a1: SIGNOFF OPEN, 24 checks passed |
| 6 | runs/closure_round6.rst | ring address copies (T13); antenna jumpers | base run of c41a9af overflowed (430), not signed off |
| 7 | runs/closure_round7.rst | router reserve and 15 congestion passes; jumpers off | base run of b1fa52f routed clean, reroute stopped |
| 8 | runs/closure_round8.rst | RTL T15 to T17; ring pointers kept; reroute of the ECO's nets only | run of e8ad34f: -1.03 / -0.66 ns at global route (b1fa52f: -2.94 / -1.52); its first detailed routing was stopped at 3 violations |
| 9 | runs/closure_round9.rst | clock nets on Metal4 and Metal5; SDC read again after the parasitics; five RTL trials, none kept | run of d67220e: SIGNOFF OPEN, 25 checks passed; -0.57 / -0.18 ns extracted before the ECO, -3.45 / -3.00 ns at sign-off |
| 10 | runs/closure_round10.rst | ECO timed from global routes; its nets routed without the reserve; T23 tried, not kept | continued run of 3607ae1: SIGNOFF OPEN; -1.18 / -0.03 ns at sign-off (d67220e: -3.45 / -3.00) |
| 11 | runs/closure_round11.rst | touch-up timed by placement estimates; room for resizes and diodes, clock and port-register repairs and diodes on global routes tried, not kept; clean run started | continued run of ea9bf35: SIGNOFF OPEN; -0.48 / -0.02 ns at sign-off |
| 12 | runs/closure_round12.rst | clean run completed by `make signoff`; routed ECO stage for the detoured nets (`17_detour`); partial blockage at the band's east end tried, not kept; base views and pin table from the clean run | clean run with the detour stage: SIGNOFF OPEN; -0.62 / +0.03 ns at sign-off (-1.78 without the stage) |

## Targets and results

The table gives each target of the specification against the sign-off
run of the clean run with the detour stage for the base revision (`make signoff SIGNOFF_FLAGS=--record` at 1525e97; the continued run of ea9bf35 is in runs/excerpts/signoff_ea9bf35_continued.txt and the release run of 163fb2a in runs/excerpts/release_1.0_base.txt)
and the trial of e8ad34f for the final revision, which was taken to global route only.
Timing is with extracted parasitics, propagated clocks, 5% derates and the
specification's uncertainty, at the slow (1.08 V, 125 C), typical and fast
(1.32 V, -40 C) corners. `signoff` figures come from that run; `flow`
figures from the reports of `flow/final.tcl` and of `make views` on the
same database.

| Target | Specification | Base revision | Final revision | Source |
|---|---|---|---|---|
| core_clk setup | 8.138 ns, WNS >= 0 | -0.62 ns at slow (`u_traj.apply_select[4]` to `u_traj.delay[321]`; -1.78 ns before the detour stage; continued run of ea9bf35: -0.48 ns); +3.29 ns at fast (worst of both clocks) | not routed (-6.31 ns at global route on d67220e, 6,588 overflows, repair skipped) | `signoff` slack |
| host_clk setup | 10.0 ns | +0.03 ns at slow (views' report; 26 core endpoints miss, 4.57 ns in all) | not routed | `signoff` slack |
| Hold, func | >= 0 at every corner | +0.086 ns slow, +0.064 ns typical, +0.043 ns fast | not routed | `signoff` slack |
| Hold, shift | >= 0 at every corner | +0.094 ns slow, +0.076 ns typical, +0.043 ns fast (continued run of ea9bf35: -0.009 ns at slow) | not routed | `signoff` slack |
| Cycles per sample | <= 8.0 | 8.0 (47,992 cycles / 5,999 samples) | 8.0 | bench `+test=workload` |
| Latency at zero delay | <= 48 core cycles | 44 | 44 | bench `+test=latency` |
| Cells | about 30,000 (lock: 60,000) | 99,718 cells in the synthesized netlist | 104,311 (e8ad34f; its base: 99,732) | `signoff` size, synthesis report |
| Standard-cell area | 0.70 mm2 planned | 1.115 mm2 placed | not routed | `signoff` record |
| Utilization | 50% at RTL freeze | 59.4% final (standard cells without fill over the core less the macros; `signoff` size: 60.7%) | 96.8% of the free placement area in global placement (e8ad34f; its base: 93.2%) | flow utilization report, placer log |
| Clock tree | fanout <= 8, macros ahead of the registers | core_clk 4.26 ns mean at slow (spread 0.75 ns), 1.78 ns at fast; host_clk 4.17 ns at slow (spread 0.84 ns), 1.73 ns at fast | -0.67 ns core, -0.71 ns host after the tree (e8ad34f) | flow tree report |
| Clock-pin slew | <= 150 ps at typical | 164 ps on 9 pins (`u_traj.chirp[16]`) in both modes | not routed | `signoff` clocks |
| Port registers | within 0.5 ns of the mean | host_clk 0.65 ns at slow (`kf_data[101]`, 3 of 493); core met | not routed | `signoff` clocks |
| Routing | Metal1 to Metal5, no violation | 4.66 m of wire, no violation | 6,588 overflows at global route (d67220e) | `signoff` routing, router log |
| Supply grid | one connected grid per net | clean | not routed | `signoff` grid |
| Antennas | none | 92 nets over the ratio (worst 922.4 against 200) | not routed | `signoff` antenna |
| Electrical | Liberty and macro limits | 1 slew pin at slow (2.64 ns on `output25453/A`, at most 2.51); 1 capacitance pin at each corner (95.6 fF at slow on a ring macro's `B_DOUT[19]`, at most 64; 345.5 fF before the detour stage); in shift mode the scan-out gates, up to 666.9 fF against 600 | not routed | `signoff` electrical |
| DRC | clean | clean | not routed | `signoff` drc |
| LVS | clean | clean | not routed | `signoff` lvs |
| Power, static IR drop | <= 3% per rail | 109.2 mW on the workload; IR 0.19% | not routed | `signoff` power, ir |
| Bench, mutants, coverage | pass | 17 of 17 runs; mutants pass (one survivor, `hist_buf`'s `open_delay[1]` stuck at 1, shown equivalent in the design review); coverage pass | bench and design pass | `signoff` bench, mutants, coverage |
| Gate-level runs | every run on both netlists | 24 of 24 | not run | `signoff` gatesim |
| Equivalence | final = synthesized = RTL | 6 of 6 items | not run | `signoff` equiv |
| Scan, four-state | every chain shifts; no unknown control output | 8 of 8 chains on the final netlist (7 of 1,114 or 1,115 and 1 of 729 registers); four-state passed; each with its bad cases refused; every cell in an orientation its row allows | not run | flow `scan-sim-final`, `four-state` |

The worst paths at slow and fast, from the sign-off run's timing reports
of the same database (runs/excerpts/signoff_1525e97_clean.txt):

```
func  slow, setup  u_traj.apply_select[4]_reg -> u_traj.delay[321]_reg                                 slack -0.623
func  slow, setup  u_traj.apply_select[5]_reg -> tap_mu[5]_reg                                         slack -0.602
func  slow, hold   cmd_tdata[5] -> kf_data[69]_reg                                                     slack +0.086
func  fast, hold   kf_head[111]_reg -> u_traj.u_pending.g_tap[1].entry_segment[71]_reg                 slack +0.043
shift slow, hold   cmd_tdata[5] -> kf_data[69]_reg                                                     slack +0.094
```

## RTL freeze

The RTL is frozen at commit 016e06f (the interpolator's per-lane mu
registers). From here an RTL change needs a reason from a report, a review
or a failing test. The outline is fixed with it (`FP_CORE_SIDE` in
`flow/settings.mk`), sized so that the synthesized cells with scan flops
fill 50% of the core less the macros:

| Outline | x (um) | y (um) | Area (um2) |
|---|---|---|---|
| Die box | 2,324.64 | 2,328.48 | 5,412,877.7 |
| Core box | 2,304.48 | 2,305.80 | 5,313,670.0 |
| Notch (northeast) | 1,152.48 | 1,152.90 | 1,328,694.2 |
| Die (L) | . | . | 4,084,183.5 |
| Core (L) | . | . | 3,984,975.8 |
| Core less the 14 macros | . | . | 1,875,873.9 |

## Open items

The first four items are rows of `signoff/pending` with the figures of the
sign-off run of the clean run with the detour stage (runs/closure_round12.rst
gives the causes found); the rest come from the later runs named.

- Setup at slow misses by 0.62 ns (core), 26 endpoints, 4.57 ns in all;
  host meets it. The worst paths are the trajectory unit's select paths
  at the band's east end. The detour stage took the 18 nets that the
  routed ECO stages had sent furthest round (up to 2,484 um of wire for a
  140 um box) from -1.78 ns to this; 149 nets are still over twice their
  pins' box and 150 um beyond it (58.3 mm of extra wire). The routed
  stages' sizing cannot act: the touch-up put back 58 resizes, which found
  no room within 8 um. The continued run of ea9bf35 read -0.48 ns (core)
  and -0.02 ns (host) without the detour stage.
- 92 nets stay over the antenna ratio: the legalizer puts nearly every
  new diode over 20 um from its pin in the full rows, and the flow takes
  such diodes out again (the touch-up dropped 102 of 112). Diodes on the
  global routes, before the first detailed routing, took 357 nets to 115
  in a trial (branch `grt-diodes`), for 30 more congested boxes and
  0.06 ns of core setup at global route; no full run has used them.
- Three host port registers (`kf_data[101]` the latest) are clocked up to
  0.65 ns after the mean, against 0.5 ns, and 9 clock pins see 164 ps of
  slew at typical, against 150 ps. Repairs of both in the touch-up were
  tried (branch `touchup-clock`) and not kept.
- One pin over the slew limit at slow (2.64 ns against 2.51), a ring
  macro's output `B_DOUT[19]` at 95.6 fF against 64 fF (345.5 fF before
  the detour stage), and in shift mode the scan-out gates at up to
  666.9 fF against 600, which the functional repairs see as constant.
- The free placement area is 93% full, which is behind the detours, the
  resizes put back and the diodes that find no site. The next step is room
  in the placement (density, padding and the floorplan's free area), which
  changes every stage.
- The final revision overflows at global route (6,588 times on d67220e and
  8,290 on e8ad34f, most of them at the band's east end) and has never been routed to the
  end, signed off or written as views; the integration notes' pin table
  gives the base's pins alone. Keeping the trajectory unit's sums out of synthesis's
  generic ABC pass took it to 1,090 overflows (and the base from 99 to 13)
  but cost 0.35 ns of core setup on the base at global route; its detailed
  routing stood at 3,152 violations after nine passes and was stopped.
- Global routing stands at a cliff at the band's east end, where the
  trajectory unit's cells lie between the ring macros. Each RTL trial that
  added 80 to 270 registers elsewhere took the base from 43 overflows to
  between 1,865 and 10,390, and a target density of 0.85 did not cure it
  (runs/closure_round9.rst, section 3). That region needs more routing
  room before the RTL grows, and it is what keeps the final revision from
  routing.
- Single paths moved by 0.5 to 1.5 ns between placements of nearly the
  same netlist, so an RTL change worth a few tenths of a nanosecond cannot
  be judged from one trial. The six RTL changes tried (T18 to T23) were
  not kept; T23, which registers the applied keyframe fields at the check,
  did not fit the placement area (its placement stopped, DPL-0036).
- Detailed routing converges slowly at the band's east end: the first
  routing of e8ad34f held 3 violations from its 33rd pass on. The flow now
  stops after 32 passes and routes the nets left in violation again
  (runs/closure_round8.rst, section 5). The first routing of d67220e
  (3 h 16 min) ended so on 2 Metal2 shorts that two such rounds did not
  clear; sign-off's DRC of that run and of the continued runs was clean.
  The clean run of b80c9ca ended its first routing on 12 violations in a
  30 by 20 um spot at (2,065, 729) um. Those rounds route the nets with
  the router's reserve on top of the routed wires, which sent its 12 nets
  back to 404 violations; the ECO's routing stages already route without
  it (`set_eco_routing`), and the same change here touches
  `flow/load.tcl`, which every stage's stamp reads.
- The reroute after the ECO routes only the nets the ECO touched. With
  the router's reserve taken off for those nets (3607ae1) it reached no
  violation in 7 passes on the ECO database of 1c1a664, against 16, and
  read -0.96 ns of core setup, against -3.17 ns with the reserve. No full
  run has used it yet.
- The core registers' arrivals spread over 0.55 ns at slow at global
  route on d67220e (1.32 ns on 42e73a2, before the clock nets moved to
  Metal4 and Metal5), against the 0.3 ns aimed at, and the host
  registers' over 0.69 ns. The clock-tree stage moves a fifth of the cells (5,411
  over 20 um on b1fa52f).
- The cell count is about three times the estimate.

## Tools

The project needs these tools on the machine:

- `signoff`, the sign-off command (`signoff help`), which is the project's
  sign-off. Only its SIGNOFF PASS counts as signed off.
- OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3 with
  pytest.
- The IHP SG13G2 PDK under `$PDK_ROOT` and the OpenROAD flow platform files
  under `$FLOW_HOME/platforms/ihp-sg13g2`.

## Test

```
make test
```

This runs the reference model's tests, the four proofs of equivalence of
RTL changes against their earlier forms (`make sts-equiv`, `make
traj-equiv`, `make counter-equiv`, `make seq-equiv`, each with a self-test
on a broken copy), `signoff run --only
lock,design,bench,mutants,coverage`, the flow through global placement with the
floorplan and scan check (and its self-test on a bad input), a four-state
Icarus run of the synthesized netlist in which no control output may be
unknown after reset (and its self-test), and `signoff run --early` on the
placed database. `.ci/run` installs what it needs and calls it.

```
make signoff THREADS=8
```

This builds everything from the RTL to the GDS (`build/flow/final/bobr_ce.gds`,
picture in `build/flow/reports/final.png`), runs the project's own checks on
the result (every cell in an orientation its row allows, the detour
census's self-test, scan shift through
every chain of the final netlist with `scan_out` held low in functional
mode, the four-state run, each with its self-test, and the clock-tree,
utilization and slack reports of
`flow/final.tcl`), and then `signoff run signoff/bobr_ce.toml` with
every check in both modes at both corners. It fails while the sign-off verdict
is FAIL. Stages are rebuilt when the content of their inputs changes, so a
second run continues from the first stage that changed. Make `build/` a link to
a folder outside the checkout to keep results between checkouts.

The stages are `synth`, `floorplan`, `macros`, `pins`, `scan`, `pdn`, `gpl`,
`place`, `chains` (scan stitching), `cts` (port buffers, clock trees with
the gated branches balanced, and repair), `route` (global routing with
setup repair where at most 10 congested boxes are left, and detailed
routing, after which the nets still in violation are routed again from a
new global route), `eco` (slew, setup, hold and antenna repair on the
extracted routed database, then the nets it touched routed again around
the others' wires, and two diode rounds; antenna jumpers on its global
routes are off, `JUMPER_ROUNDS` turns them on),
`touchup` (on the rerouted wires: hold in shift mode, then slew,
capacitance, setup sizing, functional hold and a second diode at each pin
still over the antenna ratio, and the routing of only the nets these
touched, then the detour stage `17_detour`: every net over 3 times its
pins' half perimeter and 500 um beyond it loses its wire and is routed
again from its pattern route among the others' wires, with a census before
and after) and `final` (fill, database, DEF and GDS). `make grt` runs the
global-route trial on the placed database without a clock tree.

`REVISION=final` builds the final revision into `build/final` with the same
settings and outline, its pins copied from the base's final database
(`PINS_FROM`, by default `build/flow/final/bobr_ce.odb`) and its global
placement started from the base's (`SEED_FROM`, by default
`build/flow/6_gpl.odb`, through `flow/seed.py`), and signs it off
with `signoff/bobr_ce_final.toml`. Its pin stage follows a digest of what
it copies (`flow/pin_digest.py`: outlines, macro places, pin shapes), so
`PINS_FROM=build/flow/3_pins.odb` lets it run beside the base, and the
default reuses those stages once the base is done. `make views` writes the hand-off views of
the revision's final database into `build/views/REVISION`, as described in
section 5 of the integration notes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level self-checking testbench (Verilator) |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/cases/` | generated vectors, the bad inputs of the flow's checks, and the earlier RTL forms with the equivalence scripts |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, macro, pin, scan, power, placement, clock-tree, route, ECO and GDS scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, and the sign-off excerpts with their script (`runs/excerpt.py`) |
