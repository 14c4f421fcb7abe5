# Abstract views of the lane for the top: the LEF and one Liberty view of the corner that the
# flow has loaded. Run once a corner, each in its own session (CORNERS=slow, fast, then typ).
# With several corners loaded the fast view gets the slow clock-to-output and hides hold
# misses at the top.
#   LANE_ABSTRACT_STAGE  stage whose database gives the views (3_place, 4_cts or 6_final)
#   LANE_ABSTRACT_DIR    folder for lane.lef and lane_CORNER.lib
source $::env(SCRIPTS_DIR)/load.tcl

# The flow names no typical corner, and sign-off reads the typical view for power.
if {$::env(CORNERS) eq "typ"} {
  set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
}

set stage $::env(LANE_ABSTRACT_STAGE)
set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  error "abstract.tcl: load one corner, not $::env(CORNERS)"
}
# The boundary of the view is the pin itself: the top's own cells drive the lane's inputs, so
# the constraints are read without their driving cell, which write_timing_model would count
# into every arc.
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
set sdc_in [open $::env(LANE_SDC_FILE)]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_driving_cell} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {$dropped != 1} {
  error "abstract.tcl: expected one set_driving_cell in $::env(LANE_SDC_FILE), found $dropped"
}
set sdc_out [open $::env(RESULTS_DIR)/lane_abstract.sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
load_design $stage.odb lane_abstract.sdc

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  log_cmd read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  log_cmd estimate_parasitics -placement
}
# write_timing_model counts the source latency into the model.
set_clock_latency -source 0 [all_clocks]

# The top tunes its own registers to the lane's mean register latency, which goes beside the view.
file mkdir $::env(LANE_ABSTRACT_DIR)
set insertion_out [open $::env(LANE_ABSTRACT_DIR)/lane_$corner.insertion w]
puts $insertion_out [format "%.2f" [mean_clock_arrival clk]]
close $insertion_out

file mkdir $::env(LANE_ABSTRACT_DIR)
set lib_path $::env(LANE_ABSTRACT_DIR)/lane_$corner.lib
log_cmd write_timing_model -scene $corner $lib_path

# Each corner's library gets a name of its own. With one name for both, the top's flow
# reports STA-1140 (library lane already exists) when it reads the fast view.
set lib_in [open $lib_path]
set lib_text [read $lib_in]
close $lib_in
if {![regsub {^library \(lane\)} $lib_text "library (lane_$corner)" lib_text]} {
  error "abstract.tcl: no library header in $lib_path"
}
set lib_out [open $lib_path w]
puts -nonewline $lib_out $lib_text
close $lib_out
if {$corner eq "slow"} {
  log_cmd write_abstract_lef -bloat_occupied_layers $::env(LANE_ABSTRACT_DIR)/lane.lef
}

# INPUT CHECKS
# write_timing_model gives each input's setup and hold as one value, without the derates and at
# no input slew. The top applies no derate to a check, and its nets reach the lane pins with
# slews up to the design's limit, where a BUFx2 hold buffer at the pin took 30 ps more at 100 ps
# of slew. Each check is therefore measured again here with the derates, from an input delay of 0
# at the clk pin and without uncertainty, over a range of input slew, and the model's values
# become tables on the pin's transition.
set check_slews {0 25 50 100 200 320}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend data_inputs $port
  }
}
set period [get_property [get_clocks clk] period]
unset_input_delay $data_inputs
set_input_delay 0 -clock clk $data_inputs
set_clock_uncertainty 0 [get_clocks clk]
set checks {}
foreach slew $check_slews {
  set_input_transition $slew $data_inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set setup [find_timing_paths -${edge}_from $port -path_delay max]
      if {[llength $setup]} {
        dict lappend checks "$name setup_rising $edge" [expr {$period - [get_property [lindex $setup 0] slack]}]
      }
      set hold [find_timing_paths -${edge}_from $port -path_delay min]
      if {[llength $hold]} {
        dict lappend checks "$name hold_rising $edge" [expr {-[get_property [lindex $hold 0] slack]}]
      }
    }
  }
}
set_input_transition 0 $data_inputs

