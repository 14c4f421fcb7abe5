# One round of the timing ECO on the routed lane, in a session of its own. The round edits on
# extracted parasitics, legalizes the new and resized cells, reroutes the nets that changed and
# extracts again, so that the next round reads the routed wires. A second session on the same
# database left the router's incremental state behind and stopped with RSZ-0074.
#   ECO_ROUND  round number; round 1 starts from 6_final, round N from round N-1
source $::env(SCRIPTS_DIR)/load.tcl

# The typical corner is loaded too, because sign-off judges hold there as well. ECO_TYP_LIBS
# adds the typical views of hardened blocks, which the level's ADDITIONAL_LIBS give only at SS.
set ::env(CORNERS) "slow fast typ"
set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
if {[info exists ::env(ECO_TYP_LIBS)] && $::env(ECO_TYP_LIBS) ne ""} {
  set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ECO_TYP_LIBS)"
}
set ::corners $::env(CORNERS)
set round $::env(ECO_ROUND)
set start [expr {$round == 1 ? "6_final" : "eco_round_[expr {$round - 1}]"}]
# The 897 ps stepping reads the project's constraints, which hold the clock ideal until the
# tree is built.
set ::clock_tree_built 1
load_design $start.odb 6_final.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# TARGETS
# In the lane, hold keeps 7 ps inside, since flat timing reads a block's inner hold 4 to 6 ps
# worse than the block alone, and 1 ps on paths from the lane's inputs, whose real drivers at the
# top add delay in front. The top sets its own through the environment. Slacks are in ps.
proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set ::hold_target [env_or ECO_HOLD_TARGET 7.0]
set ::port_hold_target [env_or ECO_PORT_HOLD_TARGET 1.0]
# Paths launched by a macro, which at the top are the lanes' outputs, read hold up to 15 ps
# worse in flat timing than on the lanes' views, so the top gives them a target of their own.
set ::macro_hold_target [env_or ECO_MACRO_HOLD_TARGET $::hold_target]
# ECO_MACRO_HOLD_TARGETS gives that target by corner ({slow ps fast ps typ ps}), from the margin
# that the lane's abstract stage writes beside each corner's view. Held to the largest margin at
# every corner, the released 930 ps top took 762 hold buffers on paths from the lanes, although
# the lanes' margin at FF was 22.6 ps against 43.9 ps at SS.
set ::macro_hold_targets [env_or ECO_MACRO_HOLD_TARGETS ""]
proc hold_target_at {from_port corner} {
  if {$from_port == 2 && [dict exists $::macro_hold_targets $corner]} {
    return [dict get $::macro_hold_targets $corner]
  }
  return [lindex [list $::hold_target $::port_hold_target $::macro_hold_target] $from_port]
}
set setup_target [env_or ECO_SETUP_TARGET 2.0]
set ::setup_target $setup_target
set slew_margin 15
set hold_margin 3

proc read_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc worst {corner type} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $type] * 1e12}]
}

# PORT REFERENCES
# Port budgets count from the register nearest the mean clock arrival (/opt/signoff/sdc.tcl).
# Sign-off loads one corner a session, so each corner counts from its own register, and flat
# timing counts from the mean of every register, the lanes' among them. This session loads three
# corners and counts all of them from one register. On the new top base's 930 ps closure an
# input path read +3.1 ps of hold at FF here and -3.4 ps in sign-off, and at 860 ps scan_in[33]
# read +0.46 ps here and -1.04 ps in sign-off. With ECO_PORT_REFERENCES set (the top), every
# path from an input or to an output port is judged against the worse of sign-off's register and
# flat timing's mean at each corner. The lane leaves it unset and its rounds run as before.
# Figures are ps.
set ::port_offsets {}

proc port_edge_latency {pin corner side} {
  dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    if {[lindex $key 1] eq $corner && [lindex $key 2] eq "rise"} {
      return [expr {$seconds * 1e12}]
    }
  }
  error "port references: no $side latency at [get_full_name $pin] at $corner"
}

# Registers in the lane's netlist, beside its views.
proc port_lane_registers {} {
  set path [file dirname $::env(LANE_LIB_SLOW)]/6_final.v
  if {![file exists $path]} {
    error "port references: no lane netlist $path"
  }
  set file [open $path]
  set count [regexp -all -line {^\s*(?:SDF|DFF)\w*_ASAP7_75t_\w+ } [read $file]]
  close $file
  if {!$count} {
    error "port references: no register in $path"
  }
  return $count
}

# The lane's mean register latency from its clock pin, which its abstract stage writes beside
# each corner's view, plus ECO_FLAT_LANE_TERMS ({slow ps fast ps}): the lane's abstract session
# drives its clock port with no transition, and flat timing gives the lanes' registers the
# top's leaf transition, which the terms cover.
proc port_lane_insertion {corner} {
  set variable [expr {$corner eq "slow" ? "LANE_LIB_SLOW" : "LANE_LIB_FAST"}]
  set path [file rootname $::env($variable)].insertion
  if {![file exists $path]} {
    error "port references: no lane insertion file $path"
  }
  set file [open $path]
  set insertion [string trim [read $file]]
  close $file
  set terms [env_or ECO_FLAT_LANE_TERMS ""]
  return [expr {$insertion + ([dict exists $terms $corner] ? [dict get $terms $corner] : 0.0)}]
}

