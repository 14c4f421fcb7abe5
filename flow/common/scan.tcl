# Replace every DFFHQN with the SDFH of the same drive and threshold voltage, and tie its scan
# enable to the port. This is done by database edits because scan_replace crashes on asap7. SDFH
# has QN alone, like the flop it replaces, so every chain stage inverts. The new flop keeps the
# old instance name.
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  utl::info FLW 901 "Scan: $swapped flops replaced by SDFH."

  # Any other flop or latch has no scan twin on this kit and stays off the chains.
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      utl::warn FLW 902 "Scan: [$inst getName] ($master) has no scan twin and stays off the chains."
    }
  }
}

# Order one strip of scan flops up its west half and back down its east half, in bands of `band`
# um that alternate in x, so that a chain starts and ends on the south edge with its ports.
proc scan_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list $inst $x $y]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {int($band * $dbu)}]
  set order {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {1 -1} {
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

# Drop the tie or buffers that drove a scan output in the RTL.
proc scan_remove_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    if {$driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc scan_pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flop of `flops` nearest to a point, and the others.
proc scan_nearest {flops point} {
  lassign $point px py
  set best ""
  set best_distance 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best [lsearch -all -inline -not -exact $flops $best]]
}

# The scan flops are split into `chains` vertical strips of equal count, west to east. Each chain
# starts at the flop nearest its scan input and ends at the flop nearest its scan output, because
# the output has only the port budget from that flop to the pin.
proc scan_stitch_chains {chains in_port out_port {band 8.0}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst [lindex [$inst getLocation] 0]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip {}
    foreach item [lrange $flops $first $last] {
      lappend strip [lindex $item 0]
    }

    set in [$block findBTerm "$in_port\[$chain\]"]
    set out [$block findBTerm "$out_port\[$chain\]"]
    lassign [scan_nearest $strip [scan_pin_location $out]] tail strip
    lassign [scan_nearest $strip [scan_pin_location $in]] head strip
    set order [concat [list $head] [scan_order $strip $band] [list $tail]]

    set previous [$in getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }

    set old [$out getNet]
    $out disconnect
    $out connect $previous
    scan_remove_driver $old
    utl::info FLW 903 "Scan: chain $chain has [llength $order] flops."
  }
}
