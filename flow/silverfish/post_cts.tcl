# The tree is tuned on propagated clocks first. Port budgets count from the mean register
# arrival, so the constraints are read only once the tuning is done.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

# CLOCK PIN SLEW
# Sign-off holds clock pins to 60 ps at the typical corner, and a gated branch of 33 return
# registers reached 77 ps there behind the tree builder's leaf buffer. The flow has no typical
# corner, so a driver with a clock pin over 70 ps at SS is sized up one step at a time before the
# latencies are tuned.
set clock_slew_limit 70.0
set size_ladders {
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}
proc next_size {master_name ladders} {
  if {![regexp {^([^_]+)(_.*)$} $master_name -> base suffix]} {
    return ""
  }
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $base]
    if {$index >= 0 && $index + 1 < [llength $ladder]} {
      return [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]$suffix]
    }
  }
  return ""
}

proc pins_centre {pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# A driver at its largest size, or one that is not sized, hands its slow pins to a new buffer at
# their centre and the rest of its loads to a second one at theirs, so that every sink of the net
# keeps the same number of stages. With a buffer for the slow pins alone, those registers came
# out of routing up to 90 ps after the rest of their gate's registers on top 13.
proc split_slow_pins {inst pins} {
  set slow_names [lmap pin $pins {get_full_name $pin}]
  set others {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]]] {
    if {[get_property $pin direction] eq "input" && [get_full_name $pin] ni $slow_names} {
      lappend others $pin
    }
  }
  foreach group [list $pins $others] {
    if {![llength $group]} {
      continue
    }
    set location [pins_centre $group]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $group -location $location \
      -buffer_name clk_slew -net_name clk_slew_net
    utl::info FLW 941 [format "Clock tree: %d pins of %s to a new buffer at %.1f, %.1f um for clock pin slew." \
      [llength $group] [$inst getName] {*}$location]
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  set slow_drivers {}
  set slow_pins {}
  foreach pin [::sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_slew_limit} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set name [[$iterm getInst] getName]
        dict set slow_drivers $name [$iterm getInst]
        dict lappend slow_pins $name $pin
      }
    }
  }
  if {![dict size $slow_drivers]} {
    break
  }
  dict for {name inst} $slow_drivers {
    # Only gates and the script's own buffers are sized. Sizing a wire buffer of the tree
    # builder's repair stopped the stage with EST-0104 (inconsistent parasitics state).
    set master ""
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clk_* $name]} {
      set master [next_size [[$inst getMaster] getName] $size_ladders]
    }
    if {$master eq "" || $master eq "NULL"} {
      split_slow_pins $inst [dict get $slow_pins $name]
      continue
    }
    utl::info FLW 940 "Clock tree: $name from [[$inst getMaster] getName] to [$master getName] for clock pin slew."
    replace_cell [get_cells $name] [$master getName]
  }
  estimate_parasitics -placement
}

# LATENCY TARGET
# The top's registers meet the lanes' registers: the lane taps' mean arrival plus the lane's mean
# register insertion, which the lane's abstract stage writes beside each Liberty view. Both
# corners are tuned, because a branch of wire and a branch of cells drift apart between them.
proc lane_insertion {corner} {
  set variable [expr {$corner eq "slow" ? "LANE_LIB_SLOW" : "LANE_LIB_FAST"}]
  set path [file rootname $::env($variable)].insertion
  if {![file exists $path]} {
    error "clock tree: no lane insertion file $path"
  }
  return [string trim [read [open $path]]]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Latency in ps of a clock pin at each corner, midway between early and late, as the port
# budgets measure it.
proc pin_latency {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found clk]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $found clk] {ps $seconds}]
}

