# ============================================================================
# load.tcl : libraries, database and constraints for every stage
# ============================================================================

# ------------------------------------------------------------------ libraries
# A session holds the slow corner, where setup is judged, and from the clock
# tree on also the fast one (CORNERS="slow fast"), where hold is judged.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "slow"} {
    if {$::env(CORNERS) ne "slow fast"} { error "CORNERS: 'slow' or 'slow fast', not '$::env(CORNERS)'" }
    define_corners slow fast
    read_liberty -corner slow $::env(LIB_SLOW)
    read_liberty -corner slow $::env(SRAM_LIB_SLOW)
    read_liberty -corner fast $::env(LIB_FAST)
    read_liberty -corner fast $::env(SRAM_LIB_FAST)
} else {
    read_liberty $::env(LIB_SLOW)
    read_liberty $::env(SRAM_LIB_SLOW)
}

# Stages after the clock tree read the SDC with the tree marked built, so
# that clocks propagate and port budgets count from the registers' mean
# clock arrival.
if {[info exists ::env(TREE)] && $::env(TREE)} {
    set ::clock_tree_built 1
}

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

# ------------------------------------------------------------------ parasitics
# Wire values follow sign-off at each corner: the tech LEF's cut resistance
# (the platform's setRC.tcl writes 2 ohm cuts, a tenth of the LEF's, into
# the database) and capacitance scaled by RC_SCALE for the scene's corner.
# A session of the slow corner alone takes the slow scale.
proc corner_of {scene} {
    expr {$scene eq "default" ? "slow" : $scene}
}

proc cut_resistances {} {
    set lef [open $::env(TECH_LEF)]
    set cuts [dict create]
    set layer ""
    foreach line [split [read $lef] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; set cut 0 }
        if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1 }
        if {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            dict set cuts $layer $ohms
        }
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
    }
    close $lef
    if {[dict size $cuts] < 7} { error "tech LEF: [dict size $cuts] cut resistances found, expected 7" }
    return $cuts
}

# Mean resistance and capacitance per um of the layers in CLOCK_LAYERS
# (for example Metal4-Metal5), read from the platform's layer values.
proc clock_layer_rc {lines} {
    if {![regexp {^(Metal\d)-(Metal\d)$} $::env(CLOCK_LAYERS) - low high]} {
        error "CLOCK_LAYERS: a range of two metals, not '$::env(CLOCK_LAYERS)'"
    }
    set layers {}
    for {set i [string index $low end]} {$i <= [string index $high end]} {incr i} { lappend layers Metal$i }
    set ohms 0.0
    set farads 0.0
    set found 0
    foreach line $lines {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]
            && $layer in $layers} {
            set ohms [expr {$ohms + $r}]
            set farads [expr {$farads + $c}]
            incr found
        }
    }
    if {$found != [llength $layers]} { error "setRC.tcl: $found of the layers $layers found" }
    return [list [expr {$ohms / $found}] [expr {$farads / $found}]]
}

proc set_layer_parasitics {} {
    set platform [open $::env(PLATFORM_DIR)/setRC.tcl]
    set lines [split [read $platform] \n]
    close $platform
    set cuts [cut_resistances]
    foreach scene [sta::scenes] {
        set scale [dict get $::env(RC_SCALE) [corner_of $scene]]
        foreach line $lines {
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
                set_layer_rc -corner $scene -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
            } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> ohms farads]} {
                set_wire_rc -corner $scene -signal -resistance $ohms -capacitance [expr {$farads * $scale}]
            }
        }
        # Clock nets are routed on CLOCK_LAYERS only (set_routing), so
        # their estimate before routing is the mean of those layers' values
        # rather than the platform's clock value, which is Metal2's.
        lassign [clock_layer_rc $lines] ohms farads
        set_wire_rc -corner $scene -clock -resistance $ohms -capacitance [expr {$farads * $scale}]
        dict for {layer ohms} $cuts {
            if {$layer ne "Cont"} { set_layer_rc -corner $scene -via $layer -resistance [expr {$ohms / 1000.0}] }
        }
    }
    dict for {layer ohms} $cuts { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
}

