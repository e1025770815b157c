# ============================================================================
# reroute.tcl : routing of the nets that the ECO touched
# ============================================================================
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
set_routing

# ------------------------------------------------------------------ route
# Every signal net is routed again from fresh guides. Routing only the
# nets that the ECO touched, around the wires of the rest, detoured them
# and the nets that the router ripped up beside them: on the first clean
# run the worst path's nets went from 0.02-0.04 pF to 0.09-0.20 pF, and
# setup from the ECO's -0.32 ns estimate to -4.20 ns at sign-off; with
# unchanged cells locked and far-moved cells put back, still -3.63 ns on the
# same routed database.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "reroute: $unrouted nets lose their wires"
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
check_antennas -report_file $::env(REPORT).antenna.txt
save_stage $::env(OUT)

# ------------------------------------------------------------------ reports
extract_corners [file rootname $::env(OUT)]
read_corner_parasitics [file rootname $::env(OUT)]
report_clock_slack $::env(REPORT).slack.txt
