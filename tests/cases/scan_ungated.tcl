# ============================================================================
# scan_ungated.tcl : one scan_out gate bypassed, for the shift check
# ============================================================================
set block [ord::get_db_block]

# the gate of scan_out[5] takes the chain on both inputs
set gate [$block findInst scan_out_gate_5]
set chain [[$gate findITerm A] getNet]
set test_mode [$gate findITerm B]
$test_mode disconnect
$test_mode connect $chain
puts "scan_out gate bypassed at [$gate getName]"
