# ============================================================================
# shift.sdc : scan shift mode constraints for bobr_ce
# ============================================================================

# ---------------------------------------------------------------- mode
# Shift mode holds test_mode high, so both clock muxes pass test_clk to the
# core and host domain roots and the reset synchronizers hold their outputs
# inactive, and holds scan_en high, so every flop loads SCD and every clock
# gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both reset pins inactive for the whole shift.
set_case_analysis 1 [get_ports {core_rst_n host_rst_n}]

# ---------------------------------------------------------------- clocks
set test_period 40.0

create_clock -name test_clk -period $test_period [get_ports test_clk]

set_clock_uncertainty -setup 0.25 [get_clocks test_clk]
set_clock_uncertainty -hold  0.05 [get_clocks test_clk]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- test_clk ports
# The tester drives and strobes every data port on test_clk, with a quarter
# of the period on each side of the block.
set test_inputs  [get_ports {scan_in[*] smp_in_i[*] smp_in_q[*] smp_in_valid
                             cmd_tdata[*] cmd_tvalid cmd_tlast sts_tready}]
set test_outputs [all_outputs]

set outside [at_mean_arrival test_clk]
set_input_delay  {*}$outside -max 10.0 $test_inputs
set_input_delay  {*}$outside -min 0.0  $test_inputs
set_output_delay {*}$outside -max 10.0 $test_outputs
set_output_delay {*}$outside -min 0.0  $test_outputs
