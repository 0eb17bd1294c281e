# Scan shift mode

# Clocks
# The tester drives one 20 MHz clock on all three clock ports. It is named twice because the rf_clk tree is about
# 2 ns shorter, and each port register must lie near its own tree's mean arrival.
create_clock -name test_clk -period 50.0 [get_ports {core_clk hclk}]
create_clock -name test_clk_rf -period 50.0 [get_ports rf_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the design in scan shift, with the tester keeping both resets inactive
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports hresetn]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk hclk rf_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {core_rst_n hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata* l1_ready l1_gap rf_i* rf_q* rf_valid test_mode scan_en scan_in*}]
set_load 0.020 [all_outputs]

# Limit slew for repair, since the SRAM views ask 0.04 ns at every input
set_max_transition 1.5 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because they have only a typical view
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clk]
set test_rf [at_mean_arrival test_clk_rf]

# Chain 0 and the RF samples on the rf_clk tree
set rf_inputs [get_ports {rf_i* rf_q* rf_valid scan_in[0]}]
set_input_delay {*}$test_rf -min 1.0 $rf_inputs
set_input_delay {*}$test_rf -max 20.0 $rf_inputs
set_output_delay {*}$test_rf -min 0.0 [get_ports {scan_out[0]}]
set_output_delay {*}$test_rf -max 20.0 [get_ports {scan_out[0]}]

# Every other port on the core_clk and hclk trees
set inputs [get_ports {core_rst_n hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata* l1_ready l1_gap test_mode scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set outputs [get_ports {hreadyout hresp hrdata* l1_data* l1_valid l1_last l1_irq seq_gain* seq_arfcn* seq_strobe scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$test -min 1.0 $inputs
set_input_delay {*}$test -max 20.0 $inputs
set_output_delay {*}$test -min 0.0 $outputs
set_output_delay {*}$test -max 20.0 $outputs

# The two test clocks meet only at the sample FIFO, as rf_clk and core_clk do. Keep the functional bound of one
# core period on each crossing and leave hold to the synchronizers.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks test_clk_rf] -to [get_clocks test_clk]
set_false_path -hold -from [get_clocks test_clk_rf] -to [get_clocks test_clk]
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks test_clk_rf]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks test_clk_rf]
