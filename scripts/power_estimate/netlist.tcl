# Stage netlist for the power estimate
read_db $::env(FLOW_DIR)/$::env(POWER_STAGE).odb
write_verilog -remove_cells $::env(FILL_CELLS) $::env(POWER_OUT)/$::env(POWER_STAGE).v
puts "\[power_estimate\] wrote $::env(POWER_OUT)/$::env(POWER_STAGE).v"
