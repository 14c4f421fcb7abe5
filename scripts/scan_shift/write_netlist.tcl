read_db $::env(SCAN_SHIFT_ODB)

# Physical cells carry no logic and have no simulation model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_SHIFT_NETLIST)
