# Write pointer delay into the core synchronizer

set odb $::env(ODB)
set corner $::env(CORNER)
set spef $::env(SPEF)
set limit 3.54
set_thread_count 2
puts "\[fifo_latency\] $odb, corner $corner, limit $limit ns"

# Refuse a missing or stale SPEF
if {![file exists $spef] || [file mtime $spef] < [file mtime $odb]} {
  puts "FAIL $corner: no SPEF $spef, or one older than $odb"
  exit 1
}

# Read the database, this corner's views and the functional constraints
read_db $odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Delay the rf_clk tree by 6 ns in the damaged run, which must then fail
if {[info exists ::env(FIFO_DAMAGE)] && $::env(FIFO_DAMAGE) ne ""} {
  set_clock_latency -source 6.0 [get_clocks rf_clk]
  puts "\[fifo_latency\] damaged: rf_clk source latency of 6.0 ns added"
}

# Take the latest pointer arrival at each first stage, with the rf_clk tree, less the earliest core_clk arrival there
set worst -1e9
set stages [get_pins -quiet {u_rxlev.u_fifo.g_pointer_sync[*].u_write_sync.stage1*/D}]
if {[llength $stages] != 3} {
  puts "FAIL $corner: found [llength $stages] first stages of the write pointer synchronizer, not 3"
  exit 1
}
foreach data $stages {
  set cell [get_cells -of_objects $data]
  set clock_pin [get_pins [get_full_name $cell]/CLK]
  set arrival [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall])}]
  set capture [get_property $clock_pin arrival_min_rise]
  set delay [expr {$arrival - $capture}]
  puts [format "pointer %s: arrival %.3f ns with the rf_clk tree, core_clk at the stage %.3f ns, delay %.3f ns" \
    [get_full_name $cell] $arrival $capture $delay]
  set worst [expr {max($worst, $delay)}]
}

# Judge the worst against the bound of the gain latency
if {$worst > $limit} {
  puts [format "FAIL %s: write pointer delay %.3f ns over %.2f ns" $corner $worst $limit]
  exit 1
}
puts [format "PASS %s: write pointer delay %.3f ns, within %.2f ns" $corner $worst $limit]
