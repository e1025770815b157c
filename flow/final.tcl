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

# ------------------------------------------------------------------ extracted timing
# Read back at each corner: annotated straight from the extractor, the
# slow corner kept no wires and read 3.6 ns better than the routed stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(OUT)].spef
write_spef $spef
foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
}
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
