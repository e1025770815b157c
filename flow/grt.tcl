# ============================================================================
# grt.tcl : global-route trial with congestion report
# ============================================================================
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
set_routing
set_dont_use_cells

global_route -allow_congestion -verbose -congestion_iterations $::env(GRT_ITERATIONS) \
    -congestion_report_file $::env(REPORT).congestion.rpt

estimate_parasitics -global_routing
report_clock_slack $::env(REPORT).slack.txt
report_sram_paths $::env(REPORT).sram.txt
set text [capture {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3}]
set out [open $::env(REPORT).paths.txt w]
puts $out $text
close $out
save_stage $::env(OUT)
