# ============================================================================
# groute.tcl : global routing, hold repair and antenna repair
# ============================================================================
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
set_routing
set_dont_use_cells

# ------------------------------------------------------------------ route
global_route -allow_congestion -verbose -congestion_iterations $::env(GRT_ITERATIONS) \
    -congestion_report_file $::env(REPORT).congestion.rpt
estimate_parasitics -global_routing
report_clock_slack $::env(REPORT).slack_before_repair.txt

# ------------------------------------------------------------------ repair
# Hold is repaired again on routed wires, scan shift paths included.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations \
    -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT).congestion_after_repair.rpt

# ------------------------------------------------------------------ antennas
repair_antennas -iterations 3 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORT).antenna.txt

# ------------------------------------------------------------------ reports
estimate_parasitics -global_routing
report_tree $::env(REPORT).tree.txt
report_clock_slack $::env(REPORT).slack.txt
report_sram_paths $::env(REPORT).sram.txt
set text [capture {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
}]
set out [open $::env(REPORT).paths.txt w]
puts $out $text
close $out
save_stage $::env(OUT)
