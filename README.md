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
163fb2a, whose flow is that of 6c18bec. From one clean clone the base
revision was built by `make signoff THREADS=7`, and
`signoff run signoff/bobr_ce.toml --release` at 163fb2a gave SIGNOFF FAIL
with 26 checks passed, failing on the open items of antenna, slack, clocks
and electrical (runs/excerpts/release_1.0_base.txt). Routing, DRC, LVS, the
supply grid and IR drop were clean in that run.

The last sign-off run is that of 2c7b5a1 (`signoff run --record` on a
clean clone): SIGNOFF OPEN, 24 checks passed, open on antenna, slack,
clocks and electrical (runs/excerpts/signoff_2c7b5a1_base.txt).
`signoff/pending`, runs/signoff.csv and the targets table below hold its
figures. No later run has reached sign-off. The run of b1fa52f (seventh
round) was stopped in its reroute, and the run of e8ad34f (eighth round,
RTL T15 to T17 and the ring pointers kept apart) was stopped in its first
detailed routing at the 41st pass, with 3 violations left from the 33rd
pass on. At global route e8ad34f read -1.03 ns (core) and -0.66 ns (host),
against -2.94 and -1.52 ns for b1fa52f (runs/closure_round8.rst). A clean
run of 42e73a2 repeated its placement and clock tree to the last digit but
not its global route (-1.22 and -0.60 ns, hold -0.54 ns at fast), and was
still in detailed routing when the round ended.

The final revision has never been routed to the end. With the flow of this
round its global route left 8,290 overflows in 3,296 congested boxes, nearly all at
the band's east end (x 1,800 to 2,400 um, y 0 to 800 um), on the
trajectory unit's pending registers and the ring's head and data nets. It
has no sign-off verdict, no hand-off views and no pin table. A trial with
the trajectory unit's sums kept out of synthesis's generic ABC pass left
1,090 overflows (runs/closure_round8.rst, section 2), which is the lead
for the next round.

Each closure round has a record in runs/ with the tool's lines, the cause
found, the fix and the figures before and after:

| Round | Record | Main changes | Outcome |
|---|---|---|---|
| 4 | runs/closure_round4.rst | gated clock branches balanced; RTL T8 to T10 | release 1.0 run: -1.67 ns core, -4.77 ns host |
| 5 | runs/closure_round5.rst | RTL T11, T12; touch-up round after the reroute | run of 2c7b5a1: SIGNOFF OPEN, 24 checks passed |
| 6 | runs/closure_round6.rst | ring address copies (T13); antenna jumpers | base run of c41a9af overflowed (430), not signed off |
| 7 | runs/closure_round7.rst | router reserve and 15 congestion passes; jumpers off | base run of b1fa52f routed clean, reroute stopped |
| 8 | runs/closure_round8.rst | RTL T15 to T17; ring pointers kept; reroute of the ECO's nets only | run of e8ad34f: -1.03 / -0.66 ns at global route (b1fa52f: -2.94 / -1.52); its first detailed routing was stopped at 3 violations |

## Targets and results

The table gives each target of the specification against the sign-off
run of 2c7b5a1 for the base revision (`signoff run --record` on a clean
clone; the release run of 163fb2a is in runs/excerpts/release_1.0_base.txt)
and the trial of e8ad34f for the final revision, which was taken to global route only.
Timing is with extracted parasitics, propagated clocks, 5% derates and the
specification's uncertainty, at the slow (1.08 V, 125 C), typical and fast
(1.32 V, -40 C) corners. `signoff` figures come from that run; `flow`
figures from the reports of `flow/final.tcl` and of `make views` on the
same database.

