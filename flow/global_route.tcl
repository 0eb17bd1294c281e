# Global routing and antenna repair
set corners {slow fast}
source flow/load.tcl
open_stage 4_cts
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(LAYER_RC)
set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTE_LAYER)

# Reserve part of each layer for detailed routing
# Set here and not before placement, because the placer reads them too and then inflates the cells.
foreach layer {met1 met2 met3 met4} adjustment $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Hold the trunk's cells in place
# Legalizing the diodes of antenna repair moved the core_clk pin buffer by 0.9 um, and the router then laid its net
# again on met2 without its clock layers.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(core_clk_pin|hclk_pin|rf_clk_pin|core_clk_trunk_[0-9]+|core_clk_tap_[0-9]+)(_diode)?$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_iterations 100 -congestion_report_file $flow_dir/5_1_congestion.rpt -verbose

# Repair setup and hold on the routing estimate, with the scan enable free as after the tree
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -global_routing
repair_design
repair_timing -setup -max_passes $::env(SETUP_REPAIR_PASSES)
remove_rebuffer_chains
repair_timing -setup -max_passes $::env(SETUP_REPAIR_PASSES) -skip_buffering
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Legalize the repairs and reroute the nets they touched
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/5_1_congestion_incremental.rpt

# Protect the gates, the SRAM inputs among them, with diodes
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 30
check_placement -verbose

# Time the design on the routing estimate
read_sdc $::env(FUNC_SDC)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 5_1_global_route
write_guides $flow_dir/5_1_global_route.guide

# Keep the trunk on its clock layers
# A trunk or pin net over the final allowance (TRUNK_LOW_LAYER_MAX) gets its met1 and met2 guide runs moved up, and the
# detailed-route and clock reroute stages judge its wires; every other trunk net must keep the global route's allowance.
source flow/trunk_check.tcl
source flow/trunk_guides.tcl
set lifted [trunk_nets_over $::env(TRUNK_LOW_LAYER_MAX)]
if {[llength $lifted]} {
  set gcell [expr {round(6.9 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  dict for {name runs} [lift_trunk_guides $flow_dir/5_1_global_route.guide $lifted $gcell] {
    puts "\[trunk guides\] $name: $runs guide runs moved up to met3 and met4"
  }
}
check_trunk_layers -global_route $::env(TRUNK_LOW_LAYER_GRT) $lifted
