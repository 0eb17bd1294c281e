# Parasitic extraction of one corner
source flow/load.tcl
open_stage [expr {[info exists ::env(SPEF_STAGE)] ? $::env(SPEF_STAGE) : "6_final"}]

# Extract the routed nets with this corner's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SPEF_RULES)
write_spef $::env(SPEF_OUT)
