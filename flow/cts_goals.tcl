# Clock stage goals

# Stop before routing when the clock stage's own report misses a goal
proc check_clock_goals {report} {
  set misses {}
  set seen {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^core_clk +\d+ sinks +insertion ([0-9.]+) to ([0-9.]+) ns} $line -> early late]} {
      lappend seen insertion
      if {$late > $::env(CTS_LATEST_GOAL)} {
        lappend misses [format "latest core_clk register at %.3f ns, goal %.3f ns" $late $::env(CTS_LATEST_GOAL)]
      }
      if {$late - $early > $::env(CTS_SKEW_GOAL_ROUTE)} {
        lappend misses [format "core_clk skew %.3f ns, goal %.3f ns" [expr {$late - $early}] $::env(CTS_SKEW_GOAL_ROUTE)]
      }
    } elseif {[regexp {^clock pins worst slew ([0-9.]+) ns at (\S+)} $line -> slew pin]} {
      lappend seen slew
      if {$slew > $::env(CTS_SLEW_GOAL)} {
        lappend misses [format "clock-pin slew %.3f ns at %s, goal %.3f ns" $slew $pin $::env(CTS_SLEW_GOAL)]
      }
    } elseif {[regexp {^sram +(\S+) +slack at ss: read (\S+) ns, inputs \S+ ns, gate select (\S+) ns} $line -> sram read select]} {
      # The read data and the gate's select are timed from clocks that the clock stage places
      lappend seen sram
      foreach {path slack} [list read $read "gate select" $select] {
        if {![string is double -strict $slack] || $slack < 0} {
          lappend misses "$sram $path slack $slack ns at ss"
        }
      }
    } elseif {[regexp {^tree levels +\d+ registers in \d+ trees, (\d+) above the leaf level} $line -> above]} {
      lappend seen levels
      if {$above > 0} {
        lappend misses "$above registers above the leaf level of their clock tree"
      }
    } elseif {[regexp {^crossing .* offset (-?[0-9.]+) ns} $line -> offset]} {
      lappend seen offset
      if {abs($offset) > $::env(CTS_OFFSET_GOAL)} {
        lappend misses [format "hclk offset %.3f ns, limit %.3f ns" $offset $::env(CTS_OFFSET_GOAL)]
      }
    }
  }
  close $file
  foreach item {insertion slew levels offset sram} {
    if {$item ni $seen} {
      lappend misses "no $item line in $report"
    }
  }
  foreach miss $misses {
    puts "\[cts\] FAIL: $miss"
  }
  if {[llength $misses]} {
    error "clock tree misses [llength $misses] goals"
  }
  puts "\[cts\] clock tree meets its goals"
}

check_clock_goals [lindex $argv 0]
