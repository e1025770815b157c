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

![Base revision, final layout with fill; the global route's overflow in red](doc/images/bobr_ce_final.png)

**The design is not signed off.** The base revision has been taken from RTL
to GDS and through the whole sign-off once (`make signoff` from a clean
checkout, commit 8b96e9d). The verdict was SIGNOFF OPEN, not PASS: 21 checks
passed, and every check that failed is on the open-item list. Two rounds of
closure followed (runs/ closure records). The first made the flow's timing
equal the sign-off's and changed the floorplan, clock tree, macro ties and
antenna protection. The second restructured the RTL's long paths, fixed a
clock select that the tree builder cloned, thinned the supply stacks over
the upright macros, and laid the north ring macro flat, which took global
route after the clock tree from 6,820 overflows to none. No sign-off run
has been completed on either round, so the figures below are still the
first pass's.

## Targets and results

The table gives each target of the specification against the third
`make signoff` run of the pass, at commit 8b96e9d. The pass started from a
clean checkout, and runs two and three continued in it from the first stage
whose inputs had changed. Later commits fix the outline setting at the
value that run derived and rename the macro clock branches, which the ECO
stage had already renamed. Timing is with extracted parasitics, propagated clocks,
5% derates and the specification's uncertainty, at the slow (1.08 V, 125 C),
typical and fast (1.32 V, -40 C) corners.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup | 8.138 ns, WNS >= 0 | -2.63 ns at slow (124 endpoints, worst CORDIC stage to rotated_y); met at typical (+1.72) and fast | `signoff` slack |
| host_clk setup | 10.0 ns | met | `signoff` slack |
| Hold, func | >= 0 at every corner | met at every corner (+0.004 ns worst, fast) | `signoff` slack |
| Hold, shift | >= 0 at every corner | -1.27 ns slow, -0.59 ns fast on the ring write synchronizer; output hold -0.42 ns at sts_tdata | `signoff` slack |
| Cycles per sample | <= 8.0 | 8.0 (47,992 cycles / 5,999 samples) | bench `+test=workload` |
| Latency at zero delay | <= 48 core cycles | 44 | bench `+test=latency` |
| Cells | about 30,000 (lock: 60,000) | 49,522 logic cells after synthesis, 8,360 flops; 61,206 placed with tree, repair, diodes and ties | `signoff` size, placement |
| Standard-cell area | 0.70 mm2 planned | 0.937 mm2 with scan flops after synthesis, 1.069 mm2 placed | flow synthesis, `signoff` placement |
| Utilization, base | 50% at RTL freeze | 49.9% at floorplan, 57.0% final (standard cells without fill over the core less the macros) | flow floorplan; utilization report of `flow/final.tcl`, added after the run and run on its final database |
| Clock tree | fanout <= 8, macros ahead of the registers | core_clk insertion 4.00 ns mean at slow (spread 0.94 ns), 1.82 ns at fast, host_clk 2.92 ns at slow (spread 0.92 ns); macro clock pins ahead of the registers' mean by 1.62 to 2.21 ns (core_clk) and 0.50 to 0.94 ns (host_clk) at slow, 0.16 to 0.97 ns at fast | `flow/final.tcl` tree report |
| Clock-pin slew | <= 150 ps at typical | 490 ps on 2 of 8,360 clock pins, the rest within | `signoff` clocks |
| Port registers | within 2% of the period or 300 ps of the mean (3% or 500 ps with macros) | met in func; 1.26 ns in shift (test_clk) against 1.2 ns | `signoff` clocks |
| Routing | Metal1 to Metal5, no violation | 4.58 m of wire, 1 Metal5 short left by the router | `signoff` routing |
| Antennas | none | 26 nets over the ratio (worst 483 against 200) | `signoff` antenna |
| DRC, LVS | clean | 396 NW.b1 markers, all inside three SRAM macros; 1 short (the router's) | `signoff` drc, lvs |
| Power, static IR drop | <= 3% per rail | 107.3 mW on the workload; 0.21% (2.5 mV) static drop, fed at the TopMetal2 crossings | `signoff` power, ir |
| Bench, mutants, coverage | pass | 12 of 12 runs; mutants 30/30 and 19/20; lines 97.7%, branches 97.2% | `signoff` bench, mutants, coverage |
| Gate-level runs | every run on both netlists | 24 of 24 (12 runs on each netlist, four starts each) | `signoff` gatesim |
| Equivalence | final = synthesized = RTL | proved (25 of 29,774 compare points by 20,000 random cycles), scan_en and test_mode at 0 | `signoff` equiv, rtl |

The SDC sets no clock-path slew limit, so the project has no clock-slew
script of its own; the tool's clocks check judges the clock pins at the
typical corner.

The final revision's bench (`designs/bobr_ce_final.json`, with `+test=final_noise`)
passes with the same latency of 44 cycles. It has been synthesized and
placed to global placement only, with its pins copied from the first pass's
database.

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

The base revision misses its targets in these places. Each is a row of
`signoff/pending` with its figure. The first pass's record and the two
closure records in runs/ give the causes found so far. The sign-off figures
are still those of the first pass, since no `make signoff` has run to the
end on the closure changes.

- Setup at the slow corner missed by 2.63 ns on the first pass (124
  endpoints). The paths with a cause in the RTL are restructured (design
  review, timing review), and the flow reads the same slack as sign-off on
  the same database. With the flat north ring, global route after the tree
  reads -1.16 ns (core_clk, 214 endpoints) and -0.82 ns (host_clk), with no
  overflow (commit 67bd81a). The routed ECO has not yet run on it.
- The host input path from `sts_tready` to `sts_tdata` misses by 0.8 to
  1.2 ns after the tree: the locked input budget leaves 5.5 ns for a hold
  buffer and 14 cells of logic.
- The core register tree spreads over 1.0 ns at slow on 67bd81a (target
  0.3 ns), and the macros lead their registers by 0.57 to 0.73 ns. Neither
  has been judged by a sign-off run.
- One Metal5 short and 26 antenna nets were left on the first pass. The
  reroute now repeats the diode insertion twice, and every SRAM signal pin
  has a diode, not yet judged.
- The 396 NW.b1 markers came from back-to-back macro gaps of 0.30 and
  0.76 um. The floorplan now keeps 1.8 um there; no DRC run has confirmed it.
- The macro pins' slew and capacitance misses came from shared tie cells.
  Each pin group now has its own tie cell, not yet judged.
- The final revision has been synthesized and placed with the base's pins
  (to global placement only), and its sign-off configuration holds the
  frozen comparison. It has not been routed or signed off, and release 1.0
  has not been made.
- The cell count is about 1.6 times the estimate. The interpolator's six
  multipliers and the trajectory state and pending registers dominate it.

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

This runs the reference model's tests, `signoff run --only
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
the result (scan shift through every chain of the final netlist with
`scan_out` held low in functional mode, the four-state run, both with their
self-tests, and the clock-tree, utilization and slack reports of
`flow/final.tcl`), and then `signoff run signoff/bobr_ce.toml` with
every check in both modes at both corners. It fails while the sign-off verdict
is FAIL. Stages are rebuilt when the content of their inputs changes, so a
second run continues from the first stage that changed. Make `build/` a link to
a folder outside the checkout to keep results between checkouts.

The stages are `synth`, `floorplan`, `macros`, `pins`, `scan`, `pdn`, `gpl`,
`place`, `chains` (scan stitching), `cts` (clock trees and repair), `route`
(global and detailed routing with antenna repair), `eco` (repair on the routed
database) and `final` (fill, database, DEF and GDS). `make grt` runs the
global-route trial on the placed database without a clock tree.

`REVISION=final` builds the final revision into `build/final` with the same
settings and outline, its pins copied from the base's final database
(`PINS_FROM`, by default `build/flow/final/bobr_ce.odb`), and signs it off
with `signoff/bobr_ce_final.toml`. `make views` writes the hand-off views of
the revision's final database into `build/views/REVISION`, as described in
section 5 of the integration notes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level self-checking testbench (Verilator) |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/cases/` | generated vectors and the floorplan check's bad input |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, macro, pin, scan, power, placement, clock-tree, route, ECO and GDS scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
