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

# ------------------------------------------------------------------ macro ties
# The macros' test, mask and delay inputs are constants. Shared tie cells
# ran long wires to them (4.3 ns slew, 644 fF), so each run of up to
# TIE_FANOUT neighbouring pins of one value gets a tie cell of its own, just
# outside the halo in front of those pins.
set block [ord::get_db_block]
set step [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 2.0}]]
set old_ties {}
set made 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set groups [dict create]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} continue
        dict set old_ties [$driver getName] 1
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        dict lappend groups [[$driver getMaster] getName] [list $iterm $x $y]
    }
    dict for {tie_master pins} $groups {
        set upright [expr {[$box getDX] < [$box getDY]}]
        set along [expr {$upright ? 2 : 1}]
        set pins [lsort -integer -index $along $pins]
        set output [expr {$tie_master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
        for {set start 0} {$start < [llength $pins]} {incr start $::env(TIE_FANOUT)} {
            set chunk [lrange $pins $start [expr {$start + $::env(TIE_FANOUT) - 1}]]
            set macro_name [string map {\\ {} . _ [ _ ] _} [$macro getName]]
            set name tie_${macro_name}_[string range $output 2 end]_[expr {$start / $::env(TIE_FANOUT)}]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm $output] connect $net
            set x 0
            set y 0
            foreach entry $chunk {
                lassign $entry iterm pin_x pin_y
                $iterm disconnect
                $iterm connect $net
                incr x $pin_x
                incr y $pin_y
            }
            set x [expr {$x / [llength $chunk]}]
            set y [expr {$y / [llength $chunk]}]
            set side [lindex [lsort -integer -index 1 [list \
                [list W [expr {$x - [$box xMin]}]] [list E [expr {[$box xMax] - $x}]] \
                [list S [expr {$y - [$box yMin]}]] [list N [expr {[$box yMax] - $y}]]]] 0 0]
            switch $side {
                W { set x [expr {[$box xMin] - $step - [[$tie getMaster] getWidth]}] }
                E { set x [expr {[$box xMax] + $step}] }
                S { set y [expr {[$box yMin] - $step - [[$tie getMaster] getHeight]}] }
                N { set y [expr {[$box yMax] + $step}] }
            }
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            incr made
        }
    }
}
set removed 0
foreach name [dict keys $old_ties] {
    set tie [$block findInst $name]
    set output [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    set net [[$tie findITerm $output] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
    }
}
global_connect
puts "macro ties: $made tie cells placed at the macros' pins, $removed shared ones removed"

# ------------------------------------------------------------------ macro diodes
# The macro's LEF gives its inputs no antenna values, so the router cannot
# judge those nets. Each signal input gets a diode in front of its pin, and
# each gate that a macro output drives gets one beside it. Clock pins are
# left out: the tree puts a buffer within 30 um of them.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set loads {}
        if {[$iterm isInputSignal]} {
            if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set side [lindex [lsort -integer -index 1 [list \
                [list W [expr {$x - [$box xMin]}]] [list E [expr {[$box xMax] - $x}]] \
                [list S [expr {$y - [$box yMin]}]] [list N [expr {[$box yMax] - $y}]]]] 0 0]
            switch $side {
                W { set x [expr {[$box xMin] - $step - [$diode_master getWidth]}] }
                E { set x [expr {[$box xMax] + $step}] }
                S { set y [expr {[$box yMin] - $step - [$diode_master getHeight]}] }
                N { set y [expr {[$box yMax] + $step}] }
            }
            lappend loads [list $x $y]
        } elseif {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {![$other isInputSignal] || [[$other getInst] getName] eq [$macro getName]} continue
                lappend loads [[$other getInst] getLocation]
            }
        }
        foreach location $loads {
            set diode [odb::dbInst_create $block $diode_master macro_antenna_$diodes]
            [$diode findITerm A] connect $net
            $diode setLocation {*}$location
            $diode setPlacementStatus PLACED
            incr diodes
        }
    }
}
global_connect
puts "macro diodes: $diodes antenna diodes at the macros' signal pins and read capture gates"

# ------------------------------------------------------------------ repair
# scan_en is held by case analysis, which repair would leave unbuffered, so
# it is set free while the nets are repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
# Rebuffering is left out: it strung dozens of single buffers along side
# paths that global routing then made worse.
hold_clock_cells 1
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
    -max_passes $::env(REPAIR_PASSES) -sequence "unbuffer,sizeup,swap,clone,split" \
    -skip_last_gasp
hold_clock_cells 0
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
