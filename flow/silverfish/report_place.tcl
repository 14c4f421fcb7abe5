source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
sta::redirect_file_begin $report

# SUMMARY
proc report_summary {} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps, setup TNS %.1f ps" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
  }
}
report_summary

# WORST PATHS
# Setup at the slow corner by endpoint, then the ten worst in full.
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
  -format end
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -format end

sta::redirect_file_end
puts "Timing after placement: $report"
report_summary
