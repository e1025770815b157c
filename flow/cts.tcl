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

# ------------------------------------------------------------------ port buffers
# Every port that switches meets a buffer, not logic (the sign-off's
# electrical check). The stitching just before made the scan ports, and
# buffer_ports skips inputs under case analysis, so test_mode and scan_en
# are set free for it. Clock ports keep their clock selects, and the new
# buffers are legalized with the tree below.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set_case_analysis 0 [get_ports {test_mode scan_en}]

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

# ------------------------------------------------------------------ select clones
# The tree builder clones a clock cell whose sinks lie far apart, and it
# cloned the host select once, behind buffers of its own on the port's net.
# The delay that evens the two trees in shift mode goes after that select,
# so each clone's loads go back to it, the clone's input buffers go, and
# the select moves to the middle of its loads.
proc clock_source {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
}

proc remove_unloaded_buffers {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

foreach select {u_host_clk_mux.u_cell u_core_clk_mux.u_cell} {
    set original [$block findInst $select]
    if {$original eq "NULL"} { error "clock select $select not found" }
    set source [clock_source [[$original findITerm A0] getNet]]
    set output [[$original findITerm X] getNet]
    foreach clone [$block getInsts] {
        if {$clone eq $original || [[$clone getMaster] getName] ne [[$original getMaster] getName]} continue
        if {[clock_source [[$clone findITerm A0] getNet]] ne $source} continue
        set clone_output [[$clone findITerm X] getNet]
        foreach load [$clone_output getITerms] {
            if {[$load getInst] eq $clone} continue
            $load disconnect
            $load connect $output
        }
        set inputs [list [[$clone findITerm A0] getNet] [[$clone findITerm A1] getNet]]
        puts "select clones: [$clone getName] merged into $select"
        odb::dbInst_destroy $clone
        odb::dbNet_destroy $clone_output
        foreach net $inputs { remove_unloaded_buffers $net }
        set x 0
        set y 0
        set loads [lsearch -all -inline -not [$output getITerms] [$original findITerm X]]
        foreach load $loads {
            lassign [[$load getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        $original setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    }
}

# ------------------------------------------------------------------ far sinks
# The tree builder left leaf nets with sinks several hundred um from their
# buffer, on the gated trees of the pending registers and on the host reset
# synchronizer (1,100 um from its leaf buffer, 358 ps of clock-pin slew at
# typical against 150 on the first clean run). Sinks further than
# CTS_SINK_REACH um from their buffer, other than the tree's own buffers and
# the clock selects, are grouped by distance, and each group gets a buffer of its own at its
# middle, fed from the same net.
proc split_far_sinks {block reach} {
    set limit [ord::microns_to_dbu $reach]
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        lassign [$driver getAvgXY] ok x0 y0
        set far {}
        foreach sink $sinks {
            if {[string match sg13g2_buf_* [[[$sink getInst] getMaster] getName]]} continue
            if {[string match *_clk_mux.u_cell [[$sink getInst] getName]]} continue
            lassign [$sink getAvgXY] ok x y
            if {abs($x - $x0) + abs($y - $y0) > $limit} { lappend far [list $sink $x $y] }
        }
        while {[llength $far]} {
            lassign [lindex $far 0] first fx fy
            set group {}
            set rest {}
            foreach entry $far {
                lassign $entry sink x y
                if {abs($x - $fx) + abs($y - $fy) <= $limit} { lappend group $entry } else { lappend rest $entry }
            }
            set far $rest
            set sx 0
            set sy 0
            foreach entry $group { incr sx [lindex $entry 1]; incr sy [lindex $entry 2] }
            set name farclk_$added
            set buffer [odb::dbInst_create $block $master ${name}_buf]
            set output [odb::dbNet_create $block $name]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            foreach entry $group {
                set sink [lindex $entry 0]
                $sink disconnect
                $sink connect $output
            }
            $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
            $buffer setPlacementStatus PLACED
            incr added
        }
    }
    return $added
}
puts "far sinks: [split_far_sinks $block $::env(CTS_SINK_REACH)] buffers for sinks over $::env(CTS_SINK_REACH) um from their leaf"

# ------------------------------------------------------------------ macro tree
# Each root gets trunk buffers beside its driver, seven macros to a trunk
# within Liberty's fanout limit of 8. A trunk reaches each macro through
# repeaters every CTS_TRUNK_REPEAT um along an L path whose last leg runs
# down the macro's channel, and a buffer in front of its clock pins.
proc point_on_path {x0 y0 x1 y1 x_first distance} {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    if {$x_first} {
        if {$distance <= abs($dx)} { return [list [expr {$x0 + ($dx < 0 ? -1 : 1) * $distance}] $y0] }
        return [list $x1 [expr {$y0 + ($dy < 0 ? -1 : 1) * ($distance - abs($dx))}]]
    }
    if {$distance <= abs($dy)} { return [list $x0 [expr {$y0 + ($dy < 0 ? -1 : 1) * $distance}]] }
    return [list [expr {$x0 + ($dx < 0 ? -1 : 1) * ($distance - abs($dy))}] $y1]
}

set macro_leaves [dict create]
set roots [dict create]
foreach entry $macro_clock_pins {
    lassign $entry iterm root
    dict lappend roots $root $iterm
}
set halo_step [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 2.0}]]
set repeat [ord::microns_to_dbu $::env(CTS_TRUNK_REPEAT)]
dict for {root iterms} $roots {
    set root_net [$block findNet $root]
    set driver ""
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    lassign [[$driver getInst] getLocation] root_x root_y

    set by_macro [dict create]
    foreach iterm $iterms { dict lappend by_macro [[$iterm getInst] getName] $iterm }
    set index 0
    dict for {macro pins} $by_macro {
        if {$index % 7 == 0} {
            set trunk [make_clock_buffer $block sg13g2_buf_16 macro_${root}_[expr {$index / 7}] $root_net $root_x $root_y]
        }
        incr index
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
        set name macro_${root}_[string map {\\ {} . _ [ _ ] _} $macro]
        set x_first [expr {$side in {E W}}]
        set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
        set count [expr {int(ceil(double($length) / $repeat)) - 1}]
        set net $trunk
        for {set k 1} {$k <= $count} {incr k} {
            lassign [point_on_path $root_x $root_y $x $y $x_first [expr {$length * $k / ($count + 1)}]] px py
            set net [make_clock_buffer $block sg13g2_buf_8 ${name}_repeat$k $net $px $py]
        }
        set leaf [make_clock_buffer $block sg13g2_buf_8 $name $net $x $y]
        foreach iterm $pins { $iterm connect $leaf }
        dict set macro_leaves ${name}_buf $root
    }
    puts "macro clocks: [dict size $by_macro] macros ([llength $iterms] clock pins) on [expr {($index + 6) / 7}] trunks from $root"
}
global_connect
detailed_placement

# ------------------------------------------------------------------ constraints again
# Port budgets follow the built tree: the SDC is read again with the tree
# marked built, so at_mean_arrival names a reference register.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# ------------------------------------------------------------------ clock delays
# Arrivals are judged at the slow corner, as the mean of early and late.
# A pin that the clock does not reach gives an empty arrival. The slack
# query brings the timer's arrivals up to date after an edit.
proc slow_arrival {pin clock} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock slow]} { return "" }
    return [sta::time_sta_ui [dict get $arrivals $clock slow]]
}

