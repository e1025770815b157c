# ============================================================================
# reroute.tcl : routing of the nets that the ECO touched
# ============================================================================
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
set_routing

# ------------------------------------------------------------------ route
# Guides are made afresh for every net (about two minutes); the detailed
# router keeps the wires of the nets that have them.
global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS) \
    -congestion_report_file $::env(REPORT).congestion.rpt
detailed_route -droute_end_iter $::env(DRT_ITERATIONS) -output_drc $::env(REPORT).drc.rpt -verbose 1

# ------------------------------------------------------------------ antenna rounds
# Rerouted nets can break the antenna rule again. Each round puts diodes at
# the pins still over the ratio and routes the nets that changed.
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    check_antennas -report_file $::env(REPORT).antenna_round$round.txt
    set before [cell_state]
    if {[add_antenna_diodes $::env(REPORT).antenna_round$round.txt] == 0} break
    detailed_placement -incremental
    unroute_changed_cells $before
    global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS)
    detailed_route -droute_end_iter $::env(DRT_ITERATIONS) -output_drc $::env(REPORT).drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORT).antenna.txt
save_stage $::env(OUT)

# ------------------------------------------------------------------ reports
extract_corners [file rootname $::env(OUT)]
read_corner_parasitics [file rootname $::env(OUT)]
report_clock_slack $::env(REPORT).slack.txt
