# The tree stage tunes the clock on placement estimates, and the routed tree drifts from them by
# place: on top 13 the readout FIFO's gates came out 11 to 17 ps later than the mean drift and
# the west end's registers up to 39 ps earlier. The first ECO round therefore measures every
# group of the top's registers on the extracted wires and puts delay stages ahead of the early
# ones, as the tree stage does. It runs inside flow/common/eco.tcl, after the incremental
# router has started, so the new stages are legalized and routed with the round's other edits.
# Figures are ps, midway between early and late, as the port budgets measure them. The script
# runs at the round script's level, so its names must not be the round's own (corners, round).

# GROUPS
# A register belongs to the clock gate above it, or else to its leaf buffer.
proc balance_place {iterm} {
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[regexp {^(clone_\d+_)?clk_leaf_(free_)?buf_} [$driver getName]]} {
      return [list [$driver getName] $gate]
    }
    if {$gate eq "" && [string match ICG* [[$driver getMaster] getName]]} {
      set gate [$driver getName]
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  return [list "" $gate]
}

proc balance_latency {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $found clk] {expr {$seconds * 1e12}}]
}

# Group name -> {slow ps fast ps}, and the root pin where a group's delay goes in.
proc balance_groups {} {
  sta::worst_slack_cmd max
  set sums {}
  foreach pin [::sta::all_registers -clock_pins] {
    set cell [[$pin instance] cell]
    if {[string match ICG* [$cell name]] || [$cell name] eq "lane"} {
      continue
    }
    set latency [balance_latency $pin]
    if {![dict exists $latency slow] || ![dict exists $latency fast]} {
      continue
    }
    lassign [balance_place [sta::sta_to_db_pin $pin]] leaf gate
    set group [expr {$gate eq "" ? $leaf : $gate}]
    if {$group eq ""} {
      continue
    }
    foreach corner {slow fast} {
      dict lappend sums $group $corner [dict get $latency $corner]
    }
  }
  set means {}
  dict for {group values} $sums {
    foreach corner {slow fast} {
      set list [dict get $values $corner]
      dict set means $group $corner [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
      dict set means $group count [llength $list]
    }
  }
  return $means
}

# Root pins: a gate's clock input, or a leaf buffer's input.
set balance_roots {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  dict set balance_roots [[sta::sta_to_db_inst $cell] getName] \
    [get_pins -of_objects $cell -filter "name == CLK"]
}
proc balance_root {group} {
  if {[dict exists $::balance_roots $group]} {
    return [dict get $::balance_roots $group]
  }
  return [get_pins $group/A]
}

# TARGET
# The lanes' registers sit at their tap plus the lane's mean register latency. Delay can only be
# added, so the level is set by the later groups: where the top's upper quartile group is later
# than the lanes at both corners, the lanes' branch takes delay first, and the top's groups then
# meet the lanes. On top 13 the readout's leaves and gates stood 18 to 67 ps after the lanes.
proc lanes_target {corner} {
  set variable [expr {$corner eq "slow" ? "LANE_LIB_SLOW" : "LANE_LIB_FAST"}]
  set path [file rootname $::env($variable)].insertion
  if {![file exists $path]} {
    error "clock balance: no lane insertion file $path"
  }
  set insertion [string trim [read [open $path]]]
  set taps {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == lane" *] -filter "name == clk"] {
    lappend taps [dict get [balance_latency $pin] $corner]
  }
  return [expr {[tcl::mathop::+ {*}$taps] / [llength $taps] + $insertion}]
}

set balance_means [balance_groups]
set balance_target {}
set upper_target {}
foreach corner {slow fast} {
  set values [lsort -real [lmap group [dict keys $balance_means] {dict get $balance_means $group $corner}]]
  dict set upper_target $corner [lindex $values [expr {[llength $values] * 3 / 4}]]
  dict set balance_target $corner [lanes_target $corner]
  utl::info FLW 961 [format "Clock balance: %s lanes %.1f ps, upper quartile group %.1f ps." \
    $corner [dict get $balance_target $corner] [dict get $upper_target $corner]]
}

# DELAY STAGES
# Each early group gets BUFx24 stages at its root pin. The groups' errors are taken once, before
# any edit, because a net whose pins change loses its extracted wires and times as pin loads
# alone. The stage's own delay is measured from its input to its output at each corner, and the
# count minimizes the larger error of the two corners.
proc balance_stage {pin location} {
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $pin -location $location \
    -buffer_name clk_balance -net_name clk_balance_net
  foreach other [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
}

proc stage_delay {inst} {
  sta::worst_slack_cmd max
  set name [$inst getName]
  set input [balance_latency [get_pins $name/A]]
  set output [balance_latency [get_pins $name/Y]]
  return [dict map {corner value} $output {expr {$value - [dict get $input $corner]}}]
}

# Puts the stages in at a root pin for errors {slow ps fast ps}; returns the count and the
# delay of one stage.
proc add_stages {pin errors} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set step [stage_delay [balance_stage $pin $location]]
  set best_count 1
  set best_error 1e9
  for {set count 1} {$count <= 6} {incr count} {
    set worst 0.0
    foreach corner {slow fast} {
      set worst [expr {max($worst, abs([dict get $errors $corner] + $count * [dict get $step $corner]))}]
    }
    if {$worst < $best_error - 0.5} {
      set best_error $worst
      set best_count $count
    }
  }
  for {set count 1} {$count < $best_count} {incr count} {
    balance_stage $pin $location
  }
  return [list $best_count $step]
}

# LANES
set balance_added 0
set errors [dict map {corner target} $balance_target {expr {$target - [dict get $upper_target $corner]}}]
if {[dict get $errors slow] < -8.0 && [dict get $errors fast] < -8.0} {
  lassign [add_stages [get_pins clk_lanes_buf/A] $errors] count step
  incr balance_added $count
  foreach corner {slow fast} {
    dict set balance_target $corner [expr {[dict get $balance_target $corner] + $count * [dict get $step $corner]}]
  }
  utl::info FLW 965 [format "Clock balance: %d stages before clk_lanes_buf, from %+.1f ps SS, %+.1f ps FF." \
    $count [dict get $errors slow] [dict get $errors fast]]
}

# GROUPS AGAINST THE LANES
dict for {group group_means} $balance_means {
  set errors [dict map {corner target} $balance_target {expr {[dict get $group_means $corner] - $target}}]
  if {[dict get $errors slow] > -8.0 || [dict get $errors fast] > -8.0} {
    if {[dict get $errors slow] > 12.0 && [dict get $errors fast] > 12.0} {
      utl::warn FLW 962 [format "Clock balance: %s late by %.1f ps SS, %.1f ps FF." $group \
        [dict get $errors slow] [dict get $errors fast]]
    }
    continue
  }
  lassign [add_stages [balance_root $group] $errors] count step
  incr balance_added $count
  utl::info FLW 963 [format "Clock balance: %d stages before %s (%.1f ps SS, %.1f ps FF each), from %+.1f ps SS, %+.1f ps FF." \
    $count $group [dict get $step slow] [dict get $step fast] [dict get $errors slow] [dict get $errors fast]]
}

utl::info FLW 964 "Clock balance: $balance_added delay stages."
