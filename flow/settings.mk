# ============================================================================
# settings.mk : flow settings for bobr_ce, by stage
# ============================================================================

# ---------------------------------------------------------------- platform
export PLATFORM_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTER    := RM_IHPSG13_2P_512x32_c2_bm_bist
export TECH_LEF       := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF         := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_LEF       := $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
export LIB_SLOW       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_FAST       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_LIB_SLOW  := $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export SRAM_LIB_FAST  := $(SRAM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export SITE           := CoreSite

# ---------------------------------------------------------------- parasitics
# Capacitance scale of each corner's extraction and wire estimates, the
# sign-off's own: max RC at the slow corner, min RC at the fast one, read
# from the C_UNIT of its SPEF files.
export RC_SCALE       := slow 1.12 fast 0.88

# ---------------------------------------------------------------- synthesis
# Mapped against the slow corner, where setup is judged. The ABC script
# named for area maps for delay (map -B 0.9); the other one maps for area.
export TOP            := bobr_ce
export SYNTH_LIB      := $(LIB_SLOW)
export ABC_SCRIPT     := $(FLOW_HOME)/scripts/abc_area.script
# ABC is given the clock period as its delay target (-D), but the script
# file above does not read it: Yosys puts the target only into its own
# scripts and inline ones, and a script file runs as written. The
# trajectory unit synthesized alone with 8,138, 4,000 and 3,000 ps gave the
# same netlist (runs/closure_round7.rst). So the 4,500 ps target tried on
# the release attempts (with placement and tree repair margins of 0.20 and
# 0.40 ns, +0.21 ns at placement) changed only the margins.
export ABC_PERIOD_PS  := 8138
export ABC_DRIVER     := sg13g2_buf_4
export ABC_LOAD_FF    := 6.0
# Clock gates come only from the RTL's clk_gate wrapper, and scan flops only
# from the scan stage.
export DONT_USE       := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
                         sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 \
                         sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
export TIEHI          := sg13g2_tiehi L_HI
export TIELO          := sg13g2_tielo L_LO

# ---------------------------------------------------------------- constraints
export SDC_FUNC       := constraints/func.sdc
export SDC_SHIFT      := constraints/shift.sdc

# ---------------------------------------------------------------- floorplan
# Core side C of the square bounding box, the notch taking NOTCH_FRAC of C
# in x and y (a quarter of the box at 0.5):
#   core area  A = C^2 (1 - NOTCH_FRAC^2)
#   free area  F = A - 14 x 685.49 x 219.77 um2
#   FP_UTIL    = cell area after scan replacement / F
# so C = sqrt((cells / FP_UTIL + macros) / (1 - NOTCH_FRAC^2)), rounded up
# to the row grid. FP_CORE_SIDE fixes C at RTL freeze; empty derives it.
# 2,304.48 um reproduces the outline derived from the frozen RTL's netlist.
export FP_UTIL        := 0.50
export FP_CORE_SIDE   := 2304.48
export NOTCH_FRAC     := 0.50
export CORE_MARGIN    := 10.08
export ROW_HEIGHT     := 3.78
export TIE_FANOUT     := 8

# Macro arrangement (flow/arrangement.py): one layer of macros along the
# south and west core edges in facing pairs, a channel between the pin edges
# and pairs abutted back to back; a strip of MACRO_CHANNEL between the two
# layers takes the corner pair's channel into the logic band, and two ring
# macros lie flat against the notch. The core's spare width widens the south
# channels up to 80 um. Soft blockages keep logic out of every channel, the
# strip between the layers (unless STRIP_OPEN), the strip left east of the
# south layer and the sample gap above its register rows. The die is a true
# L (an OpenDB polygon).
export MACRO_CHANNEL  := 70.0
export SAMPLE_GAP     := 100.0
# Rows are cut MACRO_HALO around each macro. 10 um cost about 63,000 um2 of
# free area outside the blockages, 4 um about 31,500 (flow/macros.py
# geometry on the final revision's 5_pdn of 9048649); the read capture
# registers and macro diodes sit 2 um outside it. With 4 um and the strip
# between the layers open, global route overflowed more, not less (1,986
# for the base on 245d0ca, against 410 on 21a3fab): cells then crowded the
# macros' pin edges.
export MACRO_HALO     := 10.0
# 1 opens the strip between the macro layers to logic (flow/macros.py).
export STRIP_OPEN     := 0
# Height and westward reach of the soft blockage over the band's rows above
# the east-most south macro and its channel's mouth (flow/macros.py).
export MOUTH_STRIP    := 60.0
export MOUTH_WEST     := 0.0
# The pins keep clear of the macro edges by this much (the halo of the
# runs that froze them), so that the pins do not move with the halo.
export PIN_INSET      := 10.0

# ---------------------------------------------------------------- pins
export PIN_LAYER_H    := Metal3
export PIN_LAYER_V    := Metal2
export HOST_PIN_SPAN  := 400.0
export WEST_PIN_SPAN  := 200.0

# ---------------------------------------------------------------- power
export PDN_TM1_WIDTH  := 2.2
export PDN_TM1_PITCH  := 75.6
export PDN_M5_WIDTH   := 2.2
export PDN_M5_PITCH   := 30.0
# Upright macros keep one via stack in PDN_STACK_KEEP along each TopMetal1
# stripe, so that Metal5 keeps tracks across them.
export PDN_STACK_KEEP := 4

# ---------------------------------------------------------------- placement
# The logic fills about half of the free area. At a target density of 0.60
# the placer spread it over all of that area, and the interpolator's
# products ran 0.26 pF wires (placed WNS -5.3 ns); at 0.90 each unit stays
# compact (-0.55 ns) and the free area is left as open space. With the
# sample gap and the strip between the macro layers closed to logic, the
# history bank logic moves into the band, and 0.95 keeps the interpolator
# compact enough to hold -0.20 ns (0.90 gave -1.61 ns there).
export PLACE_DENSITY  := 0.95
# sites of padding on each side of a cell in global placement
export PLACE_PAD      := 1
# Setup margins of the repairs on placement estimates, as on the clean run
# of 67bd81a (see ABC_PERIOD_PS for the 0.20 and 0.40 ns tried). There the
# worst slack fell by 0.6 ns from the tree to global route and by 0.5 ns
# more once extracted; the repair at global route keeps a margin instead.
export PLACE_SETUP_MARGIN := 0.05
# Slew and capacitance repair aims below Liberty's limits (2.51 ns and
# 0.30 pF at slow) by these percentages. At 10% the routed clean run of
# 0906316 kept buffers driving 0.29 to 0.38 pF at 0.9 to 1.2 ns of slew on
# its worst paths; 60% repairs to about 1.0 ns.
export SLEW_MARGIN        := 60
export CAP_MARGIN         := 20
export CTS_SETUP_MARGIN   := 0.05
# share of failing endpoints that setup repair works on, and its passes
export REPAIR_TNS     ?= 100
export REPAIR_PASSES  ?= 60
export SIGNAL_LAYERS  := Metal2-Metal5
export TOP_SIGNAL_LAYER := Metal5
# Clock nets are routed on Metal4 and Metal5, whose resistance (0.63 and
# 0.68 ohm/um in the platform's values) is a quarter of Metal2's (2.54),
# the value that the platform gives clock wires. On Metal2 to Metal5 the
# core registers' arrivals spread over 0.74 ns at slow after the tree and
# 1.32 ns at global route on the run of 42e73a2.
export CLOCK_LAYERS   := Metal4-Metal5

# ---------------------------------------------------------------- route trial
# Capacity that the router keeps back on each layer for the detailed router.
# Metal2 carries the cells' pins and the macros' pins, so it keeps the most.
# Global placement's routability mode reads its own (PLACE_ADJUST), the
# values with which the placement was judged in every run up to c41a9af.
# The router's reserve on Metal3 to Metal5 is smaller than that: on the
# clock-tree database of c41a9af the old reserve left 430 overflows, all of
# one or two tracks in a box (horizontal, at the band's east end), and the
# detailed router then cleared them in 14 passes, so the old reserve
# understated what the layers hold; the kit's own flow keeps 5% on every
# layer. With these values the same database left 33 (runs/closure_round7.rst).
export PLACE_ADJUST   := Metal2 0.50 Metal3 0.35 Metal4 0.20 Metal5 0.15
export GRT_ADJUST     := Metal2 0.50 Metal3 0.20 Metal4 0.10 Metal5 0.05
# Overflow repair passes. On that database 50 passes left 33 overflows but
# detoured two nets of the trajectory unit's delay selection, 70 um apart at
# their pins, down the macro channels (0.52 and 0.61 pF, -17.9 ns); 15
# passes left 55 overflows and no such detour (-2.94 ns), and 5 left 503.
export GRT_ITERATIONS := 15
# Reserve of the global router when it routes an ECO's nets around the
# routed wires (set_eco_routing in flow/load.tcl): none, since the routed
# wires already count as used tracks.
export ECO_GRT_ADJUST := Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0

# ---------------------------------------------------------------- clock tree
# Liberty's fanout limit of 8 binds the tree's leaves; the root is buffered
# every CTS_BUF_DISTANCE um. Hold is repaired at the fast corner with
# HOLD_MARGIN to spare.
export CTS_CLUSTER_SIZE     := 8
export CTS_CLUSTER_DIAMETER := 60
export CTS_BUF_DISTANCE     := 200
# The macro clock trunks are repeated every CTS_TRUNK_REPEAT um, short of
# the clock buffers' own optimum (about 1,470 um) so that a trunk's far end
# keeps its slew. Macros are clocked CTS_MACRO_LEAD ns ahead of their
# registers at the slow corner: the read capture had about 0.1 ns to spare
# with no lead, and 0.6 ns more covers the tree's spread.
export CTS_TRUNK_REPEAT     := 500
# Sinks further than this (um) from their leaf buffer get a buffer of their
# own. At 200 um, 190 such buffers widened the core registers' arrival
# spread at slow from 0.80 to 1.14 ns. At 600 um (12 buffers) the pending
# registers' gated clock leaves kept their 300 to 600 um reach, and global
# route found 1,141 overflows, 403 of its 542 congested boxes in one 200 um
# square over them; at 350 um (65 buffers), on the same placement, 81
# boxes and none there.
export CTS_SINK_REACH       := 350
# Branches behind clock gates are delayed to the latest branch of at least
# CTS_BRANCH_MIN registers, to within CTS_BRANCH_TOLERANCE ns at slow.
export CTS_BRANCH_MIN       := 64
export CTS_BRANCH_TOLERANCE := 0.06
export CTS_MACRO_LEAD       := 0.70
export HOLD_MARGIN          := 0.05

# ---------------------------------------------------------------- routing
# Signals on Metal1 to Metal5; antenna repair keeps a margin below the rule.
export ANTENNA_MARGIN := 20
# Detailed-routing passes; the nets still in violation after them are routed
# again from a new global route (route_violations in flow/load.tcl). The run
# of b1fa52f routed clean after 19 passes. The run of e8ad34f reached 3
# violations at its 33rd pass and held them to the 41st and later, in
# passes of 3 s to 9 minutes, and the reroute trial on b1fa52f held 3 or 4
# from its 31st pass to its 64th.
export DRT_ITERATIONS := 32
# The first detailed routing stops after 12 passes and leaves the nets still
# in violation to the reroute after the ECO, whose passes work on every
# violation of the design. On the clean run of b80c9ca its passes 1 to 12
# took 1 h 40 min (27,394 violations to 85), passes 13 to 32 another 1 h
# 38 min at one thread's pace (to 12), and the two rounds of
# route_violations 50 minutes, after which the same 12 were left; the
# reroute then ended on none.
export FIRST_DRT_ITERATIONS := 12
# diode rounds after the ECO's reroute, each a global and detailed route
export ANTENNA_ROUNDS := 2
# Jumper passes on the reroute's global routes, ahead of its detailed
# routing (the second and third passes of a trial on 9048649 added none).
# None: in the one run with jumpers (c41a9af) the reroute's detailed routing
# stalled at 17 shorts on Metal5, the layer that jumpers from Metal4 climb
# to, from its 39th pass to its 59th, where the runs without them had
# routed clean.
export JUMPER_ROUNDS  := 0
export ANTENNA_DIODE  := sg13g2_antennanp
# The touch-up round puts its second diodes in before its own routing and
# then runs no diode round: the reroute's two rounds on 9048649 kept only 6
# and 8 of their 101 and 228 diodes, the rest legalized over DIODE_REACH
# from their pins, at about 12 minutes a round.
export TOUCH_ANTENNA_ROUNDS := 0
# The detour stage (flow/detour.tcl) routes again every net whose wire is
# over DETOUR_RATIO times its pins' half perimeter and longer than it by
# DETOUR_EXTRA um. After the touch-up's routing of the clean run of f9ed503,
# 167 nets were over 2 times and 150 um, with 75.9 mm of extra wire. At 2
# times and 300 um (105 nets) the pattern routes crossed the routed wires so
# often that detailed routing stood at 2,335 violations after five passes
# and was stopped. At 3 times and 500 um (18 nets, 17.5 mm, among them the
# worst setup path's net, 2,484 um on a 140 um box, and the macro output
# over its capacitance limit) it routed clean, the 18 nets kept 0.8 mm of
# extra wire, and core setup went from -1.78 to -0.62 ns.
export DETOUR_RATIO   := 3.0
export DETOUR_EXTRA   := 500.0
# The last setup repair (flow/fit.tcl) swaps cells in place on the worst
# paths of FIT_ENDPOINTS failing endpoints of each clock, for FIT_ROUNDS
# rounds at most. A delay cell is swapped for a faster one only while hold
# through it stays FIT_HOLD_MARGIN ns or more at both corners in the
# functional mode: shift mode times the same host inputs from test_clk with
# a minimum input delay of 0, and on the run of 2381c0d its worst hold on
# them read 0.008 ns below the functional one.
export FIT_HOLD_MARGIN := 0.15
export FIT_ROUNDS      := 3
export FIT_ENDPOINTS   := 50
# Register clock-pin slew (ns, slow corner) above which the fit stage gives
# a leaf buffer a stronger drive: sign-off's limit is 150 ps at typical,
# and the pins over it on the run of c635b66 read 0.607 times their slow
# slew there (179 ps against 295), so 0.22 ns stands for 134 ps.
export FIT_CLOCK_SLEW  := 0.22
# Antenna rounds of the fit stage, each a placement of diodes in free sites
# and a routing of their nets; diodes go no further than FIT_DIODE_REACH um
# from the pin that they guard.
export FIT_ANTENNA_ROUNDS := 2
export FIT_DIODE_REACH    := 80.0
# A resized cell that legalization after a repair on routed or globally
# routed wires takes further than this (um) gets its old master and place
# back (legalize_changed in flow/load.tcl).
export ECO_MAX_MOVE   := 8.0
# Hold margin of the routed ECO: routing every net again after it took about
# 0.05 ns of hold (0.05 ns asked, +0.008 ns at fast and -0.0001 ns at slow
# after the reroute on the first clean run's database). At 0.10 ns the ECO
# of the balanced-branch trial put 471 hold buffers into a routed block, and
# the reroute around them left 35 congested boxes and detours of up to 2 mm.
export ECO_HOLD_MARGIN := 0.05
# The same limit on global routes, where a moved cell only lengthens its
# estimate until detailed routing.
export GRT_MAX_MOVE   := 40.0
# A new antenna diode further than this (um) from its net's other pins after
# legalization is removed again (drop_far_diodes in flow/load.tcl). At
# 20 um the reroute's two diode rounds on the run of 90bbb59 dropped 87 of
# 113 and 87 of 87 diodes and left 85 nets over the ratio; at 40 um they
# dropped 39 of 75 and 39 of 41 and left 40.
export DIODE_REACH    := 40.0
# Setup margin of the repair on global-route parasitics: on the first clean
# run the worst slack fell from -1.16 ns there to -1.68 ns once extracted.
export GRT_SETUP_MARGIN := 0.30
# Plain fill only: the kit's decap cells break Metal1 spacing.
export FILL_CELLS     := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
