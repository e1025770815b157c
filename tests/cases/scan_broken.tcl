# ============================================================================
# scan_broken.tcl : one scan link cut, for the shift check
# ============================================================================
set block [ord::get_db_block]

# the 500th flop of chain 3 takes its own Q again
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set step 0} {$step < 500} {incr step} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set flop [$iterm getInst]
        }
    }
    set net [[$flop findITerm Q] getNet]
}
set scd [$flop findITerm SCD]
$scd disconnect
$scd connect $net
puts "scan link cut at [$flop getName]"
