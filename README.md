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

![Base revision, final layout with fill, clean run of 67bd81a](doc/images/bobr_ce_final.png)

**The design is not signed off, and release 1.0 has not been made.** The
last sign-off run is still the clean `make signoff` of the base revision at
commit 67bd81a (12 threads, empty build folder): SIGNOFF FAIL with 20 checks
passed, and SIGNOFF OPEN with 21 passed once the open items were brought up
to date and the figures recorded. The table below and `signoff/pending`
give that run's figures.

The third closure round (runs/closure_round3.rst) traced that run's misses
on its own databases and changed the flow and the RTL: every ECO
legalization keeps unchanged cells in place, a cell against its row's
orientation (the cause of the supply short, the grid and IR faults and the
LVS short) is flipped and checked (`make orientation`), every net is routed
again after the ECO (which removed the ECO's detours: -3.63 to -1.44 ns on
the same database), the ECO repairs slew and capacitance, every data port
has a buffer, far clock sinks get their own buffer, two long paths were
restructured in the RTL with proofs of equivalence, and the loaded time's
low word has a two-cycle path with an assertion. A clean run of 0906316
with all of it was stopped during the reroute after the ECO, before
sign-off: its clock tree spread over 1.94 ns at global route (0.80 ns on
67bd81a), routing read -5.06 ns with an ECO estimate of -1.74 ns, and the
reroute after the ECO's 678 hold buffers still had 2,285 violations after
seven passes. The
final revision has been placed (to global placement) but not routed in this
flow. The first full pass (8b96e9d) and three rounds of closure led here,
and runs/ holds their records.

## Targets and results

The table gives each target of the specification against the clean run of
67bd81a, the last run with a sign-off; the flow has changed since (see
above), and no run of the current flow has reached sign-off. Timing is with extracted parasitics, propagated clocks, 5% derates
and the specification's uncertainty, at the slow (1.08 V, 125 C), typical
and fast (1.32 V, -40 C) corners. The sign-off run named `signoff` in the
table is that run's; `flow` figures come from the reports of
`flow/final.tcl` on the same database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup | 8.138 ns, WNS >= 0 | -4.20 ns at slow (76 endpoints, 38.2 ns in all; worst `time_load_value[3]` to `u_seq.next_time[39]`, the next path about 2 ns better); +1.06 ns at typical, +3.13 ns at fast | `signoff` slack |
| host_clk setup | 10.0 ns | -0.47 ns at slow (13 endpoints, `sts_tready` to `sts_tdata`) | flow final report |
| Hold, func | >= 0 at every corner | +0.022 ns slow, -0.004 ns typical (1 endpoint, `scan_in[5]`), -0.038 ns fast (2 endpoints) | `signoff` slack |
| Hold, shift | >= 0 at every corner | +0.026 ns slow, -0.007 ns typical, -0.038 ns fast | `signoff` slack |
| Cycles per sample | <= 8.0 | 8.0 (47,992 cycles / 5,999 samples) | bench `+test=workload` |
| Latency at zero delay | <= 48 core cycles | 44 | bench `+test=latency` |
| Cells | about 30,000 (lock: 60,000) | 49,360 logic cells after synthesis, 8,406 registers; 62,646 placed with tree, repair, diodes and ties | `signoff` size, placement |
| Standard-cell area | 0.70 mm2 planned | 1.082 mm2 placed | `signoff` placement |
| Utilization, base | 50% at RTL freeze | 57.7% final (standard cells without fill over the core less the macros) | flow utilization report |
| Clock tree | fanout <= 8, macros ahead of the registers | core_clk 3.87 ns mean at slow (spread 0.94 ns), 1.61 ns at fast; host_clk 3.81 ns at slow (spread 0.58 ns), 1.56 ns at fast; macro clock pins ahead of their registers' mean by 0.71 to 0.85 ns (core_clk) and 0.58 to 0.78 ns (host_clk) at slow | flow tree report |
| Clock-pin slew | <= 150 ps at typical | 358 ps worst, 26 of 8,406 clock pins over | `signoff` clocks |
| Port registers | within 2% of the period or 300 ps of the mean (3% or 500 ps with macros) | met in both modes (0.29 ns) | `signoff` clocks |
| Routing | Metal1 to Metal5, no violation | 4.47 m of wire, no router violation; 1 VDD to VSS short on Metal1 at a cut-off hold buffer | `signoff` routing |
| Supply grid | one connected grid per net | one cut-off hold buffer on each net | `signoff` grid |
| Antennas | none | 1 net over the ratio (538.9 against 200) | `signoff` antenna |
| DRC | clean | clean (0 violations) | `signoff` drc |
| LVS | clean | 1 VDD to VSS short at a filler cell | `signoff` lvs |
| Power, static IR drop | <= 3% per rail | 108.7 mW on the workload; the drop was not computed, since neither supply net is in one piece | `signoff` power, ir |
| Bench, mutants, coverage | pass | 17 of 17 runs; mutants 100% and control 90%; lines 97.8%, branches 96.6% | `signoff` bench, mutants, coverage |
| Gate-level runs | every run on both netlists | 24 of 24 | `signoff` gatesim |
| Equivalence | final = synthesized = RTL | passed (6 of 6 items) | `signoff` equiv, rtl |
| Scan, four-state | every chain shifts; no unknown control output | 8 of 8 chains on the final netlist, `scan_out` low in functional mode; four-state passed; each with its bad cases refused | flow `scan-sim-final`, `four-state` |