# The mean is taken over at most 500 registers, evenly drawn from the
# clock's list, since each arrival is a separate query and the core clock's
# 7,700 made every delay cell take minutes.
proc register_mean {clock} {
    if {![info exists ::mean_pins($clock)]} {
        set pins {}
        foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
            if {[get_property [get_cells -of_objects $pin] ref_name] ne $::env(SRAM_MASTER)} {
                lappend pins $pin
            }
        }
        set step [expr {max(1, [llength $pins] / 500)}]
        set ::mean_pins($clock) {}
        for {set k 0} {$k < [llength $pins]} {incr k $step} {
            lappend ::mean_pins($clock) [lindex $pins $k]
        }
    }
    set total 0.0
    set count 0
    sta::worst_slack_cmd max
    foreach pin $::mean_pins($clock) {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrivals $clock slow]} continue
        set total [expr {$total + [sta::time_sta_ui [dict get $arrivals $clock slow]]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Delay cells go in at iterm (an input, or the driver's output) until the
# measure, a script giving the shortfall in ns, falls within 50 ps. Each
# new cell takes the largest delay that does not overshoot. Wires are
# estimated again after each insertion, since the last cell of a chain
# after a root's select drives the whole root net.
proc add_clock_delay {iterm name measure} {
    set block [ord::get_db_block]
    set masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
    lassign [[$iterm getInst] getLocation] x y
    for {set count 0} {$count < 24 && [uplevel #0 $measure] > 0.05} {incr count} {
        set old [$iterm getNet]
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters 0]] ${name}_delay$count]
        set new [odb::dbNet_create $block ${name}_delay${count}_net]
        $new setSigType CLOCK
        $iterm disconnect
        if {[$iterm isOutputSignal]} {
            $iterm connect $new
            [$cell findITerm A] connect $new
            [$cell findITerm X] connect $old
        } else {
            $iterm connect $new
            [$cell findITerm A] connect $old
            [$cell findITerm X] connect $new
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        estimate_parasitics -placement
        set fits 0
        foreach master $masters {
            if {[[$cell getMaster] getName] ne $master} {
                $cell swapMaster [[ord::get_db] findMaster $master]
            }
            if {[uplevel #0 $measure] > -0.05} { set fits 1; break }
        }
        if {!$fits} {
            $iterm disconnect
            [$cell findITerm A] disconnect
            [$cell findITerm X] disconnect
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $new
            $iterm connect $old
            break
        }
    }
    return $count
}

# ------------------------------------------------------------------ gated branches
# The tree builder balances the branches behind the clock gates coarsely:
# on 0906316 their registers' mean arrivals at slow ran from 3.67 ns (the
# ring gate, 2,391 registers) to 4.19 ns (the ungated registers), which
# every path between them paid as skew. Delay cells go in front of each
# early gate's clock input until its registers' mean comes within
# CTS_BRANCH_TOLERANCE of the latest large branch (CTS_BRANCH_MIN registers
# or more). Each round inserts at most one cell per gate, the largest whose
# nominal delay at slow fits the shortfall, and then times the tree again.
proc clock_branch {iterm} {
    while 1 {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} { return [$inst getName] }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} { return "" }
        set iterm [$inst findITerm A]
    }
}

proc branch_mean {pins clock} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrivals $clock slow]} continue
        set total [expr {$total + [sta::time_sta_ui [dict get $arrivals $clock slow]]}]
        incr count
    }
    return [expr {$count ? $total / $count : ""}]
}

