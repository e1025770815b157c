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

![Base revision, final layout with fill, run of 2c7b5a1](doc/images/bobr_ce_final.png)

**The design is not signed off.** Release 1.0 is declared at commit
163fb2a, whose flow is that of 6c18bec (the later commits change only the
sign-off record, the open items and documents). From one clean clone, the
base revision was built by `make signoff THREADS=7` and signed off with
`signoff run signoff/bobr_ce.toml --record` (SIGNOFF FAIL, 21 checks
passed, failed only on open items that had been fixed) and then, with the
open items brought up to date, `signoff run signoff/bobr_ce.toml --release`
at 163fb2a: SIGNOFF FAIL, 26 checks passed, failed on the open items of
antenna, slack, clocks and electrical (runs/excerpts/release_1.0_base.txt). In that run routing, DRC, LVS, the supply grid and IR drop
were clean, and setup, hold, antennas, clock-pin slew and the electrical
limits were open; `signoff/pending` now holds the figures of the later run
of 2c7b5a1 described below.

The final revision did not reach sign-off in that run. Its global route
left 14,189 overflows (6,750 congested boxes, 8.09 m of wire against
4.79 m for the base), mostly over the south-east macros, and its detailed
route still had 20,507 violations after three passes when it was stopped
to leave time for the base's sign-off. Its bench, design and equivalence
checks pass, but it has no routed database, no sign-off verdict and no
hand-off views.

The fourth closure round (runs/closure_round4.rst) balanced the clock
tree's gated branches, restructured three long RTL paths with proofs of
equivalence (design review, rows T8 to T10), kept the shift-mode hold
repair from moving placed cells, tightened slew repair and gave global
routing 50 congestion passes. Against the last sign-off (67bd81a), core
setup at slow went from -4.20 to -1.67 ns and the supply short, grid, IR
and LVS faults are gone, while a host-clock path (-4.77 ns) and shift-mode
hold at slow (-0.47 ns) got worse.

The fifth closure round (runs/closure_round5.rst) split two more RTL
paths (design review, rows T11 and T12: the ring's free count and the
trajectory unit's delay step), added a touch-up round of repairs and
routing after the reroute (shift-mode hold, slew, capacitance, setup
sizing, functional hold, antenna diodes), and seeded the final revision's
placement from the base's. In a clean run of 9048649 the base routed
without a violation and read -0.84 ns core and -3.67 ns host after the
reroute (release run: -1.67 and -4.77 ns); the host's worst paths are now
the ring's write-pointer increment, which synthesis merged into one macro
wrapper's address register. The touch-up round then took hold to margin
in both modes at every corner.
`signoff run signoff/bobr_ce.toml --record` on that database (a clean
clone of 2c7b5a1; its stages up to `14_shift` were built at 9048649, whose
scripts for them are the same) gave **SIGNOFF OPEN, 24 checks passed**,
open on antenna (107 nets), slack (setup at slow only: -4.36 ns host,
-0.97 ns core, both on the ring's pointer increments), clocks (one port
register 0.59 ns after the mean, against 0.5 ns) and electrical (30 slew
pins at slow); DRC, LVS, routing, grid, IR, hold, clock-pin slew and
capacitance pass (runs/excerpts/signoff_2c7b5a1_base.txt). That run is not
declared a release.
The final revision's global route still overflows (7,013 overflows with
the seed, 18,727 without): the placement area left by the macros, halos and
channel blockages is 95% full for it (92% for the base), and its trajectory
unit packs the band's east end. It has no routed database, sign-off verdict
or views from this round.

The sixth closure round (runs/closure_round6.rst) gave each ring macro
copies of the ring's pointers of its own (design review, row T13), so the
pointers' increments no longer drive the wires to all six macros, and put
antenna jumpers on the reroute's global routes, which need no free sites
(98 jumpers on 91 of 237 nets in the base run of c41a9af). The new
netlist fills the base's placement area to 93.1% (91.8% before), and its
global route overflowed again (410 and 430 overflows at the band's east
end, with two detoured nets at -14.3 ns), so the base run of c41a9af read
-14.79 ns core and -2.53 ns host once routed and extracted, and its
reroute's detailed routing stalled at 17 violations and was stopped; it
was not taken to sign-off in this round, and `signoff/pending` and
runs/signoff.csv keep the figures of 2c7b5a1. Opening more placement area
(the strip between the macro layers, the sample gap, a 4 um macro halo)
was tried on both revisions at global route and moved the overflow into
the opened corridors instead of removing it (964 to 2,879 overflows), so
the floorplan was kept. The final revision, at 96.1% of its placement
area, left 10,501 overflows at global route and was not routed. Less cell
area or a macro arrangement that widens the band's east end is what is
left to try.

