source /opt/signoff/sdc.tcl

# MODE
# A mode file names the mode before this file is read. The flow reads this file alone and
# times the functional mode with scan_en and test_mode free, so that their nets are buffered
# and the shift paths get hold repair.
if {![info exists top_mode]} {
  set top_mode flow
}
if {$top_mode ni {flow func shift}} {
  error "silverfish.sdc: unknown mode $top_mode"
}
set shift_mode [expr {$top_mode eq "shift"}]

# CASE ANALYSIS
if {$top_mode eq "shift"} {
  # Scan shift holds every scan mux on its scan input and bypasses both reset synchronizers.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$top_mode eq "func"} {
  # Functional mode runs with every scan mux on its data input and the reset bypasses off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# CLOCKS
set clk_period [expr {$shift_mode ? 10000.0 : 860.0}]
set pclk_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# The lanes' views give their pins no transition limit, so the cells' own limit is set on the
# design to cover the nets into the lanes. Flat timing found 632 ps at a lane's configuration
# input, at the far end of a BUFx5 with four lanes on it.
set_max_transition 320 [current_design]

# PORT REFERENCES
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

proc budget {percent period} {
  return [expr {$percent * $period / 100.0}]
}

# INGEST LINK (west edge)
set ingest_in [get_ports {ing_valid ing_first ing_tag[*] ing_data[*]}]
set ingest_out [get_ports ing_credit]
set ingest_pct [expr {$shift_mode ? 50.0 : 65.0}]
set_input_delay {*}$clk_outside -max [budget $ingest_pct $clk_period] $ingest_in
set_input_delay {*}$clk_outside -min 0 $ingest_in
set_output_delay {*}$clk_outside -max [budget $ingest_pct $clk_period] $ingest_out
set_output_delay {*}$clk_outside -min 0 $ingest_out

# READOUT STREAM (east edge)
set readout_in [get_ports rd_ready]
set readout_out [get_ports {rd_valid rd_last rd_data[*]}]
set readout_pct [expr {$shift_mode ? 50.0 : 40.0}]
set_input_delay {*}$clk_outside -max [budget $readout_pct $clk_period] $readout_in
set_input_delay {*}$clk_outside -min 0 $readout_in
set_output_delay {*}$clk_outside -max [budget $readout_pct $clk_period] $readout_out
set_output_delay {*}$clk_outside -min 0 $readout_out

# SNAPSHOT SYNC (north edge)
set_input_delay {*}$clk_outside -max [budget 50.0 $clk_period] [get_ports snap_sync]
set_input_delay {*}$clk_outside -min 0 [get_ports snap_sync]

# APB (north edge)
set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$pclk_outside -max 4000 $apb_in
set_input_delay {*}$pclk_outside -min 0 $apb_in
set_output_delay {*}$pclk_outside -max 4000 $apb_out
set_output_delay {*}$pclk_outside -min 0 $apb_out

# TEST PORTS
# Bit 34 of each scan bus is the chain on pclk, and the other chains shift on clk.
set test_pct [expr {$shift_mode ? 50.0 : 65.0}]
set clk_test_in [get_ports {scan_en test_mode}]
set clk_test_out {}
for {set bit 0} {$bit < 34} {incr bit} {
  lappend clk_test_in [get_ports "scan_in\[$bit\]"]
  lappend clk_test_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$clk_outside -max [budget $test_pct $clk_period] $clk_test_in
set_input_delay {*}$clk_outside -min 0 $clk_test_in
set_output_delay {*}$clk_outside -max [budget $test_pct $clk_period] $clk_test_out
set_output_delay {*}$clk_outside -min 0 $clk_test_out
set_input_delay {*}$pclk_outside -max [budget $test_pct $pclk_period] [get_ports {scan_in[34]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$pclk_outside -max [budget $test_pct $pclk_period] [get_ports {scan_out[34]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[34]}]

# LANE SCAN INPUTS
# In func the lanes see scan_en at 0 like the top, so their scan inputs reach only the SI pins of
# scan flops whose scan enable is low, which the flops ignore. The cells' SI checks carry no
# condition on SE, so both the lane's views and its own func mode still time them. The bench
# toggles every scan input at random in func, on RTL and netlists, to show them ignored. Hold
# stays timed in every mode, as in shift, whose 10 ns period leaves setup no concern.
set lane_scan_in [get_pins -of_objects [get_cells -filter "ref_name == lane" *] -filter "name =~ scan_in*"]
if {$top_mode ne "shift"} {
  set_false_path -setup -to $lane_scan_in
}

# TOP SCAN INPUTS
# The top's own chains start the same way, at the SI pins of scan flops whose scan enable is low
# outside shift, and the same bench shows them ignored there. The func mode file sets their
# setup false (constraints/silverfish_func.sdc, constraints/eco/silverfish_func.sdc), and the
# ECO rounds of this revision read the same here. Their setup is timed in shift, their hold in
# every mode. At 860 ps the func window of scan_in[33] into the readout FIFO held 2.9 ps for
# setup at SS and hold at FF together, and no step of its chain fits it: one Vt step of a BUFx2
# took 3.9 ps of setup at SS for 1.0 ps of hold at FF. The 930 ps base's own flow constraints
# (constraints/silverfish.sdc) keep timing them, as that base was built.
if {$top_mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

# FLOW ONLY
if {$top_mode eq "flow"} {
  # scan_en and test_mode change only between shift and capture, at the shift rate, so the flow
  # gives them ten core cycles instead of the port budget. Their pclk sinks are not timed from
  # a clk input, since no mode times them: sign-off holds both ports by case analysis.
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}] -to [get_clocks clk]
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}] -to [get_clocks clk]
  set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]
}

