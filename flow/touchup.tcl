# ============================================================================
# touchup.tcl : last repair and routing round on the rerouted database
# ============================================================================
# The reroute after the ECO (reroute.tcl) routes every net again, so the
# slew, capacitance and hold repairs that the ECO judged on the first
# route's wires no longer hold: on the release run of 6c18bec sign-off read
# 75 slew and 11 capacitance pins over their limits, -0.18 ns of hold at
# fast and 63 nets over the antenna ratio. This round repairs on the
# rerouted wires' parasitics (SPEF) and leaves the nets of new and changed
# cells unrouted; touchroute.tcl routes them around the wires of the rest.
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
set_routing
set_dont_use_cells
# The extracted parasitics, with the nets that the repairs change judged
# by placement estimates (Steiner trees at the slow corner's layer values).
# With no source set, the resizer judged them by the wire load model
# (EST-0027): on the continued run of 3607ae1 repair_design put a buf_1 as
# a fanout buffer at one end of an 800 um spread of loads (net26537,
# 940 um once routed), which became the worst path (-1.18 ns; -0.96 ns
# before this stage). On that run's database this stage and the next with
# placement estimates read -0.48 ns core, -4.33 ns TNS (runs/
# closure_round11.rst). With the global routes as the source
# (repair_parasitics, as in eco.tcl), repair_design stopped here on the
# continued run of d67220e (RSZ-0074) at a net that this stage had not
# changed, whose stored guides reach one of its two pins; placement
# estimates need no guides. The extracted parasitics read after the
# estimate stand for every net that the repairs leave alone.
estimate_parasitics -placement
read_corner_parasitics $::env(SPEF)
report_clock_slack $::env(REPORT).slack_before.txt

set before [cell_state]
global_route -start_incremental -allow_congestion
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# Sizing only: a pin swap rewires an instance that keeps its place and
# master, so its nets kept their wires and broke the router's connectivity
# check (DRT-0206) in the first run of this stage (9048649).
hold_clock_cells 1
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes $::env(REPAIR_PASSES) \
    -sequence "sizeup" -skip_last_gasp
hold_clock_cells 0
# Hold on the scan paths too (scan_en free), and without giving up setup.
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 2} message]} {
    puts "touchup: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]

# A second diode at every pin still over the antenna ratio.
check_antennas -report_file $::env(REPORT).antenna_before.txt
add_antenna_diodes $::env(REPORT).antenna_before.txt

legalize_changed $before $::env(ECO_MAX_MOVE)
drop_far_diodes $before $::env(DIODE_REACH)
fix_row_orientation
unroute_changed_cells $before
save_stage $::env(OUT)
