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
# Reported only, as at global route.
check_antennas -report_file $::env(REPORT).antenna.txt
save_stage $::env(OUT)
