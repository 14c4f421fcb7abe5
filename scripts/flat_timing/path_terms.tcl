set corner $::env(FLAT_CORNER)
set view $::env(TERMS_VIEW)
set reports $::env(FLAT_REPORTS)
puts "path terms: $corner corner, lane as $view"

# LIBRARIES AND NETLISTS
# On views the lane is the Liberty cell of its abstract, as the top's flow and sign-off read it.
# Flat, it is the routed netlist with its own parasitics.
suppress_msg 1212
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
if {$view eq "views"} {
  read_liberty $::env(TERMS_LANE_LIBERTY)
} else {
  read_verilog $::env(FLAT_LANE_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design silverfish

set lanes [lsort [lmap cell [get_cells -filter "ref_name == lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 8} {
  error "path terms: [llength $lanes] instances of lane at the top, 8 expected"
}
set hierarchical [get_property [get_cells [lindex $lanes 0]] is_hierarchical]
if {$hierarchical != ($view eq "flat")} {
  error "path terms: lane is hierarchical $hierarchical in the $view session"
}

# PARASITICS
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
if {$view eq "flat"} {
  foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(FLAT_ROOT)/constraints/silverfish_func.sdc
source $::env(FLAT_ROOT)/constraints/silverfish.sdc
if {$view eq "flat"} {
  set_false_path -setup -through [get_pins u_lane*/scan_in*]
}

# PATHS
# Each path is named by its top register and the lane pin it crosses. A setup path runs from
# the top register into the lane, a hold path from the lane into the top register.
set fields {slew cap input_pin}
# Flat register names hold brackets, which a pattern would read as a set; bus pins take them as
# the bit.
proc exact {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc report_path {name delay top_register lane_pin derated} {
  set pin [get_pins $lane_pin]
  set register [get_cells [exact $top_register]]
  if {[llength $pin] != 1 || [llength $register] != 1} {
    error "path terms: $name names [llength $register] registers and [llength $pin] pins"
  }
  if {$delay eq "max"} {
    set ends [list -from $register -through $pin]
  } else {
    set ends [list -through $pin -to $register]
  }
  report_checks -path_delay $delay {*}$ends -format full_clock_expanded -fields $::fields \
    -digits 2 > $::reports/$name.$derated.rpt
  set slack [get_property [lindex [find_timing_paths -path_delay $delay {*}$ends] 0] slack]
  puts [format "path terms: %s %s %s slack %.2f ps" $name $delay $derated $slack]
}

set paths {}
foreach entry $::env(TERMS_PATHS) {
  lassign [split $entry ,] name delay top_register lane_pin
  lappend paths [list $name $delay $top_register $lane_pin]
}
foreach path $paths {
  report_path {*}$path derated
}

# The same paths without the 5% derates give their share of each difference.
unset_timing_derate
foreach path $paths {
  report_path {*}$path underated
}

# SLEW AT THE LANE PINS
# The lane view's tables cover a range of input and clock slew; beyond it the values are
# extrapolated. Flat, the slew is read at the lane's own loads of the pin's net.
proc pin_loads {pin_name} {
  if {$::view eq "views"} {
    return [get_pins $pin_name]
  }
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $pin_name]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}
foreach path $paths {
  lassign $path name delay top_register lane_pin
  set lane [lindex [split $lane_pin /] 0]
  foreach pin_name [list $lane_pin $lane/clk] {
    foreach load [pin_loads $pin_name] {
      puts [format "path terms: %s slew at %s %.2f ps rise, %.2f ps fall" $name [get_full_name $load] \
        [get_property $load slew_max_rise] [get_property $load slew_max_fall]]
    }
  }
}
puts "path terms: complete"
