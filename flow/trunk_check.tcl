# Trunk layer check

# Stop when a trunk, tap or clock pin net runs on met1 or met2 beyond its pin access, given in um per pin
# Antenna repair reroutes a net without its clock layers, and 1.2 mm of met1 and met2 on the first trunk net of
# release 1.0 (33 um per pin) added 0.6 ns at ss.
proc check_trunk_layers {source limit} {
  set failures {}
  foreach net [get_nets {core_clk_pin_net core_clk_trunk_*_net core_clk_tap_*_net hclk_pin_net rf_clk_pin_net}] {
    set name [get_full_name $net]
    with_output_to_variable text [list report_wire_length -net $name $source -verbose]
    set low 0.0
    foreach {- layer length} [regexp -all -inline {Layer (met[12]) : ([0-9.]+)um} $text] {
      set low [expr {$low + $length}]
    }
    set pins [llength [get_pins -of_objects $net]]
    puts [format "trunk net %-28s %7.1f um on met1 and met2, %3d pins" $name $low $pins]
    if {$low > $limit * $pins} {
      lappend failures $name
    }
  }
  if {[llength $failures]} {
    error "trunk nets on met1 and met2 beyond $limit um per pin: $failures"
  }
}
