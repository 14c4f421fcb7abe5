set top_mode func
# In func every scan flop's scan enable is low, so the scan inputs reach only SI pins that the
# flops ignore; the bench toggles every scan input at random in func, on RTL and netlists, to
# show them ignored. Their setup is timed in shift and their hold in every mode. Sign-off and
# flat timing read this file ahead of the level's constraints.
set_false_path -setup -from [get_ports {scan_in[*]}]