# Extracted once with the platform's rules, then written for each corner
# with its capacitance scale in the SPEF's C_UNIT, as sign-off does.
proc extract_corners {base} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $base.spef
    dict for {corner scale} $::env(RC_SCALE) {
        exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $base.spef > $base.$corner.spef
        if {[catch {exec grep -c "^\\*C_UNIT $scale PF" $base.$corner.spef}]} {
            error "$base.$corner.spef: no C_UNIT line to scale"
        }
    }
}

proc read_corner_parasitics {base} {
    foreach pass {1 2} {
        foreach scene [sta::scenes] {
            read_spef -corner $scene $base.[corner_of $scene].spef
        }
        if {$pass == 1} {
            if {![info exists ::clock_tree_built] || !$::clock_tree_built} break
            read_constraints $::stage_sdc
        }
    }
}

# Parasitics for a repair on routed wires. read_spef feeds the timer but
# not the resizer, which then judges every net that it changes by the wire
# load model (EST-0027): on the run of d67220e the ECO estimated -0.03 ns
# and the rerouted wires read -1.80 ns, since repair_design had put a
# buf_1 in the middle of a 2.2 mm net that the model gave no wire. A
# global route of the session first makes the global routes the resizer's
# source, so that each net it changes is routed again by the incremental
# global router, around the routed wires, and estimated from that route;
# the extracted parasitics read after it stand for every other net.
proc repair_parasitics {base} {
    global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS)
    estimate_parasitics -global_routing
    read_corner_parasitics $base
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

# SDC names the mode's constraints where a stage works in another mode.
proc load_stage {db} {
    read_db $db
    set_layer_parasitics
    set ::stage_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $::env(SDC_FUNC)}]
    read_constraints $::stage_sdc
}

# The port budgets count from the register that at_mean_arrival finds
# nearest the mean clock arrival when the SDC is read. Read before any
# parasitics, the host budget's register came 0.53 ns after the host mean
# at global route on the run of d67220e, so every host input path read
# 0.53 ns short. Once a stage has its wire values, the SDC is read again,
# and the wire values after it, since a load set later is timed wrongly
# until they are.
proc constraints_again {parasitics} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} return
    read_constraints $::stage_sdc
    uplevel 1 $parasitics
}

proc save_stage {db} {
    write_db $db
}

proc set_routing {} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    foreach {layer adjustment} $::env(GRT_ADJUST) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Routing of an ECO's nets around the routed wires. The global router counts
# every routed wire as a used track, so the reserve that set_routing keeps
# for the detailed router (GRT_ADJUST) comes on top of real usage and sent
# the ECO's nets round: on the ECO database of d67220e, with the reserve,
# 123 of its 1,414 nets got guides over twice as long as without any
# congestion pass (net25598: 3,305 um for 382), and 55 with no reserve
# (ECO_GRT_ADJUST); the detailed router then follows the guides.
proc set_eco_routing {} {
    set_routing
    foreach {layer adjustment} $::env(ECO_GRT_ADJUST) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Nets named in a detailed-routing report of violations, supply nets aside
proc violation_nets {report_file} {
    set nets [dict create]
    set report [open $report_file]
    set text [read $report]
    close $report
    foreach {- names} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        foreach source [split [string trim $names] " "] {
            if {![regexp {^net:(.*)$} $source - name]} continue
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {\\ {}} $name]] }
            if {$net eq "NULL"} { error "route: net $name of the DRC report not found" }
            if {![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    return $nets
}

# Nets that detailed routing leaves in violation lose their wires and are
# routed again from a new global route, twice at most. On the ECO database
# of b1fa52f one net, detoured 300 um west of its pins, kept four and then
# three Metal5 shorts with the supply straps from the 31st of 64 passes to
# the last, and was routed clean so in four passes (runs/closure_round8.rst).
proc route_violations {report_file congestion_base} {
    for {set attempt 1} {$attempt <= 2} {incr attempt} {
        set nets [violation_nets $report_file]
        if {[dict size $nets] == 0} return
        puts "route: [dict size $nets] nets in violation lose their wires"
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS) \
            -congestion_report_file $congestion_base$attempt.rpt
        detailed_route -droute_end_iter $::env(DRT_ITERATIONS) -output_drc $report_file -verbose 1
    }
}

