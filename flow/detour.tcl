# ============================================================================
# detour.tcl : routed ECO of the nets that the routing detoured
# ============================================================================
# At the band's east end the routed ECO stages find the tracks full, and the
# global router sends some of their nets a long way round. On the clean run
# of f9ed503, after the touch-up's routing, a two-pin net with a 140 um box
# ran 2,484 um (0.45 pF on a nand2_1: the worst setup path, and a slew and
# capacitance miss), and a macro output with a 408 um box ran 1,672 um.
# The nets that flow/detour_census.py lists (LIST) lose their wires. A
# global route with no congestion passes gives them their pattern routes,
# straight through the congestion, and the detailed router makes room for
# them among the routed wires. Nets still in violation are routed again as
# in the other routed stages.
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
set_eco_routing
set listed [open $::env(LIST)]
set count 0
foreach line [split [read $listed] "\n"] {
    if {[string trim $line] eq ""} continue
    # The name is taken as written, backslashes and all.
    if {![regexp {^\S+ \S+ \S+ (\S+)$} $line - name]} {
        error "detour: $::env(LIST): '$line' is not 'extra length box name'"
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "detour: net $name not found" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr count
}
close $listed
puts "detour: $count nets lose their wires"
if {$count > 0} {
    global_route -allow_congestion -congestion_iterations 0 \
        -congestion_report_file $::env(REPORT).congestion.rpt
    detailed_route -droute_end_iter $::env(DRT_ITERATIONS) -output_drc $::env(REPORT).drc.rpt -verbose 1
    route_violations $::env(REPORT).drc.rpt $::env(REPORT).congestion_last
}
check_antennas -report_file $::env(REPORT).antenna.txt
save_stage $::env(OUT)
# ------------------------------------------------------------------ reports
extract_corners [file rootname $::env(OUT)]
read_corner_parasitics [file rootname $::env(OUT)]
report_clock_slack $::env(REPORT).slack.txt
