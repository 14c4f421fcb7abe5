# Chains are stitched by location once global placement has spread the flops.
source $::env(LANE_ROOT)/flow/common/scan.tcl
scan_stitch_chains 4 scan_in scan_out
