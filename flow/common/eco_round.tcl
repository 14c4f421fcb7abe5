# ORFS runs this file, which sources the round script. Run as the session's own script, the
# round stopped with STA-0341 (incomplete command at end of file) after repair_design at 897 ps,
# and sourced here the same round completed.
if {[catch {source $::env(ECO_SCRIPT)} message]} {
  puts "ECO: $::errorInfo"
  exit 1
}
