# ============================================================================
# func.sdc : functional mode constraints for bobr_ce
# ============================================================================

# ---------------------------------------------------------------- mode
# Functional mode holds test_mode low, so both clock muxes pass their
# functional clock and every reset synchronizer drives its own output, and
# holds scan_en low, so the flops take D and the clock gates follow GATE.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- clocks
set core_period 8.138
set host_period 10.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name host_clk -period $host_period [get_ports host_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks host_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk host_clk}]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- core_clk ports
set smp_inputs  [get_ports {smp_in_i[*] smp_in_q[*] smp_in_valid}]
set smp_outputs [get_ports {smp_out_i[*] smp_out_q[*] smp_out_valid}]

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 3.3 $smp_inputs
set_input_delay  {*}$outside -min 0.0 $smp_inputs
set_output_delay {*}$outside -max 3.7 $smp_outputs
set_output_delay {*}$outside -min 0.0 $smp_outputs

# ---------------------------------------------------------------- host_clk ports
set host_inputs  [get_ports {cmd_tdata[*] cmd_tvalid cmd_tlast sts_tready}]
set host_outputs [get_ports {cmd_tready sts_tdata[*] sts_tvalid sts_tlast}]

set outside [at_mean_arrival host_clk]
set_input_delay  {*}$outside -max 4.5 $host_inputs
set_input_delay  {*}$outside -min 0.0 $host_inputs
set_output_delay {*}$outside -max 5.0 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# ---------------------------------------------------------------- scan ports
# The scan ports carry no data in functional use, and a gate with test_mode
# holds each scan_out low. The ports keep the budgets of the sign-off
# configuration on their chain's clock, which is core_clk for chains 0 to 6
# and host_clk for chain 7.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set host_scan_in  [get_ports {scan_in[7]}]
set host_scan_out [get_ports {scan_out[7]}]

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 2.0 $core_scan_in
set_input_delay  {*}$outside -min 0.0 $core_scan_in
set_output_delay {*}$outside -max 2.0 $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out

set outside [at_mean_arrival host_clk]
set_input_delay  {*}$outside -max 2.0 $host_scan_in
set_input_delay  {*}$outside -min 0.0 $host_scan_in
set_output_delay {*}$outside -max 2.0 $host_scan_out
set_output_delay {*}$outside -min 0.0 $host_scan_out

# ---------------------------------------------------------------- resets
# core_rst_n and host_rst_n assert asynchronously at any time and are released
# through a reset synchronizer in each domain, so they have no clock of their
# own. The bound of one core_clk period keeps the assertion within a cycle of
# every flop it reaches; hold has no meaning for an asynchronous input.
set reset_ports [get_ports {core_rst_n host_rst_n}]
# Reset assertion reaches every flop within one core_clk period
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# An asynchronous reset input has no hold relation to any clock
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------- crossings
# core_clk and host_clk are asynchronous. Every path between them starts at a
# register whose value is held stable while it is sampled (a Gray pointer,
# a toggle request or held data) and ends at a synchronizer first stage or at
# a register enabled only after the synchronized request. Each such path is
# bounded by one core_clk period, counted without clock latency, so that the
# value settles before the receiving side uses it. Hold is not checked, since
# the launch and capture edges have no fixed relation.
#
# The queries below follow the RTL's names: every synchronizer is a sync_2ff
# whose first flop is meta_q, and the register bank holds the host's access
# (held_addr_q, held_write_q, held_data_q) for the core and the core's read
# data (snapshot_q) for the host. The reset synchronizers (rst_sync) also
# name their first flop meta_q, but its D input is a constant and is left out.
proc crossing_sync_pins {} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical *meta_q*] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "D"} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} continue
        lappend pins $pin
    }
    if {![llength $pins]} { error "crossings: no synchronizer first stage found" }
    return $pins
}

# The held registers' clock pins, split by the domain that launches them.
proc crossing_hold_clocks {clock} {
    set clock_pins {}
    set cells [get_cells -hierarchical {*held_*_q* *snapshot_q*}]
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "CLK"} continue
        if {[lsearch [get_property $pin clocks] [get_clocks $clock]] < 0} continue
        lappend clock_pins $pin
    }
    if {![llength $clock_pins]} { error "crossings: no held crossing register on $clock" }
    return $clock_pins
}

set sync_pins [crossing_sync_pins]
# Gray pointers and toggle requests settle at a synchronizer within a period
set_max_delay $core_period -ignore_clock_latency -to $sync_pins
# Synchronizer first stages sample asynchronously, so hold does not apply
set_false_path -hold -to $sync_pins

set host_hold [crossing_hold_clocks host_clk]
# Held host access settles before the synchronized request enables the core
set_max_delay $core_period -ignore_clock_latency -from $host_hold -to [get_clocks core_clk]
# Held host access is stable while the core samples it, so hold does not apply
set_false_path -hold -from $host_hold -to [get_clocks core_clk]

set core_hold [crossing_hold_clocks core_clk]
# Held core read data settles before the synchronized acknowledge reaches the host
set_max_delay $core_period -ignore_clock_latency -from $core_hold -to [get_clocks host_clk]
# Held core read data is stable while the host samples it, so hold does not apply
set_false_path -hold -from $core_hold -to [get_clocks host_clk]

# ---------------------------------------------------------------- multicycle
# The low word of a loaded sample time (the register bank's time_low_q,
# time_load_value[0] to [31] in the flat netlist) reaches the sequencer only
# in the cycle of a time load, through selects that time_load_q drives. A
# load follows the TIME_HI write, a host access of its own after the
# TIME_LO write, and an assertion in reg_bank.sv checks in every bench run
# that time_low_q has not changed in the cycle before a load. Its paths
# into the sequencer, 36 cells deep through the load increment, get two
# cycles.
proc time_low_cells {} {
    set cells {}
    foreach cell [get_cells -quiet time_load_value*_reg] {
        if {[regexp {^time_load_value\[([0-9]+)\]_reg$} [get_full_name $cell] -> bit] && $bit < 32} {
            lappend cells $cell
        }
    }
    if {[llength $cells] != 32} { error "multicycle: [llength $cells] time_low_q registers found, not 32" }
    return $cells
}
set time_low [time_low_cells]
set sequencer [get_cells u_seq.*]
if {![llength $sequencer]} { error "multicycle: no sequencer register found" }
# The stable low time word has two core_clk cycles into the sequencer
set_multicycle_path -setup 2 -from $time_low -to $sequencer
# Its hold check stays at the launch edge
set_multicycle_path -hold 1 -from $time_low -to $sequencer
