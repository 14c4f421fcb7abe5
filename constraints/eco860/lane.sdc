# MODE
# A mode file sets lane_mode and holds scan_en and test_mode before this file is read. The flow
# reads this file alone, so both stay free there and the scan shift paths get hold repair.
if {![info exists lane_mode]} {
  set lane_mode flow
}

# CLOCK
set clock_period [expr {$lane_mode eq "shift" ? 10000 : 860}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views are typical only, so their timing gets the wider derate.
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every lane port is registered at its pin, and the top takes 75% of each cycle that crosses the
# lane edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share [expr {0.75 * $clock_period}]

# beat input and credits
set beat_in [get_ports {vin_valid vin_first vin_data[*] sync_intg[*]}]
set beat_out [get_ports {vin_credit vin_release}]
set_input_delay {*}$outside -max $top_share $beat_in
set_input_delay {*}$outside -min 0 $beat_in
set_output_delay {*}$outside -max $top_share $beat_out
set_output_delay {*}$outside -min 0 $beat_out

# configuration bus
set config_in [get_ports {cfg_run cfg_shift[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set config_out [get_ports {cfg_ack cfg_error cfg_rdata[*]}]
set_input_delay {*}$outside -max $top_share $config_in
set_input_delay {*}$outside -min 0 $config_in
set_output_delay {*}$outside -max $top_share $config_out
set_output_delay {*}$outside -min 0 $config_out

# image readout
set image_in [get_ports {img_req img_addr[*] img_done}]
set image_out [get_ports {img_ready img_intg[*] img_count[*] img_flags[*] img_valid img_data[*]}]
set_input_delay {*}$outside -max $top_share $image_in
set_input_delay {*}$outside -min 0 $image_in
set_output_delay {*}$outside -max $top_share $image_out
set_output_delay {*}$outside -min 0 $image_out

# reset
set_input_delay {*}$outside -max $top_share [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# test
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $top_share $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FLOW ONLY
if {$lane_mode eq "flow"} {
  # scan_en and test_mode change only between shift and capture, at the shift rate, so the flow
  # gives them ten core cycles instead of the port budget.
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
}
