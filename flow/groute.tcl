# ============================================================================
# groute.tcl : global routing, setup and antenna repair
# ============================================================================
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
set_routing
set_dont_use_cells

# ------------------------------------------------------------------ route
# The router writes its congestion report only where overflow is left, so a
# report from an earlier run must not stand.
file delete -force $::env(REPORT).congestion.rpt
global_route -allow_congestion -verbose -congestion_iterations $::env(GRT_ITERATIONS) \
    -congestion_report_file $::env(REPORT).congestion.rpt
estimate_parasitics -global_routing
constraints_again {estimate_parasitics -global_routing}

report_clock_slack $::env(REPORT).slack_before.txt

# ------------------------------------------------------------------ repair
# The repair below routes each changed net incrementally. Without
# -allow_congestion that routing stopped the stage with GRT-0232 as soon as
# any overflow was left (at 15 congested boxes on the run of 90bbb59), and
# the repair was skipped above 10 boxes; the flag lets it finish with the
# overflow that detailed routing then resolves.
set congested 0
if {[file exists $::env(REPORT).congestion.rpt]} {
    set report [open $::env(REPORT).congestion.rpt]
    set congested [regexp -all -line {^violation type:} [read $report]]
    close $report
}
puts "groute: $congested congested boxes after global route; repairing on global routes"
# ------------------------------------------------------------------ setup
# Setup is repaired on the global routes by sizing and pin swaps, with
# GRT_SETUP_MARGIN to spare for what extraction adds. Buffering here strung
# chains of up to 19 buffers on one path (-3.04 ns once legalized), and a
# slew repair on a globally routed block with 170 overflows had not ended
# its first pass after 20 minutes; slew and capacitance are repaired after
# the tree and on the routed wires (eco.tcl). Only new and resized cells
# move at legalization (legalize_changed), and only their nets are routed
# again. The clock cells are held, as after the tree.
global_route -start_incremental -allow_congestion
set before [cell_state]
hold_clock_cells 1
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 \
    -max_passes $::env(REPAIR_PASSES) -sequence "unbuffer,sizeup,swap" -skip_last_gasp
hold_clock_cells 0

# Antennas are only reported here: check_antennas finds no routes while
# the incremental global route is open (ANT-0008), and the routed ECO
# and the reroute's antenna rounds place the diodes.
legalize_changed $before $::env(GRT_MAX_MOVE)
fix_row_orientation
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORT).congestion_repair.rpt
estimate_parasitics -global_routing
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
