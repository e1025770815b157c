# ============================================================================
# apply_case.tcl : a test case's edits on a copy of a database
# ============================================================================
source [file dirname [info script]]/load.tcl
read_db $::env(IN)
source $::env(CASE)
write_db $::env(OUT)
