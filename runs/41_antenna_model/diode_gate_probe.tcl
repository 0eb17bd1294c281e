# Probe of run 41: does check_antennas count a diode as gate? An inv_2 drives an inv_2 1,480 um away over global
# routes, with NDIODES diodes beside the load, read with the kit's cells LEF or the run-time copy (SCLEF).
# usage: SCLEF=CELLS.lef NDIODES=N [REPAIR=1] openroad -no_init -no_splash -exit diode_gate_probe.tcl
set sc $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $sc/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(SCLEF)
read_liberty $sc/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set n $::env(NDIODES)
set f [open t.v w]
puts $f "module top(input a, output y); wire n1;"
puts $f " sky130_fd_sc_hd__inv_2 drv(.A(a), .Y(n1)); sky130_fd_sc_hd__inv_2 ld(.A(n1), .Y(y));"
for {set i 0} {$i < $n} {incr i} { puts $f " sky130_fd_sc_hd__diode_2 d$i (.DIODE(n1));" }
puts $f "endmodule"
close $f
read_verilog t.v
link_design top
initialize_floorplan -die_area {0 0 2000 100} -core_area {10 10 1990 90} -site unithd
make_tracks
set block [ord::get_db_block]
[$block findInst drv] setLocation 20000 13600
[$block findInst ld] setLocation 1500000 13600
for {set i 0} {$i < $n} {incr i} { set d [$block findInst d$i]; $d setLocation [expr 1490000 - $i*1000] 13600 }
foreach inst [$block getInsts] { $inst setPlacementStatus PLACED }
place_pins -hor_layers met3 -ver_layers met2
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4
global_route
check_antennas -verbose -net n1
puts "violations [ant::antenna_violation_count]"
if {[info exists ::env(REPAIR)]} { repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30; check_antennas -verbose -net n1; puts "after repair [ant::antenna_violation_count]"; puts "insts [llength [[ord::get_db_block] getInsts]]" }
