# ============================================================================
# place.tcl : electrical repair, legal placement and setup repair
# ============================================================================
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
set_routing
set_dont_use_cells

# ------------------------------------------------------------------ read capture
# A macro's read data has about 0.7 ns for wire at the slow corner, so each
# register that takes a macro output straight on its D input is moved next
# to that pin, just outside the halo; legalization keeps it there.
proc place_capture_registers {} {
    set block [ord::get_db_block]

    # Buffers that placement put between a macro output and its register
    # go first. An empty list would make remove_buffers strip every buffer.
    set buffers {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                set cell [$other getInst]
                if {[$other isInputSignal] && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                    lappend buffers [$cell getName]
                }
            }
        }
    }
    if {[llength $buffers] > 0} {
        remove_buffers {*}$buffers
    }

    set step [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 2.0}]]
    set moved 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
            set sinks {}
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal]} { lappend sinks $other }
            }
            if {[llength $sinks] != 1} continue
            set sink [lindex $sinks 0]
            set flop [$sink getInst]
            if {[[$sink getMTerm] getName] ne "D" || [[$flop getMaster] getName] ni $::scan_flops} continue
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set side [lindex [lsort -integer -index 1 [list \
                [list W [expr {$x - [$box xMin]}]] [list E [expr {[$box xMax] - $x}]] \
                [list S [expr {$y - [$box yMin]}]] [list N [expr {[$box yMax] - $y}]]]] 0 0]
            switch $side {
                W { set x [expr {[$box xMin] - $step - [[$flop getMaster] getWidth]}] }
                E { set x [expr {[$box xMax] + $step}] }
                S { set y [expr {[$box yMin] - $step - [[$flop getMaster] getHeight]}] }
                N { set y [expr {[$box yMax] + $step}] }
            }
            $flop setLocation $x $y
            incr moved
        }
    }
    puts "read capture: $moved registers moved to their macro pins"
}

set scan_flops {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
place_capture_registers

# ------------------------------------------------------------------ repair
# scan_en is held by case analysis, which repair would leave unbuffered, so
# it is set free while the nets are repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
# Rebuffering is left out: it strung dozens of single buffers along side
# paths that global routing then made worse.
repair_timing -setup -setup_margin 0.05 -repair_tns $::env(REPAIR_TNS) \
    -max_passes $::env(REPAIR_PASSES) -sequence "unbuffer,sizeup,swap,clone,split" \
    -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORT).$net.grid.txt
}

# ------------------------------------------------------------------ reports
estimate_parasitics -placement
report_clock_slack $::env(REPORT).slack.txt
report_sram_paths $::env(REPORT).sram.txt
set text [capture {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_design_area
}]
set out [open $::env(REPORT).paths.txt w]
puts $out $text
close $out
report_design_area
save_stage $::env(OUT)
