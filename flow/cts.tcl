# ============================================================================
# cts.tcl : clock trees, early macro clocks, setup and hold repair
# ============================================================================
# The session holds the slow and the fast corner (CORNERS), so that hold is
# repaired where it binds.
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
set_routing
set_dont_use_cells

set block [ord::get_db_block]
# The tree builder takes the largest buffer of its list for every level
# unless told otherwise, and 2,200 buf_16 then pushed a fifth of the logic
# aside at legalization.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# A clock buffer driven by net input, at x y (dbu), on a new net of its own
proc make_clock_buffer {block master name input x y} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buf]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# ------------------------------------------------------------------ macro clocks off
# The plan clocks the SRAMs ahead of the registers: their read data then
# has longer to reach its capture register, and their inputs, launched by
# late register clocks, hold longer. The macros' clock pins leave the tree
# builder's view here and get a short tree of their own below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "macro clocks: [llength $macro_clock_pins] macro clock pins taken off the register tree"
if {[llength $macro_clock_pins] != 28} {
    error "expected 28 macro clock pins (two ports on each of 14 macros), found [llength $macro_clock_pins]"
}

# ------------------------------------------------------------------ register tree
# Liberty's fanout limit of 8 binds the tree too; the root is buffered every
# CTS_BUF_DISTANCE um. Levels are balanced across the clock gates. The tree
# gets no non-default rule, since the global router then gave the rules up
# one net a round, each round a full set of congestion passes.
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 \
    -sink_clustering_buffer sg13g2_buf_4 -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -balance_levels -repair_clock_nets -apply_ndr none

# ------------------------------------------------------------------ macro tree
# Each root clock net gets one more branch: a buffer beside the root's
# driver feeds a buffer at each macro's clock pins, and long wires between
# them are buffered. These few levels reach the macros ahead of the
# registers' deeper tree.
set macro_nets {}
set roots [dict create]
foreach entry $macro_clock_pins {
    lassign $entry iterm root
    dict lappend roots $root $iterm
}
set halo_step [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 2.0}]]
dict for {root iterms} $roots {
    set root_net [$block findNet $root]
    set driver ""
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    lassign [[$driver getInst] getLocation] x y
    set trunk [make_clock_buffer $block sg13g2_buf_16 macro_${root} $root_net $x $y]
    lappend macro_nets [$trunk getName]

    set by_macro [dict create]
    foreach iterm $iterms { dict lappend by_macro [[$iterm getInst] getName] $iterm }
    dict for {macro pins} $by_macro {
        set box [[$block findInst $macro] getBBox]
        set pin [[lindex $pins 0] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set side [lindex [lsort -integer -index 1 [list \
            [list W [expr {$x - [$box xMin]}]] [list E [expr {[$box xMax] - $x}]] \
            [list S [expr {$y - [$box yMin]}]] [list N [expr {[$box yMax] - $y}]]]] 0 0]
        switch $side {
            W { set x [expr {[$box xMin] - $halo_step - 20000}] }
            E { set x [expr {[$box xMax] + $halo_step}] }
            S { set y [expr {[$box yMin] - $halo_step - 4000}] }
            N { set y [expr {[$box yMax] + $halo_step}] }
        }
        set leaf [make_clock_buffer $block sg13g2_buf_8 macro_${root}_[string map {\\ {} . _ [ _ ] _} $macro] $trunk $x $y]
        foreach iterm $pins { $iterm connect $leaf }
    }
    puts "macro clocks: [$trunk getName] feeds [dict size $by_macro] macros ([llength $iterms] clock pins) from $root"
}
repair_clock_nets -max_wire_length $::env(CTS_TRUNK_REPEAT)
global_connect
detailed_placement

# ------------------------------------------------------------------ constraints again
# Port budgets follow the built tree: the SDC is read again with the tree
# marked built, so at_mean_arrival names a reference register.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
report_tree $::env(REPORT).tree_before_repair.txt

# ------------------------------------------------------------------ repair
# scan_en is set free while the nets and hold are repaired, so that the
# shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns $::env(REPAIR_TNS) \
    -max_passes $::env(REPAIR_PASSES) -sequence "unbuffer,sizeup,swap,clone,split" \
    -skip_last_gasp
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations \
    -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ------------------------------------------------------------------ reports
estimate_parasitics -placement
report_tree $::env(REPORT).tree.txt
report_clock_slack $::env(REPORT).slack.txt
report_sram_paths $::env(REPORT).sram.txt
set text [capture {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_design_area
}]
set out [open $::env(REPORT).paths.txt w]
puts $out $text
close $out
report_design_area
save_stage $::env(OUT)
