# ============================================================================
# orientation.tcl : every standard cell in an orientation its row allows
# ============================================================================
# IN names the database. With BREAK=1 the first placed cell is mirrored about
# x first, and the check must then fail (make orientation-selftest).
source [file dirname [info script]]/load.tcl
read_db $::env(IN)
if {[info exists ::env(BREAK)] && $::env(BREAK)} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
            set location [$inst getLocation]
            $inst setOrient [dict get {R0 MX MY R180 MX R0 R180 MY} [$inst getOrient]]
            $inst setLocation {*}$location
            puts "orientation: [$inst getName] mirrored to [$inst getOrient]"
            break
        }
    }
}
set faults [row_orientation_faults]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "NONE"} { incr count }
}
if {$count == 0} { error "orientation: no placed cell in $::env(IN)" }
if {[llength $faults]} {
    error "ORIENTATION FAIL: [llength $faults] of $count cells against their row: [lmap inst [lrange $faults 0 9] {$inst getName}]"
}
puts "ORIENTATION PASS: $count cells, each in an orientation its row allows"