# OUTPUT HOLD MARGIN
# An output has one arc, which the top derates by 5% early for hold. That arc is slower than the
# lane's own early path, so a hold path launched by the lane reads better on the view than flat
# (20 ps at FF on cfg_rdata[10]). Each output's difference at the constraints' load of 10 fF is
# measured against the model's table, and the worst goes beside the view, for the top's timing
# rounds to hold those paths to as a margin.
set top_early_derate 0.95
set output_load 10.0
proc table_at {index values at} {
  for {set k 1} {$k < [llength $index] - 1 && [lindex $index $k] < $at} {incr k} {}
  set x0 [lindex $index [expr {$k - 1}]]
  set x1 [lindex $index $k]
  set y0 [lindex $values [expr {$k - 1}]]
  set y1 [lindex $values $k]
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}
set arcs {}
set pin ""
foreach line [split $lib_text "\n"] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*cell_(rise|fall)\(template_\d+\)} $line -> edge]} {
    set arc_edge $edge
  }
  if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
    set arc_index [split [string map {" " ""} $numbers] ,]
  }
  if {[info exists arc_edge] && [regexp {^\s*values\("([^"]+)"\)} $line -> numbers]} {
    dict set arcs "$pin $arc_edge" [table_at $arc_index [split [string map {" " ""} $numbers] ,] $output_load]
    unset arc_edge
  }
  if {[regexp {_transition\(} $line]} {
    catch {unset arc_edge}
  }
}
set hold_margin 0.0
set margin_at ""
# The scan outputs go straight to the top's own ports, where no register captures them.
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[string match scan_out* $name]} {
    continue
  }
  foreach edge {rise fall} {
    set path [find_timing_paths -${edge}_to $port -path_delay min]
    if {![llength $path]} {
      continue
    }
    if {![dict exists $arcs "$name $edge"]} {
      error "abstract: $name has a $edge path but no arc in the model"
    }
    set early [get_property [lindex [get_property [lindex $path 0] points] end] arrival]
    set margin [expr {$top_early_derate * [dict get $arcs "$name $edge"] - $early}]
    if {$margin > $hold_margin} {
      set hold_margin $margin
      set margin_at "$name $edge"
    }
  }
}
set margin_out [open $::env(LANE_ABSTRACT_DIR)/lane_$corner.hold_margin w]
puts $margin_out [format "%.2f" $hold_margin]
close $margin_out
utl::info FLW 951 [format "Abstract: output hold margin %.2f ps at %s (%s)." $hold_margin $corner $margin_at]

# The model's scalar checks become the tables measured above. A check of the model that the
# measurement did not reach, or the other way round, stops the stage.
set lib_in [open $lib_path]
set lines [split [read $lib_in] "\n"]
close $lib_in
set index [join [lmap slew $check_slews {format %.5f $slew}] ", "]
set written {}
set out {}
set pin ""
set check ""
set skip 0
foreach line $lines {
  if {$skip} {
    incr skip -1
    continue
  }
  if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
    lappend out "  lu_table_template(check_slew) {" "    variable_1 : constrained_pin_transition;" \
      "    index_1(\"$index\");" "  }"
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  }
  regexp {timing_type : (setup_rising|hold_rising);} $line -> check
  if {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
    set key "$pin $check $edge"
    if {![dict exists $checks $key]} {
      error "abstract: the model has a $check check on $pin ($edge) that was not measured"
    }
    set values [join [lmap value [dict get $checks $key] {format %.5f $value}] ", "]
    lappend out "$indent${edge}_constraint(check_slew) \{" "$indent  index_1(\"$index\");" \
      "$indent  values(\"$values\");" "$indent\}"
    dict set written $key 1
    set skip 2
    continue
  }
  lappend out $line
}
set unused [lmap key [dict keys $checks] {expr {[dict exists $written $key] ? [continue] : $key}}]
if {[llength $unused]} {
  error "abstract: [llength $unused] measured checks have no arc in the model, such as [lindex $unused 0]"
}
set lib_out [open $lib_path w]
puts -nonewline $lib_out [join $out "\n"]
close $lib_out
utl::info FLW 952 "Abstract: [dict size $written] input checks written as tables on [llength $check_slews] input slews."
