set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set unbuilt_top_clock $::env(FLAT_UNBUILT_TOP_CLOCK)
set started [clock seconds]
puts "flat timing: $corner corner, $mode mode"

proc stamp {step} {
  puts [format "flat timing: %s after %d s" $step [expr {[clock seconds] - $::started}]]
}

# LIBRARIES
# The kit's SIMPLE views carry timing groups on output pins, which the platform silences too.
suppress_msg 1212
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
stamp "libraries read"

# NETLISTS
# The lane comes in as its netlist, so that lane resolves to a module and not to a Liberty cell.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design silverfish

set lanes [lsort [lmap cell [get_cells -filter "ref_name == lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 8} {
  error "flat timing: [llength $lanes] instances of lane at the top, 8 expected"
}
foreach lane $lanes {
  if {![get_property [get_cells $lane] is_hierarchical]} {
    error "flat timing: $lane is a leaf cell, the lane netlist was not linked"
  }
}
stamp "linked"

# PARASITICS
# The top's SPEF goes first. Reading it replaces the network of every top net, and each lane's
# SPEF read after it then joins its port nets to the top nets they continue.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt

# OPEN DRIVERS
# A driver that reaches no load has no net in any SPEF, yet counts as unannotated. Such drivers
# (clock tree dummy loads, unused inputs, stranded buffers) are listed for the check to pass over.
proc reaches_nothing {pin} {
  set others 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    if {[$connected next] ne $pin} {
      incr others
    }
  }
  $connected finish
  return [expr {$others == 0}]
}

set listing [open $reports/annotation.rpt]
set lines [split [read $listing] "\n"]
close $listing
set open_drivers [open $reports/open_drivers.rpt w]
foreach line $lines {
  if {[string match "Found * partially unannotated drivers." $line]} {
    break
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [reaches_nothing $pin]} {
    puts $open_drivers $name
  }
}
close $open_drivers
stamp "parasitics read"

# UNBUILT TOP CLOCK
# Before its clock tree the top drives every clock sink from the pin on one net, whose slew is
# nanoseconds. A dry run then gives each load of the top's clock nets a leaf slew and no wire
# delay, and later moves the top's own sinks to the latency target of the clock plan.
set clock_leaf_slew 20.0
set top_clock_loads {}
set lane_clock_loads {}
if {$unbuilt_top_clock} {
  foreach port {clk pclk} {
    dict set top_clock_loads $port {}
    dict set lane_clock_loads $port {}
    foreach pin [get_pins -of_objects [get_nets $port]] {
      if {[get_property $pin direction] ne "input"} {
        error "flat timing: [get_full_name $pin] drives the top's $port net, which is not a bare pin net"
      }
      if {![get_property $pin is_hierarchical]} {
        dict lappend top_clock_loads $port $pin
        continue
      }
      foreach inner [get_pins -of_objects [get_nets [get_full_name $pin]]] {
        if {![get_property $inner is_hierarchical]} {
          dict lappend lane_clock_loads $port $inner
        }
      }
    }
    set loads [concat [dict get $top_clock_loads $port] [dict get $lane_clock_loads $port]]
    if {![llength $loads]} {
      error "flat timing: no load on the top's $port net"
    }
    set_assigned_transition $clock_leaf_slew $loads
    foreach pin $loads {
      set_assigned_delay -net -from [get_ports $port] -to $pin 0
    }
  }
}

# CONSTRAINTS
# The SDC fixes the core period. To time another, a write trace replaces the value as the SDC
# sets it, so that the port budgets follow the period as they do in the ECO revision. Scan
# shift keeps its own clock.
proc replace_period {name element operation} {
  if {$::top_mode eq "func"} {
    set ::clk_period $::env(FLAT_PERIOD)
  }
}
if {$::env(FLAT_PERIOD) ne ""} {
  trace add variable ::clk_period write replace_period
}

# CLOCK GATES HELD OPEN
# Scan shift holds the test enable of every clock gate at 1, so each gate passes every clk edge.
# OpenSTA then drops the kit gate's unconditional arc for its conditional one, which carries the
# falling edge alone, and the registers behind the gate lose their clock. The test enable is made
# unknown on the gate's own pin, so that both edges pass with the gate's delay, as in func mode.
# This is done as the SDC sets the core period, after its case analysis and before the clock
# arrivals that its port budgets count from.
set held_open {}
proc open_held_gates {name element operation} {
  trace remove variable ::clk_period write open_held_gates
  foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
    set test_enable [get_pins [get_full_name $gate]/SE]
    if {[sta::pin_sim_logic_value $test_enable] eq "1"} {
      lappend ::held_open $test_enable
    }
  }
  if {[llength $::held_open]} {
    set_logic_dc $::held_open
  }
  set ::gates_checked 1
}
set gates_checked 0
trace add variable ::clk_period write open_held_gates

