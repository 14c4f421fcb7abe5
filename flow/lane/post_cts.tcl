# Port budgets follow the built tree, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(LANE_SDC_FILE)

# SCAN OUTPUTS
# The last flop of a chain also feeds logic, so each scan output gets a buffer of its own.
for {set chain 0} {$chain < 4} {incr chain} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports "scan_out\[$chain\]"] \
    -buffer_name scan_out_buf_$chain -net_name scan_out_net_$chain
}

# MACRO CLOCK GATES
# Each gate drives one macro clock pin, which an ICGx1 takes over the slew limit at SS.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    replace_cell [get_cells [$inst getName]] ICGx3_ASAP7_75t_R
    incr gates
  }
}
if {$gates != 10} {
  error "post_cts: found $gates macro clock gates, expected 10"
}

# REPAIR
# Sign-off's slack at the slow and fast corners came within 10 ps of the flow's, so both
# margins are raised here.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set ::env(SETUP_SLACK_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 20
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
