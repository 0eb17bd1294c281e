# Floorplan
source flow/load.tcl

# Link the netlist and its constraints
read_verilog $flow_dir/1_synth.v
link_design $::env(DESIGN)
set_dont_use $::env(DONT_USE)
read_sdc $::env(FUNC_SDC)

# Report endpoints that no constraint reaches, which the stage runner refuses
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the die fixed at RTL freeze, and report the utilization of the core inside it
# Sizing the die from the utilization of each netlist put the grade's larger netlist on a die of 3252 x 1626 um
# (run 33), which moves every pin.
set margin $::env(CORE_MARGIN)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]
puts [format "cell area %.0f um2, macro area %.0f um2, die %.2f x %.2f um, utilization %.1f%%" $cell_area $macro_area \
  $die_width $die_height $utilization]

# Place the core inside the die
# The core's corners snap inward to the site grid, so it may lose a fraction of a row on each side.
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# Make routing tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

save_stage 2_1_floorplan