proc set_dont_use_cells {} {
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
                  sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1}
}

# ------------------------------------------------------------------ routed ECO
# Setup repair once cloned the host clock select, which split the host
# tree over two roots. The RTL's clock selects and gates are held during
# setup repair only, since repair_design must still buffer their enables.
proc hold_clock_cells {flag} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *.u_cell [$inst getName]]} { $inst setDoNotTouch $flag }
    }
}

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    return $state
}

# Every net on a new, moved or resized cell loses its wires.
proc unroute_changed_cells {before} {
    set touched [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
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
    puts "eco: [dict size $touched] nets lose their wires"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [dict size $touched]
}

# Only new and resized cells move at legalization: every other placed cell
# is LOCKED around detailed_placement, since a free legalization after
# the routed ECO moved the cells of 22,636 nets. A resized cell that the
# legalizer then takes further than max_move um from its place gets its old
# master and place back, as its nets would be rerouted as detours through
# the routed block (up to 0.20 pF each on the first run's worst path); any
# new cell that took that place is legalized again. Returns the number of
# cells put back.
proc legalize_changed {before max_move} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $max_move]
    set locked [lock_unchanged $before]
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set reverted {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] location master orient
        if {$master eq [[$inst getMaster] getName]} continue
        lassign $location x0 y0
        lassign [$inst getLocation] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) <= $limit} continue
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        lappend reverted $name
    }
    if {[llength $reverted]} {
        set locked [lock_unchanged $before]
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
    }
    puts "legalize: [llength $reverted] resized cells moved over $max_move um and were put back"
    return [llength $reverted]
}

# A diode that legalization took more than reach um from every other pin of
# its net protects little and lengthens the net: on the first clean run's
# ECO, 70 of 349 diodes landed over 20 um away and 44 over 50 um. Such new
# diodes are removed again, and their pins are left to the next antenna
# check. Returns the number removed.
proc drop_far_diodes {before reach} {
    set limit [ord::microns_to_dbu $reach]
    set dropped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
        lassign [$inst getLocation] x y
        set net [[$inst findITerm A] getNet]
        set nearest ""
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [$iterm getAvgXY] ok px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest ne "" && $nearest <= $limit} continue
        odb::dbInst_destroy $inst
        incr dropped
    }
    puts "diodes: $dropped new diodes over $reach um from their net's pins removed"
    return $dropped
}

# Locks each placed cell whose place, master and orientation are those of
# the snapshot, and returns them.
proc lock_unchanged {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# Standard cells whose orientation is not one their row allows (R0 or MY on
# an R0 row, MX or R180 on an MX row): their supply pins then lie on the
# other rail. The routed ECO of the first clean run left one hold buffer so,
# which shorted VDD to VSS on Metal1. Returns the cells.
proc row_orientation_faults {} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set faults {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        set allowed {}
        if {[dict exists $rows [$box yMin]]} {
            foreach row [dict get $rows [$box yMin]] {
                lassign $row x0 x1 orient
                if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
                    set allowed [dict get {R0 {R0 MY} MX {MX R180}} $orient]
                }
            }
        }
        if {[$inst getOrient] ni $allowed} { lappend faults $inst }
    }
    return $faults
}

# Flips each cell of row_orientation_faults about x to its row's
# orientation, in place; errors if a fault is left.
proc fix_row_orientation {} {
    set faults [row_orientation_faults]
    puts "orientation: [llength $faults] cells against their row: [lmap inst $faults {$inst getName}]"
    foreach inst $faults {
        set location [$inst getLocation]
        $inst setOrient [dict get {R0 MX MY R180 MX R0 R180 MY} [$inst getOrient]]
        $inst setLocation {*}$location
    }
    set left [row_orientation_faults]
    if {[llength $left]} {
        error "orientation: [llength $left] cells still against their row: [lmap inst $left {$inst getName}]"
    }
    return [llength $faults]
}