The seventh closure round (runs/closure_round7.rst) gave the router less
capacity reserve on Metal3 to Metal5 and 15 congestion passes instead of
50, and turned the antenna jumpers off. On the same clock-tree database
the base's global route went from 430 overflows with two detoured nets
(-14.31 ns) to 55 overflows without a detour (-2.94 ns core, -1.52 ns
host), and the base run of b1fa52f routed without a violation after 19
passes; extracted, it read -3.52 ns core (the gain step) and -2.61 ns host
(the register read from the incoming command word) before the ECO. Its
reroute, which routes every net again after the ECO, stood at 692
violations after ten passes and was stopped when this round ended, so the
run has no sign-off verdict, and `signoff/pending` and runs/signoff.csv still hold
the figures of 2c7b5a1. A new form of the gain step (T14) looked 1.2 ns
faster synthesized alone but was 1.45 ns slower in the flow and was
reverted. The final revision still overflows (8,169 with the new reserve;
32,103 without the placer's cell padding).

## Targets and results

The table gives each target of the specification against the sign-off
run of 2c7b5a1 for the base revision (`signoff run --record` on a clean
clone; the release run of 163fb2a is in runs/excerpts/release_1.0_base.txt)
and the run of c41a9af for the final revision, which was not routed.
Timing is with extracted parasitics, propagated clocks, 5% derates and the
specification's uncertainty, at the slow (1.08 V, 125 C), typical and fast
(1.32 V, -40 C) corners. `signoff` figures come from that run; `flow`
figures from the reports of `flow/final.tcl` and of `make views` on the
same database.

| Target | Specification | Base revision | Final revision | Source |
|---|---|---|---|---|
| core_clk setup | 8.138 ns, WNS >= 0 | -0.97 ns at slow (`u_ring.g_word[0].u_sram.read_addr[0]` to `u_ring.read_gray_q[7]`; next -0.49 ns, `u_traj.update_1` to `u_traj.gain[239]`); +3.27 ns at fast | not routed (-13.12 ns at global route, 10,501 overflows, repair skipped) | `signoff` slack, views |
| host_clk setup | 10.0 ns | -4.36 ns at slow (`u_ring.g_word[0].u_sram.write_addr[0]` to `u_ring.u_write_sync.d[8]`; 118 endpoints of both clocks miss, 65 ns in all); +2.99 ns at fast | not routed | `signoff` slack |
| Hold, func | >= 0 at every corner | +0.088 ns slow, +0.052 ns typical, +0.045 ns fast | not routed | `signoff` slack |
| Hold, shift | >= 0 at every corner | +0.088 ns slow, +0.052 ns typical, +0.045 ns fast | not routed | `signoff` slack |
| Cycles per sample | <= 8.0 | 8.0 (47,992 cycles / 5,999 samples) | 8.0 | bench `+test=workload` |
| Latency at zero delay | <= 48 core cycles | 44 | 44 | bench `+test=latency` |
| Cells | about 30,000 (lock: 60,000) | 98,126 cells in the synthesized netlist (49,023 logic cells, 8,438 registers) | 103,681 (c41a9af; its base: 99,071) | `signoff` size, synthesis report |
| Standard-cell area | 0.70 mm2 planned | 1.105 mm2 placed | not routed | `signoff` record |
| Utilization | 50% at RTL freeze | 58.9% final (standard cells without fill over the core less the macros) | 96.1% of the free placement area in global placement (base of the same run: 93.1%) | flow utilization report, placer log |
| Clock tree | fanout <= 8, macros ahead of the registers | core_clk 4.15 ns mean at slow (spread 1.06 ns), 1.72 ns at fast; host_clk 4.19 ns at slow (spread 0.48 ns), 1.73 ns at fast; history macro clock pins 0.77 to 0.81 ns ahead of their registers' mean at slow | -0.93 ns core, -0.40 ns host after the tree | flow tree report |
| Clock-pin slew | <= 150 ps at typical | 149 ps worst, none over | not routed | `signoff` clocks |
| Port registers | within 0.5 ns of the mean | core_clk 0.59 ns at slow (`u_hist.capture[5][12]`, 1 of 73); host and shift mode met | not routed | `signoff` clocks |
| Routing | Metal1 to Metal5, no violation | 4.41 m of wire, no violation | 10,501 overflows at global route | `signoff` routing, router log |
| Supply grid | one connected grid per net | clean | not routed | `signoff` grid |
| Antennas | none | 107 nets over the ratio (for example 310 against 200) | not routed | `signoff` antenna |
| Electrical | Liberty and macro limits | 30 slew pins at slow (worst 3.66 ns against 2.51), 13 at typical and 4 at fast on history `A_DIN[12]`; capacitance met | not routed | `signoff` electrical |
| DRC | clean | clean | not routed | `signoff` drc |
| LVS | clean | clean | not routed | `signoff` lvs |
| Power, static IR drop | <= 3% per rail | 108.6 mW on the workload; 0.23% worst (2.7 mV) | not routed | `signoff` power, ir |
| Bench, mutants, coverage | pass | 17 of 17 runs; mutants pass (two survivors in `hist_buf`); coverage pass | bench and design pass | `signoff` bench, mutants, coverage |
| Gate-level runs | every run on both netlists | 24 of 24 | not run | `signoff` gatesim |
| Equivalence | final = synthesized = RTL | 6 of 6 items | not run | `signoff` equiv |
| Scan, four-state | every chain shifts; no unknown control output | 8 of 8 chains on the final netlist (7 of 1,108 and 1 of 682 registers); four-state passed; each with its bad cases refused; every cell in an orientation its row allows | not run | flow `scan-sim-final`, `four-state` |

The worst paths at slow and fast, from the sign-off run's timing reports
of the same database (runs/excerpts/signoff_2c7b5a1_base.txt):

```
slow, setup  u_ring.g_word[0].u_sram.write_addr[0]_reg -> u_ring.u_write_sync.d[8]_reg  slack -4.361
slow, setup  u_ring.g_word[0].u_sram.read_addr[0]_reg  -> u_ring.read_gray_q[7]_reg     slack -0.971
slow, setup  u_traj.update_1_reg -> u_traj.gain[239]_reg                             slack -0.487
fast, hold   u_sts.entry_header[50]_reg -> u_sts.entry_header[81]_reg                slack +0.045
slow, hold   tap_gain[12]_reg -> u_hist.parameter_stage[0][12]_reg (shift mode)     slack +0.088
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

Each item below is a row of `signoff/pending` with the figure of the
sign-off run of 2c7b5a1; runs/closure_round5.rst gives the causes found.

- Setup at slow misses by 4.36 ns (host) and 0.97 ns (core), both on the
  ring's pointers: synthesis merged the write and read pointers with word
  0's macro-wrapper address registers, which lie by that macro, so each
  10-bit increment's gates drive long wires (0.05 to 0.13 pF at up to
  1.2 ns of slew) into the Gray registers. The ring address copies of the
  sixth round (T13) remove that structure, but no run with them has
  reached sign-off. The next core path is the gain step (-0.49 ns).
- 107 nets stay over the antenna ratio: legalization in a full placement
  area moves most new diodes over 20 um from their pins, where they are
  dropped.
- One core port register (`u_hist.capture[5][12]`) is clocked 0.59 ns
  after the mean, against 0.5 ns; the history buffer's gated tree reaches
  its read capture registers at all eight banks.
- 30 pins over the slew limit at slow, and history macro `A_DIN[12]` pins
  over the macro's limit at typical and fast.
- The final revision overflows at global route (10,501 overflows on
  c41a9af, 7,013 on 9048649, both seeded from the base's placement) and
  was not routed, signed off or written as views; the pin table of the
  integration notes is therefore not written. Global placement has 96% of
  its free area filled for it; the openings tried in the sixth round moved
  the overflow rather than removing it, and with the seventh round's router
  reserve it still overflows 8,169 times (32,103 without cell padding).
- With the ring address copies (T13) and the router's new reserve and
  passes, the base's routed database of b1fa52f read -3.52 ns core (the
  gain step, `update_1` to `gain[239]`) and -2.61 ns host (`cmd_tdata` to
  `reg_rdata`: the register address comes straight from the incoming
  command word) before the ECO. The ring pointers' paths read -0.54 ns
  (host) and -1.63 ns (core) there: synthesis merged each pointer into
  word 5's copy, at the north macro. That run has no sign-off verdict.
- The clock-tree stage moves a fifth of the cells (5,411 over 20 um on
  b1fa52f), and core setup drops by 1.5 ns or more between placement and
  the tree.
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
the result (every cell in an orientation its row allows, scan shift through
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
routing), `eco` (slew, setup, hold and
antenna repair on the extracted routed database, then every net routed
again, and two diode rounds; antenna jumpers on its global routes are off,
`JUMPER_ROUNDS` turns them on),
`touchup` (on the rerouted wires: hold in shift mode, then slew,
capacitance, setup sizing, functional hold and a second diode at each pin
still over the antenna ratio, and the routing of only the nets these
touched) and `final` (fill, database, DEF and GDS). `make grt` runs the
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
| `runs/` | run table and run records |