# {clock {corner {session signoff input_hold input_setup output_setup output_hold ...}}}: what
# each kind of path's slack gains, negative where it loses. An input's arrival counts from the
# register's early latency for hold and its late latency for setup; an output's required time
# counts from the late latency for setup and the early one for hold, as OpenSTA reads an output
# delay with a reference pin (ing_credit at 860 ps: +3.11 ps here, +3.92 ps in sign-off, the
# late latencies 0.81 ps apart).
proc port_reference_offsets {} {
  set session {}
  foreach name [array names ::clock_arrival::chosen] {
    dict set session [lindex [split $name ,] 0] $::clock_arrival::chosen($name)
  }
  set taps [get_pins -of_objects [get_cells -filter "ref_name == lane" *] -filter "name == clk"]
  set lane_registers [expr {[llength $taps] ? [port_lane_registers] : 0}]
  set offsets {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {![dict exists $session $clock]} {
      error "port references: the constraints chose no reference register for $clock"
    }
    set reference [dict get $session $clock]
    foreach corner $::corners {
      set values [lmap corners [dict values $pins] {dict get $corners $corner}]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      # Sign-off's register: nearest this corner's mean, ties by name, as at_mean_arrival ranks.
      # Every register here takes the rising edge, so the latencies above serve.
      set ranked {}
      dict for {pin corners} $pins {
        lappend ranked [list [expr {abs([dict get $corners $corner] - $mean)}] [sta::get_full_name $pin] $pin]
      }
      if {![llength $ranked]} {
        error "port references: no rising register of $clock at $corner"
      }
      set signoff [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
      set entry [dict create session [get_full_name $reference] signoff [get_full_name $signoff]]
      foreach side {min max} {
        dict set entry session_$side [port_edge_latency $reference $corner $side]
        dict set entry signoff_$side [port_edge_latency $signoff $corner $side]
        dict set entry flat_$side [dict get $entry signoff_$side]
      }
      # Flat timing's mean: the lanes' registers at their tap plus the lane's insertion, split
      # into early and late as this session's register is. Flat timing runs at SS and FF.
      if {$clock eq "clk" && $lane_registers && $corner in {slow fast}} {
        set lane_sum 0.0
        foreach tap $taps {
          set tap_mid [expr {([port_edge_latency $tap $corner min] + [port_edge_latency $tap $corner max]) / 2.0}]
          set lane_sum [expr {$lane_sum + $lane_registers * ($tap_mid + [port_lane_insertion $corner])}]
        }
        set count [expr {[llength $values] + $lane_registers * [llength $taps]}]
        set flat_mid [expr {([tcl::mathop::+ {*}$values] * 1e12 + $lane_sum) / $count}]
        set session_mid [expr {([dict get $entry session_min] + [dict get $entry session_max]) / 2.0}]
        foreach side {min max} {
          dict set entry flat_$side [expr {$flat_mid * [dict get $entry session_$side] / $session_mid}]
        }
        # Flat timing counts from whichever register lies nearest its mean, and a top register
        # there can have a wider spread than the split above: at 930 ps on the new base it took
        # u_readout.u_fifo.g_slot[4].word_q[1] at SS, 712.2 ps late, where the split gave
        # 706.3 ps, and flat setup missed by 1.33 ps. With ECO_FLAT_SPREAD set, the top registers
        # within 1 ps of the mean widen the flat figures to theirs (716.0 ps late there).
        if {[env_or ECO_FLAT_SPREAD 0]} {
          dict for {pin corners} $pins {
            if {abs([dict get $corners $corner] * 1e12 - $flat_mid) <= 1.0} {
              dict set entry flat_min [expr {min([dict get $entry flat_min], [port_edge_latency $pin $corner min])}]
              dict set entry flat_max [expr {max([dict get $entry flat_max], [port_edge_latency $pin $corner max])}]
            }
          }
        }
      }
      set min_values [list [dict get $entry signoff_min] [dict get $entry flat_min]]
      set max_values [list [dict get $entry signoff_max] [dict get $entry flat_max]]
      dict set entry input_hold [expr {[tcl::mathfunc::min {*}$min_values] - [dict get $entry session_min]}]
      dict set entry input_setup [expr {[dict get $entry session_max] - [tcl::mathfunc::max {*}$max_values]}]
      dict set entry output_setup [expr {[tcl::mathfunc::min {*}$max_values] - [dict get $entry session_max]}]
      dict set entry output_hold [expr {[dict get $entry session_min] - [tcl::mathfunc::max {*}$min_values]}]
      dict set offsets $clock $corner $entry
    }
  }
  return $offsets
}

# What a path's slack gains (ps, negative where it loses) once judged at the references above.
proc port_correction {path type corner} {
  if {![dict size $::port_offsets]} {
    return 0.0
  }
  set correction 0.0
  set start [get_property $path startpoint]
  if {[$start is_top_level_port]} {
    set clock [get_property $path startpoint_clock]
    if {$clock ne "" && [dict exists $::port_offsets [get_name $clock] $corner]} {
      set correction [expr {$correction + [dict get $::port_offsets [get_name $clock] $corner \
        [expr {$type eq "max" ? "input_setup" : "input_hold"}]]}]
    }
  }
  set end [get_property $path endpoint]
  if {[$end is_top_level_port]} {
    set clock [get_property $path endpoint_clock]
    if {$clock ne "" && [dict exists $::port_offsets [get_name $clock] $corner]} {
      set correction [expr {$correction + [dict get $::port_offsets [get_name $clock] $corner \
        [expr {$type eq "max" ? "output_setup" : "output_hold"}]]}]
    }
  }
  return $correction
}

# The largest loss at any corner, by which path searches widen their bounds.
proc port_penalty {} {
  set penalty 0.0
  dict for {clock corners} $::port_offsets {
    dict for {corner entry} $corners {
      foreach kind {input_hold input_setup output_setup output_hold} {
        set penalty [expr {max($penalty, -[dict get $entry $kind])}]
      }
    }
  }
  return $penalty
}

proc endpoint_slack {pin type corner} {
  set path [lindex [find_timing_paths -path_delay $type -corner $corner -to $pin] 0]
  return [expr {$path eq "" ? "" : [get_property $path slack] + [port_correction $path $type $corner]}]
}

# Hold endpoints under their target at any corner, by name: pin, slack and whether the path
# starts at an input port (1) or a macro (2). They are listed before any edit, because a later
# path search frees the paths of an earlier one.
proc hold_misses {} {
  set endpoints {}
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -corner $corner \
        -slack_max [expr {max($::hold_target, $::macro_hold_target) + [port_penalty]}] \
        -group_path_count 500 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [expr {[get_property $path slack] + [port_correction $path min $corner]}]
      set startpoint [get_property $path startpoint]
      set from_port [$startpoint is_top_level_port]
      if {!$from_port && [[sta::sta_to_db_inst [$startpoint instance]] getMaster] ne "NULL"
          && [[[sta::sta_to_db_inst [$startpoint instance]] getMaster] isBlock]} {
        set from_port 2
      }
      if {$slack >= [hold_target_at $from_port $corner]} {
        continue
      }
      if {![dict exists $endpoints $name] || $slack < [lindex [dict get $endpoints $name] 1]} {
        dict set endpoints $name [list $pin $slack $from_port]
      }
    }
    # Where paths from a macro have the higher target, the 500 worst paths under it fill with
    # other endpoints that meet their own target: at the top, 3,922 endpoints lay under 46.9 ps
    # at FF and a lane-launched one ranked 760th, so it was never repaired. Those paths are
    # searched from the macros on their own.
    if {$::macro_hold_target > $::hold_target && [llength $::eco_macros]} {
      foreach path [find_timing_paths -path_delay min -corner $corner -from $::eco_macros \
          -slack_max [hold_target_at 2 $corner] -group_path_count 5000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        set slack [get_property $path slack]
        if {![dict exists $endpoints $name] || $slack < [lindex [dict get $endpoints $name] 1]} {
          dict set endpoints $name [list $pin $slack 2]
        }
      }
    }
  }
  return $endpoints
}
set ::eco_macros [lmap cell [get_cells *] {
  expr {[[sta::sta_to_db_inst $cell] getMaster] ne "NULL" && [[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? $cell : [continue]}
}]

# The worst setup of port paths at a corner, judged at the references; 1e9 where none is near.
proc port_setup_worst {corner} {
  set worst 1e9
  if {![dict size $::port_offsets]} {
    return $worst
  }
  foreach path [find_timing_paths -path_delay max -corner $corner \
      -slack_max [expr {$::setup_target + [port_penalty] + 20.0}] -group_path_count 1000 -endpoint_path_count 1] {
    if {[[get_property $path startpoint] is_top_level_port] || [[get_property $path endpoint] is_top_level_port]} {
      set worst [expr {min($worst, [get_property $path slack] + [port_correction $path max $corner])}]
    }
  }
  return $worst
}

set summary [open $::env(REPORTS_DIR)/eco_rounds.txt a]
# The worst setup at each corner, port paths judged at the references, is kept for the round's
# end test.
set ::summary_worst {}
proc timing_summary {summary tag} {
  set lines {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    dict set ::summary_worst $corner [worst $corner max]
    lappend lines [format "%-10s %-5s setup %7.1f ps  TNS %8.1f ps  hold %7.1f ps" $tag $corner \
      [worst $corner max] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [worst $corner min]]
  }
  foreach corner $::corners line $lines {
    if {[dict size $::port_offsets]} {
      set port_worst [port_setup_worst $corner]
      dict set ::summary_worst $corner [expr {min([dict get $::summary_worst $corner], $port_worst)}]
      append line [format "  port setup at the references %7.1f ps" $port_worst]
    }
    utl::info FLW 951 "ECO $line"
    puts $summary $line
  }
  set misses [hold_misses]
  puts $summary "$tag: [dict size $misses] hold endpoints under target"
  dict for {name endpoint} $misses {
    puts $summary [format "  %-50s %7.1f ps%s" $name [lindex $endpoint 1] \
      [lindex {"" " (from an input)" " (from a macro)"} [lindex $endpoint 2]]]
  }
  flush $summary
  report_check_types -max_slew -max_capacitance -violators -format end
  return $misses
}

# BEFORE
read_parasitics $::env(RESULTS_DIR)/[expr {$round == 1 ? "6_final" : $start}].spef
# ECO_SDC names the level's own constraints, which are read again on the extracted parasitics.
# The written constraints keep the input reference register that the tree stage chose on its
# estimates. On top 13 that register, in the readout FIFO, came out of routing later than the
# registers' mean, and an input path read +4.7 ps of hold at FF here against -3.8 ps in sign-off.
# The references that the constraints choose are kept from the load's on.
if {[env_or ECO_SDC ""] ne ""} {
  source /opt/signoff/sdc.tcl
  array unset ::clock_arrival::chosen
  source $::env(ECO_SDC)
}
# The references are measured once, on the round's start. Names at this level must not be the
# round's own (corners).
if {[env_or ECO_PORT_REFERENCES 0]} {
  set ::port_offsets [port_reference_offsets]
  dict for {port_clock port_corners} $::port_offsets {
    dict for {port_corner entry} $port_corners {
      set line [format "port references %s %-5s: session %s, sign-off %s; early %.1f / %.1f / %.1f ps, late %.1f / %.1f / %.1f ps (session / sign-off / flat); inputs' hold %+.1f ps and setup %+.1f ps, outputs' setup %+.1f ps and hold %+.1f ps" \
        $port_clock $port_corner [dict get $entry session] [dict get $entry signoff] \
        [dict get $entry session_min] [dict get $entry signoff_min] [dict get $entry flat_min] \
        [dict get $entry session_max] [dict get $entry signoff_max] [dict get $entry flat_max] \
        [dict get $entry input_hold] [dict get $entry input_setup] [dict get $entry output_setup] \
        [dict get $entry output_hold]]
      utl::info FLW 949 $line
      puts $summary "round $round $line"
    }
  }
}
set misses [timing_summary $summary "before $round"]
set done [expr {![dict size $misses]}]
foreach corner $::corners {
  if {[dict get $::summary_worst $corner] < $setup_target} {
    set done 0
  }
}
set slew_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts $summary "before $round: $slew_misses slew and capacitance violations"
if {$slew_misses && $round <= [env_or ECO_REPAIR_DESIGN_ROUNDS 1]} {
  set done 0
}
if {$round == 1 && [env_or ECO_ROUND1_TCL ""] ne ""} {
  set done 0
}
if {$done} {
  puts $summary "round $round: targets met, no edits"
  close $summary
  set marker [open $::env(RESULTS_DIR)/eco_done w]
  puts $marker $start
  close $marker
  exit
}

# Master, place and the net on each pin, since repair can also swap the pins of a cell.
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $snapshot
}
set before [placement_snapshot]
remove_fillers
global_route -start_incremental

# FIRST ROUND EDITS
# ECO_ROUND1_TCL names a level's own edits for the first round (the top's clock balance). That
# round then repairs nothing, since the nets that the edits change have lost their extracted
# wires until the round's own extraction.
set edits_only [expr {$round == 1 && [env_or ECO_ROUND1_TCL ""] ne ""}]
if {$edits_only} {
  source $::env(ECO_ROUND1_TCL)
}

# REPAIR
# Setup goes first and only where it misses, since its Vt swaps speed up the short paths that
# the hold repair pads.
# The top repairs slew in every round (ECO_REPAIR_DESIGN_ROUNDS), since a round's own new nets
# are judged on estimates and can come out of routing over the limit.
if {!$edits_only && $round <= [env_or ECO_REPAIR_DESIGN_ROUNDS 1]} {
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
}
# LOAD ISOLATION
# With ECO_ISOLATE_FANOUT set, a net on a failing setup path with more loads than that keeps only
# its loads on failing paths, and the others move behind new buffers, in groups of at most that
# many, halved by place along their longer side. Repair did not split such nets: at 897 ps the
# lane's worst paths ran through one BUFx10 with 102 loads in the power unit. Behind a single
# buffer the 99 others failed in turn, on a net as long as before.
proc load_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set placed {}
  foreach load $loads {
    set box [[sta::sta_to_db_pin $load] getBBox]
    lappend placed [list $load [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set xs [lmap item $placed {lindex $item 1}]
  set ys [lmap item $placed {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap item [lsort -real -index $axis $placed] {lindex $item 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [load_groups [lrange $sorted $half end] $limit]]
}

set isolate_fanout [env_or ECO_ISOLATE_FANOUT 0]
if {!$edits_only && $isolate_fanout > 0 && [worst slow max] < $setup_target} {
  set critical {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_target \
      -group_path_count 300 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [$pin is_top_level_port]} {
        continue
      }
      set net [get_nets -of_objects $pin]
      if {[llength [get_pins -of_objects $net -filter "direction == input"]] > $isolate_fanout} {
        dict set critical [get_full_name $net] [get_full_name $pin] $pin
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  dict for {name pins} $critical {
    set net [get_nets -of_objects [lindex [dict values $pins] 0]]
    set others [lmap load [get_pins -of_objects $net -filter "direction == input"] \
      {expr {[dict exists $pins [get_full_name $load]] ? [continue] : $load}}]
    if {[llength $others] < 2} {
      continue
    }
    set groups [load_groups $others $isolate_fanout]
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        set box [[sta::sta_to_db_pin $load] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $group \
        -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] \
        -buffer_name eco${round}_isolate -net_name eco${round}_isolate_net
    }
    utl::info FLW 957 "ECO round $round: $name keeps [dict size $pins] loads on failing paths, [llength $others] move behind [llength $groups] buffers."
  }
}

# Buffer removal is skipped: on the top's second round its slack estimate crashed the tool
# (signal 11 in Resizer::stitchTrees).
if {!$edits_only && [worst slow max] < $setup_target} {
  repair_timing -setup -setup_margin $setup_target -skip_gate_cloning -skip_buffer_removal -verbose
}
if {!$edits_only} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# Takes out the cell that drives a load pin and joins the pin to the cell's input net.
proc remove_stage {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set cell [$other getInst]
    }
  }
  set input [[$cell findITerm A] getNet]
  odb::dbInst_destroy $cell
  $iterm connect $input
  odb::dbNet_destroy $net
}

# PORT WINDOWS
# An input port's path has its setup at SS and its hold at FF between the same budgets, and the
# port budgets count from the mean register, with no common clock path to credit the derates
# against. On top 15 the ingest inputs had 186 ps for their data at SS and needed 79 ps at FF,
# a ratio of 2.37, while the chain of RVT hold buffers on them ran 2.54 (-5.9 ps of hold at FF
# with +1.4 ps of setup at SS). SLVT buffers drift least between the corners (Liberty: BUFx2
# 1.89 times slower at SS than at FF in RVT, 1.63 in SLVT). Such an endpoint has the buffers of
# its chain, each with one load, swapped to their SLVT twin, which needs no new wires, and then
# SLVT buffers added at its pin while hold misses its target, each kept only while it raises
# the smaller margin (window_score). If the window gains nothing, the endpoint is left as it
# was. The setup floor is 8 ps, since on the trial round the routed setup of such endpoints came
# out up to 6.8 ps below the round's estimate (ing_data_q[24]: 7.7 ps estimated, 0.9 ps in a
# sign-off session at SS).
set ::window_setup_floor [env_or ECO_WINDOW_SETUP_FLOOR 8.0]
proc slvt_twin {master_name} {
  if {![regexp {^(BUFx\w+|HB\w+)_ASAP7_75t_(R|L)$} $master_name -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  return [expr {$twin eq "NULL" ? "" : [$twin getName]}]
}

# The buffers from the pin back towards its input port, each driving one load and no port.
proc window_chain {pin} {
  set chain {}
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 24} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      break
    }
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } elseif {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1} {
      break
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
    if {[slvt_twin [[$inst getMaster] getName]] ne "" || [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      lappend chain $inst
    } else {
      break
    }
  }
  return $chain
}

proc window_slacks {pin} {
  set setup [endpoint_slack $pin max slow]
  set hold [expr {min([endpoint_slack $pin min slow], [endpoint_slack $pin min fast],
    [endpoint_slack $pin min typ])}]
  return [list $setup $hold]
}

# Where a window cannot give both its setup floor and its hold target, each step has to raise
# the smaller of the two margins, so that the shortfall is shared. Holding hold to its target
# first left setup at -0.29 ps in a sign-off session at SS on the trial 897 ps round, with +3.0
# ps of hold at FF beside it.
proc window_score {setup hold target} {
  return [expr {min($setup - $::window_setup_floor, $hold - $target)}]
}

# The endpoint's own register goes to its SLVT twin first. SDFHx1 in Liberty, at 10 ps of
# transition on data and clock: on D, setup at SS 25.1 ps in LVT and 22.2 ps in SLVT, hold at FF
# 4.4 and 2.1 ps, so the twin widens the window by 5.1 ps; on SI, setup 22.7 and 17.0 ps, hold
# 4.9 and 6.4 ps, so it widens the window by 4.2 ps but takes 1.5 ps of hold, which the chain's
# finer steps then buy back out of the setup gained. With keep set, the swap stays for the
# window's own test at its end; else it stays only where it raises the smaller margin at once.
# Returns {name master} of a register swapped, or "".
proc window_register {pin target {keep 0}} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^((?:SDF|DFF)\w+)_ASAP7_75t_(R|L)$} $master -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return ""
  }
  lassign [window_slacks $pin] setup hold
  if {![$inst swapMaster $twin]} {
    return ""
  }
  lassign [window_slacks $pin] setup_next hold_next
  if {!$keep && [window_score $setup_next $hold_next $target] <= [window_score $setup $hold $target]} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    return ""
  }
  return [list [$inst getName] $master]
}

