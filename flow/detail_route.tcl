# Detailed routing
source flow/load.tcl
open_stage 5_1_global_route
set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTE_LAYER)

# Route with the guides from the previous stage
read_guides $flow_dir/5_1_global_route.guide
detailed_route -output_drc $flow_dir/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# Check the antennas as routed
check_antennas

save_stage 5_2_route

# Keep the trunk on its clock layers
source flow/trunk_check.tcl
check_trunk_layers -detailed_route $::env(TRUNK_LOW_LAYER_MAX)
