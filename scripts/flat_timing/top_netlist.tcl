# The estimate needs the kit's units and wire values.
if {$::env(FLAT_ESTIMATE) ne ""} {
  suppress_message STA 1212
  foreach liberty $::env(FLAT_LIBERTY) {
    read_liberty $liberty
  }
}

read_db $::env(FLAT_ODB)

# Physical cells carry no timing.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLAT_NETLIST)

if {$::env(FLAT_ESTIMATE) ne ""} {
  source $::env(FLAT_RC)
  estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE)
}
