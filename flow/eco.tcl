# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
set_routing
set_dont_use_cells

# ------------------------------------------------------------------ names
# The SPEF reader refuses a backslash before a letter, digit or underscore,
# which the macro clock branches' names carried from their macros' names.
foreach object [concat [[ord::get_db_block] getNets] [[ord::get_db_block] getInsts]] {
    set name [$object getName]
    if {[regexp {\\[A-Za-z0-9_]} $name]} {
        $object rename [string map {\\ {}} $name]
        puts "renamed $name"
    }
}

# ------------------------------------------------------------------ extracted parasitics
# From extract.tcl: extracting here dropped the router's patches, and the
# saved wires had diagonal segments that the router then refused (DRT-1010).
read_corner_parasitics [file rootname $::env(IN)]
report_clock_slack $::env(REPORT).slack_before.txt

# ------------------------------------------------------------------ snapshot
set block [ord::get_db_block]
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    return $state
}
set before [cell_state]

# ------------------------------------------------------------------ repair
# Sizing and swapping first; buffers only where hold needs them. The
# resizer's edits reach the global router, which must be started first (a
# resize crashed in GlobalRouter::addDirtyNet without it); its incremental
# reroute of 1,181 nets had not ended after 15 minutes, so the touched nets
# are routed in the next stage from a fresh global route.
global_route -start_incremental
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes $::env(REPAIR_PASSES) \
    -sequence "sizeup,swap" -skip_last_gasp
unset_case_analysis [get_ports scan_en]
# The buffer cap ends the repair with an error; what was inserted stays.
if {[catch {repair_timing -hold -hold_margin 0.02 -allow_setup_violations -max_buffer_percent 5} message]} {
    puts "eco: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------ antenna diodes
# A diode goes beside each gate that check_antennas names, or just outside
# the macro at a macro pin. Only the new cells are legalized, since a full
# legalization moved the cells of 22,636 nets.
check_antennas -report_file $::env(REPORT).antenna_before.txt
set report [open $::env(REPORT).antenna_before.txt]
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
    set diode [odb::dbInst_create $block $diode_master eco_antenna_$diodes]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}
puts "eco: $diodes antenna diodes on [llength [lsort -unique [lmap {k v} $victims {lindex $v 0}]]] nets"
global_connect
detailed_placement -incremental

# ------------------------------------------------------------------ touched nets
# Every net on a new, moved or resized cell loses its wires.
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
puts "eco: [dict size $touched] nets lose their wires"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
save_stage $::env(OUT)
