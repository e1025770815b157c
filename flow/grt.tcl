# ============================================================================
# grt.tcl : global-route trial with congestion report
# ============================================================================
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
set_routing
set_dont_use_cells

global_route -allow_congestion -verbose -congestion_iterations 50 \
    -congestion_report_file $::env(REPORT).congestion.rpt

estimate_parasitics -global_routing
report_clock_slack $::env(REPORT).slack.txt
report_sram_paths $::env(REPORT).sram.txt
save_stage $::env(OUT)
