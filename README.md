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

![Placed base revision with the global-route overflow in red](doc/images/bobr_ce_grt.png)

**The design is not signed off.** The base revision has been taken through
placement and a global-route trial. Clock tree, detailed routing, GDS and the
full `signoff` run have not been done yet.

## Targets and results

The table gives each target of the specification against the latest measured
figure. Timing figures are at the slow corner (1.08 V, 125 C) with 5% derates,
0.25/0.30 ns setup uncertainty, scan flops and clock gates in, and ideal
clocks (no clock tree yet). Timing, utilization and overflow come from a
`make grt` run of the committed flow, scan stitching included (Runs table in runs/,
last rows).

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup | 8.138 ns, WNS >= 0 at sign-off; placed within 5% (>= -0.41 ns) | placed WNS +0.072 ns (an earlier placement of the same netlist gave -0.097 ns); -0.71 ns after global route | `make grt`, Runs table |
| host_clk setup | 10.0 ns | placed +0.94 ns, +0.79 ns after global route | same run |
| Hold | >= 0 at slow and fast | -0.655 ns with ideal clocks (SRAM input hold), not repaired yet | same run |
| Cycles per sample | <= 8.0 | 8.0 (47,992 cycles / 5,999 samples) | `+test=workload` |
| Latency at zero delay | <= 48 core cycles | 44 | `+test=latency` |
| Cells | about 30,000 (lock: 60,000) | 49,453 after synthesis without ABC buffers, 8,360 flops | flow synthesis |
| Standard-cell area | 0.70 mm2 planned | 0.937 mm2 with scan flops | flow synthesis |
| Utilization, base | 50% at RTL freeze | 49.9% at floorplan, 53.0% placed | `make check-floorplan` |
| Outline | L, notch a quarter of the box | die box 2,325.1 x 2,328.5 um, core box 2,305.0 x 2,305.8 um, notch about 1,152 um square | flow floorplan |
| Routability | no overflow | global-route overflow 556 (Metal3 31, Metal4 151, Metal5 374) with the scan chains, 319 without | route trial, Runs table |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 set, checked | `make check-floorplan` |
| Static IR drop | <= 3% per rail | not run | . |
| DRC, LVS, antennas | clean | not run (no routed layout) | . |
| Bench, mutants, coverage | pass | 12 of 12 runs; mutants 30/30 and 19/20; lines 97.7%, branches 97.2% | `signoff run --only lock,design,bench,mutants,coverage` |

The final revision's bench (`designs/bobr_ce_final.json`, with `+test=final_noise`)
passes with the same latency of 44 cycles. It has not been synthesized.

## Open items

- Placed setup meets the 5% target, but the worst path (the interpolator's
  products) moves by up to 1 ns between placements of the same netlist. It needs one more pipeline register, which moves the
  strobe-to-output latency from 36 to 37 cycles (45 against the limit of 48).
- Global route still overflows 556 times, thinly over the south macros.
  Arrangement trials are recorded in runs/.
- Clock trees, hold repair (the SRAM input hold needs the early macro clocks
  of the plan), detailed routing, GDS and `make signoff` are not built yet.
- The eight scan chains are stitched after placement and shift correctly in
  an Icarus run of the stitched netlist (`make scan-sim`, with its self-test
  `make scan-sim-selftest`). The seven core chains hold 1,099 to 1,100 flops,
  but the host chain holds all 666 host flops, so the 10% balance between the
  host chain and the core chains is missed.
- The cell count is about 1.6 times the estimate. The interpolator's six
  multipliers and the trajectory state and pending registers dominate it. The
  history depth (accepted 2,048 to 4,096) hardly moves the cell count, so it
  stays at 4,096.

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
the result (scan shift through every chain of the final netlist, the four-state
run, both with their self-tests, and the clock-tree, utilization and slack
reports of `flow/final.tcl`), and then `signoff run signoff/bobr_ce.toml` with
every check in both modes at both corners. It fails while the sign-off verdict
is FAIL. Stages are rebuilt when the content of their inputs changes, so a
second run continues from the first stage that changed. Make `build/` a link to
a folder outside the checkout to keep results between checkouts.

The stages are `synth`, `floorplan`, `macros`, `pins`, `scan`, `pdn`, `gpl`,
`place`, `chains` (scan stitching), `cts` (clock trees and repair), `route`
(global and detailed routing with antenna repair), `eco` (repair on the routed
database) and `final` (fill, database, DEF and GDS). `make grt` runs the
global-route trial on the placed database without a clock tree.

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
