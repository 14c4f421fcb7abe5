# Port budgets follow the built tree, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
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

# A register's branch is the branch buffer that it finds by walking up its clock net drivers.
proc branch_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clk_top_buf_* [$driver getName]]} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Mean arrival of each branch's registers, slow corner.
proc branch_means {} {
  set sums {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set branch [branch_of $iterm]
    if {$branch ne ""} {
      dict lappend sums $branch [get_property $pin arrival_max_rise]
    }
  }
  set means {}
  dict for {branch values} $sums {
    dict set means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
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
set before [branch_means]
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
  set after [branch_means]
  dict for {branch count} $counts {
    set each [expr {([dict get $after $branch] - [dict get $before $branch]) / $count}]
    dict set step_ps $branch [expr {max($each, 5.0)}]
  }
  set before $after
}
utl::info FLW 933 "Clock tree: $added delay buffers added to the branches."
dict for {branch mean} [branch_means] {
  utl::info FLW 932 [format "Clock tree: %s registers at %.1f ps, %.1f from the target." \
    $branch $mean [expr {$mean - $target}]]
}

detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
