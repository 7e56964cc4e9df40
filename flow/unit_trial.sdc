# ============================================================================
# unit_trial.sdc : constraints of the fused-unit trial
# ============================================================================

# ----------------------------------------------------------------------------
# clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# ----------------------------------------------------------------------------
# Unit boundary
# ----------------------------------------------------------------------------

# Sources are value registers elsewhere in the lane: clock to output and
# about 100 ps of wire. Results feed other units' select stages, which are
# timed in the lane, so only a nominal output delay is set here.
set_case_analysis 0 [get_ports test_enable]

set data_inputs [get_ports {sources* reset}]
set_input_delay 150 -clock clk $data_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L $data_inputs
set_output_delay 100 -clock clk [all_outputs]
set_load 3.0 [all_outputs]
