# Trunk layer check

# Sum the met1 and met2 wire in one net's report_wire_length -verbose text
# Every line must be read, because the report pads lengths under 10 um with an extra space and a pattern that
# missed them read 3.23 um of met2 on rf_clk_pin_net as nothing. The layers must also add up to the net's total.
proc trunk_low_layer_length {name text} {
  set total ""
  set sum 0.0
  set low 0.0
  set layers 0
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^\[INFO GRT-02(?:37|40)\] Net (\S+) (?:global|detailed) route wire length: +([0-9]+\.[0-9]+)um$} \
          $line -> net length]} {
      if {$net ne $name || $total ne ""} {
        error "trunk check: unexpected wire length header for $name: $line"
      }
      set total $length
      continue
    }
    if {[regexp {^\s*Layer +(\S+) +: +([0-9]+\.[0-9]+)um$} $line -> layer length]} {
      set sum [expr {$sum + $length}]
      incr layers
      if {$layer in {met1 met2}} {
        set low [expr {$low + $length}]
      }
      continue
    }
    error "trunk check: cannot read this line of the wire report of $name: '$line'"
  }
  if {$total eq ""} {
    error "trunk check: no wire length in the report of $name"
  }

  # Allow the rounding of each printed figure
  if {abs($sum - $total) > 0.005 * ($layers + 1) + 1e-6} {
    error [format "trunk check: the layers of %s add up to %.2f um, its total is %.2f um" $name $sum $total]
  }
  return $low
}

# Judge one net against its allowance, and return a failure or nothing
proc trunk_net_verdict {name low pins limit} {
  puts [format "trunk net %-28s %7.2f um on met1 and met2, %3d pins, allowance %7.1f um" $name $low $pins \
    [expr {$limit * $pins}]]
  if {$low > $limit * $pins} {
    return [format "%s has %.2f um on met1 and met2, over %.1f um" $name $low [expr {$limit * $pins}]]
  }
  return ""
}

# Stop when a trunk, tap or clock pin net runs on met1 or met2 beyond its pin access, given in um per pin
# Antenna repair reroutes a net without its clock layers, and 1.2 mm of met1 and met2 on the first trunk net of
# release 1.0 (33 um per pin) added 0.6 ns at ss.
# Nets named in skip have had their guides moved up and are only reported.
proc check_trunk_layers {source limit {skip {}}} {
  set failures {}
  foreach pattern {core_clk_pin_net core_clk_trunk_*_net core_clk_tap_*_net hclk_pin_net rf_clk_pin_net} {
    set nets [get_nets -quiet $pattern]
    if {![llength $nets]} {
      lappend failures "no net matches $pattern"
    }
    foreach net $nets {
      set name [get_full_name $net]
      with_output_to_variable text [list report_wire_length -net $name $source -verbose]
      set low [trunk_low_layer_length $name $text]
      set failure [trunk_net_verdict $name $low [llength [get_pins -of_objects $net]] $limit]
      if {$name in $skip} {
        puts "trunk net $name: guides moved up, judged after detailed routing"
        continue
      }
      if {$failure ne ""} {
        lappend failures $failure
      }
    }
  }
  if {[llength $failures]} {
    error "trunk layer check at $limit um per pin: [join $failures {, }]"
  }
}

# Judge a saved report from the command line: tclsh flow/trunk_check.tcl REPORT PINS LIMIT
if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
  if {[llength $argv] != 3} {
    puts stderr "usage: tclsh flow/trunk_check.tcl REPORT PINS LIMIT"
    exit 2
  }
  lassign $argv report pins limit
  set channel [open $report]
  set text [read $channel]
  close $channel
  regexp {Net (\S+) (?:global|detailed) route wire length} $text -> name
  if {![info exists name]} {
    puts "trunk check: no net named in $report"
    puts "trunk check: FAIL"
    exit 1
  }
  if {[catch {trunk_low_layer_length $name $text} low]} {
    puts $low
    puts "trunk check: FAIL"
    exit 1
  }
  set failure [trunk_net_verdict $name $low $pins $limit]
  if {$failure ne ""} {
    puts "trunk check: $failure"
    puts "trunk check: FAIL"
    exit 1
  }
  puts "trunk check: PASS"
}
