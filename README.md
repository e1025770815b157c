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

![Base revision, final layout with fill, run of `make signoff THREADS=12` at 9b7d055 from an empty build folder; the red squares are the global route's congested boxes](doc/images/bobr_ce_final.png)

**The design is not signed off.** Release 1.0 is declared at commit
163fb2a, whose flow is that of 6c18bec. From one clean clone the base
revision was built by `make signoff THREADS=7`, and
`signoff run signoff/bobr_ce.toml --release` at 163fb2a gave SIGNOFF FAIL
with 26 checks passed, failing on the open items of antenna, slack, clocks
and electrical (runs/excerpts/release_1.0_base.txt). Routing, DRC, LVS, the
supply grid and IR drop were clean in that run.

The last sign-off run is one `make signoff THREADS=12
SIGNOFF_FLAGS=--record` at 9b7d055, which built every stage from an empty
build folder, ran the project's own checks and then the sign-off run:
SIGNOFF OPEN, 27 checks passed, open on antenna and slack
(runs/excerpts/signoff_9b7d055_fit.txt). `signoff/pending`,
runs/signoff.csv, the picture and the targets table below hold its
figures. Setup at slow reads -0.545 ns on core_clk (18 of 17,859
endpoints, 3.08 ns in all) and +0.096 ns on host_clk; 23 nets are over
the antenna ratio. Hold passes in both modes at every corner (worst
+0.046 ns, at fast), and every electrical and clock item passes: slew,
capacitance, fanout, port-register skew and clock-pin slew (117 ps).
DRC, LVS, routing, the supply grid, IR drop, gate-level runs,
equivalence, mutants and coverage pass. The base revision's hand-off
views were written from this run (integration notes, section 5.3.2).

Core setup at slow still misses. The worst paths end at the trajectory
unit's gain and Doppler saturation pulses and at the interpolator's first
coefficient; the trajectory unit's cells are mapped in a Liberty pass of
their own (the Doppler sum 16 cells deep against 49), with a 60 um soft
blockage over the band's rows above the ring word 3 macro
(`MOUTH_STRIP`) so that it routes, and the fit stage's swaps found no
free sites beside the drivers of the largest loads on those paths
(Closure of the Base Revision, Sixteenth Round, in runs/).

The final revision has never been routed to the end. With the present
RTL and the flow of 198975b (whose repair on global routes was skipped
above 10 congested boxes), its pins copied from the base's final database and its
placement seeded from the base's, its global route left 8,079 overflows
in 3,095 congested boxes (runs/closure_round13.rst, section 6), as on
earlier runs (6,588 on d67220e and 8,290 on e8ad34f, nearly all at the
band's east end, x 1,800 to 2,400 um and y 0 to 800 um). It has no
sign-off verdict, no hand-off views and no pin table.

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
| 13 | runs/closure_round13.rst | RTL repairs of the sequencer's realign, `RING_FREE` and the noise level; pending rows by item; first detailed routing limited to 12 passes; diode reach of 40 um; carry selects and a Doppler step in the trajectory unit tried, not kept | run of the repaired RTL (90bbb59, routed stages at 93a0ca9): SIGNOFF OPEN, 27 checks passed; -2.47 / +0.23 ns at sign-off, 37 antenna nets, every electrical and clock item met |
| 14 | runs/closure_round14.rst | repair on global routes at any overflow; fast carries of the trajectory unit and interpolator in synthesis, a partial blockage above the ring word 3 macro and no placement padding tried, not kept | run of 2381c0d (stages to the clock tree from 90bbb59): SIGNOFF OPEN, 26 checks passed; -2.32 ns core at sign-off, 30 antenna nets, hold, every electrical and clock item met |
| 15 | runs/closure_round15.rst | depth of each synthesis form counted; soft blockage above the ring word 3 macro, the Doppler sum from the fast-carry netlist in the present layout, a delay target for the Liberty mapping and the trajectory unit's own Liberty pass tried, not kept | no new sign-off; the run of 2381c0d stands; own pass with the blockage: -0.98 ns at global route (42 overflows), -0.59 ns extracted after the first routing, stopped in the detour stage |
| 16 | runs/closure_round16.rst | trajectory unit's own Liberty pass and the 60 um blockage above ring word 3 taken up again; clock nets out of the detour census; fit stage `18_fit` | run of 9b7d055 from an empty build folder: SIGNOFF OPEN, 27 checks passed; -0.545 / +0.096 ns at sign-off, 23 antenna nets, hold, every electrical and clock item met |

## Targets and results

The table gives each target of the specification against the sign-off
run of the base revision (`make signoff THREADS=12
SIGNOFF_FLAGS=--record` at 9b7d055 from an empty build folder; the clean run
with the detour stage is in runs/excerpts/signoff_1525e97_clean.txt and the
release run of 163fb2a in runs/excerpts/release_1.0_base.txt) and the run
of 198975b for the final revision, which was taken to global route only.
Timing is with extracted parasitics, propagated clocks, 5% derates and the
specification's uncertainty, at the slow (1.08 V, 125 C), typical and fast
(1.32 V, -40 C) corners. `signoff` figures come from that run; `flow`
figures from the reports of `flow/final.tcl` on the same database.

| Target | Specification | Base revision | Final revision | Source |
|---|---|---|---|---|
| core_clk setup | 8.138 ns, WNS >= 0 | -0.545 ns at slow (`u_traj.gain[247]` to `cnt_sat_gain_inc`, 18 endpoints, 3.08 ns in all); +2.12 ns at typical; +3.29 ns at fast (worst of both clocks) | not routed (8,079 overflows at global route, repair skipped) | `signoff` slack |
| host_clk setup | 10.0 ns | +0.096 ns at slow | not routed | views' slack report |
| Hold, func | >= 0 at every corner | +0.065 ns slow, +0.058 ns typical, +0.046 ns fast | not routed | `signoff` slack |
| Hold, shift | >= 0 at every corner | +0.065 ns slow, +0.058 ns typical, +0.046 ns fast | not routed | `signoff` slack |
| Cycles per sample | <= 8.0 | 8.0 (47,992 cycles / 5,999 samples) | 8.0 | bench `+test=workload` |
| Latency at zero delay | <= 48 core cycles | 44 | 44 | bench `+test=latency` |
| Cells | about 30,000 (lock: 60,000) | 96,175 cells in the synthesized netlist; 50,690 without buffers and ties | not counted | `signoff` size, record |
| Standard-cell area | 0.70 mm2 planned | 1.1267 mm2 placed | not routed | `signoff` record |
| Utilization | 50% at RTL freeze | 60.1% final (standard cells without fill over the core less the macros); 93% of the free placement area in global placement | 97% of the free placement area in global placement | flow utilization report, placer log |
| Clock tree | fanout <= 8, macros ahead of the registers | core_clk 4.39 ns mean at slow (spread 0.74 ns), 1.84 ns at fast; host_clk 4.09 ns at slow (spread 0.62 ns), 1.73 ns at fast | not routed | flow tree report |
| Clock-pin slew | <= 150 ps at typical | 117 ps (`u_traj.update_1_dup`), no pin over | not routed | `signoff` clocks |
| Port registers | within 0.5 ns of the mean | host_clk 0.40 ns at slow, core_clk 0.29 ns | not routed | `signoff` clocks |
| Routing | Metal1 to Metal5, no violation | 4.76 m of wire, no violation | 8,079 overflows at global route | `signoff` routing, router log |
| Supply grid | one connected grid per net | clean | not routed | `signoff` grid |
| Antennas | none | 23 nets over the ratio (worst cumulative area ratio 562 against 200) | not routed | `signoff` antenna |
| Electrical | Liberty and macro limits | no pin over in either mode at any corner | not routed | `signoff` electrical |
| DRC | clean | clean | not routed | `signoff` drc |
| LVS | clean | clean | not routed | `signoff` lvs |
| Power, static IR drop | <= 3% per rail | 113.3 mW on the workload; IR 0.18% (VSS), 0.22% (VDD) | not routed | `signoff` power, ir |
| Bench, mutants, coverage | pass | 17 of 17 runs; all 30 mutants of the full draw and 19 of 20 in control logic caught (the survivor, `hist_buf`'s `open_delay[1]` stuck at 1, shown equivalent in the design review); coverage pass | bench and design pass (17 of 17 runs) | `signoff` bench, mutants, coverage |
| Gate-level runs | every run on both netlists | 24 of 24 | not run | `signoff` gatesim |
| Equivalence | final = synthesized = RTL | 6 of 6 items | not run | `signoff` equiv |
| Scan, four-state | every chain shifts; no unknown control output | 8 of 8 chains on the final netlist (1,115 registers in chains 0 to 2, 1,114 in 3 to 6, 729 in 7); four-state passed; each with its bad cases refused; every cell in an orientation its row allows | not run | flow `scan-sim-final`, `four-state` |

The worst paths at slow and fast, from the sign-off run's timing reports
of the same database (runs/excerpts/signoff_9b7d055_fit.txt):

```
func  slow, setup  u_traj.gain[247]_reg -> cnt_sat_gain_inc_reg                                        slack -0.545
func  slow, setup  u_traj.update_2_reg -> cnt_sat_doppler_inc_reg                                      slack -0.463
func  slow, setup  u_farrow.g_lane[0].q1[0]_reg -> u_farrow.g_lane[0].coef1[0][19]_reg                 slack -0.451
func  slow, hold   u_reg.snapshot_q[0]_reg -> u_traj.gain[224]_reg                                     slack +0.065
func  fast, hold   u_ring.u_write_sync.q[2]_reg -> u_hist.odd_older[24]_reg                            slack +0.046
shift fast, hold   u_ring.u_write_sync.q[2]_reg -> u_hist.odd_older[24]_reg                            slack +0.046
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

The first two items are the rows of `signoff/pending`, keyed by the
failing item with the figures of the sign-off run of 9b7d055
(Closure of the Base Revision, Sixteenth Round, gives the causes found);
the rest come from the runs named.

- Setup at slow misses by 0.545 ns (core), 18 endpoints, 3.08 ns in all;
  host meets it. The worst paths end at the trajectory unit's gain and
  Doppler saturation pulses and at the interpolator's first coefficient.
  The fit stage's in-place swaps took core from -0.583 to -0.491 ns before
  the routing of their nets, which gave 0.054 ns of it back; the drivers
  into the largest loads on those paths had no free sites to grow into.
- 23 nets stay over the antenna ratio: the fit stage found no free site
  within 80 um (`FIT_DIODE_REACH`) for 24 pins in the full rows. Diodes
  on the global routes, before the first detailed routing, took 357 nets
  to 115 in a trial on d67220e (eleventh round, scripts not kept), for 30
  more congested boxes and 0.06 ns of core setup at global route; no full
  run has used them.
- The free placement area is 93% full in the base and 97% in the final
  revision, which is behind the diodes that find no site and the resizes
  put back. Global routing stands at a cliff: a netlist smaller by 2,242
  cells (the carry-select trial) left 211 overflows against 19, each RTL
  trial that added 80 to 270 registers took the base from 43 overflows to
  between 1,865 and 10,390 (runs/closure_round9.rst, section 3), and the
  final revision's noise injector takes it to 8,079. The next step is
  routing room at the band's east end (density, padding and the
  floorplan's free area), which changes every stage.
- The final revision has never been routed to the end, signed off or
  written as views; the integration notes' pin table gives the base's
  pins alone. Keeping the trajectory unit's sums out of synthesis's
  generic ABC pass took it to 1,090 overflows (and the base from 99 to 13)
  but cost 0.35 ns of core setup on the base at global route; its detailed
  routing stood at 3,152 violations after nine passes and was stopped.
- Single paths move by 0.5 to 1.5 ns between placements of nearly the
  same netlist (the Doppler sum's paths read -2.35 and -2.47 ns on the run of
  90bbb59 and were not among the three worst on 1525e97), so an RTL change worth
  a few tenths of a nanosecond cannot be judged from one trial. The six
  RTL changes tried as T18 to T23 were not kept; T23, which registers the
  applied keyframe fields at the check, did not fit the placement area
  (its placement stopped, DPL-0036).
- The first detailed routing stops after 12 passes (`FIRST_DRT_ITERATIONS`)
  and leaves any violation to the reroute after the ECO, whose passes work
  on every violation. On the run of 90bbb59 it reached none at its eighth
  pass, on the run of 2381c0d at its eleventh and on the run of 9b7d055 at
  its ninth; no run has yet
  ended it with violations left.
- The core registers' arrivals spread over 0.74 ns at slow at sign-off,
  against the 0.3 ns aimed at, and the host registers' over 0.62 ns.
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
lock,design,bench,mutants,coverage` on the base revision and `--only
design,bench,mutants,coverage` on the final revision, the named RTL faults
of `tests/cases/faults.txt` that the bench must catch (`make faults`, and
its self-test on a change that leaves the RTL's meaning as it is), the flow through global placement with the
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
setup repair, and 12 passes of
detailed routing, whose remaining violations the reroute after the ECO
clears), `eco` (slew, setup, hold and antenna repair on the
extracted routed database, then the nets it touched routed again around
the others' wires, and two diode rounds; antenna jumpers on its global
routes are off, `JUMPER_ROUNDS` turns them on),
`touchup` (on the rerouted wires: hold in shift mode, then slew,
capacitance, setup sizing, functional hold and a second diode at each pin
still over the antenna ratio, and the routing of only the nets these
touched, then the detour stage `17_detour`: every signal net over 3 times
its pins' half perimeter and 500 um beyond it loses its wire and is routed
again from its pattern route among the others' wires, with a census before
and after, clock nets left out; then the fit stage `18_fit`, which changes
cells only where they fit in place: slew and capacitance repair with the
scan ports free, a stronger drive for clock leaves whose register pins
read over 0.22 ns at slow, setup swaps on the worst paths, antenna diodes
in free sites within 80 um, and the routing of the nets these touched)
and `final` (fill, database, DEF and GDS). `make grt` runs the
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
| `tests/cases/` | generated vectors, the named RTL faults, the bad inputs of the project's checks, and the earlier RTL forms with the equivalence scripts |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, macro, pin, scan, power, placement, clock-tree, route, ECO and GDS scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, and the sign-off excerpts with their script (`runs/excerpt.py`) |
