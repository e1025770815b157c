# ============================================================================
# stock_abstract.tcl : OpenROAD's own abstract, a bad case for check_lef.py
# ============================================================================
read_db $::env(IN)
write_abstract_lef -bloat_occupied_layers $::env(OUT)
