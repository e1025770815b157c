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

report_clock_slack $::env(REPORT).slack_before.txt

# ------------------------------------------------------------------ repair gate
# The repair below routes each changed net incrementally, and with overflow
# left that routing stopped the stage with GRT-0232 (83 overflows, release
# attempt f70b0bf). With overflow the stage only reports, and setup, hold
# and antennas are left to the routed ECO.
set congested [expr {[file exists $::env(REPORT).congestion.rpt] && [file size $::env(REPORT).congestion.rpt] > 0}]
if {$congested} {
    puts "groute: overflow left after global route; the repair on global routes is skipped"
} else {
    # ------------------------------------------------------------------ setup
    # Setup is repaired on the global routes by sizing and pin swaps, with
    # GRT_SETUP_MARGIN to spare for what extraction adds. Buffering here strung
    # chains of up to 19 buffers on one path (-3.04 ns once legalized), and a
    # slew repair on a globally routed block with 170 overflows had not ended
    # its first pass after 20 minutes; slew and capacitance are repaired after
    # the tree and on the routed wires (eco.tcl). Only new and resized cells
    # move at legalization (legalize_changed), and only their nets are routed
    # again. The clock cells are held, as after the tree.
    global_route -start_incremental
    set before [cell_state]
    hold_clock_cells 1
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 \
        -max_passes $::env(REPAIR_PASSES) -sequence "unbuffer,sizeup,swap" -skip_last_gasp
    hold_clock_cells 0

    # ------------------------------------------------------------------ antennas
    # Diodes at the pins over the ratio on the global routes. Hold on the routed
    # clock trees is repaired on the routed database (eco.tcl), with extracted
    # wires.
    check_antennas -report_file $::env(REPORT).antenna_before.txt
    add_antenna_diodes $::env(REPORT).antenna_before.txt
    legalize_changed $before $::env(GRT_MAX_MOVE)
    drop_far_diodes $before $::env(DIODE_REACH)
    fix_row_orientation
    global_route -end_incremental -congestion_report_file $::env(REPORT).congestion_repair.rpt
    estimate_parasitics -global_routing
}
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