# SIZE STEPS
# With ECO_WINDOW_SIZES set (the 860 ps grade), a window also steps its chain by drive strength
# within SLVT, which moves SS and FF in the ratio of an SLVT buffer. A Vt step moves SS about
# four times as much as FF: at 860 ps one BUFx2 from SLVT to LVT took 3.9 ps of setup at SS for
# 1.0 ps of hold at FF, and a whole SLVT BUFx2 gives about 8 ps of hold, which is more than the
# ingest windows had left.
set ::window_sizes [expr {[env_or ECO_WINDOW_SIZES 0] ? {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f} : {}}]

# Tries every SLVT buffer of the chain at every other size and keeps the one change that raises
# the smaller margin most; the cell's first master goes into swapped. Returns 1 where one stayed.
proc window_size_step {pin target swapped_name} {
  upvar $swapped_name swapped
  lassign [window_slacks $pin] setup hold
  set score [window_score $setup $hold $target]
  set best ""
  foreach inst [window_chain $pin] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx\w+)_ASAP7_75t_SL$} $master -> size]} {
      continue
    }
    foreach other $::window_sizes {
      set candidate [[ord::get_db] findMaster ${other}_ASAP7_75t_SL]
      if {$other eq $size || $candidate eq "NULL" || ![$inst swapMaster $candidate]} {
        continue
      }
      lassign [window_slacks $pin] setup_next hold_next
      set next [window_score $setup_next $hold_next $target]
      $inst swapMaster [[ord::get_db] findMaster $master]
      if {$next > $score + 0.1 && ($best eq "" || $next > [lindex $best 2])} {
        set best [list $inst [$candidate getName] $next $master]
      }
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best inst other next master
  $inst swapMaster [[ord::get_db] findMaster $other]
  if {![dict exists $swapped [$inst getName]]} {
    dict set swapped [$inst getName] $master
  }
  return 1
}

