# ============================================================================
# fit.tcl : last setup repair on the routed database, by swaps in place
# ============================================================================
# The routed ECO stages size cells and then legalize them, and in the full
# rows the legalizer takes many resized cells far from their place, so they
# are put back (legalize_changed): on the run of 3df65f2 the touch-up put
# back 59, and setup was left failing on both clocks. This stage changes
# only cells on the worst setup paths, and only where the new master fits
# the row where the cell stands: a stronger drive of the same function
# that fits the free sites beside the cell, or a delay cell that the hold
# repair put on a path and that is now slower than hold needs, swapped for
# a faster one no wider than itself. No other cell moves, so only the nets
# of the swapped cells are routed again, around the wires of the rest.
# Antenna diodes go in the same way: the flow's diode rounds legalize their
# diodes, the legalizer takes many far from their pins in the full rows,
# and those are taken out again (drop_far_diodes), so that 61 nets were
# over the ratio after the detour stage of the run of c635b66. Here each
# diode of a pin that check_antennas names goes into the free sites
# nearest that pin, within FIT_DIODE_REACH um, or not at all, and the nets of
# the new diodes are routed again with those of the swaps, for
# FIT_ANTENNA_ROUNDS rounds at most.
#
# A swap is timed at once on the extracted parasitics of the stage before
# (the swapped cell's wires keep their values until they are routed again)
# and kept only if neither clock's worst setup slack gets worse and the
# total of their failing slack improves, no slew or capacitance limit is
# newly broken, and hold through the cell stays at least
# FIT_HOLD_MARGIN at both corners (or no worse where it was already less).
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
read_corner_parasitics [file rootname $::env(IN)]
set_dont_use_cells
report_clock_slack $::env(REPORT).slack_before.txt

set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set hold_margin $::env(FIT_HOLD_MARGIN)
set clocks {core_clk host_clk}

# ------------------------------------------------------------------ figures
proc clock_worst {clock} {
    set path [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    if {![llength $path]} { error "fit: no setup path of $clock" }
    return [get_property [lindex $path 0] slack]
}

proc failing_total {} {
    set total 0.0
    foreach clock $::clocks {
        foreach path [find_timing_paths -path_group $clock -path_delay max -slack_max 0.0 \
                          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set total [expr {$total + [get_property $path slack]}]
        }
    }
    return $total
}

# A swap changes no fanout, so slew and capacitance are counted. (The
# fanout count, sta::max_fanout_violation_count, crashed in OpenSTA here.)
proc electrical_count {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Worst hold slack of any path through a pin of the cell, both corners.
proc cell_hold {inst} {
    set pins [get_pins -quiet -of_objects [get_cells [$inst getName]]]
    set paths [find_timing_paths -path_delay min -through $pins -group_path_count 1]
    if {![llength $paths]} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}

proc figures {} {
    set worst [lmap clock $::clocks {clock_worst $clock}]
    return [list $worst [failing_total] [electrical_count]]
}

# ------------------------------------------------------------------ rows
# Free sites left and right of a cell in its row: up to the next cell, the
# row's end or a hard placement blockage.
proc build_occupancy {} {
    set ::rows {}
    foreach row [$::block getRows] { lappend ::rows [$row getBBox] }
    set ::occupied [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    foreach blockage [$::block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        foreach row $::rows {
            if {[$row yMax] > [$box yMin] && [$row yMin] < [$box yMax]} {
                dict lappend ::occupied [$row yMin] [list [$box xMin] [$box xMax] ""]
            }
        }
    }
    # Macros with their halos (MACRO_HALO), which the placer keeps clear.
    set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach row $::rows {
            if {[$row yMax] > [$box yMin] - $halo && [$row yMin] < [$box yMax] + $halo} {
                dict lappend ::occupied [$row yMin] [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] ""]
            }
        }
    }
}

proc row_bounds {inst} {
    set box [$inst getBBox]
    foreach row $::rows {
        if {[$row yMin] == [$box yMin] && [$row xMin] <= [$box xMin] && [$row xMax] >= [$box xMax]} {
            return [list [$row xMin] [$row xMax]]
        }
    }
    error "fit: [$inst getName] stands in no row"
}

proc free_sites {inst} {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    lassign [row_bounds $inst] left right
    foreach entry [dict get $::occupied [$box yMin]] {
        lassign $entry a b name
        if {$name eq [$inst getName]} continue
        if {$b <= $x0 && $b > $left} { set left $b }
        if {$a >= $x1 && $a < $right} { set right $a }
        if {$a < $x1 && $b > $x0} {
            # A cell inside a halo or blockage keeps its width.
            if {$name eq ""} { return {0 0} }
            error "fit: [$inst getName] overlaps $name"
        }
    }
    return [list [expr {($x0 - $left) / $::site_width}] [expr {($right - $x1) / $::site_width}]]
}

proc occupy {inst} {
    set box [$inst getBBox]
    set y [$box yMin]
    set kept {}
    foreach entry [dict get $::occupied $y] {
        if {[lindex $entry 2] ne [$inst getName]} { lappend kept $entry }
    }
    lappend kept [list [$box xMin] [$box xMax] [$inst getName]]
    dict set ::occupied $y $kept
}

# Free sites nearest a point (dbu) for a cell of the master, within reach
# dbu: returns {x y orient} or "" where no row has room.
proc free_place {master px py reach} {
    set width [$master getWidth]
    set best ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set ry [$box yMin]
        set dy [expr {abs(($ry + [$box yMax]) / 2 - $py)}]
        if {$dy > $reach} continue
        set rx0 [$box xMin]
        set rx1 [$box xMax]
        if {$rx1 < $px - $reach || $rx0 > $px + $reach} continue
        set spans {}
        if {[dict exists $::occupied $ry]} {
            set spans [lsort -integer -index 0 [lmap entry [dict get $::occupied $ry] {lrange $entry 0 1}]]
        }
        lappend spans [list $rx1 $rx1]
        set cursor $rx0
        foreach span $spans {
            lassign $span a b
            set end [expr {min($a, $rx1)}]
            if {$end - $cursor >= $width} {
                # The site nearest the point, inside the gap.
                set x [expr {$px - $width / 2}]
                set x [expr {max($cursor, min($x, $end - $width))}]
                set x [expr {$rx0 + (($x - $rx0 + $::site_width - 1) / $::site_width) * $::site_width}]
                if {$x + $width > $end} { set x [expr {$x - $::site_width}] }
                if {$x >= $cursor && $x + $width <= $end} {
                    set cost [expr {abs($x + $width / 2 - $px) + $dy}]
                    if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} {
                        set best [list $cost $x $ry [$row getOrient]]
                    }
                }
            }
            if {$b > $cursor} { set cursor $b }
            if {$cursor >= $rx1} break
        }
    }
    if {$best eq ""} { return "" }
    return [lrange $best 1 end]
}