# RESETS
# In scan shift the test bypass feeds both resets to ordinary flops, and the tester drives them
# like any other input. Otherwise they are asynchronous and reach only the clear pins of their
# synchronizers.
set core_bound 860.0
if {$shift_mode} {
  set_input_delay {*}$clk_outside -max [budget 50.0 $clk_period] [get_ports rst_n]
  set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
  set_input_delay {*}$pclk_outside -max [budget 50.0 $pclk_period] [get_ports presetn]
  set_input_delay {*}$pclk_outside -min 0 [get_ports presetn]
} elseif {$top_mode eq "flow"} {
  # The flow keeps the functional bound for setup and the shift mode's hold, so that hold repair
  # pads the tester's path to the synchronizers' clear pins (removal) and to the bypassed flops.
  # The input delays count from the reference register's clock, which -ignore_clock_latency
  # leaves in the arrival, while the func mode sets no input delay on these ports: at 860 ps the
  # flow read 8.9 ps of recovery at u_core_reset.u_stage1 where sign-off read 711 ps, and the ECO
  # rounds would not pad its removal path. The flow's bound adds one period, which no insertion
  # reaches, so that it is never tighter than the func mode's.
  set_input_delay {*}$clk_outside 0 [get_ports rst_n]
  set_input_delay {*}$pclk_outside 0 [get_ports presetn]
  set_max_delay [expr {$core_bound + $clk_period}] -ignore_clock_latency -from [get_ports rst_n]
  set_max_delay [expr {$core_bound + $clk_period}] -ignore_clock_latency -from [get_ports presetn]
} else {
  # Asynchronous core reset, bounded to one core period to its synchronizer without a hold check.
  set_max_delay $core_bound -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  # Asynchronous APB reset, bounded to one core period to its synchronizer without a hold check.
  set_max_delay $core_bound -ignore_clock_latency -from [get_ports presetn]
  set_false_path -hold -from [get_ports presetn]
}

# APB BRIDGE TO CORE (pclk to clk)
# The request level enters a synchronizer. Address, data, write flag and strobes stop loading at
# the edge that raises it and stay unchanged until it falls, and the core takes them only once the
# request has passed both stages. Each path is bounded to one core period, so the held bits settle
# before the synchronized request uses them.
set req_sync [get_pins {u_registers.u_req_sync.stage1_q*/D}]
set held_request [get_cells {u_apb_bridge.req_addr* u_apb_bridge.req_wdata* u_apb_bridge.req_write* u_apb_bridge.req_strobe*}]
# Request into its synchronizer.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks pclk] -to $req_sync
set_false_path -hold -from [get_clocks pclk] -to $req_sync
# Held request words, qualified by the synchronized request.
set_max_delay $core_bound -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# CORE TO APB BRIDGE (clk to pclk)
# The acknowledge and the core's reset status enter synchronizers. Read data and error are held
# while the acknowledge is high, and the bridge takes them only after it has passed both stages.
set ack_sync [get_pins {u_apb_bridge.u_ack_sync.stage1_q*/D u_apb_bridge.u_core_up_sync.stage1_q*/D}]
set held_answer [get_cells {u_registers.ack_rdata* u_registers.ack_error*}]
# Acknowledge and core status into their synchronizers.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk] -to $ack_sync
set_false_path -hold -from [get_clocks clk] -to $ack_sync
# Held answer words, qualified by the synchronized acknowledge.
set_max_delay $core_bound -ignore_clock_latency -from $held_answer -to [get_clocks pclk]
set_false_path -hold -from $held_answer -to [get_clocks pclk]
