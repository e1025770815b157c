# ============================================================================
# final.tcl : fill cells, final database and extracted timing
# ============================================================================
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)

# ------------------------------------------------------------------ fill
# Plain fill only: the kit's decap cells break Metal1 spacing beside rails.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------ write
# The database and DEF are written before extraction, which drops the
# router's patches.
file mkdir [file dirname $::env(OUT)]
save_stage $::env(OUT)
write_def [file rootname $::env(OUT)].def

# ------------------------------------------------------------------ utilization
# Standard cells without fill over the L core less the macros, as the
# outline was sized.
set block [ord::get_db_block]
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
        set cells [expr {$cells + $area}]
    }
}
set core [$block getCoreAreaPolygon]
set points [$core getPoints]
set twice 0.0
set count [$points size]
for {set i 0} {$i < $count} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % $count}]]
    set twice [expr {$twice + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
}
set core_area [expr {abs($twice) / 2.0 / pow([$block getDbUnitsPerMicron], 2)}]
set out [open $::env(REPORT).utilization.txt w]
puts $out [format "cells %.1f um2  core %.1f um2  macros %.1f um2  utilization %.1f%%" \
    $cells $core_area $macros [expr {100.0 * $cells / ($core_area - $macros)}]]
close $out

# ------------------------------------------------------------------ extracted timing
# Read back at each corner: annotated straight from the extractor, the
# slow corner kept no wires and read 3.6 ns better than the routed stage.
extract_corners [file rootname $::env(OUT)]
read_corner_parasitics [file rootname $::env(OUT)]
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
