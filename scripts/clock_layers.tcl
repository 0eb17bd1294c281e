# Clock net layer check

set odb $::env(ODB)

# Set the limits, which the environment can tighten but never relax
# Every clock net may carry 20 um of met1 and met2 per pin, the routing stages' allowance for pin access, and never
# less than 40 um, which is what a net with a driver and one load gets. The floor covers a port net, whose port is
# not counted as a pin.
set per_pin_limit 20.0
set floor_limit 40.0
foreach {name variable} {CLOCK_LAYER_PER_PIN per_pin_limit CLOCK_LAYER_FLOOR floor_limit} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable [expr {min([set $variable], $::env($name))}]
  }
}
set damage [expr {[info exists ::env(DAMAGE)] ? $::env(DAMAGE) : ""}]
if {$damage ni {"" trunk short}} {
  puts "\[clock_layers\] unknown DAMAGE $damage, expected trunk or short"
  puts "\[clock_layers\] FAIL"
  exit 1
}
puts "\[clock_layers\] $odb"
puts [format "\[clock_layers\] judging every clock net, at most %.1f um of met1 and met2 per pin and at least %.1f um a net" \
  $per_pin_limit $floor_limit]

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

# Sum a routed net's wire and its met1 and met2 wire in um, vias left out
proc wire_lengths {wire} {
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
  return [list [expr {double($total) / $::dbu}] [expr {double($low) / $::dbu}]]
}

# Count instance pins with the antenna diodes, as the routing stages do, but not the port
proc allowance {net} {
  return [expr {max($::per_pin_limit * [llength [$net getITerms]], $::floor_limit)}]
}

# Damage a copy in memory to see the check fail (DAMAGE=trunk or short)
# A met2 run is added at the driver. trunk gives the core_clk pin net 33 um of met1 and met2 per pin, as the first
# trunk net of release 1.0 had, and short takes a two-pin net under 100 um to 1.25 times its allowance.
if {$damage ne ""} {
  if {$damage eq "trunk"} {
    set target [$block findNet core_clk_pin_net]
    if {$target eq "NULL" || [$target getWire] eq "NULL"} {
      puts "\[clock_layers\] FAIL: no routed core_clk_pin_net to damage"
      exit 1
    }
    set goal [expr {33.0 * [llength [$target getITerms]]}]
  } else {
    set target NULL
    foreach name [lsort [dict keys $clock_of]] {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {[llength [$net getITerms]] == 2 && $wire ne "NULL" && ![$wire isGlobalWire]
          && [lindex [wire_lengths $wire] 0] < 100.0} {
        set target $net
        break
      }
    }
    if {$target eq "NULL"} {
      puts "\[clock_layers\] FAIL: no routed two-pin clock net under 100 um to damage"
      exit 1
    }
    set goal [expr {1.25 * [allowance $target]}]
  }
  set added [expr {$goal - [lindex [wire_lengths [$target getWire]] 1]}]
  set driver [lindex [$target getITerms] 0]
  foreach iterm [$target getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set run [expr {round($added * $dbu)}]
  set end [expr {$y + $run < [[$block getDieArea] yMax] ? $y + $run : $y - $run}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$target getWire]
  $encoder newPath [[[ord::get_db] getTech] findLayer met2] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint $x $end
  $encoder end
  puts [format "\[clock_layers\] damage: added %.1f um of met2 to %s" $added [$target getName]]
}

# Judge every routed clock net
set rows {}
set unrouted {}
dict for {name port} $clock_of {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire isGlobalWire]} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  lassign [wire_lengths $wire] total low
  set limit [allowance $net]
  lappend rows [list $name $port $total $low [llength [$net getITerms]] $limit [expr {$low / $limit}]]
}

# Refuse unrouted clock nets
if {[llength $unrouted]} {
  lappend failures "[llength $unrouted] clock nets have no detailed route, among them [lrange [lsort $unrouted] 0 2]"
}

# Report the nets nearest their allowance, and every net over it
puts [format "%-48s %-8s %9s %9s %5s %9s %6s" net clock length met1+met2 pins allowance ratio]
set rows [lsort -real -decreasing -index end $rows]
set shown 0
foreach row $rows {
  lassign $row name port total low pins limit ratio
  if {$ratio > 1.0} {
    lappend failures [format "%s carries %.1f um of met1 and met2 for %d pins, over %.1f um" $name $low $pins $limit]
  } elseif {$shown >= 20} {
    break
  }
  puts [format "%-48s %-8s %9.1f %9.1f %5d %9.1f %6.2f" $name $port $total $low $pins $limit $ratio]
  incr shown
}

# Give the spread of the ratios, then the verdict
if {![llength $rows]} {
  lappend failures "no routed clock net was found, so nothing was checked"
} else {
  set bands {0 0 0 0}
  foreach row $rows {
    set ratio [lindex $row end]
    set band [expr {$ratio <= 0.5 ? 0 : $ratio <= 0.8 ? 1 : $ratio <= 1.0 ? 2 : 3}]
    lset bands $band [expr {[lindex $bands $band] + 1}]
  }
  puts [format "\[clock_layers\] %d clock nets checked: %d up to 0.5 of the allowance, %d up to 0.8, %d up to 1.0, %d over" \
    [llength $rows] {*}$bands]
  puts [format "\[clock_layers\] worst ratio %.2f on %s" [lindex $rows 0 end] [lindex $rows 0 0]]
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "\[clock_layers\] FAIL"
  exit 1
}
puts "\[clock_layers\] PASS"
