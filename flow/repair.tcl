# Design repair
source flow/load.tcl
open_stage 3_2_scan_stitch
read_sdc $::env(FUNC_SDC)
source $::env(LAYER_RC)
set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER)

# Free the static test inputs, which the functional constraints hold at 0
# A constant net is skipped by buffer_ports and repair_design, and test_mode and scan_en cross the die to every flop,
# clock gate and SRAM select, so they must get their buffer trees here. Later repairs see them as constants.
unset_case_analysis [get_ports {test_mode scan_en}]

# Give every tied pin a tie cell of its own beside it
# The one shared constant net reaches the SRAM port-1 pins in the core margin, and its diodes there could not be placed.
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
report_design_area

save_stage 3_3_repair