# A diode goes beside each gate that a check_antennas report names, or just
# outside the macro at a macro pin. Returns the number of diodes placed.
proc add_antenna_diodes {file} {
    set block [ord::get_db_block]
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
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set halo_step [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 2.0}]]
    set diodes 0
    dict for {key victim} $victims {
        lassign $victim net_name pin_name
        set split [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} { error "eco: no instance for antenna pin $pin_name" }
        set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[[$inst getMaster] isBlock]} {
            set pin_box [$iterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set side [lindex [lsort -integer -index 1 [list \
                [list W [expr {$x - [$box xMin]}]] [list E [expr {[$box xMax] - $x}]] \
                [list S [expr {$y - [$box yMin]}]] [list N [expr {[$box yMax] - $y}]]]] 0 0]
            switch $side {
                W { set x [expr {[$box xMin] - $halo_step - 2000}] }
                E { set x [expr {[$box xMax] + $halo_step}] }
                S { set y [expr {[$box yMin] - $halo_step - 4000}] }
                N { set y [expr {[$box yMax] + $halo_step}] }
            }
        }
        while {[$block findInst eco_antenna_$::antenna_diodes] ne "NULL"} { incr ::antenna_diodes }
        set diode [odb::dbInst_create $block $diode_master eco_antenna_$::antenna_diodes]
        [$diode findITerm A] connect [$iterm getNet]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
    puts "eco: $diodes antenna diodes on [llength [lsort -unique [lmap {k v} $victims {lindex $v 0}]]] nets"
    global_connect
    return $diodes
}
set ::antenna_diodes 0

# ------------------------------------------------------------------ reports
# Worst and total negative setup slack of each clock's endpoints, and the
# worst hold slack at each corner.
proc report_clock_slack {file} {
    set out [open $file w]
    foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
        set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
        set worst [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
        set total 0.0
        set count 0
        foreach path [find_timing_paths -path_group $clock -path_delay max -slack_max 0.0 \
                          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set total [expr {$total + [get_property $path slack]}]
            incr count
        }
        set line [format "%-10s setup WNS %8s ns  TNS %10.3f ns  failing endpoints %d" $clock $worst $total $count]
        puts $line
        puts $out $line
    }
    foreach scene [sta::scenes] {
        set slacks [lmap path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1] {
            get_property $path slack
        }]
        set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
        set line [format "%-10s hold  WNS %8s ns  (corner %s)" all $worst $scene]
        puts $line
        puts $out $line
    }
    close $out
}

# Clock arrival at each corner: the registers' spread and mean for each
# clock, and each macro clock pin's arrival against that mean.
proc report_tree {file} {
    set out [open $file w]
    set ::report_tree_macros [::clock_arrival::macros]
    set latencies [::clock_arrival::latencies $::report_tree_macros]
    set means [dict create]
    dict for {clock pins} $latencies {
        set times [dict create]
        dict for {pin corners} $pins {
            dict for {corner time} $corners { dict lappend times $corner $time }
        }
        dict for {corner values} $times {
            set values [lsort -real $values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set means $clock $corner $mean
            puts $out [format "%-10s %-6s registers %5d  insertion min %.3f mean %.3f max %.3f ns  spread %.3f ns" \
                $clock $corner [llength $values] [sta::time_sta_ui [lindex $values 0]] [sta::time_sta_ui $mean] \
                [sta::time_sta_ui [lindex $values end]] [sta::time_sta_ui [expr {[lindex $values end] - [lindex $values 0]}]]]
        }
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *] -filter "direction == input"] {
        set name [get_full_name $pin]
        if {![string match */?_CLK $name]} continue
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        dict for {clock corners} $arrivals {
            dict for {corner time} $corners {
                set early [expr {[dict get $means $clock $corner] - $time}]
                puts $out [format "%-10s %-6s %-50s arrival %.3f ns, %.3f ns ahead of the registers' mean" \
                    $clock $corner $name [sta::time_sta_ui $time] [sta::time_sta_ui $early]]
            }
        }
    }
    close $out
    puts [read [open $file]]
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
