# Fill and final database
source flow/load.tcl
open_stage 5_3_eco

# Fill the rows and tie the fill to the rails
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_design_area

# Write the database, its DEF and the netlist without fill
save_stage 6_final
write_def $flow_dir/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $flow_dir/6_final.v
