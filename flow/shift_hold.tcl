# ============================================================================
# shift_hold.tcl : hold repair with the scan shift constraints
# ============================================================================
# The stage reads shift.sdc in place of func.sdc. Shift paths between the
# two domains and to the ports are timed only there.
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
set_routing
set_dont_use_cells

estimate_parasitics -placement
constraints_again {estimate_parasitics -placement}
report_clock_slack $::env(REPORT).slack_before.txt
# Only the new hold buffers move at legalization. A free legalization here
# moved the sequencer's time increment apart on 0906316 (-0.06 to -1.72 ns
# on placement estimates).
set before [cell_state]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations -max_buffer_percent 5
legalize_changed $before $::env(ECO_MAX_MOVE)
fix_row_orientation
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_slack $::env(REPORT).slack.txt
save_stage $::env(OUT)
