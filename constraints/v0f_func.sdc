# ============================================================================
# v0f_func.sdc : functional mode, core at 1.1 GHz
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 909   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk pclk}]
}

# Every clock pin, of tree cells and registers alike, switches within 80 ps
# at each corner. A slower edge spreads the arrivals under OCV and uses up
# the skew and insertion budgets of the tree.
set_max_transition 80 -clock_path [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have one typical view only, so their arcs carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Mission mode: scan shift is off, the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set_load 3  [get_ports trk_*]
set_load 10 [get_ports {res_* apb_* scan_*}]

# Budgets count from the mean clock arrival at the registers. Before the
# tree at_mean_arrival gives the plain clock, after it a register pin at the
# mean latency as reference, so no external clock latency is set.
source /opt/signoff/sdc.tcl

set at_clk  [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# clk: track input, west edge
# ----------------------------------------------------------------------------

set track_inputs [get_ports {trk_valid trk_data[*] trk_last}]

set_input_delay  {*}$at_clk -max 360 $track_inputs
set_input_delay  {*}$at_clk -min 0   $track_inputs
set_output_delay {*}$at_clk -max 360 [get_ports trk_ready]
set_output_delay {*}$at_clk -min 0   [get_ports trk_ready]

# ----------------------------------------------------------------------------
# clk: result output, east edge
# ----------------------------------------------------------------------------

set result_outputs [get_ports {res_valid res_data[*] res_last}]

set_input_delay  {*}$at_clk -max 450 [get_ports res_ready]
set_input_delay  {*}$at_clk -min 0   [get_ports res_ready]
set_output_delay {*}$at_clk -max 450 $result_outputs
set_output_delay {*}$at_clk -min 0   $result_outputs

# ----------------------------------------------------------------------------
# clk: scan ports, held by the tester in mission mode
# ----------------------------------------------------------------------------

# Chains 0 to 6 hold clk registers. Half a period keeps their ends timed.
set clk_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$at_clk -max 450 $clk_scan_inputs
set_input_delay  {*}$at_clk -min 0   $clk_scan_inputs
set_output_delay {*}$at_clk -max 450 $clk_scan_outputs
set_output_delay {*}$at_clk -min 0   $clk_scan_outputs

# ----------------------------------------------------------------------------
# pclk: APB, south edge
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]

set_input_delay  {*}$at_pclk -max 5000 $apb_inputs
set_input_delay  {*}$at_pclk -min 0    $apb_inputs
set_output_delay {*}$at_pclk -max 5000 $apb_outputs
set_output_delay {*}$at_pclk -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# pclk: scan chain 7, the register file chain
# ----------------------------------------------------------------------------

set_input_delay  {*}$at_pclk -max 5000 [get_ports {scan_in[7]}]
set_input_delay  {*}$at_pclk -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$at_pclk -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$at_pclk -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous and enter two-stage synchronizers. The input
# delay only gives each port its clock.
set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# rst_n is bounded to one clk period of wire into its synchronizer, with no
# hold check, in place of the clocked check.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn gets the same short bound, well inside a pclk period, since both
# reset pins sit beside the clocks.
set_max_delay 909 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# The apply and snapshot requests are levels held by the APB side until
# acknowledged, caught by two-stage synchronizers in the core. The bound of
# one clk period leaves each first stage its full resolution time.
set core_synchronizers [get_pins {u_register_file.u_core.u_*_sync.sync_stage1_q*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to $core_synchronizers
set_false_path -hold -from [get_clocks pclk] -to $core_synchronizers

# The acknowledges return as levels into two-stage synchronizers on the APB
# side, bounded to one pclk period.
set apb_synchronizers [get_pins {u_register_file.u_apb.u_*_sync.sync_stage1_q*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $apb_synchronizers
set_false_path -hold -from [get_clocks clk] -to $apb_synchronizers

# The staged settings stay still from request to acknowledge, and the core
# copies them into the pending set within three clk cycles of the
# synchronized request. One clk period keeps the bus settled before that.
set pending_set [get_pins {u_register_file.u_core.pending_q*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to $pending_set
set_false_path -hold -from [get_clocks pclk] -to $pending_set

# The counter snapshot stays still from its acknowledge to the next request,
# and the APB side copies it only once the synchronized acknowledge meets the
# request still held. One pclk period bounds it.
set counter_copy [get_pins {u_register_file.u_apb.counter_copy_q*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $counter_copy
set_false_path -hold -from [get_clocks clk] -to $counter_copy
