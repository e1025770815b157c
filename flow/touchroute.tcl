# ============================================================================
# touchroute.tcl : routing of the nets that the touch-up stages left open
# ============================================================================
# Only the nets of the shift-mode hold buffers (shift_eco.tcl) and of the
# touch-up's new and changed cells (touchup.tcl) lack wires here. A fresh
# global route gives them guides, and the detailed router routes them
# around the wires of the rest, as in the reroute's antenna rounds, of which
# it runs TOUCH_ANTENNA_ROUNDS.
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
set_eco_routing

set open 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open }
}
puts "touchroute: $open nets to route"
global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS) \
    -congestion_report_file $::env(REPORT).congestion.rpt
detailed_route -droute_end_iter $::env(DRT_ITERATIONS) -output_drc $::env(REPORT).drc.rpt -verbose 1

for {set round 1} {$round <= $::env(TOUCH_ANTENNA_ROUNDS)} {incr round} {
    check_antennas -report_file $::env(REPORT).antenna_round$round.txt
    set before [cell_state]
    if {[add_antenna_diodes $::env(REPORT).antenna_round$round.txt] == 0} break
    legalize_changed $before $::env(ECO_MAX_MOVE)
    drop_far_diodes $before $::env(DIODE_REACH)
    fix_row_orientation
    unroute_changed_cells $before
    global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS) \
        -congestion_report_file $::env(REPORT).congestion_round$round.rpt
    detailed_route -droute_end_iter $::env(DRT_ITERATIONS) -output_drc $::env(REPORT).drc.rpt -verbose 1
}
route_violations $::env(REPORT).drc.rpt $::env(REPORT).congestion_last
check_antennas -report_file $::env(REPORT).antenna.txt
save_stage $::env(OUT)

# ------------------------------------------------------------------ reports
extract_corners [file rootname $::env(OUT)]
read_corner_parasitics [file rootname $::env(OUT)]
report_clock_slack $::env(REPORT).slack.txt
