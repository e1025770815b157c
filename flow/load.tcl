# ============================================================================
# load.tcl : libraries, database and constraints for every stage
# ============================================================================

# ------------------------------------------------------------------ libraries
# One session holds the slow corner only, where setup is judged.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)

# ------------------------------------------------------------------ helpers
# with_output_to_variable runs its body at global level and drops its
# errors, so the command is caught inside it and its error raised again.
proc capture {command} {
    set ::capture_command $command
    uplevel #0 {
        with_output_to_variable ::captured_output {
            set ::capture_failed [catch $::capture_command ::capture_error]
        }
    }
    if {$::capture_failed} {
        puts $::captured_output
        error $::capture_error
    }
    return $::captured_output
}

# A constraint or query that matches nothing stops the stage, since OpenSTA
# reports it as a warning only.
proc read_constraints {sdc} {
    set log [capture [list read_sdc $sdc]]
    puts $log
    set misses [regexp -all -line -inline {^.*(STA-\d+).*(not found|matched nothing|no match).*$} $log]
    if {[llength $misses] > 0} {
        error "constraints: $sdc names objects that do not exist"
    }
}

proc set_layer_parasitics {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Every endpoint must be constrained, and no clock may be missing.
proc check_constraints {} {
    set log [capture {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}]
    puts $log
    if {[string trim $log] ne ""} {
        error "check_setup is not clean"
    }
    check_crossings
}

# Every path between the asynchronous clocks must start at a held register
# or end at a synchronizer first stage, so that an exception bounds it.
proc check_crossings {} {
    set covered [dict create]
    foreach pin $::sync_pins { dict set covered [get_full_name $pin] 1 }
    foreach pin [concat $::host_hold $::core_hold] {
        dict set covered [get_full_name [get_cells -of_objects $pin]] 1
    }
    set loose {}
    foreach {from to} {host_clk core_clk core_clk host_clk} {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set start [get_property $path startpoint]
            set end [get_full_name [get_property $path endpoint]]
            set start_cell [get_full_name [get_cells -of_objects $start]]
            if {![dict exists $covered $start_cell] && ![dict exists $covered $end]} {
                set start [get_full_name $start]
                lappend loose "$from $start -> $to $end"
            }
        }
    }
    foreach line [lrange $loose 0 19] { puts "uncovered crossing: $line" }
    if {[llength $loose] > 0} {
        error "[llength $loose] crossing paths have no exception"
    }
}

proc load_stage {db} {
    read_db $db
    set_layer_parasitics
    read_constraints $::env(SDC_FUNC)
}

proc save_stage {db} {
    write_db $db
}

proc set_routing {} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS)
    foreach {layer adjustment} $::env(GRT_ADJUST) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc set_dont_use_cells {} {
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
                  sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1}
}

# ------------------------------------------------------------------ reports
# Worst and total negative setup slack of each clock's endpoints.
proc report_clock_slack {file} {
    set out [open $file w]
    foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
        set worst ""
        set total 0.0
        set count 0
        foreach path [find_timing_paths -path_group $clock -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr count
            }
        }
        set line [format "%-10s setup WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" $clock $worst $total $count]
        puts $line
        puts $out $line
    }
    set hold [sta::worst_slack_cmd min]
    set line [format "all        hold  WNS %8.3f ns" [sta::time_sta_ui $hold]]
    puts $line
    puts $out $line
    close $out
}

proc report_sram_paths {file} {
    set rams [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]
    set text [capture [list apply {{rams} {
        puts "==== read capture: from the macros' outputs, slow corner, setup"
        report_checks -from $rams -path_delay max -group_path_count 6 -fields {slew cap fanout} -digits 3
        puts "==== macro inputs, slow corner, setup"
        report_checks -to $rams -path_delay max -group_path_count 3 -digits 3
        puts "==== macro inputs, slow corner, hold"
        report_checks -to $rams -path_delay min -group_path_count 6 -digits 3
    }} $rams]]
    set out [open $file w]
    puts $out $text
    close $out
}
