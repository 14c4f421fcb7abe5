# The tree is tuned on propagated clocks first. Port budgets count from the mean register
# arrival, so the constraints are read only once the tuning is done.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LATENCY TARGET
# Every top register is clocked at the latest lane tap plus the lane's own insertion delay, so
# that it agrees with the lanes' registers. The insertion is the Liberty view's clock tree path.
proc lane_insertion {liberty} {
  set text [read [open $liberty]]
  set latest 0.0
  set at [string first max_clock_tree_path $text]
  if {$at < 0} {
    error "clock tree: $liberty has no max_clock_tree_path"
  }
  set tail [string range $text $at end]
  regexp {values\s*\(([^;]*)\)\s*;} $tail -> table
  foreach value [regexp -all -inline {[-0-9.eE]+} $table] {
    set latest [expr {max($latest, $value)}]
  }
  return $latest
}

# A register's branch is the branch buffer that it finds by walking up its clock net drivers,
# and its gate the first clock gate on that walk, if any. A gate moved up to its tap reports
# the tap.
proc clock_path {iterm} {
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[string match clk_top_buf_* [$driver getName]]} {
      return [list [$driver getName] $gate]
    }
    if {$gate ne "" && [regexp {^clk_(column|strip)_buf_} [$driver getName]]} {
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
      return {}
    }
  }
  return {}
}

# Mean arrival, slow corner, of the registers on each branch's free clock (gated 0) or behind
# each clock gate (gated 1).
proc register_means {gated} {
  set sums {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [clock_path $iterm] branch gate
    if {$branch eq "" || ($gate ne "") != $gated} {
      continue
    }
    dict lappend sums [expr {$gated ? $gate : $branch}] [get_property $pin arrival_max_rise]
  }
  set means {}
  dict for {key values} $sums {
    dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

set latest_tap 0.0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == lane" *] -filter "name == clk"] {
  set latest_tap [expr {max($latest_tap, [get_property $pin arrival_max_rise])}]
}
set target [expr {$latest_tap + [lane_insertion $::env(LANE_LIB_SLOW)]}]
utl::info FLW 931 [format "Clock tree: latest lane tap %.1f ps, register target %.1f ps." \
  $latest_tap $target]

# BRANCH DELAYS
# Each branch gets delay buffers after its branch buffer until its mean is within half a
# buffer of the target. The first round assumes 30 ps a buffer, and later rounds use what the
# branch's own buffers gave. Only delay can be added here, so a late branch is only reported.
set delay_cell BUFx4_ASAP7_75t_L
set added 0
set step_ps {}
set before [register_means 0]
for {set round 0} {$round < 4} {incr round} {
  set counts {}
  dict for {branch mean} $before {
    set each [expr {[dict exists $step_ps $branch] ? [dict get $step_ps $branch] : 30.0}]
    set count [expr {int(($target - $mean) / $each)}]
    if {$count < 1} {
      continue
    }
    set buffer [[ord::get_db_block] findInst $branch]
    set net [[$buffer findITerm Y] getNet]
    lassign [$buffer getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell $delay_cell -net [$net getName] -location $location \
        -buffer_name clk_delay_$added -net_name clk_delay_$added
      incr added
    }
    dict set counts $branch $count
  }
  if {![dict size $counts]} {
    break
  }
  estimate_parasitics -placement
  set after [register_means 0]
  dict for {branch count} $counts {
    set each [expr {([dict get $after $branch] - [dict get $before $branch]) / $count}]
    dict set step_ps $branch [expr {max($each, 5.0)}]
  }
  set before $after
}
utl::info FLW 933 "Clock tree: $added delay buffers added to the branches."
dict for {branch mean} [register_means 0] {
  utl::info FLW 932 [format "Clock tree: %s registers at %.1f ps, %.1f from the target." \
    $branch $mean [expr {$mean - $target}]]
}

# GATED SUBTREES
# The tree builder gives each clock gate's registers a tree of their own, which comes out
# earlier than the branch around it. Each gate gets delay buffers at its clock input until
# its registers' mean meets the same target, in the same rounds as the branches.
# Gates whose registers come out late are first moved up to their branch's tap, ahead of the
# branch buffer and its tree, and a tree buffer left without loads is removed.
set block [ord::get_db_block]
set moved 0
dict for {gate mean} [register_means 1] {
  if {$mean - $target < 15.0} {
    continue
  }
  set clock_pin [[$block findInst $gate] findITerm CLK]
  lassign [clock_path $clock_pin] branch
  if {$branch eq ""} {
    continue
  }
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect [[[$block findInst $branch] findITerm A] getNet]
  incr moved
  set loads [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old_net
  }
}
estimate_parasitics -placement
utl::info FLW 936 "Clock tree: $moved late clock gates moved up to their branch taps."

set gate_added 0
set step_ps {}
set before [register_means 1]
for {set round 0} {$round < 4} {incr round} {
  set counts {}
  dict for {gate mean} $before {
    set each [expr {[dict exists $step_ps $gate] ? [dict get $step_ps $gate] : 30.0}]
    set count [expr {int(($target - $mean) / $each)}]
    if {$count < 1} {
      continue
    }
    set inst [[ord::get_db_block] findInst $gate]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell $delay_cell -load_pins [sta::find_pin "$gate/CLK"] \
        -location $location -buffer_name clk_gate_delay_$gate_added \
        -net_name clk_gate_delay_$gate_added
      incr gate_added
    }
    dict set counts $gate $count
  }
  if {![dict size $counts]} {
    break
  }
  estimate_parasitics -placement
  set after [register_means 1]
  dict for {gate count} $counts {
    set each [expr {([dict get $after $gate] - [dict get $before $gate]) / $count}]
    dict set step_ps $gate [expr {max($each, 5.0)}]
  }
  set before $after
}
utl::info FLW 934 "Clock tree: $gate_added delay buffers added before the clock gates."
dict for {gate mean} [register_means 1] {
  utl::info FLW 935 [format "Clock tree: registers behind %s at %.1f ps, %.1f from the target." \
    $gate $mean [expr {$mean - $target}]]
}

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)

detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
