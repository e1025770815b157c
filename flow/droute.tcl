# ============================================================================
# droute.tcl : detailed routing with antenna repair
# ============================================================================
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
set_routing

# ------------------------------------------------------------------ route
# FIRST_DRT_ITERATIONS passes; the violations left are the reroute's
# (flow/settings.mk), so no net is routed again here.
detailed_route -droute_end_iter $::env(FIRST_DRT_ITERATIONS) -output_drc $::env(REPORT).drc.rpt -verbose 1

# ------------------------------------------------------------------ antennas
# Reported only, as at global route.
check_antennas -report_file $::env(REPORT).antenna.txt
save_stage $::env(OUT)
