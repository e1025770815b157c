# ============================================================================
# corner.tcl : timing model or timing reports at one corner
# ============================================================================
# load.tcl reads the slow libraries when it is sourced, so only its procs are
# taken here and the session loads its one corner itself. With both corners
# loaded, write_timing_model gives the fast model the slow clock-to-output.
set load [open [file dirname [info script]]/load.tcl]
set command ""
foreach line [split [read $load] \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[string match "proc *" [string trim $command]]} { eval $command }
    set command ""
}
close $load

# ------------------------------------------------------------------ libraries
set corner $::env(CORNER)
if {$corner ni {slow fast}} { error "CORNER: slow or fast, not '$corner'" }
set upper [string toupper $corner]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
define_corners $corner
read_liberty -corner $corner $::env(LIB_$upper)
read_liberty -corner $corner $::env(SRAM_LIB_$upper)

# ------------------------------------------------------------------ design
set ::clock_tree_built 1
load_stage $::env(IN)
read_corner_parasitics $::env(PARASITICS)

# ------------------------------------------------------------------ model or reports
if {[info exists ::env(LIB)]} {
    write_timing_model -scene $corner -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(LIB)
} else {
    report_clock_slack $::env(REPORT).slack.txt
    set text [capture {
        report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
        report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }]
    set out [open $::env(REPORT).paths.txt w]
    puts $out $text
    close $out
}
