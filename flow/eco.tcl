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
repair_parasitics [file rootname $::env(IN)]
report_clock_slack $::env(REPORT).slack_before.txt

# ------------------------------------------------------------------ snapshot
set block [ord::get_db_block]
set before [cell_state]

# Net on each pin, to find the pins that setup repair swaps
set pin_nets [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pin_nets [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
        }
    }
}

# ------------------------------------------------------------------ repair
# Sizing and swapping first; buffers only where hold needs them. The
# resizer routes the nets that it changes in the session's global route
# (repair_parasitics); the detailed routing of those nets is the next
# stage's.
# Slew and capacitance on the extracted wires first: the first clean run
# left 46 pins over the slew limit and 8 over capacitance at slow, on
# routed wires that the estimates had made shorter.
# A net whose stored guides miss one of its pins stops either repair with
# RSZ-0074 (seen in the touch-up stage, touchup.tcl); what it repaired
# stays, the stop is logged, and the touch-up repairs slew and setup again.
if {[catch {repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)} message]} {
    puts "eco: slew and capacitance repair stopped: $message"
}
if {[catch {repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes $::env(REPAIR_PASSES) \
                -sequence "sizeup,swap" -skip_last_gasp} message]} {
    puts "eco: setup repair stopped: $message"
}
unset_case_analysis [get_ports scan_en]
# The buffer cap ends the repair with an error; what was inserted stays.
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations -max_buffer_percent 5} message]} {
    puts "eco: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------ antenna diodes
check_antennas -report_file $::env(REPORT).antenna_before.txt
add_antenna_diodes $::env(REPORT).antenna_before.txt

# ------------------------------------------------------------------ legalization
# Only new and resized cells move (legalize_changed in load.tcl), and each
# cell then lies in its row's orientation.
legalize_changed $before $::env(ECO_MAX_MOVE)
drop_far_diodes $before $::env(DIODE_REACH)
fix_row_orientation
unroute_changed_cells $before

# A pin swap keeps the cell's place and master, so the nets that it
# exchanges lose their wires here, since the reroute keeps every other wire
# and would fail its connectivity check on them (DRT-0206).
set rewired [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[dict exists $pin_nets $pin] && [dict get $pin_nets $pin] ne [$net getName]} {
            dict set rewired [$net getName] $net
        }
    }
}
dict for {name net} $rewired {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $rewired] nets on swapped pins lose their wires"
save_stage $::env(OUT)