set ::clock_tree_built 1
source $::env(FLAT_ROOT)/constraints/silverfish_$mode.sdc
source $::env(FLAT_ROOT)/constraints/silverfish.sdc

if {!$gates_checked} {
  error "flat timing: the SDC set no clk_period, so the clock gates were not checked"
}

# The constraints' setup false path to the lanes' scan inputs outside shift names the lanes'
# pins, which here are hierarchical and no endpoint (Warning 1551). It is set through them
# instead, so that the paths stop at the same place as on the lanes' views.
if {$mode ne "shift"} {
  set_false_path -setup -through [get_pins u_lane*/scan_in*]
}
set listing [open $reports/held_open.rpt w]
foreach pin $held_open {
  puts $listing [get_full_name $pin]
}
close $listing
puts "flat timing: [llength $held_open] clock gates held open by their test enable"

report_clock_properties
foreach name [array names ::clock_arrival::chosen] {
  puts "flat timing: ports of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}
stamp "constraints read"

# LATENCY TARGET
# In a dry run the top's sinks are clocked with the latest lane register, as if every lane tap
# were reached at once.
if {$unbuilt_top_clock} {
  sta::worst_slack_cmd max
  set lane_latest 0.0
  set lane_tap 0.0
  foreach pin [dict get $lane_clock_loads clk] {
    set lane_tap [expr {max($lane_tap, [get_property $pin arrival_max_rise])}]
  }
  foreach pin [all_registers -clock_pins] {
    if {[string match u_lane* [get_full_name $pin]]} {
      set lane_latest [expr {max($lane_latest, [get_property $pin arrival_max_rise])}]
    }
  }
  set target [expr {$lane_latest - $lane_tap}]
  foreach pin [dict get $top_clock_loads clk] {
    set_assigned_delay -net -from [get_ports clk] -to $pin $target
  }
  puts [format "flat timing: unbuilt top clock, leaf slew %.1f ps, top sinks at %.1f ps after the lane pins" \
    $clock_leaf_slew $target]
}

# REGISTER GROUPS
# Synthesis names the steering register after the beat bus that it drives.
set top_registers {}
set lane_registers {}
set steer_registers {}
set credit_registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {^(u_lane[0-9]+)/} $name -> lane]} {
    dict lappend lane_registers $lane $cell
    continue
  }
  lappend top_registers $cell
  if {[regexp {^u_ingest\.(steer_|beat_|intg)} $name]} {
    lappend steer_registers $cell
  }
  if {[string match u_credit.* $name]} {
    lappend credit_registers $cell
  }
}
set all_lane_registers [concat {*}[dict values $lane_registers]]
puts [format "flat timing: %d top registers, %d steering, %d credit, %d in the lanes" \
  [llength $top_registers] [llength $steer_registers] [llength $credit_registers] \
  [llength $all_lane_registers]]
foreach group {top_registers steer_registers credit_registers all_lane_registers} {
  if {![llength [set $group]]} {
    error "flat timing: no register in $group"
  }
}

# OVERALL
report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin} > $reports/overall.max.rpt
report_checks -path_delay min -group_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin} > $reports/overall.min.rpt
report_worst_slack -max > $reports/totals.rpt
report_worst_slack -min >> $reports/totals.rpt
report_tns -max >> $reports/totals.rpt
report_tns -min >> $reports/totals.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $reports/check_setup.rpt
stamp "overall reported"

# CROSSINGS
proc report_crossing {name from to} {
  foreach delay {max min} {
    report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded \
      -fields {slew cap fanout input_pin} > $::reports/$name.$delay.rpt
  }
  stamp "$name reported"
}

report_crossing top_to_lane $top_registers $all_lane_registers
report_crossing lane_to_top $all_lane_registers $top_registers
foreach lane {u_lane3 u_lane7} {
  report_crossing steer_to_$lane $steer_registers [dict get $lane_registers $lane]
  report_crossing ${lane}_to_credit [dict get $lane_registers $lane] $credit_registers
}

