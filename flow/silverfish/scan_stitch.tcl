source $::env(TOP_ROOT)/flow/common/scan.tcl

# CLOCK OF A FLOP
# Before the tree, a flop's clock net reaches its port directly or through a clock gate.
proc top_scan_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || [$gate findITerm CLK] eq "NULL"} {
      break
    }
    set net [[$gate findITerm CLK] getNet]
  }
  error "scan: no clock port found for [$inst getName]"
}

# CHAIN ORDER
# Down the west half of the chain's flops and back up the east half, in bands that alternate
# in x, which closes a loop along the north edge.
proc top_scan_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list $inst $x $y]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set step [expr {int($band * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set order {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {-1 1} {
    set banded {}
    foreach item $part {
      lassign $item inst x y
      set row [expr {$direction * ($y / $step)}]
      set along [expr {($y / $step) % 2 ? -$x : $x}]
      lappend banded [list $inst $row $along]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $banded]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# GATED FLOPS TOGETHER
# The flops behind one clock gate follow each other in the chain, from the place of the first of
# them in the order, so that each shift path between two of them starts and ends on the same
# gated tree, whose common part the timer credits. Stitched by place alone, the readout FIFO's
# chain changed gate at almost every flop, and on the released 930 ps top 964 of its 1,024 scan
# inputs had a hold buffer.
proc top_scan_gate {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc top_scan_gather {order} {
  set members {}
  foreach inst $order {
    set gate [top_scan_gate $inst]
    if {$gate ne ""} {
      dict lappend members $gate $inst
    }
  }
  set gathered {}
  foreach inst $order {
    set gate [top_scan_gate $inst]
    if {$gate eq ""} {
      lappend gathered $inst
    } elseif {[dict exists $members $gate]} {
      lappend gathered {*}[dict get $members $gate]
      dict unset members $gate
    }
  }
  return $gathered
}

# SYNCHRONIZERS
# A synchronizer's first stage must feed its second stage alone, so each second stage follows
# its first stage in the chain. The dict maps each first stage to its second.
proc top_scan_stages {flops} {
  set names {}
  foreach inst $flops {
    dict set names [$inst getName] $inst
  }
  set stages {}
  foreach inst $flops {
    set name [$inst getName]
    set at [string last .stage1_q $name]
    if {$at < 0} {
      continue
    }
    set second "[string range $name 0 $at]q\$"
    dict for {other candidate} $names {
      if {[string equal -length [string length $second] $second $other]} {
        dict set stages $inst $candidate
      }
    }
  }
  return $stages
}

proc top_scan_pair {order stages} {
  set seconds [dict values $stages]
  set paired {}
  foreach inst $order {
    if {[lsearch -exact $seconds $inst] >= 0} {
      continue
    }
    lappend paired $inst
    if {[dict exists $stages $inst]} {
      lappend paired [dict get $stages $inst]
    }
  }
  return $paired
}

# The order is a loop, so it is cut beside the flop nearest the chain's ports: the chain then
# leaves and returns to the pins, whose budgets leave a third of the cycle for the wire.
proc top_scan_rotate {chain order} {
  set block [ord::get_db_block]
  set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest 0
  set best ""
  set index 0
  foreach inst $order {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  return [concat [lrange $order [expr {$nearest + 1}] end] [lrange $order 0 $nearest]]
}

proc top_scan_connect {chain order} {
  set block [ord::get_db_block]
  set in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }
  # The port gets a buffer of its own, because the last flop's output can also feed logic, and
  # the buffer that the flow put on the port drove the tie that stitching removes.
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  scan_remove_driver $old
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $out connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_buf_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set last [lindex $order end]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 911 "Scan: chain $chain has [llength $order] flops."
}

# TOP CHAINS
# Chain 34 holds the pclk flops. The clk flops split at their median x into chain 32 in the
# west and chain 33 in the east, and a synchronizer's second stage joins its first stage's chain.
set clk_flops {}
set pclk_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [top_scan_clock $inst] {
    clk {lappend clk_flops $inst}
    pclk {lappend pclk_flops $inst}
    default {error "scan: [$inst getName] is on no top clock"}
  }
}

set stages [top_scan_stages [concat $clk_flops $pclk_flops]]
set seconds [dict values $stages]
set placed {}
foreach inst $clk_flops {
  if {[lsearch -exact $seconds $inst] < 0} {
    lappend placed [list $inst [lindex [$inst getLocation] 0]]
  }
}
set placed [lsort -integer -index 1 $placed]
set half [expr {[llength $placed] / 2}]
set west {}
set east {}
foreach item $placed {
  set inst [lindex $item 0]
  if {[llength $west] < $half} {
    lappend west $inst
  } else {
    lappend east $inst
  }
}

foreach chain {32 33 34} flops [list $west $east $pclk_flops] {
  set firsts {}
  foreach inst $flops {
    if {[lsearch -exact $seconds $inst] < 0} {
      lappend firsts $inst
    }
  }
  set order [top_scan_rotate $chain [top_scan_gather [top_scan_order $firsts 8.0]]]
  top_scan_connect $chain [top_scan_pair $order $stages]
}
