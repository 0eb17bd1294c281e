# Neighbour-cell engine limits

kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power assumed for the drop analysis
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0, sky130_sram_1kbyte_1rw1r_8x1024_8 = 3.0 }

# Crossings and asynchronous inputs settle within one core_clk period
[timing]
max_delay_ns = 11.111

# Functional clocks of the 90 MHz grade, hclk at half the core_clk rate
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 11.111

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 22.222

[[timing.clock]]
name = ["rf_clk"]
modes = ["func"]
period_ns = 38.461

# Scan shift at 20 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.4]

# Clock inputs
[[timing.port]]
name = ["core_clk", "hclk", "rf_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# RF samples, timed at the pin against the forwarded rf_clk
[[timing.port]]
name = ["rf_*"]
modes = ["func"]
input_ns = [2.0, 15.4]
against = "pin"

# Budgets on core_clk and hclk are the 75 MHz figures times 75/90, so each keeps its share of the period;
# hold figures stay in ns

# RF sequencer words, receiver hold 1.0 ns
[[timing.port]]
name = ["seq_*"]
modes = ["func"]
output_ns = [-1.0, 4.417]

# AHB-Lite on hclk
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [1.0, 11.083]
output_ns = [0.0, 10.0]

# Layer-1 stream and interrupt on core_clk
[[timing.port]]
name = ["l1_*"]
modes = ["func"]
input_ns = [1.0, 5.583]
output_ns = [0.0, 5.0]

# Other ports on core_clk
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [1.0, 5.583]
output_ns = [0.0, 5.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [1.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Throughput and latency from the testbench's workload
[[goal]]
figure = "sch_search_cycles_16_taps"
value = "bench_sch_search_cycles * bench_sch_taps / 16"
max = 8600

[[goal]]
figure = "eq_cycles_per_symbol"
value = "bench_eq_cycles / bench_eq_symbols"
max = 1.05

[[goal]]
figure = "bench_agc_latency_cycles"
max = 12

# Every bench run at the 90 MHz period, so that the latency and the workload's activity are those of the grade
[[goal]]
figure = "bench_max_core_period_ps"
max = 11111

# Power on the workload at tt in the functional mode: release 2.0's 30.99 mW with all that the design controls
# scaled to 90 MHz is 32.4 mW, and the 24.0 mW SRAM allowance does not scale
[[goal]]
figure = "power_mw"
max = 34.0

# Outline fixed at RTL freeze: 3246.00 x 1623.00 um, 2:1 at 46% utilization
[[goal]]
figure = "die_area_um2"
min = 5268257
max = 5268259