# CLOCK ARRIVAL
# A register's latency is taken midway between its early and late arrival, as the port budgets
# count it, so that the derates do not show as skew. Insertion delay keeps both ends.
set core_clock [get_clocks clk]
set falling [all_registers -fall_clock $core_clock -edge_triggered -clock_pins]
if {[llength $falling]} {
  error "flat timing: [llength $falling] registers on the falling edge of clk, such as [get_full_name [lindex $falling 0]]"
}

proc measured {value} {
  if {![string is double -strict $value] || [string match -nocase *nan* $value]} {
    return 0
  }
  return [expr {abs($value) < 1e9}]
}

set arrivals {}
set edgeless 0
foreach pin [all_registers -rise_clock $core_clock -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![measured $early] || ![measured $late]} {
    incr edgeless
    continue
  }
  dict set arrivals [get_full_name [$pin instance]] [list [get_full_name $pin] $early $late]
}
puts "flat timing: $edgeless register clock pins on clk without an arrival"

# UNTIMED SINKS
# Every register and SRAM clock pin must see the edge that it samples on, of some clock.
set sampled {}
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      dict lappend sampled [get_full_name $pin] $edge
    }
  }
}
set untimed 0
set listing [open $reports/untimed.rpt w]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $sampled $name]} {
    puts $listing "$name no_clock"
    incr untimed
    continue
  }
  foreach edge [lsort -unique [dict get $sampled $name]] {
    if {![measured [get_property $pin arrival_max_$edge]]} {
      puts $listing "$name no_${edge}_edge"
      incr untimed
    }
  }
}
close $listing
puts "flat timing: $untimed register clock pins untimed"

set data_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  dict lappend data_pins [get_full_name [$pin instance]] $pin
}
set output_pins {}
foreach pin [all_registers -edge_triggered -output_pins] {
  dict lappend output_pins [get_full_name [$pin instance]] $pin
}
stamp "clock arrivals read"

proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

proc register_pins {table registers} {
  set pins {}
  foreach name $registers {
    if {[dict exists $table $name]} {
      lappend pins {*}[dict get $table $name]
    }
  }
  return $pins
}

proc as_set {registers} {
  set group {}
  foreach name $registers {
    dict set group $name 1
  }
  return $group
}

proc within {registers group} {
  set found {}
  foreach name $registers {
    if {[dict exists $group $name]} {
      lappend found $name
    }
  }
  return $found
}

# Fan-in and fan-out follow disabled and constant arcs too, so both modes see the same registers.
proc reached {pins} {
  if {![llength $pins]} {
    return {}
  }
  return [names [sta::get_fanout -from $pins -endpoints_only -flat -only_cells -trace_arcs all]]
}

proc reaching {pins} {
  if {![llength $pins]} {
    return {}
  }
  return [names [sta::get_fanin -to $pins -startpoints_only -flat -only_cells -trace_arcs all]]
}

# The skew of a crossing is taken over the register pairs that share a path: each capturing
# register against every launching register in its fan-in.
proc middle {register} {
  lassign [dict get $::arrivals $register] pin early late
  return [list $pin [expr {($early + $late) / 2.0}]]
}

proc pair_fields {launch capture} {
  set launching [as_set $launch]
  set pairs 0
  set worst -1.0
  foreach register [lsort -unique $capture] {
    if {![dict exists $::arrivals $register]} {
      continue
    }
    lassign [middle $register] capture_pin capture_at
    foreach start [within [reaching [register_pins $::data_pins [list $register]]] $launching] {
      if {![dict exists $::arrivals $start]} {
        continue
      }
      lassign [middle $start] launch_pin launch_at
      incr pairs
      set skew [expr {abs($capture_at - $launch_at)}]
      if {$skew > $worst} {
        set worst $skew
        set later [expr {$capture_at >= $launch_at ? $capture_pin : $launch_pin}]
        set earlier [expr {$capture_at >= $launch_at ? $launch_pin : $capture_pin}]
      }
    }
  }
  if {!$pairs} {
    return " pairs=0"
  }
  return [format " pairs=%d pair_skew=%.2f pair_last=%s pair_first=%s" $pairs $worst $later $earlier]
}

