# Clock net layer check

set odb $::env(ODB)

# Set the limits, which the environment can tighten but never relax. Only nets longer than the longest branch run
# (390 um as routed in release 1.1) are judged, because shorter tree nets between close sinks often run on met1 and
# met2 by the router's choice and their wire delay is a few ps. The 20 um per pin is the routing stages' allowance.
set length_limit 400.0
set per_pin_limit 20.0
foreach {name variable} {CLOCK_LAYER_LENGTH length_limit CLOCK_LAYER_PER_PIN per_pin_limit} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable [expr {min([set $variable], $::env($name))}]
  }
}
puts "\[clock_layers\] $odb"
puts [format "\[clock_layers\] judging clock nets longer than %.0f um, at most %.1f um of met1 and met2 per pin" \
  $length_limit $per_pin_limit]

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Walk each clock tree down from its port. Buffers, inverters and delay cells pass the clock on, and a clock gate
# passes it from CLK only. A cell with two or more signal inputs is not followed, so it fails the check.
set clock_of {}
set counts {core_clk 0 hclk 0 rf_clk 0}
foreach port {core_clk hclk rf_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "no clock port $port"
    continue
  }
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $clock_of [$net getName]]} continue
    dict set clock_of [$net getName] $port
    dict incr counts $port
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set outputs {}
      set inputs 0
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend outputs [$term getNet]
        }
        if {[$term isInputSignal]} {
          incr inputs
        }
      }
      if {[$master isBlock] || ![llength $outputs]} continue
      if {[regexp {dlclkp} [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
      } elseif {[$master isSequential]} {
        continue
      } elseif {$inputs != 1} {
        lappend failures "$port reaches [$inst getName] ([$master getName]), which the trace does not follow"
        continue
      }
      lappend pending {*}$outputs
    }
  }
}
puts [format "\[clock_layers\] traced %d clock nets (core_clk %d, hclk %d, rf_clk %d)" \
  [dict size $clock_of] {*}[dict values $counts]]

# Refuse a net that the database calls a clock but the trace missed
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_of [$net getName]]} {
    lappend failures "[$net getName] is a clock net in the database but no clock port reaches it"
  }
}

# Sum each net's routed wire per layer, vias left out
set rows {}
set shorter_over {}
set unrouted {}
dict for {name port} $clock_of {
  set net [$block findNet $name]
  # Count instance pins with the antenna diodes, as the routing stages do, but not the port
  set pins [llength [$net getITerms]]
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire isGlobalWire]} {
    if {$pins + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  set total 0
  set low 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set segment [$shape cget -shape]
      if {[$segment isVia]} continue
      set length [$segment getLength]
      incr total $length
      if {[[$shape cget -layer] getName] in {met1 met2}} {
        incr low $length
      }
    }
  }
  set total [expr {double($total) / $dbu}]
  set low [expr {double($low) / $dbu}]
  set ratio [expr {$pins ? $low / ($per_pin_limit * $pins) : 0.0}]
  if {$total > $length_limit} {
    lappend rows [list $name $port $total $low $pins $ratio]
  } elseif {$ratio > 1.0} {
    lappend shorter_over [list $name $total $low $pins $ratio]
  }
}

# Refuse unrouted clock nets
if {[llength $unrouted]} {
  lappend failures "[llength $unrouted] clock nets have no detailed route, among them [lrange [lsort $unrouted] 0 2]"
}

# Report the long nets, longest first
puts [format "%-48s %-8s %9s %9s %5s %9s %6s" net clock length met1+met2 pins allowance ratio]
set worst {}
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row name port total low pins ratio
  puts [format "%-48s %-8s %9.1f %9.1f %5d %9.1f %6.2f" $name $port $total $low $pins \
    [expr {$per_pin_limit * $pins}] $ratio]
  if {$ratio > 1.0} {
    lappend failures [format "%s carries %.1f um of met1 and met2 for %d pins, over %.1f um" \
      $name $low $pins [expr {$per_pin_limit * $pins}]]
  }
  if {![llength $worst] || $ratio > [lindex $worst end]} {
    set worst $row
  }
}

# Name the shorter nets over the allowance, which are not judged
if {[llength $shorter_over]} {
  lassign [lindex [lsort -real -decreasing -index end $shorter_over] 0] name total low pins ratio
  puts [format "\[clock_layers\] note: %d nets under %.0f um are over the allowance and not judged, worst %s (%.1f um, %.1f um on met1 and met2, %d pins, ratio %.2f)" \
    [llength $shorter_over] $length_limit $name $total $low $pins $ratio]
}

# Refuse an empty set, then give the verdict
if {![llength $rows]} {
  lappend failures "no clock net is longer than $length_limit um, so nothing was checked"
} else {
  puts [format "\[clock_layers\] %d clock nets checked, worst ratio %.2f on %s" \
    [llength $rows] [lindex $worst end] [lindex $worst 0]]
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "\[clock_layers\] FAIL"
  exit 1
}
puts "\[clock_layers\] PASS"
