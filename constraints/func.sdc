# Functional mode

# Clocks
create_clock -name core_clk -period 11.111 [get_ports core_clk]
create_clock -name hclk -period 22.222 [get_ports hclk]
create_clock -name rf_clk -period 38.461 [get_ports rf_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold scan shift and test bypasses off in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival core_clk]
set ahb [at_mean_arrival hclk]

# AHB-Lite, with hresetn released on hclk
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set_input_delay {*}$ahb -min 1.0 $ahb_inputs
set_input_delay {*}$ahb -max 11.083 $ahb_inputs
set_output_delay {*}$ahb -min 0.0 [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$ahb -max 10.0 [get_ports {hreadyout hresp hrdata*}]

# Layer-1 stream, interrupt and test ports
set core_inputs [get_ports {l1_ready l1_gap test_mode scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {l1_data* l1_valid l1_last l1_irq scan_out*}]
set_input_delay {*}$core -min 1.0 $core_inputs
set_input_delay {*}$core -max 5.583 $core_inputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_output_delay {*}$core -max 5.0 $core_outputs

# scan_in[0] feeds only the rf_clk chain, so its one path is the core_clk to rf_clk crossing bounded below. Its delay
# counts from the clock edge at the pin for the same reason as the core reset's.
set_input_delay -clock core_clk -min 1.0 [get_ports {scan_in[0]}]
set_input_delay -clock core_clk -max 5.583 [get_ports {scan_in[0]}]

# RF samples, timed at the pin against the forwarded clock
set rf_inputs [get_ports {rf_i* rf_q* rf_valid}]
set_input_delay -clock rf_clk -min 2.0 $rf_inputs
set_input_delay -clock rf_clk -max 15.4 $rf_inputs

# RF sequencer, where -1.0 ns holds the receiver's 1.0 ns hold time
set_output_delay {*}$core -min -1.0 [get_ports {seq_gain* seq_arfcn* seq_strobe}]
set_output_delay {*}$core -max 4.417 [get_ports {seq_gain* seq_arfcn* seq_strobe}]

# The core reset is asynchronous and is synchronized into every domain. Bound it to one core period and leave hold
# to the synchronizers.
# Its delay counts from the clock edge at the pin, not from the registers' mean arrival, because the max-delay bound
# keeps the reference pin's latency and would leave the reset 1.1 ns to cross the die.
set_input_delay -clock core_clk -min 1.0 [get_ports core_rst_n]
set_input_delay -clock core_clk -max 5.583 [get_ports core_rst_n]
set_max_delay 11.111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# hresetn reaches core_clk only at the first stage of the scheduler's two-flop synchronizer (u_sched.u_host_sync),
# whose only load is the second stage. Capture it at the core edge that ends the hclk cycle in which it is released,
# because the core edge in mid-cycle comes before its 11.083 ns budget, and a stage that misses or resolves late there
# takes the value one edge later. The testbench fails any release outside 1.0 ns to the budget after an hclk edge,
# and scales the budget with the period (11.083 ns at 11.111 ns).
set_multicycle_path -setup 2 -end -from [get_ports hresetn] -to [get_clocks core_clk]
set_multicycle_path -hold 1 -end -from [get_ports hresetn] -to [get_clocks core_clk]

# rf_clk meets core_clk only at the sample FIFO (storage words, Gray pointers) and the rf-side reset clear. Bound
# each crossing to one core period and leave hold to the synchronizers and the pointer qualification.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks rf_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rf_clk] -to [get_clocks core_clk]
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rf_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rf_clk]

# The gain latency counts the write pointer from its rf_clk edge to the first synchronizer stage. It is
# ceil((36.461 + phi) / T) + 7 cycles, and phi can reach the pointer's delay d plus one period, so 12 cycles at 11.111 ns
# hold for d up to 7.98 ns and 11 cycles at 13.333 ns for d up to 3.54 ns. Bound the pointer to 3.54 ns, which keeps
# both. d also counts the rf_clk tree's latency less the core_clk tree's, and the bound leaves both out, so it holds
# d only while the rf_clk tree is no later at the pointer than the core_clk tree at the first stage. make fifo-latency
# measures d with both trees on the routed database.
set_max_delay 3.54 -ignore_clock_latency -from [get_clocks rf_clk] \
  -to [get_pins {u_rxlev.u_fifo.g_pointer_sync[*].u_write_sync.stage1*/D}]
