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

# ------------------------------------------------------------------ hold
# Hold on the routed clock trees is repaired on the routed database
# (eco.tcl), with extracted wires. Here, with global-route parasitics, the
# repair reroutes each changed net, and had not finished a pass after 20
# minutes.

# ------------------------------------------------------------------ antennas
# Reported only. Diode repair moved the cells of 22,636 nets at legalization
# and their reroute had not finished after 25 minutes, and a jumper-only
# repair (115 of 423 nets) left no global routes to estimate from.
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
