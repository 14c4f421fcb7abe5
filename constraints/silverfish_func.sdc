set top_mode func
# The top's chains start at scan flops whose scan enable is low in func, so their scan inputs
# reach only SI pins that the flops ignore. The bench toggles every scan input at random in func,
# on RTL and netlists, to show them ignored. Their setup is timed in shift and their hold in every
# mode. The lanes' scan inputs get the same setup exception at the lanes' pins. Sign-off and flat
# timing read this file ahead of the level's constraints.
set_false_path -setup -from [get_ports {scan_in[32] scan_in[33] scan_in[34]}]