# A diode in free sites beside each pin that the antenna report names.
# Returns the number placed.
set diode_master [$db findMaster $::env(ANTENNA_DIODE)]
if {$diode_master eq "NULL"} { error "fit: no master $::env(ANTENNA_DIODE)" }
set diode_count 0
proc place_diodes {file} {
    set report [open $file]
    set victims [dict create]
    set net ""
    set pin ""
    while {[gets $report line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+) } $line -> pin]} continue
        if {[string match "*VIOLATED*" $line] && $net ne "" && $pin ne ""} {
            dict set victims "$net $pin" [list $net $pin]
        }
    }
    close $report
    set reach [ord::microns_to_dbu $::env(FIT_DIODE_REACH)]
    set placed 0
    set missed 0
    dict for {key victim} $victims {
        lassign $victim net_name pin_name
        set split [string last / $pin_name]
        set inst [$::block findInst [string range $pin_name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} { error "fit: no instance for antenna pin $pin_name" }
        set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        if {$iterm eq "NULL"} { error "fit: no pin $pin_name" }
        lassign [$iterm getAvgXY] ok px py
        if {!$ok} { error "fit: pin $pin_name has no shape" }
        set spot [free_place $::diode_master $px $py $reach]
        if {$spot eq ""} { incr missed; continue }
        lassign $spot x y orient
        while {[$::block findInst fit_antenna_$::diode_count] ne "NULL"} { incr ::diode_count }
        set diode [odb::dbInst_create $::block $::diode_master fit_antenna_$::diode_count]
        [$diode findITerm A] connect [$iterm getNet]
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        occupy $diode
        incr placed
    }
    puts "fit: $placed antenna diodes placed, $missed pins without free sites within $::env(FIT_DIODE_REACH) um"
    global_connect
    return $placed
}

# ------------------------------------------------------------------ candidates
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_1
              sg13g2_dfrbpq_2 sg13g2_dfrbp_1}
set families [dict create]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {$name in $dont_use || ![$master isCoreAutoPlaceable]} continue
        if {[regexp {^(sg13g2_dlygate4sd)\d_(\d+)$} $name - base -]} {
            dict lappend families delay $master
        } elseif {[regexp {^(sg13g2_.+)_(\d+)$} $name - base drive]} {
            dict lappend families $base [list $drive $master]
        }
    }
}