set branch_delays {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.42 sg13g2_dlygate4sd1_1 0.24 sg13g2_buf_2 0.13}
set inserted 0
foreach clock {core_clk host_clk} {
    set branches [dict create]
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM_MASTER)} continue
        dict lappend branches [clock_branch [sta::sta_to_db_pin $pin]] $pin
    }
    set samples [dict create]
    dict for {gate pins} $branches {
        set step [expr {max(1, [llength $pins] / 40)}]
        set sample {}
        for {set k 0} {$k < [llength $pins]} {incr k $step} { lappend sample [lindex $pins $k] }
        dict set samples $gate $sample
    }
    set first $inserted
    for {set round 0} {$round < 8} {incr round} {
        sta::worst_slack_cmd max
        set means [dict create]
        set target ""
        dict for {gate pins} $samples {
            set mean [branch_mean $pins $clock]
            if {$mean eq ""} continue
            dict set means $gate $mean
            if {[llength [dict get $branches $gate]] >= $::env(CTS_BRANCH_MIN) && ($target eq "" || $mean > $target)} {
                set target $mean
            }
        }
        if {$round == 0} {
            dict for {gate mean} $means {
                puts [format "clock branches: %s %-45s %5d registers, mean %.3f ns" $clock \
                    [expr {$gate eq "" ? "ungated" : $gate}] [llength [dict get $branches $gate]] $mean]
            }
        }
        set added 0
        dict for {gate mean} $means {
            if {$gate eq ""} continue
            set shortfall [expr {$target - $mean}]
            if {$shortfall <= $::env(CTS_BRANCH_TOLERANCE)} continue
            set master ""
            foreach {name delay} $branch_delays {
                if {$delay <= $shortfall} { set master $name; break }
            }
            if {$master eq ""} continue
            set input [[$block findInst $gate] findITerm CLK]
            set old [$input getNet]
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] branch_delay_${inserted}]
            set new [odb::dbNet_create $block branch_delay_${inserted}_net]
            $new setSigType CLOCK
            $input disconnect
            [$cell findITerm A] connect $old
            [$cell findITerm X] connect $new
            $input connect $new
            $cell setLocation {*}[[$block findInst $gate] getLocation]
            $cell setPlacementStatus PLACED
            incr inserted
            incr added
        }
        if {$added == 0} break
        estimate_parasitics -placement
    }
    set spread [lmap gate [dict keys $means] {dict get $means $gate}]
    puts [format "clock branches: %s %d delay cells, branch means %.3f to %.3f ns, target %.3f ns" $clock [expr {$inserted - $first}] \
        [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $target]
}

