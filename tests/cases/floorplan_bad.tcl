# ============================================================================
# floorplan_bad.tcl : floorplan faults that check_floorplan must refuse
# ============================================================================
set block [ord::get_db_block]

# history bank 0 turned so its pins face the back of its neighbour
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {u_hist.g_bank\\\[0\\\]*} [$inst getName]]} {
        set ram $inst
    }
}
set box [$ram getBBox]
set x [$box xMin]
set y [$box yMin]
$ram setPlacementStatus PLACED
$ram setOrient R270
set moved [$ram getBBox]
lassign [$ram getLocation] location_x location_y
$ram setLocation [expr {$location_x + $x - [$moved xMin]}] [expr {$location_y + $y - [$moved yMin]}]
$ram setPlacementStatus FIRM

# a sample output moved onto the west edge
set pin [lindex [[$block findBTerm smp_out_valid] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm smp_out_valid]]
odb::dbBox_create $pin $layer 0 1200000 1000 1200200
$pin setPlacementStatus FIRM

# ring word 2 moved back against history bank 6, 0.3 um apart
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match {u_ring.g_word\\\[2\\\]*} [$inst getName]]} { set ring $inst }
    if {[string match {u_hist.g_bank\\\[6\\\]*} [$inst getName]]} { set bank $inst }
}
set ring_box [$ring getBBox]
set bank_box [$bank getBBox]
lassign [$ring getLocation] location_x location_y
if {[$ring_box xMin] > [$bank_box xMax]} {
    set shift [expr {[$bank_box xMax] + 300 - [$ring_box xMin]}]
} else {
    set shift [expr {[$bank_box xMin] - 300 - [$ring_box xMax]}]
}
$ring setPlacementStatus PLACED
$ring setLocation [expr {$location_x + $shift}] $location_y
$ring setPlacementStatus FIRM
