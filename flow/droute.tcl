# ============================================================================
# droute.tcl : detailed routing with antenna repair
# ============================================================================
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
set_routing

# ------------------------------------------------------------------ route
set route_args [list -bottom_routing_layer Metal1 -top_routing_layer $::env(TOP_SIGNAL_LAYER) \
    -droute_end_iter $::env(DRT_ITERATIONS) -output_drc $::env(REPORT).drc.rpt -verbose 1]
detailed_route {*}$route_args

# ------------------------------------------------------------------ antennas
# Changed nets are routed again with two congestion passes and the
# remaining overflow allowed, as in the global-route stage.
grt::set_congestion_iterations 2
grt::set_allow_congestion 1

# Each repair round reroutes only the changed nets, at the cost of the
# router's first passes.
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORT).antenna.txt
save_stage $::env(OUT)