# In shift mode test_clk drives both trees. Delay after the select of the
# shorter tree evens the two, so that shift paths between the domains see
# no skew. Both clock ports have the same driver and select cell, so the
# functional means stand for the trees' depths.
set ::core_mean [register_mean core_clk]
set ::host_mean [register_mean host_clk]
if {$::core_mean > $::host_mean} {
    set shorter host
    set measure {expr {$::core_mean - [register_mean host_clk]}}
} else {
    set shorter core
    set measure {expr {$::host_mean - [register_mean core_clk]}}
}
set select_output [[$block findInst u_${shorter}_clk_mux.u_cell] findITerm X]
set added [add_clock_delay $select_output ${shorter}_root $measure]
puts [format "clock delays: %d cells after the %s select, register means core %.3f host %.3f ns" $added \
    $shorter [register_mean core_clk] [register_mean host_clk]]
if {abs([register_mean core_clk] - [register_mean host_clk]) > 0.1} {
    error "clock delays: the host and core trees are not evened"
}

# Each macro is clocked CTS_MACRO_LEAD ahead of its domain's registers:
# enough for the read capture, and no more, since the lead is taken from
# the macro's input timing and from hold on its read data.
foreach clock {core_clk host_clk} { set ::register_means($clock) [register_mean $clock] }
dict for {leaf root} $macro_leaves {
    set ::leaf_pin [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/X]] -filter "direction == input"]
    set ::leaf_pin [lindex $::leaf_pin 0]
    set ::leaf_clock [expr {$root eq "host_root_clk" ? "host_clk" : "core_clk"}]
    set added [add_clock_delay [[$block findInst $leaf] findITerm A] [string range $leaf 0 end-4] {
        expr {$::register_means($::leaf_clock) - $::env(CTS_MACRO_LEAD) - [slow_arrival $::leaf_pin $::leaf_clock]}
    }]
    puts [format "clock delays: %d cells before %s, lead %.3f ns" $added $leaf \
        [expr {$::register_means($::leaf_clock) - [slow_arrival $::leaf_pin $::leaf_clock]}]]
}
detailed_placement

# The port budgets' reference registers were chosen before the delays.
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
report_tree $::env(REPORT).tree_before_repair.txt

# ------------------------------------------------------------------ repair
# scan_en is set free while the nets and hold are repaired, so that the
# shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
estimate_parasitics -placement
hold_clock_cells 1
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
    -max_passes $::env(REPAIR_PASSES) -sequence "unbuffer,sizeup,swap,clone,split" \
    -skip_last_gasp
hold_clock_cells 0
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