# Masters to try for a cell: faster delay cells no wider than a delay cell,
# stronger drives of the same function for any other cell.
proc candidates {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^sg13g2_dlygate4sd(\d)_(\d+)$} $name - grade -]} {
        set out {}
        foreach other [dict get $::families delay] {
            regexp {^sg13g2_dlygate4sd(\d)_} [$other getName] - other_grade
            if {$other_grade < $grade && [$other getWidth] <= [$master getWidth]} { lappend out $other }
        }
        return $out
    }
    if {![regexp {^(sg13g2_.+)_(\d+)$} $name - base drive]} { return {} }
    if {![dict exists $::families $base]} { return {} }
    set out {}
    foreach pair [lsort -integer -index 0 [dict get $::families $base]] {
        lassign $pair other_drive other
        if {$other_drive > $drive} { lappend out $other }
    }
    return $out
}

# Cells that may change: placed logic that touches no clock net and holds
# no state.
proc may_change {inst} {
    if {[$inst getPlacementStatus] ne "PLACED"} { return 0 }
    set master [$inst getMaster]
    if {[$master isSequential] || ![$master isCoreAutoPlaceable]} { return 0 }
    if {[string match *.u_cell [$inst getName]] || [$inst isDoNotTouch]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

# ------------------------------------------------------------------ one swap
# Tries each candidate master on the cell and keeps the best one that meets
# the rules, or puts the cell back. Returns 1 if the cell changed.
proc try_cell {inst} {
    set old_master [$inst getMaster]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    lassign $::current old_worst old_total old_electrical
    set old_hold [cell_hold $inst]
    lassign [free_sites $inst] free_left free_right
    set best ""
    foreach master [candidates $inst] {
        set grow [expr {([$master getWidth] - [$old_master getWidth]) / $::site_width}]
        if {$grow > $free_left + $free_right} continue
        # Grow to the right first; the rest of the growth to the left.
        set shift [expr {$grow > $free_right ? $grow - $free_right : 0}]
        $inst swapMaster $master
        $inst setLocation [expr {$x - $shift * $::site_width}] $y
        $inst setOrient $orient
        set now [figures]
        lassign $now worst total electrical
        set hold [cell_hold $inst]
        set ok [expr {$total > $old_total + 0.001 && $electrical <= $old_electrical &&
                      ($hold >= $::hold_margin || $hold >= $old_hold)}]
        foreach a $worst b $old_worst { if {$a < $b - 0.0001} { set ok 0 } }
        if {$ok && ($best eq "" || $total > [lindex $best 1 1])} {
            set best [list $master $now $shift]
        }
        $inst swapMaster $old_master
        $inst setLocation $x $y
        $inst setOrient $orient
    }
    if {$best eq ""} { return 0 }
    lassign $best master now shift
    $inst swapMaster $master
    $inst setLocation [expr {$x - $shift * $::site_width}] $y
    $inst setOrient $orient
    set ::current [figures]
    occupy $inst
    puts [format "fit: %s %s -> %s, worst %s, failing total %.3f ns" [$inst getName] \
              [$old_master getName] [$master getName] [lindex $::current 0] [lindex $::current 1]]
    return 1
}

# ------------------------------------------------------------------ electrical
# Slew and capacitance with the scan ports free as well: with test_mode and
# scan_en held at 0, as in the functional constraints that the routed
# stages repair on, the scan-out gates' nets are constant and go unchecked,
# and on the run of c635b66 sign-off found scan_out_gate_0 driving 740 fF
# in shift mode (at most 600) and 2.83 ns of slew at its output buffer,
# 3.6 mm away. The resizer's new buffers are legalized alone, as in the
# touch-up, with placement estimates for the nets that it changes.
set before [cell_state]
estimate_parasitics -placement
read_corner_parasitics [file rootname $::env(IN)]
unset_case_analysis [get_ports {test_mode scan_en}]
puts "fit: [electrical_count] slew and capacitance violations with the scan ports free"
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
puts "fit: [electrical_count] after repair_design"
legalize_changed $before $::env(ECO_MAX_MOVE)
puts "fit: [electrical_count] after legalization"
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
build_occupancy

# ------------------------------------------------------------------ clock leaves
# Sign-off limits the slew at register clock pins at the typical corner;
# a session here has the slow and fast corners, and on the run of c635b66
# the four pins over the limit (179 ps at typical, at most 150) read 295 ps
# at slow. A leaf buffer whose register clock pins read over FIT_CLOCK_SLEW
# ns at slow takes the strongest buffer that fits in place, if that lowers
# their slew and costs no setup on a failing clock and no hold below
# FIT_HOLD_MARGIN.
proc worst_hold {} {
    set slacks [lmap path [find_timing_paths -path_delay min -group_path_count 1] {get_property $path slack}]
    return [tcl::mathfunc::min {*}$slacks]
}
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set register_clock_pins [get_full_name $pin] 1 }
proc leaf_slew {inst} {
    set worst 0.0
    set net [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {![dict exists $::register_clock_pins [get_full_name $pin]]} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
set leaves {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::env(FIT_CLOCK_SLEW)} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        dict set leaves [$inst getName] $inst
    }
}
puts "fit: [dict size $leaves] leaf buffers drive register clock pins over $::env(FIT_CLOCK_SLEW) ns"
dict for {name inst} $leaves {
    set old_master [$inst getMaster]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set old_slew [leaf_slew $inst]
    set old_worst [lmap clock $clocks {clock_worst $clock}]
    set old_hold [worst_hold]
    lassign [free_sites $inst] free_left free_right
    set best ""
    foreach master [lreverse [candidates $inst]] {
        set grow [expr {([$master getWidth] - [$old_master getWidth]) / $site_width}]
        if {$grow > $free_left + $free_right} continue
        set shift [expr {$grow > $free_right ? $grow - $free_right : 0}]
        $inst swapMaster $master
        $inst setLocation [expr {$x - $shift * $site_width}] $y
        $inst setOrient $orient
        set slew [leaf_slew $inst]
        set ok [expr {$slew < $old_slew && [worst_hold] >= min($old_hold, $hold_margin)}]
        foreach a [lmap clock $clocks {clock_worst $clock}] b $old_worst {
            if {$a < min($b, 0.0) - 0.0001} { set ok 0 }
        }
        $inst swapMaster $old_master
        $inst setLocation $x $y
        $inst setOrient $orient
        if {$ok} { set best [list $master $shift $slew]; break }
    }
    if {$best eq ""} {
        puts "fit: clock leaf $name kept [$old_master getName] ([format %.3f $old_slew] ns)"
        continue
    }
    lassign $best master shift slew
    $inst swapMaster $master
    $inst setLocation [expr {$x - $shift * $site_width}] $y
    $inst setOrient $orient
    occupy $inst
    puts [format "fit: clock leaf %s %s -> %s, register clock slew %.3f -> %.3f ns" $name \
              [$old_master getName] [$master getName] $old_slew $slew]
}

# ------------------------------------------------------------------ rounds
set ::current [figures]
puts "fit: before, worst $::clocks [lindex $::current 0], failing total [lindex $::current 1] ns,\
      [lindex $::current 2] electrical violations"
set tried [dict create]
set swaps 0
for {set round 1} {$round <= $::env(FIT_ROUNDS)} {incr round} {
    set cells {}
    foreach clock $clocks {
        foreach path [find_timing_paths -path_group $clock -path_delay max -slack_max 0.0 \
                          -group_path_count $::env(FIT_ENDPOINTS) -endpoint_path_count 1 -unique_paths_to_endpoint] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
                    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                    if {$inst ne "NULL" && ![dict exists $tried [$inst getName]] && [may_change $inst]} {
                        lappend cells $inst
                        dict set tried [$inst getName] 1
                    }
                }
            }
        }
    }
    set changed 0
    foreach inst $cells { incr changed [try_cell $inst] }
    puts "fit: round $round tried [llength $cells] cells and swapped $changed"
    incr swaps $changed
    if {$changed == 0} break
    # A swapped cell's neighbours on the paths may now pay off again.
    set tried [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
            dict set tried $name 1
        }
    }
}
puts "fit: $swaps cells swapped; worst $::clocks [lindex $::current 0], failing total\
      [lindex $::current 1] ns"

