# Clock latency by group on the built tree, for one corner per session (CORNERS=slow, then fast),
# since with both loaded a generated clock's latency mixes them. Lanes count as their tap plus
# the lane's mean register latency. Figures are ps, midway between early and late, as the port
# budgets measure them.
#   CLOCK_REPORT_STAGE  database to read (4_cts, 5_1_grt, or a routed stage with its SPEF)
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLOCK_REPORT_STAGE)
load_design $stage.odb $stage.sdc
if {$stage eq "4_cts"} {
  # The tree's own estimate (clock_tree.tcl).
  set_wire_rc -clock -resistance 0.0155812 -capacitance [expr {0.1738695 * 1.4}]
  estimate_parasitics -placement
} elseif {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -global_routing
}
source /opt/signoff/sdc.tcl
sta::worst_slack_cmd max
set corner [lindex $::env(CORNERS) 0]
set insertion [string trim [read [open [file rootname $::env(LANE_LIB_[string toupper $corner])].insertion]]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc latency {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk]} {
    return ""
  }
  return [expr {[lindex [dict get $found clk] 1] * 1e12}]
}

# GROUPS
# Lanes by name; top registers by gate, by the column whose span holds them, and the named sets
# that flat timing judges against the lanes.
set lane_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lane_edges [expr {[[$inst getBBox] xMin] / double($dbu)}]
  }
}
set lane_edges [lsort -real -unique $lane_edges]
proc column_of {x} {
  set column 0
  foreach edge [lrange $::lane_edges 1 end] {
    if {$x < $edge} {
      return $column
    }
    incr column
  }
  return $column
}

set groups {}
set return_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == lane" *] -filter "name == clk"] {
  set value [latency $pin]
  dict lappend groups "lanes" [expr {$value + $insertion}]
  dict lappend groups "lane [get_name [$pin instance]]" [expr {$value + $insertion}]
}
# Port registers as in functional mode, where the scan ports reach no register.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set port_names {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 5000 \
    -endpoint_path_count 1] {
  dict set port_names [get_full_name [[get_property $path endpoint] instance]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 5000 \
    -endpoint_path_count 1] {
  dict set port_names [get_full_name [[get_property $path startpoint] instance]] 1
}
foreach pin [::sta::all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  if {[string match ICG* [$cell name]] || [$cell name] eq "lane"} {
    continue
  }
  set value [latency $pin]
  if {$value eq ""} {
    continue
  }
  set name [get_full_name [$pin instance]]
  set iterm [sta::sta_to_db_pin $pin]
  set x [expr {[lindex [[$iterm getInst] getLocation] 0] / double($dbu)}]
  dict lappend groups "top" $value
  dict lappend groups "top column [column_of $x]" $value
  if {[dict exists $port_names $name]} {
    dict lappend groups "top port registers" $value
  }
  if {[regexp {^u_ingest\.ing_\w+_q} $name]} {
    dict lappend groups "ingest registers" $value
  }
  if {[string match u_ingest.beat_* $name]} {
    dict lappend groups "steering registers" $value
  }
  if {[string match u_credit.ing_credit* $name]} {
    dict lappend groups "credit register" $value
  }
  if {[regexp {^u_config_bus\.g_return\\?\[(\d)\\?\]\.} $name -> gate]} {
    dict lappend groups "return gate $gate" $value
    dict lappend return_pins $gate $iterm
  }
  dict lappend groups "net [[$iterm getNet] getName]" $value
}

# RETURN GATE STAGES
# The cells between each return gate and its registers, with how many registers each chain
# clocks, so that the gates' trees can be compared stage for stage.
proc clock_chain {iterm} {
  set chain {}
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    set chain [linsert $chain 0 [regsub {_ASAP7_75t_\w+$} $master ""]]
    if {[string match ICG* $master]} {
      break
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return [join $chain " > "]
}
set return_stages {}
dict for {gate iterms} $return_pins {
  set chains {}
  foreach iterm $iterms {
    dict incr chains [clock_chain $iterm]
  }
  dict for {chain count} $chains {
    lappend return_stages [format "return gate %s: %2d registers behind %s" $gate $count $chain]
  }
}

# REPORT
set report [open $::env(REPORTS_DIR)/clock_$stage.$corner.rpt w]
puts $report [format "%-44s %6s %8s %8s %8s" "group ($corner)" sinks mean min max]
foreach group [lsort -dictionary [dict keys $groups]] {
  set values [dict get $groups $group]
  if {[string match "net *" $group] && [llength $values] < 8} {
    continue
  }
  puts $report [format "%-44s %6d %8.1f %8.1f %8.1f" $group [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clk_* [$inst getName]]} {
    incr buffers
  }
}
puts $report "clock buffers: $buffers"
puts $report [join [lsort $return_stages] "\n"]
close $report
puts [read [open $::env(REPORTS_DIR)/clock_$stage.$corner.rpt]]
