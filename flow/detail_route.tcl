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

# Report a trunk or pin net off its clock layers
# The router follows the global route's met1 and met2 runs on such a net (run 37: core_clk_pin_net with 315 um of
# met1 and met2 against 180 um), and the clock reroute stage lays it again and stops on the same check.
source flow/trunk_check.tcl
if {[catch {check_trunk_layers -detailed_route $::env(TRUNK_LOW_LAYER_MAX)} message]} {
  puts "\[detail_route\] $message, left to the clock reroute stage"
}