# ------------------------------------------------------------------ routing
# The diodes of the first round come from the check of the stage before;
# each later round's from the check after the routing of the round before.
set_eco_routing
check_antennas -report_file $::env(REPORT).antenna_round1.txt
for {set round 1} {$round <= $::env(FIT_ANTENNA_ROUNDS)} {incr round} {
    if {$round > 1} {
        check_antennas -report_file $::env(REPORT).antenna_round$round.txt
        set before [cell_state]
    }
    set diodes [place_diodes $::env(REPORT).antenna_round$round.txt]
    if {[llength [row_orientation_faults]]} { error "fit: cells stand against their row's orientation" }
    if {[unroute_changed_cells $before] == 0} break
    global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS) \
        -congestion_report_file $::env(REPORT).congestion_round$round.rpt
    detailed_route -droute_end_iter $::env(DRT_ITERATIONS) -output_drc $::env(REPORT).drc.rpt -verbose 1
    route_violations $::env(REPORT).drc.rpt $::env(REPORT).congestion_last$round
    if {$diodes == 0} break
}
check_antennas -report_file $::env(REPORT).antenna.txt
save_stage $::env(OUT)

# ------------------------------------------------------------------ reports
extract_corners [file rootname $::env(OUT)]
read_corner_parasitics [file rootname $::env(OUT)]
report_clock_slack $::env(REPORT).slack.txt
