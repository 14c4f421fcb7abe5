# Run as: ODB=FILE BOXES=FILE openroad -exit flow/common/layout_boxes.tcl
# Writes the die and the box of every placed cell and macro, taps aside, in um.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}]\
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
    continue
  }
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set box [$inst getBBox]
  puts $out "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]\
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
