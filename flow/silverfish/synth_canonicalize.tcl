# The lane has one Liberty view, built at its default parameters, and the netlist readers take
# no parameters on a black box.
setparam -unset PROCESSORS t:lane
