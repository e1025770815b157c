# ============================================================================
# pdn.tcl : power grid, Metal1 rails to TopMetal1 pins
# ============================================================================
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)

# ------------------------------------------------------------------ nets
# The macros' array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------ core grid
# TopMetal1 stripes over the whole core are the block's supply pins; the
# chip feeds them from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) \
    -pitch $::env(PDN_TM1_PITCH) -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------ macros
# Flat macros: their upright Metal4 supply pins are crossed by Metal5 stripes,
# which TopMetal1 reaches. Upright macros: TopMetal1 crosses their Metal4
# pins directly, through a via stack.
define_pdn_grid -name sram_flat -macro -cells $::env(SRAM_MASTER) \
    -orient {R0 MX MY R180} -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram_flat -layer Metal5 -width $::env(PDN_M5_WIDTH) \
    -pitch $::env(PDN_M5_PITCH) -offset 10.0
add_pdn_connect -grid sram_flat -layers {Metal4 Metal5}
add_pdn_connect -grid sram_flat -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_upright -macro -cells $::env(SRAM_MASTER) \
    -orient {R90 R270 MXR90 MYR90} -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}

pdngen

# ------------------------------------------------------------------ upright stacks
# Over an upright macro, Metal5 is the only free signal layer, and a stack
# at every crossing of TopMetal1 with a supply bar left it no track across
# the TopMetal1 columns. Every PDN_STACK_KEEP-th stack of a column is kept.
set block [ord::get_db_block]
set removed 0
foreach macro [$block getInsts] {
    set box [$macro getBBox]
    if {![[$macro getMaster] isBlock] || [$box getDX] > [$box getDY]} continue
    foreach net {VDD VSS} {
        set stacks [dict create]
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] || [$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]
                    || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} continue
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {round(([$shape yMin] + [$shape yMax]) / 4000.0)}]
                dict lappend stacks $x [list $y $shape]
            }
        }
        dict for {x column} $stacks {
            set rank -1
            set last ""
            foreach entry [lsort -integer -index 0 $column] {
                lassign $entry y shape
                if {$y ne $last} { incr rank; set last $y }
                if {$rank % $::env(PDN_STACK_KEEP) != 0} {
                    odb::dbSBox_destroy $shape
                    incr removed
                }
            }
        }
    }
}
puts "upright macros: $removed via shapes removed"

# ------------------------------------------------------------------ checks
# Every supply pin on a net, and each net one connected grid.
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    error "pdn: $open_pins supply pins are not connected"
}
# Cells are not placed yet, so only the grid and the macros are judged here;
# the placement stage checks every cell.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(REPORT).$net.grid.txt
}

save_stage $::env(OUT)
