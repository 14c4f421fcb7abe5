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
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $found clk] {expr {$seconds * 1e12}}]
}

# Group name -> {slow ps fast ps}, and the root pin where a group's delay goes in. The first
# register of each group is kept as its probe.
set balance_probe {}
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
    if {![dict exists $::balance_probe $group]} {
      dict set ::balance_probe $group $pin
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
# The lanes' registers sit at the latest column tap plus the lane's mean register latency. Delay
# stages can only add, so the level is set by the later groups: where the top's upper quartile
# group is later than the lanes at both corners, the lanes' branch takes delay first, and the
# top's groups then meet the lanes. On top 13 the readout's leaves and gates stood 18 to 67 ps after the lanes.
proc lane_insertion {corner} {
  set variable [expr {$corner eq "slow" ? "LANE_LIB_SLOW" : "LANE_LIB_FAST"}]
  set path [file rootname $::env($variable)].insertion
  if {![file exists $path]} {
    error "clock balance: no lane insertion file $path"
  }
  return [string trim [read [open $path]]]
}

# VT STEPS
# A delay stage moves a group about 1.6 times as much at SS as at FF, like the lanes' own tree,
# but a group whose path holds more wire or more RVT than the lanes' drifts apart from them
# between the corners. On the released 930 ps top the input registers stood 6.7 ps early at SS
# and 2.3 ps at FF against the lanes, and the return gates, which are RVT cells, up to 34.6 ps
# late at SS and 1.2 ps late at FF. The input window shares its two ends between SS and FF, so
# such an offset narrows it at one corner without widening it at the other. Swapping a cell of the
# group's own path to another Vt moves SS about 2.7 times as much as FF (BUFx24 in Liberty: RVT
# 26% slower than LVT at SS and 15% at FF, SLVT 14% and 8% faster), so each group first takes
# the swaps that leave the smallest larger error of the two corners once the delay stages below
# are added. A swap keeps the cell's footprint and pins, so the extracted wires stay, and each
# swap's effect is measured at the group's probe register.
set balance_flavours {L R SL}
set balance_nominal_step {slow 23.6 fast 14.5}

proc balance_flavour {master_name flavour} {
  if {![regexp {^(.+_ASAP7_75t_)(L|R|SL)$} $master_name -> stem]} {
    return ""
  }
  set master [[ord::get_db] findMaster $stem$flavour]
  return [expr {$master eq "NULL" ? "" : [$master getName]}]
}

proc balance_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc balance_loads {net} {
  return [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
}

# The group's own cells: its root cell, the two nearest single-load buffers ahead of it, and the
# first buffer of its tree where that is the root's only load.
proc balance_own {root_pin} {
  set root [[sta::sta_to_db_pin $root_pin] getInst]
  set gate [string match ICG* [[$root getMaster] getName]]
  set own [list $root]
  set iterm [$root findITerm [expr {$gate ? "CLK" : "A"}]]
  for {set depth 0} {$depth < 2} {incr depth} {
    set driver [balance_driver $iterm]
    if {$driver eq "" || [llength [balance_loads [$iterm getNet]]] != 1
        || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend own $driver
    set iterm [$driver findITerm A]
  }
  set loads [balance_loads [[$root findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    lappend own [[lindex $loads 0] getInst]
  }
  return $own
}

# The larger error of the two corners after the delay stages that the stage step below would add.
proc balance_residual {errors} {
  set best [expr {max(abs([dict get $errors slow]), abs([dict get $errors fast]))}]
  if {[dict get $errors slow] < -8.0 && [dict get $errors fast] < -8.0} {
    for {set count 1} {$count <= 6} {incr count} {
      set worst 0.0
      foreach corner {slow fast} {
        set worst [expr {max($worst, abs([dict get $errors $corner] + $count * [dict get $::balance_nominal_step $corner]))}]
      }
      set best [expr {min($best, $worst)}]
    }
  }
  return $best
}

# Measures each own cell in each other Vt at the probe, then keeps the set of swaps with the
# least residual, and returns the swaps made.
proc balance_vt_steps {name root_pin probe errors} {
  set base [balance_latency $probe]
  set options {}
  foreach inst [balance_own $root_pin] {
    set current [[$inst getMaster] getName]
    set choices [list [list $inst $current {slow 0.0 fast 0.0}]]
    foreach flavour $::balance_flavours {
      set other [balance_flavour $current $flavour]
      if {$other eq "" || $other eq $current} {
        continue
      }
      replace_cell [get_cells [$inst getName]] $other
      set moved [balance_latency $probe]
      replace_cell [get_cells [$inst getName]] $current
      lappend choices [list $inst $other [dict map {corner value} $moved {expr {$value - [dict get $base $corner]}}]]
    }
    lappend options $choices
  }
  # Every combination of one choice per cell; the moves add.
  set combinations [list [list {} $errors]]
  foreach choices $options {
    set next {}
    foreach combination $combinations {
      lassign $combination picks sum
      foreach choice $choices {
        set delta [lindex $choice 2]
        lappend next [list [concat $picks [list $choice]]           [dict map {corner value} $sum {expr {$value + [dict get $delta $corner]}}]]
      }
    }
    set combinations $next
  }
  set best [lindex $combinations 0]
  set best_residual [balance_residual $errors]
  foreach combination $combinations {
    set residual [balance_residual [lindex $combination 1]]
    if {$residual < $best_residual - 1.0} {
      set best $combination
      set best_residual $residual
    }
  }
  set swaps 0
  foreach choice [lindex $best 0] {
    lassign $choice inst master
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell [get_cells [$inst getName]] $master
      incr swaps
    }
  }
  if {$swaps} {
    set after [dict map {corner value} [balance_latency $probe] {expr {$value - [dict get $base $corner]}}]
    utl::info FLW 966 [format "Clock balance: %d Vt steps in %s, from %+.1f ps SS, %+.1f ps FF by %+.1f and %+.1f ps."       $swaps $name [dict get $errors slow] [dict get $errors fast] [dict get $after slow] [dict get $after fast]]
  }
  return $swaps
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

# COLUMNS
# The lanes of one column share its tap. Each tap takes Vt steps towards the latest tap first,
# and delay stages after the groups' Vt steps, so that one target serves every lane. On the
# released 930 ps top the taps of columns 2 and 3 came 13 ps ahead of column 0 at both corners,
# and u_lane2 had the largest return skew.
proc column_latency {column} {
  set net [[[[ord::get_db_block] findInst clk_column_buf_$column] findITerm Y] getNet]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == lane" *] -filter "name == clk"] {
    if {[[sta::sta_to_db_pin $pin] getNet] eq $net} {
      return [balance_latency $pin]
    }
  }
  error "clock balance: no lane on clk_column_buf_$column"
}
proc latest_column {} {
  set latest {}
  foreach corner {slow fast} {
    dict set latest $corner [tcl::mathfunc::max {*}[lmap column {0 1 2 3} {dict get [column_latency $column] $corner}]]
  }
  return $latest
}
proc column_errors {column latest} {
  set latency [column_latency $column]
  return [dict map {corner value} $latest {expr {[dict get $latency $corner] - $value}}]
}

set balance_swaps 0
set latest [latest_column]
foreach column {0 1 2 3} {
  set probe [lindex [get_pins -of_objects [get_cells u_lane$column] -filter "name == clk"] 0]
  incr balance_swaps [balance_vt_steps "column $column" [get_pins clk_column_buf_$column/A] $probe \
    [column_errors $column $latest]]
}
set latest [latest_column]
set column_errors {}
foreach column {0 1 2 3} {
  dict set column_errors $column [column_errors $column $latest]
}

# GROUP VT STEPS
# Each group of the top's registers takes its Vt steps towards the lanes, which every later
# delay stage keeps. The groups are measured again afterwards; nothing has changed a net yet.
set balance_target {}
foreach corner {slow fast} {
  dict set balance_target $corner [expr {[dict get $latest $corner] + [lane_insertion $corner]}]
}
dict for {group group_means} [balance_groups] {
  set errors [dict map {corner target} $balance_target {expr {[dict get $group_means $corner] - $target}}]
  incr balance_swaps [balance_vt_steps $group [balance_root $group] [dict get $::balance_probe $group] $errors]
}
set balance_means [balance_groups]
utl::info FLW 968 "Clock balance: $balance_swaps Vt steps."

set upper_target {}
foreach corner {slow fast} {
  set values [lsort -real [lmap group [dict keys $balance_means] {dict get $balance_means $group $corner}]]
  dict set upper_target $corner [lindex $values [expr {[llength $values] * 3 / 4}]]
  utl::info FLW 961 [format "Clock balance: %s lanes %.1f ps, upper quartile group %.1f ps." \
    $corner [dict get $balance_target $corner] [dict get $upper_target $corner]]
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

# COLUMN STAGES
# The early columns meet the latest. Their stages go in once every group's figures are taken.
dict for {column errors} $column_errors {
  if {[dict get $errors slow] < -8.0 && [dict get $errors fast] < -8.0} {
    lassign [add_stages [get_pins clk_column_buf_$column/A] $errors] count step
    incr balance_added $count
    utl::info FLW 967 [format "Clock balance: %d stages before clk_column_buf_%d, from %+.1f ps SS, %+.1f ps FF." \
      $count $column [dict get $errors slow] [dict get $errors fast]]
  }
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
