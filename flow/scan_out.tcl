# ============================================================================
# scan_out.tcl : scan outputs held low in functional mode
# ============================================================================
# The interface holds scan_out low in functional mode, but the stitched
# chains drove each port from their last flop, and the bench failed on the
# final netlist. An AND gate with test_mode goes in front of each port, on
# the routed database.
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
set_routing

set block [ord::get_db_block]
set test_mode [[$block findBTerm test_mode] getNet]
set master [[ord::get_db] findMaster sg13g2_and2_2]
set touched [list $test_mode]

# ------------------------------------------------------------------ gates
for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    set chain_net [odb::dbNet_create $block "scan_out_chain_$index"]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $chain_net
    }

    set gate [odb::dbInst_create $block $master "scan_out_gate_$index"]
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $port_net
    set pin [lindex [$port getBPins] 0]
    set box [$pin getBBox]
    $gate setLocation [expr {max([$box xMax], [[$block getCoreArea] xMin]) + 2000}] [$box yMin]
    $gate setPlacementStatus PLACED
    lappend touched $port_net $chain_net
}
global_connect
detailed_placement -incremental
check_placement -verbose

# ------------------------------------------------------------------ wires
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "scan_out: 8 gates with test_mode, [llength $touched] nets lose their wires"
save_stage $::env(OUT)
