# ============================================================================
# droute.tcl : detailed routing with antenna repair
# ============================================================================
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
set_routing

# ------------------------------------------------------------------ route
detailed_route -droute_end_iter $::env(DRT_ITERATIONS) -output_drc $::env(REPORT).drc.rpt -verbose 1
route_violations $::env(REPORT).drc.rpt $::env(REPORT).congestion_last

# ------------------------------------------------------------------ antennas
# Reported only, as at global route.
check_antennas -report_file $::env(REPORT).antenna.txt
save_stage $::env(OUT)