The worst paths, from the flow's final report on the same database
(runs/excerpts/clean_67bd81a_paths.txt holds them in full):

```
slow, setup  time_load_value[3]_reg/CLK -> u_seq.next_time[39]_reg/D
             arrival 15.922  required 11.720  slack -4.202 (VIOLATED)
             _176333_/Y (nor2_2) 0.195 pF, 1.183 ns; _176338_/Y (nand3_1) 1.469 ns
fast, hold   u_traj.u_pending.g_tap[1].entry_segment[23]_reg/CLK
             -> hold24144 (dlygate4sd3_1) -> u_seq.next_time[37]_reg/SCD
             arrival 1.824  required 1.862  slack -0.038 (VIOLATED)
```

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
`signoff/pending` with the figure of the clean run of 67bd81a; the closure
records of the second and third rounds give the causes found.

- Setup at slow misses by 4.20 ns on 67bd81a. Most of that came from the
  ECO's reroute, which the flow no longer does that way. On the clean run of
  0906316 (stopped before sign-off) routing read -5.06 ns, led by one gate
  driving 0.55 pF to `slot_sample[31]`, and the ECO estimated -1.74 ns; the
  core clock tree spread over 1.94 ns there, cause not found.
- The host input path from `sts_tready` to `sts_tdata` missed by 0.47 ns
  on 67bd81a; the RTL now reaches that register only through its load
  enable (design review, row T6), and the host clock read +0.37 ns at
  placement and -0.45 ns at global route on 0906316 (other host paths).
- Hold missed by 0.038 ns at fast on 67bd81a. The ECO now repairs with a
  0.10 ns margin; not yet judged after routing.
- The VDD to VSS short on Metal1, the grid's cut-off pieces, the IR stop
  and the LVS short all come from one hold buffer in the wrong orientation
  for its row on 67bd81a. The flow now flips such cells and checks the
  final database; not yet judged by a sign-off run.
- 26 clock pins over 150 ps at typical, 46 pins over the slew limit and 8
  over the capacitance limit at slow, 56 ports without a buffer and one net
  over the antenna ratio on 67bd81a. The flow now buffers far clock sinks
  and every data port and repairs slew on the routed wires; not yet judged.
- The core register tree spreads over 0.94 ns at slow on 67bd81a and
  1.94 ns at global route on 0906316 (target 0.3 ns).
- The final revision has been synthesized and placed with the base's pins
  (to global placement only), and its sign-off configuration holds the
  frozen comparison. It has not been routed or signed off, no hand-off view
  has been written from a routed database of the current flow, the pin
  table of the integration notes is not written, and release 1.0 has not
  been made.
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
again) and `final` (fill, database, DEF and GDS). `make grt` runs the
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
| `tests/cases/` | generated vectors, the bad inputs of the flow's checks, and the earlier RTL forms with the equivalence scripts |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, macro, pin, scan, power, placement, clock-tree, route, ECO and GDS scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
