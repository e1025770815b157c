# ============================================================================
# reroute.tcl : routing of the nets that the ECO touched
# ============================================================================
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
set_eco_routing

# ------------------------------------------------------------------ route
# Only the nets that the ECO unrouted are routed, around the wires of the
# rest. The run of b1fa52f routed every net again from fresh guides: its
# detailed routing stood at 692 violations after ten passes of up to 28
# minutes, against 235 at that pass of the first routing, and was stopped.
# On that run's ECO database the routing of the unrouted nets alone went
# from 21,646 violations after the first pass to 106 after the ninth and 3
# after the last (64 passes, 60 minutes at 4 threads; runs/
# closure_round8.rst). The first clean run had routed every net again
# because the ECO then moved 1,054 cells, up to 235 um, and the routing
# around them detoured the worst path's nets; the ECO now locks every
# unchanged cell and puts back resized cells that move over ECO_MAX_MOVE.
global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS) \
    -congestion_report_file $::env(REPORT).congestion.rpt

# ------------------------------------------------------------------ jumpers
# Diodes need free sites beside their pins, which a full placement area
# lacks (the rounds below kept 14 of 329 on 9048649). A jumper needs none:
# the global route of a net over the ratio climbs to the next layer near
# the gate, so that the long wire joins the gate only through the top of
# the stack. On the ECO database of 9048649 jumpers took the global
# routes' antenna count from 202 to 144 nets; the rest are left to the
# diode rounds.
if {$::env(JUMPER_ROUNDS) > 0} {
    repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(JUMPER_ROUNDS) -ratio_margin $::env(ANTENNA_MARGIN) \
        -jumper_only -allow_congestion
}
detailed_route -droute_end_iter $::env(DRT_ITERATIONS) -output_drc $::env(REPORT).drc.rpt -verbose 1

# ------------------------------------------------------------------ antenna rounds
# Rerouted nets can break the antenna rule again. Each round puts diodes at
# the pins still over the ratio and routes the nets that changed.
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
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
# ------------------------------------------------------------------ last violations
route_violations $::env(REPORT).drc.rpt $::env(REPORT).congestion_last
check_antennas -report_file $::env(REPORT).antenna.txt
save_stage $::env(OUT)

# ------------------------------------------------------------------ reports
extract_corners [file rootname $::env(OUT)]
read_corner_parasitics [file rootname $::env(OUT)]
report_clock_slack $::env(REPORT).slack.txt