| Target | Specification | Base revision | Final revision | Source |
|---|---|---|---|---|
| core_clk setup | 8.138 ns, WNS >= 0 | -0.97 ns at slow (`u_ring.g_word[0].u_sram.read_addr[0]` to `u_ring.read_gray_q[7]`; next -0.49 ns, `u_traj.update_1` to `u_traj.gain[239]`); +3.27 ns at fast | not routed (-5.83 ns at global route, 8,290 overflows, repair skipped) | `signoff` slack, views |
| host_clk setup | 10.0 ns | -4.36 ns at slow (`u_ring.g_word[0].u_sram.write_addr[0]` to `u_ring.u_write_sync.d[8]`; 118 endpoints of both clocks miss, 65 ns in all); +2.99 ns at fast | not routed | `signoff` slack |
| Hold, func | >= 0 at every corner | +0.088 ns slow, +0.052 ns typical, +0.045 ns fast | not routed | `signoff` slack |
| Hold, shift | >= 0 at every corner | +0.088 ns slow, +0.052 ns typical, +0.045 ns fast | not routed | `signoff` slack |
| Cycles per sample | <= 8.0 | 8.0 (47,992 cycles / 5,999 samples) | 8.0 | bench `+test=workload` |
| Latency at zero delay | <= 48 core cycles | 44 | 44 | bench `+test=latency` |
| Cells | about 30,000 (lock: 60,000) | 98,126 cells in the synthesized netlist (49,023 logic cells, 8,438 registers) | 104,311 (e8ad34f; its base: 99,732) | `signoff` size, synthesis report |
| Standard-cell area | 0.70 mm2 planned | 1.105 mm2 placed | not routed | `signoff` record |
| Utilization | 50% at RTL freeze | 58.9% final (standard cells without fill over the core less the macros) | 96.8% of the free placement area in global placement (base of the same run: 93.2%) | flow utilization report, placer log |
| Clock tree | fanout <= 8, macros ahead of the registers | core_clk 4.15 ns mean at slow (spread 1.06 ns), 1.72 ns at fast; host_clk 4.19 ns at slow (spread 0.48 ns), 1.73 ns at fast; history macro clock pins 0.77 to 0.81 ns ahead of their registers' mean at slow | -0.67 ns core, -0.71 ns host after the tree | flow tree report |
| Clock-pin slew | <= 150 ps at typical | 149 ps worst, none over | not routed | `signoff` clocks |
| Port registers | within 0.5 ns of the mean | core_clk 0.59 ns at slow (`u_hist.capture[5][12]`, 1 of 73); host and shift mode met | not routed | `signoff` clocks |
| Routing | Metal1 to Metal5, no violation | 4.41 m of wire, no violation | 8,290 overflows at global route | `signoff` routing, router log |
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

The first four items are rows of `signoff/pending` with the figures of the
sign-off run of 2c7b5a1 (runs/closure_round5.rst gives the causes found);
the rest come from the later runs named.

- Setup at slow misses by 4.36 ns (host) and 0.97 ns (core) on 2c7b5a1,
  both on the ring's pointers, which synthesis had merged into one macro
  wrapper's address registers. Synthesis now keeps the pointers apart
  (design review, T13), and with RTL T15 to T17 (the register read, the
  status report and the gain step) the run of e8ad34f read -1.03 ns (core)
  and -0.66 ns (host) at global route, against -2.94 and -1.52 ns for
  b1fa52f. Its worst core paths there are the interpolator's third
  coefficient, which pays 0.68 ns of clock skew, and the trajectory unit's
  delay step; its worst host paths run from `cmd_tvalid` to `cmd_tready`
  and the status queue's clock gates. No run with these changes has
  reached sign-off.
- 107 nets stay over the antenna ratio: legalization in a full placement
  area moves most new diodes over 20 um from their pins, where they are
  dropped.
- One core port register (`u_hist.capture[5][12]`) is clocked 0.59 ns
  after the mean, against 0.5 ns; the history buffer's gated tree reaches
  its read capture registers at all eight banks.
- 30 pins over the slew limit at slow, and history macro `A_DIN[12]` pins
  over the macro's limit at typical and fast.
- The final revision overflows at global route (8,290 times on e8ad34f,
  7,736 of them at the band's east end) and has never been routed to the
  end, signed off or written as views, so the pin table of the integration notes is
  not written. Keeping the trajectory unit's sums out of synthesis's
  generic ABC pass took it to 1,090 overflows (and the base from 99 to 13)
  but cost 0.35 ns of core setup on the base at global route; its detailed
  routing stood at 3,152 violations after nine passes and was stopped.
- Detailed routing converges slowly at the band's east end: the first
  routing of e8ad34f held 3 violations from its 33rd pass on. The flow now
  stops after 32 passes and routes the nets left in violation again
  (runs/closure_round8.rst, section 5); no full run has used it yet.
- The reroute after the ECO now routes only the nets the ECO touched. On
  the ECO database of b1fa52f that took an hour instead of more than two,
  but the rerouted nets detour, and setup read -4.20 ns (core) and
  -4.10 ns (host) afterwards, against -3.52 and -2.61 ns before the ECO.
- The core registers' arrivals spread over 0.81 ns at slow after the tree
  on e8ad34f, and the clock-tree stage moves a fifth of the cells (5,411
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
routing, after which the nets still in violation are routed again from a
new global route), `eco` (slew, setup, hold and antenna repair on the
extracted routed database, then the nets it touched routed again around
the others' wires, and two diode rounds; antenna jumpers on its global
routes are off, `JUMPER_ROUNDS` turns them on),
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
