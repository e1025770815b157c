# ============================================================================
# pins_renamed.tcl : a base database whose port names differ
# ============================================================================
set block [ord::get_db_block]

# scan_en under a name the final revision does not have
[$block findBTerm scan_en] rename scan_enable
