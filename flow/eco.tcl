# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
set_routing
set_dont_use_cells

# ------------------------------------------------------------------ extracted parasitics
set spef [file rootname $::env(OUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
}
report_clock_slack $::env(REPORT).slack_before.txt

# ------------------------------------------------------------------ snapshot
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    return $state
}
set before [cell_state]

# ------------------------------------------------------------------ repair
# Changed nets are routed again with two congestion passes and the
# remaining overflow allowed, as in the global-route stage.
grt::set_congestion_iterations 2
grt::set_allow_congestion 1

# Sizing and swapping first; buffers only where hold needs them.
global_route -start_incremental
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes $::env(REPAIR_PASSES) \
    -sequence "sizeup,swap" -skip_last_gasp
unset_case_analysis [get_ports scan_en]
# The buffer cap ends the repair with an error; what was inserted stays.
if {[catch {repair_timing -hold -hold_margin 0.02 -allow_setup_violations -max_buffer_percent 5} message]} {
    puts "eco: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement -incremental

# ------------------------------------------------------------------ reroute
# Every net on a new, moved or resized cell loses its wires and is routed again.
set block [ord::get_db_block]
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
puts "eco: [dict size $touched] nets rerouted"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(REPORT).congestion.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(TOP_SIGNAL_LAYER) \
    -droute_end_iter $::env(DRT_ITERATIONS) -output_drc $::env(REPORT).drc.rpt -verbose 1
check_antennas -report_file $::env(REPORT).antenna.txt
save_stage $::env(OUT)

# ------------------------------------------------------------------ reports
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
}
report_clock_slack $::env(REPORT).slack.txt