# The leaf and the clock gate, if any, that a register sits behind, found by walking up its
# clock net drivers.
proc register_place {iterm} {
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

# Mean latency at each corner of the top's clk registers, by group: the leaf buffer's name for
# those on a leaf's own tree, and the gate's name for the rest.
proc register_means {} {
  set sums {}
  foreach pin [::sta::all_registers -clock_pins] {
    set inst [$pin instance]
    if {[string match ICG* [[$inst cell] name]] || [[$inst cell] name] eq "lane"} {
      continue
    }
    set latency [pin_latency $pin]
    if {![dict size $latency]} {
      continue
    }
    lassign [register_place [sta::sta_to_db_pin $pin]] leaf gate
    set group [expr {$gate eq "" ? $leaf : $gate}]
    dict for {corner value} $latency {
      dict lappend sums $group $corner $value
    }
  }
  set means {}
  dict for {group values} $sums {
    set per_corner {}
    foreach {corner value} $values {
      dict lappend per_corner $corner $value
    }
    dict for {corner list} $per_corner {
      dict set means $group $corner [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    }
  }
  return $means
}

proc all_mean {corner} {
  set values {}
  foreach pin [::sta::all_registers -clock_pins] {
    set cell [[$pin instance] cell]
    if {[string match ICG* [$cell name]] || [$cell name] eq "lane"} {
      continue
    }
    set latency [pin_latency $pin]
    if {[dict exists $latency $corner]} {
      lappend values [dict get $latency $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set taps {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == lane" *] -filter "name == clk"] {
  dict for {corner value} [pin_latency $pin] {
    dict lappend taps $corner $value
  }
}
set ::target {}
foreach corner {slow fast} {
  set tap [expr {[tcl::mathop::+ {*}[dict get $taps $corner]] / [llength [dict get $taps $corner]]}]
  dict set ::target $corner [expr {$tap + [lane_insertion $corner]}]
  utl::info FLW 931 [format "Clock tree: %s lane taps %.1f ps, register target %.1f ps." $corner \
    $tap [dict get $::target $corner]]
}

proc report_groups {tag means} {
  dict for {group corners} $means {
    utl::info FLW 932 [format "Clock tree %s: %s at %.1f ps SS (%+.1f), %.1f ps FF (%+.1f)." $tag \
      $group [dict get $corners slow] [expr {[dict get $corners slow] - [dict get $::target slow]}] \
      [dict get $corners fast] [expr {[dict get $corners fast] - [dict get $::target fast]}]]
  }
}
set means [register_means]
report_groups built $means

# DELAY STAGES
# Delay goes in as stages of the lanes' own tree cell ahead of a load pin. One stage is measured
# first, and the count then minimizes the larger error of the two corners, because a branch of
# wire and a branch of cells drift apart between them. measure returns the error in ps at each
# corner, positive where the branch behind the pin is late.
set ::delay_cell BUFx24_ASAP7_75t_L
proc tune_stages {load_pin measure} {
  set load_pin [lindex $load_pin 0]
  set errors [{*}$measure]
  if {[dict get $errors slow] > -10.0 && [dict get $errors fast] > -10.0} {
    return [list 0 $errors]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin $load_pin]
  lassign [[$iterm getInst] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  add_stage $load_pin $location
  set after [{*}$measure]
  set step {}
  foreach corner {slow fast} {
    dict set step $corner [expr {max(1.0, [dict get $after $corner] - [dict get $errors $corner])}]
  }
  set best_count 1
  set best_error 1e9
  for {set count 0} {$count <= 16} {incr count} {
    set worst 0.0
    foreach corner {slow fast} {
      set worst [expr {max($worst, abs([dict get $errors $corner] + $count * [dict get $step $corner]))}]
    }
    if {$worst < $best_error - 0.5} {
      set best_error $worst
      set best_count $count
    }
  }
  if {$best_count == 0} {
    # The measured stage is taken out again.
    remove_stage $iterm
  }
  for {set count 1} {$count < $best_count} {incr count} {
    add_stage $load_pin $location
  }

  # The first stage drives the old wire and is slower than the ones after it, so the count from
  # its step can fall a stage short: on top 15 three leaves ended 15 to 21 ps early at both
  # corners. A further stage stays only if it lowers the larger error of the two corners.
  set errors [{*}$measure]
  for {set trial 0} {$trial < 3} {incr trial} {
    add_stage $load_pin $location
    set after [{*}$measure]
    if {[worst_error $after] < [worst_error $errors] - 0.5} {
      set errors $after
      incr best_count
      continue
    }
    remove_stage $iterm
    break
  }
  return [list $best_count $errors]
}

proc worst_error {errors} {
  return [expr {max(abs([dict get $errors slow]), abs([dict get $errors fast]))}]
}

# Takes out the stage that drives the load pin.
proc remove_stage {iterm} {
  set stage [stage_driver $iterm]
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  set loads [lmap other [$output getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
  odb::dbInst_destroy $stage
  foreach other $loads {
    $other connect $input
  }
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

proc stage_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "clock tree: [[$iterm getInst] getName] has no driver"
}

proc add_stage {load_pin location} {
  insert_buffer -buffer_cell $::delay_cell -load_pins $load_pin -location $location \
    -buffer_name clk_delay -net_name clk_delay_net
  estimate_parasitics -placement
}

# CLOCK GATES
# A gate's registers sit below the gate and its own tree, so a leaf's free registers first get
# delay ahead of them to meet the latest of the leaf's gates. Every other gate then gets delay
# stages at its clock input to meet the free registers.
set block [ord::get_db_block]
set leaf_gates {}
set gate_pins {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  set gate [[sta::sta_to_db_inst $cell] getName]
  dict set gate_pins $gate [get_pins -of_objects $cell -filter "name == CLK"]
  if {[dict exists $means $gate]} {
    set leaf [lindex [register_place [[$block findInst $gate] findITerm CLK]] 0]
    dict lappend leaf_gates [string map {clk_leaf_buf_ clk_leaf_free_buf_} $leaf] $gate
  }
}
# The free registers meet the latest of the leaf's gates, which takes no delay itself. Meeting the
# gates' mean left the later of two gates 13 ps behind its leaf on top 13.
proc free_error {free gates} {
  set means [register_means]
  set errors {}
  foreach corner {slow fast} {
    set values [lmap gate $gates {dict get $means $gate $corner}]
    dict set errors $corner [expr {[dict get $means $free $corner] - [tcl::mathfunc::max {*}$values]}]
  }
  return $errors
}
dict for {free gates} $leaf_gates {
  if {![dict exists $means $free]} {
    utl::warn FLW 937 "Clock tree: $free has no registers to meet its gates."
    continue
  }
  lassign [tune_stages [get_pins $free/A] [list free_error $free $gates]] count errors
  utl::info FLW 939 [format "Clock tree: %d delay stages before %s, %+.1f ps SS, %+.1f ps FF from its gates." \
    $count $free [dict get $errors slow] [dict get $errors fast]]
}

proc gate_error {gate free} {
  set means [register_means]
  set errors {}
  foreach corner {slow fast} {
    dict set errors $corner [expr {[dict get $means $gate $corner] - [dict get $means $free $corner]}]
  }
  return $errors
}
set means [register_means]
dict for {free gates} $leaf_gates {
  if {![dict exists $means $free]} {
    continue
  }
  foreach gate $gates {
    set pin [dict get $gate_pins $gate]
    lassign [tune_stages $pin [list gate_error $gate $free]] count errors
    utl::info FLW 934 [format "Clock tree: %d delay stages before %s, %+.1f ps SS, %+.1f ps FF from %s." \
      $count $gate [dict get $errors slow] [dict get $errors fast] $free]
  }
}

# LEAVES
# Every leaf meets the lanes' registers, or the latest leaf if that is later. A common chain
# ahead of all leaves brings the latest leaf to the lanes first, so that each leaf then needs
# only its own difference.
proc leaf_groups {means} {
  return [lmap group [dict keys $means] {expr {[regexp {^(clone_\d+_)?clk_leaf_(free_)?buf_} $group] ? $group : [continue]}}]
}
proc latest_leaf_error {} {
  set means [register_means]
  set errors {}
  foreach corner {slow fast} {
    set latest -1e9
    foreach group [leaf_groups $means] {
      set latest [expr {max($latest, [dict get $means $group $corner])}]
    }
    dict set errors $corner [expr {$latest - [dict get $::target $corner]}]
  }
  return $errors
}
lassign [tune_stages [get_pins clk_top_buf/A] latest_leaf_error] count errors
utl::info FLW 933 [format "Clock tree: %d delay stages ahead of every leaf, latest leaf %+.1f ps SS, %+.1f ps FF from the lanes." \
  $count [dict get $errors slow] [dict get $errors fast]]

set means [register_means]
set ::leaf_target {}
foreach corner {slow fast} {
  set latest [dict get $::target $corner]
  foreach group [leaf_groups $means] {
    set latest [expr {max($latest, [dict get $means $group $corner])}]
  }
  dict set ::leaf_target $corner $latest
}
proc leaf_error {group} {
  set means [register_means]
  return [dict map {corner target} $::leaf_target {expr {[dict get $means $group $corner] - $target}}]
}
foreach group [leaf_groups $means] {
  # The leaf buffer moves free registers and gates together.
  set leaf [string map {clk_leaf_free_buf_ clk_leaf_buf_} $group]
  # A copy of a leaf buffer that repair made hangs ahead of the leaf's own stages, so it is
  # tuned as a leaf of its own. On top 15 one such copy clocked 10 port registers, untuned, that
  # came out of routing 77 ps ahead of the port registers' mean.
  if {[get_cells -quiet $leaf] eq ""} {
    set leaf $group
  }
  lassign [tune_stages [get_pins $leaf/A] [list leaf_error $group]] count errors
  utl::info FLW 938 [format "Clock tree: %d delay stages before %s, %+.1f ps SS, %+.1f ps FF from the leaf target." \
    $count $leaf [dict get $errors slow] [dict get $errors fast]]
}

# TOP AGAINST LANES
# The top's registers against the lanes' mean registers; delay goes ahead of the late side.
proc top_error {} {
  set taps {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == lane" *] -filter "name == clk"] {
    dict for {corner value} [pin_latency $pin] {
      dict lappend taps $corner $value
    }
  }
  set errors {}
  foreach corner {slow fast} {
    set tap [expr {[tcl::mathop::+ {*}[dict get $taps $corner]] / [llength [dict get $taps $corner]]}]
    dict set errors $corner [expr {[all_mean $corner] - $tap - [lane_insertion $corner]}]
  }
  return $errors
}
proc lanes_error {} {
  return [dict map {corner value} [top_error] {expr {-$value}}]
}
set errors [top_error]
if {[dict get $errors slow] + [dict get $errors fast] < 0} {
  lassign [tune_stages [get_pins clk_top_buf/A] top_error] count errors
  set side "top registers"
} else {
  lassign [tune_stages [get_pins clk_lanes_buf/A] lanes_error] count errors
  set errors [top_error]
  set side lanes
}
utl::info FLW 933 [format "Clock tree: %d delay stages ahead of the %s; top registers %+.1f ps SS, %+.1f ps FF from the lanes." \
  $count $side [dict get $errors slow] [dict get $errors fast]]
report_groups final [register_means]

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)

detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