# With ECO_WINDOW_SIZES, the SLVT buffer that a window adds at its pin is the size that raises
# the smaller margin most. Returns the cell, or "" where none raises it.
proc window_add_buffer {pin target round} {
  lassign [window_slacks $pin] setup hold
  set score [window_score $setup $hold $target]
  set best ""
  foreach size $::window_sizes {
    insert_buffer -buffer_cell ${size}_ASAP7_75t_SL -load_pins $pin -buffer_name eco${round}_window \
      -net_name eco${round}_window_net
    lassign [window_slacks $pin] setup_next hold_next
    set next [window_score $setup_next $hold_next $target]
    remove_stage $pin
    if {$next > $score && ($best eq "" || $next > [lindex $best 1])} {
      set best [list ${size}_ASAP7_75t_SL $next]
    }
  }
  if {$best eq ""} {
    return ""
  }
  insert_buffer -buffer_cell [lindex $best 0] -load_pins $pin -buffer_name eco${round}_window \
    -net_name eco${round}_window_net
  return [lindex $best 0]
}

# With ECO_WINDOW_SIZES, the full way also takes every other cell of the path from the port to
# SLVT where its output drives this path alone: on ing_valid at 860 ps the link's input buffer
# was an LVT BUFx2 and the reset gate ahead of the register an RVT AND2x2 (29.2 ps at SS, 12.2 ps
# at FF), behind which the chain of buffers stops.
proc window_path_cells {pin} {
  set cells {}
  set path [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
  if {$path eq ""} {
    return {}
  }
  set register [[sta::sta_to_db_pin $pin] getInst]
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[$point_pin is_top_level_port] || [get_property $point_pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $point_pin]
    set inst [$iterm getInst]
    if {$inst eq $register || [llength [window_loads [$iterm getNet]]] != 1} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc window_loads {net} {
  return [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
}

proc any_slvt_twin {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master_name -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  return [expr {$twin eq "NULL" ? "" : [$twin getName]}]
}

# One way through the window: with full set, the register to its twin and the chain to SLVT
# first, else the chain as it stands. Returns {score swapped added hold_before hold_after
# setup_before setup_after}, or "" where the endpoint is left as it was.
proc window_attempt {pin target round full} {
  lassign [window_slacks $pin] setup_before hold_before
  set swapped {}
  if {$full} {
    set register [window_register $pin $target 1]
    if {$register ne ""} {
      dict set swapped {*}$register
    }
  }
  set chain {}
  if {$full} {
    set chain [window_chain $pin]
    if {[llength $::window_sizes]} {
      foreach inst [window_path_cells $pin] {
        set master [[$inst getMaster] getName]
        set twin [any_slvt_twin $master]
        if {$twin ne "" && ![dict exists $swapped [$inst getName]] && [$inst swapMaster [[ord::get_db] findMaster $twin]]} {
          dict set swapped [$inst getName] $master
        }
      }
    }
  }
  foreach inst $chain {
    set master [[$inst getMaster] getName]
    set twin [slvt_twin $master]
    if {$twin eq ""} {
      continue
    }
    if {[$inst swapMaster [[ord::get_db] findMaster $twin]]} {
      dict set swapped [$inst getName] $master
    }
  }
  set added 0
  lassign [window_slacks $pin] setup hold
  while {$hold < $target && $added < 16} {
    if {[llength $::window_sizes]} {
      if {[window_add_buffer $pin $target $round] eq ""} {
        break
      }
      lassign [window_slacks $pin] setup hold
      incr added
      continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin -buffer_name eco${round}_window \
      -net_name eco${round}_window_net
    lassign [window_slacks $pin] setup_next hold_next
    if {[window_score $setup_next $hold_next $target] <= [window_score $setup $hold $target]} {
      remove_stage $pin
      break
    }
    set setup $setup_next
    set hold $hold_next
    incr added
  }
  for {set step 0} {$step < 8 && [llength $::window_sizes] && $hold < $target} {incr step} {
    if {![window_size_step $pin $target swapped]} {
      break
    }
    lassign [window_slacks $pin] setup hold
  }
  # Fine steps: where one more buffer would break the floor, the chain's buffers step back from
  # SLVT to LVT and from LVT to RVT, nearest the pin first, one at a time while hold misses its
  # target and setup keeps the floor. At 897 ps one SLVT buffer cost 11 to 14 ps of setup at SS
  # on endpoints that missed hold by 0.1 ps.
  foreach inst [window_chain $pin] {
    for {set step 0} {$step < 2 && $hold < $target} {incr step} {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
        break
      }
      set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]]
      if {$slower eq "NULL" || ![$inst swapMaster $slower]} {
        break
      }
      lassign [window_slacks $pin] setup_next hold_next
      if {[window_score $setup_next $hold_next $target] <= [window_score $setup $hold $target]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        break
      }
      if {![dict exists $swapped [$inst getName]]} {
        dict set swapped [$inst getName] $master
      }
      set setup $setup_next
      set hold $hold_next
    }
  }
  if {[window_score $setup $hold $target] < [window_score $setup_before $hold_before $target] + 0.5} {
    for {set count 0} {$count < $added} {incr count} {
      remove_stage $pin
    }
    # A buffer that the window added and stepped is gone with the others.
    set block [ord::get_db_block]
    dict for {name master} $swapped {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
    }
    return ""
  }
  return [list [window_score $setup $hold $target] $swapped $added $hold_before $hold $setup_before \
    $setup]
}

# Undoes a window_attempt's edits: its buffers out, then its cells back to their masters.
proc window_undo {pin attempt} {
  lassign $attempt score swapped added
  for {set count 0} {$count < $added} {incr count} {
    remove_stage $pin
  }
  set block [ord::get_db_block]
  dict for {name master} $swapped {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
}

# Both ways are tried, and the one that leaves the larger smaller margin stays. At 860 ps the
# twin on the readout FIFO's SI gave 0.8 ps of setup for 1.2 ps of hold at the routed slews, and
# the chain to SLVT took more hold again, so scan_in[33] stayed at -1.0 ps, where finer steps on
# the chain as it stood reach the window. Returns {swapped added hold_before hold_after
# setup_before setup_after}, or "" where the endpoint is left as it was.
proc port_window {pin target round} {
  set full [window_attempt $pin $target $round 1]
  if {$full ne ""} {
    window_undo $pin $full
  }
  set plain [window_attempt $pin $target $round 0]
  if {$plain ne "" && ($full eq "" || [lindex $plain 0] >= [lindex $full 0])} {
    set chosen $plain
  } elseif {$full ne ""} {
    if {$plain ne ""} {
      window_undo $pin $plain
    }
    set chosen [window_attempt $pin $target $round 1]
    if {$chosen eq ""} {
      return ""
    }
  } else {
    return ""
  }
  return [list [dict size [lindex $chosen 1]] {*}[lrange $chosen 2 end]]
}

# The other side of the window: an input-port endpoint whose setup at SS is under the floor
# takes delay out of its chain, one step at a time: first its register to the SLVT twin, then an
# RVT or LVT buffer of the chain to SLVT, then the chain's buffer nearest the pin out, never the
# port's own input buffer. A step
# that does not raise the smaller margin is undone, and the endpoint is left there. The 897 ps
# rounds start from the 930 ps windows with 11.6 ps less of input budget, and repair cannot take
# buffers out.
proc port_window_setup {pin target} {
  lassign [window_slacks $pin] setup_before hold_before
  set swaps 0
  set removed 0
  if {[window_register $pin $target] ne ""} {
    incr swaps
  }
  lassign [window_slacks $pin] setup hold
  set sized {}
  for {set step 0} {$step < 16 && $setup < $::window_setup_floor} {incr step} {
    if {[llength $::window_sizes] && [window_size_step $pin $target sized]} {
      incr swaps
      lassign [window_slacks $pin] setup hold
      continue
    }
    set chain [window_chain $pin]
    set undo ""
    foreach inst $chain {
      set master [[$inst getMaster] getName]
      set twin [slvt_twin $master]
      if {$twin ne "" && [$inst swapMaster [[ord::get_db] findMaster $twin]]} {
        set undo [list swap [$inst getName] $master]
        break
      }
    }
    if {$undo eq "" && [llength $::window_sizes]} {
      foreach inst [window_path_cells $pin] {
        set master [[$inst getMaster] getName]
        set twin [any_slvt_twin $master]
        if {$twin ne "" && [$inst swapMaster [[ord::get_db] findMaster $twin]]} {
          set undo [list swap [$inst getName] $master]
          break
        }
      }
    }
    if {$undo eq ""} {
      if {[llength $chain] < 2} {
        break
      }
      set undo [list insert [[[lindex $chain 0] getMaster] getName]]
      remove_stage $pin
    }
    lassign [window_slacks $pin] setup_next hold_next
    if {[window_score $setup_next $hold_next $target] <= [window_score $setup $hold $target]} {
      if {[lindex $undo 0] eq "swap"} {
        [[ord::get_db_block] findInst [lindex $undo 1]] swapMaster [[ord::get_db] findMaster [lindex $undo 2]]
      } else {
        insert_buffer -buffer_cell [lindex $undo 1] -load_pins $pin -buffer_name eco${::round}_window \
          -net_name eco${::round}_window_net
      }
      break
    }
    if {[lindex $undo 0] eq "swap"} {
      incr swaps
    } else {
      incr removed
    }
    set setup $setup_next
    set hold $hold_next
  }
  if {$swaps + $removed == 0} {
    return ""
  }
  return [list $swaps $removed $setup_before $setup $hold_before $hold]
}

# The endpoints are listed before any edit: a path that an earlier search found is
# freed by a later one, and reading it after the edits stopped the session (signal 11 in
# sta::Properties::getProperty).
if {!$edits_only && [env_or ECO_PORT_WINDOW 0]} {
  set window_setups 0
  set window_pins {}
  foreach path [find_timing_paths -path_delay max -corner slow \
      -slack_max [expr {$::window_setup_floor + [port_penalty]}] -group_path_count 500 -endpoint_path_count 1] {
    if {[[get_property $path startpoint] is_top_level_port]
        && [get_property $path slack] + [port_correction $path max slow] < $::window_setup_floor} {
      lappend window_pins [get_property $path endpoint]
    }
  }
  foreach pin $window_pins {
    set window [port_window_setup $pin $::port_hold_target]
    if {$window eq ""} {
      continue
    }
    lassign $window swaps removed setup_from setup_to hold_from hold_to
    utl::info FLW 959 [format "ECO round %d: port window at %s for setup, %d cells to SLVT and %d buffers out, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
      $round [get_full_name $pin] $swaps $removed $setup_from $setup_to $hold_from $hold_to]
    incr window_setups
  }
  utl::info FLW 960 "ECO round $round: $window_setups port windows opened for setup."
}

# Hold endpoints that repair leaves (RSZ-0064) get one delay cell at the pin a round. Each cell
# is judged in place at every corner: the slowest of three Vt that lifts hold to its target and
# keeps 3 ps of setup at SS stays, else the slowest that keeps the setup, else none. With
# ECO_PORT_WINDOW set (the top), an endpoint of an input port takes one cell only where it keeps
# the window's setup floor, and else the port window. The lane leaves the setting unset, and its
# rounds run as before.
set port_windows [env_or ECO_PORT_WINDOW 0]
set delay_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set added 0
set left 0
set windows 0
dict for {name endpoint} [expr {$edits_only ? {} : [hold_misses]}] {
  lassign $endpoint pin hold_slack from_port
  set target [lindex [list $::hold_target $::port_hold_target $::macro_hold_target] $from_port]
  set setup_before [endpoint_slack $pin max slow]
  if {$port_windows && $from_port == 1 && $setup_before ne ""} {
    # One delay cell serves where it keeps the window's setup floor, as the setup side of the
    # window would take out again a cell that left less.
    set single_cell 0
    if {$setup_before >= $::window_setup_floor} {
      foreach cell $delay_cells {
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco${round}_hold \
          -net_name eco${round}_hold_net
        lassign [window_slacks $pin] setup_after hold_after
        if {$setup_after >= $::window_setup_floor && $hold_after >= $target} {
          set single_cell 1
          utl::info FLW 955 [format "ECO round %d: %s at %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
            $round $cell $name $hold_slack $hold_after $setup_before $setup_after]
          incr added
          break
        }
        remove_stage $pin
      }
    }
    if {$single_cell} {
      continue
    }
    set window [port_window $pin $target $round]
    if {$window ne ""} {
      lassign $window swapped window_cells hold_before hold_after setup_from setup_after
      utl::info FLW 958 [format "ECO round %d: port window at %s, %d cells of the register and its chain to another Vt and %d SLVT buffers added, hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
        $round $name $swapped $window_cells $hold_before $hold_after $setup_from $setup_after]
      incr windows
      incr added $window_cells
      continue
    }
  }
  if {$setup_before eq "" || $setup_before < 8.0} {
    utl::warn FLW 953 "ECO round $round: hold $hold_slack ps at $name left, setup $setup_before ps"
    incr left
    continue
  }
  set chosen ""
  set fallback ""
  foreach cell $delay_cells {
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco${round}_hold \
      -net_name eco${round}_hold_net
    set setup_after [endpoint_slack $pin max slow]
    set hold_after [expr {min([endpoint_slack $pin min slow], [endpoint_slack $pin min fast],
      [endpoint_slack $pin min typ])}]
    # Against targets by corner, the margin over each corner's target must stay at 0 or more.
    set hold_margin_after [tcl::mathfunc::min {*}[lmap corner {slow fast typ} {
      expr {[endpoint_slack $pin min $corner] - [hold_target_at $from_port $corner]}}]]
    remove_stage $pin
    if {$setup_after < 3.0} {
      continue
    }
    if {$hold_margin_after >= 0.0} {
      set chosen [list $cell $setup_after $hold_after]
      break
    }
    if {$fallback eq ""} {
      set fallback [list $cell $setup_after $hold_after]
    }
  }
  if {$chosen eq ""} {
    set chosen $fallback
  }
  if {$chosen eq ""} {
    utl::warn FLW 953 "ECO round $round: hold $hold_slack ps at $name left, setup $setup_before ps takes no delay cell"
    incr left
    continue
  }
  lassign $chosen cell setup_after hold_after
  insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco${round}_hold \
    -net_name eco${round}_hold_net
  utl::info FLW 955 [format "ECO round %d: %s at %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
    $round $cell $name $hold_slack $hold_after $setup_before $setup_after]
  incr added
}
utl::info FLW 954 "ECO round $round: $added delay cells at hold endpoints, $windows port windows, $left endpoints left."

# LEGALIZATION
# Only new and resized cells move: the rest are locked around legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A cell moves 5 um at most, the ECO's limit on the frozen placement.
detailed_placement -max_displacement 5
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTING
# Every net on a new, resized, moved or rewired cell loses its wires and is routed again.
set touched {}
set changed 0
set after [placement_snapshot]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# A round that changes nothing ends the rounds: the previous database stands. A first round of
# the level's own edits that finds nothing to edit hands its start on to the repair rounds.
if {$changed == 0 && $edits_only} {
  puts $summary "round $round: no edits, $start handed on"
  close $summary
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  orfs_write_db $::env(RESULTS_DIR)/eco_round_$round.odb
  file copy -force $::env(RESULTS_DIR)/$start.spef $::env(RESULTS_DIR)/eco_round_$round.spef
  exit
}
if {$changed == 0} {
  puts $summary "round $round: no cell changed, $start stands"
  close $summary
  set marker [open $::env(RESULTS_DIR)/eco_done w]
  puts $marker $start
  close $marker
  exit
}
utl::info FLW 952 "ECO round $round: $changed cells new, resized or moved, [dict size $touched] nets to reroute."
puts $summary "round $round: $changed cells new, resized or moved, $added delay cells at hold endpoints"
global_route -end_incremental

# The router can stop on a pin without an access point (DRT-1231), on a net that was not
# touched. That net loses its wires too, and routing starts again, a few times at most.
for {set attempt 0} {$attempt < 4} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt -verbose 1} message]} {
    break
  }
  if {![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    error $message
  }
  set iterm [$block findITerm [string map {\\ {}} $pin_name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: $message"
  }
  utl::warn FLW 956 "ECO: rerouting [[$iterm getNet] getName] after DRT-1231"
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {$attempt == 4} {
  error "ECO: detailed routing stopped four times"
}

# FILL, SUPPLIES AND EXTRACTION
# The database is written ahead of extraction, which drops the router's patches: written after
# it, the first rounds' databases failed routing (corner spacing on M2 and M3) and their GDS
# lacked M2 shapes.
filler_placement $::env(FILL_CELLS)
source $::env(POST_DETAIL_PLACE_TCL)
check_placement
orfs_write_db $::env(RESULTS_DIR)/eco_round_$round.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_round_$round.spef
read_parasitics $::env(RESULTS_DIR)/eco_round_$round.spef
timing_summary $summary "after $round"
close $summary
