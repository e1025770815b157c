# ============================================================================
# extract.tcl : parasitics of a routed database
# ============================================================================
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that saves nothing but the SPEF.
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
# The SPEF reader refuses a backslash before a letter, digit or underscore,
# which the macro clock branches' names carried from their macros' names.
foreach object [concat [[ord::get_db_block] getNets] [[ord::get_db_block] getInsts]] {
    set name [$object getName]
    if {[regexp {\\[A-Za-z0-9_]} $name]} {
        $object rename [string map {\\ {}} $name]
        puts "renamed $name"
    }
}
extract_corners $::env(OUT)
