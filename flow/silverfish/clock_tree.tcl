# The clk trunk runs from the west pin along the central channel's axis to the centre of the
# lane columns. From the root, a balanced tree feeds one tap per column, which clocks that
# column's two lanes, and one buffer feeds the top's own registers. The delay ahead of the top's
# registers is tuned after the tree, in the clock tree stage's second hook.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set tap_master [$db findMaster BUFx16f_ASAP7_75t_L]

proc microns {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# Each new buffer is placed at its spot and legalized by the tree stage.
proc clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# The tree is estimated on the layers that clock nets route on, M5 to M7, rather than on the
# platform's clock wire of 51 ohm/um, which made the top's long branches look twice as slow.
# The platform's M5 and M6 figures are averaged (15.6 ohm/um, 0.174 fF/um), and the capacitance
# is raised by 40%. On top 13 the routed clock arrived 55 ps after its estimate at SS on average,
# and the top's registers 18 ps later than the lanes' taps; with the raised capacitance the
# estimate of the same tree came within 6 ps and 9.5 ps (runs/silverfish_route.rst).
set_wire_rc -clock -resistance 0.0155812 -capacitance [expr {0.1738695 * 1.4}]

# GEOMETRY
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_lane(\d+)$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
if {[dict size $lanes] != 8} {
  error "clock tree: expected eight lanes, found [dict size $lanes]"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set south_top [expr {[[[dict get $lanes 0] getBBox] yMax] / double($dbu)}]
set north_bottom [expr {[[[dict get $lanes 4] getBBox] yMin] / double($dbu)}]
set axis [expr {($south_top + $north_bottom) / 2}]

set columns {}
for {set column 0} {$column < 4} {incr column} {
  set south [lindex [pin_centre [[dict get $lanes $column] findITerm clk]] 0]
  set north [lindex [pin_centre [[dict get $lanes [expr {$column + 4}]] findITerm clk]] 0]
  lappend columns [expr {($south + $north) / 2}]
}
set centre [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]
set west_mid [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_mid [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]

# SINKS
# Every sink of the port's net is moved onto the tree: the lanes to their column taps, and the
# top's registers and clock gates to the top's own net.
set clk_net [[$block findBTerm clk] getNet]
set sinks [$clk_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

# TRUNK
set pin [[$block findBTerm clk] getBBox]
set start [expr {[$pin xMax] / double($dbu)}]
set stages 4
set previous $clk_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set x [expr {$start + ($centre - $start) * ($stage + 0.5) / ($stages + 0.5)}]
  set net [clock_net clk_trunk_$stage]
  clock_buffer clk_trunk_buf_$stage $trunk_master $x $axis $previous $net
  set previous $net
}
set root [clock_net clk_root]
clock_buffer clk_root_buf $tap_master $centre $axis $previous $root

# BALANCED TREE
# The root drives two buffers at the centre, one for the lanes and one for the top's registers,
# so that delay can be added ahead of either side after the tree. The lanes' side has a buffer
# every quarter of the way out on both halves. With the mid buffers 142 um from the centre, the
# tree stage's wire repair buffered the two halves unequally (two buffers west, one east), and the
# east column taps came 24 ps ahead of the west ones at SS. Nothing after the tree tunes one
# column against another.
set lanes_net [clock_net clk_lanes]
clock_buffer clk_lanes_buf $tap_master $centre $axis $root $lanes_net
set west_net [clock_net clk_mid_west]
set east_net [clock_net clk_mid_east]
foreach side {west east} mid [list $west_mid $east_mid] net [list $west_net $east_net] {
  set half [clock_net clk_lanes_$side]
  clock_buffer clk_lanes_${side}_buf $tap_master [expr {($centre + $mid) / 2}] $axis $lanes_net $half
  clock_buffer clk_mid_${side}_buf $tap_master $mid $axis $half $net
}

foreach column {0 1 2 3} {
  set feed [expr {$column < 2 ? $west_net : $east_net}]
  set net [clock_net clk_column_$column]
  clock_buffer clk_column_buf_$column $tap_master [lindex $columns $column] $axis $feed $net
  foreach lane [list $column [expr {$column + 4}]] {
    [[dict get $lanes $lane] findITerm clk] connect $net
  }
}
# TOP REGISTERS
# The top's registers and clock gates are binned by place into leaves, 48 um wide along the die
# and split into the channel band and the bands above and below it. Each leaf gets a buffer at
# its sinks' centre and a small tree of its own from the tree builder. The leaves hang on four
# branch buffers on the axis, one per lane column, fed from the root through one buffer, so that
# delay can be added ahead of every leaf after the tree. One tree over all of them, tried first,
# put the channel's middle 150 ps ahead of the north-west corner.
set top_net [clock_net clk_top]
clock_buffer clk_top_buf $tap_master $centre $axis $root $top_net
set branches {}
foreach column {0 1 2 3} {
  set net [clock_net clk_branch_$column]
  clock_buffer clk_branch_buf_$column $tap_master [lindex $columns $column] $axis $top_net $net
  dict set branches $column $net
}

set channel_low [expr {$south_top - 6.0}]
set channel_high [expr {$north_bottom + 6.0}]
set leaf_sinks {}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lassign [pin_centre $iterm] x y
  set band [expr {$y < $channel_low ? "south" : ($y > $channel_high ? "north" : "channel")}]
  set key "[expr {int($x / 48.0)}] $band"
  # The link's input registers are a leaf of their own, so that they are tuned to the mean
  # register apart from the strip around them. Their offset from the mean at SS and at FF is
  # taken out of the input window that hold at FF and setup at SS share.
  if {[regexp {^u_ingest\.ing_\w+_q} [[$iterm getInst] getName]]} {
    set key ingest
  }
  dict lappend leaf_sinks $key $iterm
}

set tree_nets {}
set leaf 0
dict for {key members} $leaf_sinks {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $members {
    lassign [pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set column 0
  foreach candidate {1 2 3} {
    if {abs($x - [lindex $columns $candidate]) < abs($x - [lindex $columns $column])} {
      set column $candidate
    }
  }
  set net [clock_net clk_leaf_$leaf]
  clock_buffer clk_leaf_buf_$leaf $trunk_master $x $y [dict get $branches $column] $net
  # A leaf with clock gates drives them directly and its other registers through a buffer of
  # their own, so that delay can go ahead of either to match the gates' deeper trees.
  set gates [lmap iterm $members {expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
  set free_net $net
  if {[llength $gates]} {
    set free_net [clock_net clk_leaf_free_$leaf]
    clock_buffer clk_leaf_free_buf_$leaf $trunk_master $x $y $net $free_net
  }
  foreach iterm $members {
    $iterm connect [expr {$iterm in $gates ? $net : $free_net}]
  }
  lappend tree_nets [$free_net getName]
  utl::info FLW 921 [format "Clock tree: leaf %d (%s) has %d sinks at %.0f, %.0f um." $leaf $key \
    [llength $members] $x $y]
  incr leaf
}

# Gated nets get their own trees, and pclk keeps the stock one. The tree builder reads its net
# list by name, so gated nets get plain names first.
set gate 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      $gated rename clk_gated_$gate
      lappend tree_nets clk_gated_$gate
      incr gate
    }
  }
}
lappend tree_nets pclk

# No non-default rules: in the top's channels the global router dropped them one net at a time
# and began its overflow passes again after each (55 minutes in all on the fifth tree).
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets \
  -apply_ndr none]
