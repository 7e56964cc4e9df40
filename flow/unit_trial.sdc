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

# A unit's sources are value registers elsewhere in the lane, and a lane's
# inputs are scheduler registers: clock to output and about 100 ps of wire.
# Track fields also pass the float conversion behind the bank port's
# capture register. Outputs feed registers in the next unit, which are
# timed there, so only a nominal output delay is set.
set_case_analysis 0 [get_ports test_enable]

set data_inputs [get_ports -quiet {sources* reset admit* step_threshold* determinant_floor*}]
set_input_delay 150 -clock clk $data_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L $data_inputs
set track_inputs [get_ports -quiet track_fields*]
if {[llength $track_inputs]} {
    set_input_delay 450 -clock clk $track_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L $track_inputs
}
set_output_delay 100 -clock clk [all_outputs]
set_load 3.0 [all_outputs]
