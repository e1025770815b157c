# ============================================================================
# gpl.tcl : timing-driven global placement
# ============================================================================
source [file dirname [info script]]/load.tcl
load_stage $::env(IN)
set_routing
# The routability mode reads the layers' capacity reserve. It keeps its own
# (PLACE_ADJUST), the reserve with which the placement was judged, while the
# router's (GRT_ADJUST) is set from the routed runs.
foreach {layer adjustment} $::env(PLACE_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use_cells

# The flow stops here on an unconstrained endpoint or a missing clock.
check_constraints

# GPL_ARGS is -skip_initial_place where the cells start from a seed
# (seed.py), and empty otherwise.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
    -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD) {*}$::env(GPL_ARGS)

save_stage $::env(OUT)

estimate_parasitics -placement
report_clock_slack $::env(REPORT).slack.txt