proc clock_group {name registers {crossing {}} {paired 0}} {
  set sinks 0
  set other 0
  foreach register [lsort -unique $registers] {
    if {![dict exists $::arrivals $register]} {
      incr other
      continue
    }
    lassign [dict get $::arrivals $register] pin early late
    set middle [expr {($early + $late) / 2.0}]
    if {!$sinks || $late > $latest} {
      set latest $late
      set latest_at $pin
    }
    if {!$sinks || $early < $earliest} {
      set earliest $early
      set earliest_at $pin
    }
    if {!$sinks || $middle > $last} {
      set last $middle
      set last_at $pin
    }
    if {!$sinks || $middle < $first} {
      set first $middle
      set first_at $pin
    }
    incr sinks
  }
  set line "$name sinks=$sinks other=$other"
  if {[llength $crossing]} {
    lassign $crossing launch capture
    append line " launch=[llength [lsort -unique $launch]] capture=[llength [lsort -unique $capture]]"
  }
  if {$sinks} {
    append line [format " latest=%.2f latest_at=%s earliest=%.2f earliest_at=%s skew=%.2f skew_last=%s skew_first=%s" \
      $latest $latest_at $earliest $earliest_at [expr {$last - $first}] $last_at $first_at]
  }
  if {$paired} {
    append line [pair_fields {*}$crossing]
  }
  puts $::clock_report $line
}

# SRAMS
# OpenSTA lists the SRAM macros among the registers. They are left out here, as the port budgets
# leave them out, and each lane must hold its nine.
set memories {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_memory]} {
    dict set memories [get_property $cell name] 1
  }
}
set left_out 0
foreach cell [all_registers -cells] {
  if {[dict exists $memories [get_property $cell ref_name]]} {
    incr left_out
  }
}
if {$left_out != 9 * [llength $lanes]} {
  error "flat timing: $left_out SRAM macros among the registers, [expr {9 * [llength $lanes]}] expected"
}

proc register_names {cells} {
  set found {}
  foreach cell $cells {
    if {![dict exists $::memories [get_property $cell ref_name]]} {
      lappend found [get_full_name $cell]
    }
  }
  return $found
}

set top_names [register_names $top_registers]
set steer_names [register_names $steer_registers]
set lane_names {}
foreach lane $lanes {
  dict set lane_names $lane [register_names [dict get $lane_registers $lane]]
}
puts "flat timing: $left_out SRAM macros left out of the clock groups"
set all_lane_names [concat {*}[dict values $lane_names]]
set top_group [as_set $top_names]
set steer_group [as_set $steer_names]
set lane_group [as_set $all_lane_names]

set clock_report [open $reports/clock.rpt w]
clock_group top $top_names
clock_group lanes $all_lane_names
clock_group all [concat $top_names $all_lane_names]

# STEERING INTO THE LANES
set steer_reached [reached [register_pins $output_pins $steer_names]]
set launch_all {}
set capture_all {}
set lines {}
foreach lane $lanes {
  set capture [lsearch -all -inline -glob $steer_reached $lane/*]
  set launch [within [reaching [register_pins $data_pins $capture]] $steer_group]
  lappend launch_all {*}$launch
  lappend capture_all {*}$capture
  lappend lines [list steer_to_$lane $launch $capture]
}
clock_group steer_to_lanes [concat $launch_all $capture_all] [list $launch_all $capture_all]
foreach line $lines {
  lassign $line name launch capture
  clock_group $name [concat $launch $capture] [list $launch $capture] 1
}
stamp "steering skew reported"

# LANE OUTPUTS TO THE TOP
set returning [within [reaching [register_pins $data_pins $top_names]] $lane_group]
set launch_all {}
set capture_all {}
set lines {}
foreach lane $lanes {
  set launch [lsearch -all -inline -glob $returning $lane/*]
  set capture [within [reached [register_pins $output_pins $launch]] $top_group]
  lappend launch_all {*}$launch
  lappend capture_all {*}$capture
  lappend lines [list ${lane}_to_top $launch $capture]
}
clock_group lanes_to_top [concat $launch_all $capture_all] [list $launch_all $capture_all]
foreach line $lines {
  lassign $line name launch capture
  clock_group $name [concat $launch $capture] [list $launch $capture] 1
}
close $clock_report
stamp "return skew reported"

puts "flat timing: complete"
