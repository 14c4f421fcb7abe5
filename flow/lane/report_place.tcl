source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
log_cmd estimate_parasitics -placement

# SLACK
log_cmd report_worst_slack -max -digits 1
log_cmd report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# WORST SETUP PATHS AT THE SLOW CORNER
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1

# WORST HOLD PATHS AT THE FAST CORNER
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end

# DESIGN RULES AND AREA
log_cmd report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
