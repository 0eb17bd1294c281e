# Floorplan and scan check
source flow/load.tcl
open_stage 3_place

set passed 0
set failed 0
proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "check %-26s ok    %s" $name $detail]
  } else {
    incr failed
    puts [format "check %-26s FAIL  %s" $name $detail]
  }
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / $::dbu}]
}

# Find the macros by the leaf names of their wrappers
set north {}
set south {}
foreach leaf $::env(MACROS_NORTH) {
  lappend north $leaf
}
foreach leaf $::env(MACROS_SOUTH) {
  lappend south $leaf
}
array set sram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram([lindex [split [$inst getName] "./"] end-1]) $inst
  }
}

# Damage a copy in memory to see the check fail (DAMAGE=rotate, read_register or both)
set damage [expr {[info exists ::env(DAMAGE)] ? $::env(DAMAGE) : ""}]
foreach kind $damage {
  if {$kind ni {rotate read_register}} {
    puts "unknown DAMAGE $kind, expected rotate or read_register"
    exit 1
  }
}
if {"rotate" in $damage} {
  puts "damaging the design in memory: u_cap0 turned to MX"
  $sram(u_cap0) setPlacementStatus PLACED
  $sram(u_cap0) setOrient MX
  $sram(u_cap0) setPlacementStatus FIRM
}

# Flow settings
foreach {name expected} {UTILIZATION 46 ASPECT 0.5 CORE_MARGIN 20 MACRO_HALO 10 MIN_ROUTE_LAYER met1 MAX_ROUTE_LAYER met4} {
  result setting_$name [expr {$::env($name) eq $expected}] "$::env($name), expected $expected"
}
result setting_MACRO_CHANNEL [expr {$::env(MACRO_CHANNEL) >= 60}] "$::env(MACRO_CHANNEL) um, at least 60"

# Utilization at the floorplan, from the synthesized area
set stat [open $flow_dir/1_synth.stat]
regexp {Chip area for module '\\ncm': ([0-9.]+)} [read $stat] -> cell_area
close $stat
set macro_area 0.0
foreach leaf [array names sram] {
  set master [$sram($leaf) getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - 46.0) <= 3.0}] [format "%.1f%% at floorplan, 46 +/- 3" $utilization]

# Outline, with the core 20 um inside the die on every side
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio - 2.0) <= 0.001}] [format "die %.2f x %.2f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]
foreach side {west south east north} margin [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]] {
  result margin_$side [expr {[um $margin] >= 20.0 && [um $margin] < 22.72}] [format "%.2f um" [um $margin]]
}

# Macro rows, orientation and edges
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach row [list $north $south] orient {R0 MX} edge {north south} {
  set previous ""
  foreach leaf $row {
    if {![info exists sram($leaf)]} {
      result macro_$leaf 0 "not found"
      continue
    }
    set inst $sram($leaf)
    set box [$inst getBBox]
    result orient_$leaf [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], expected $orient"
    if {$edge eq "north"} {
      set flush [expr {[$box yMax] == [$core yMax]}]
    } else {
      set flush [expr {[$box yMin] == [$core yMin]}]
    }
    result flush_$leaf $flush "$edge core edge"
    result fixed_$leaf [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    if {$previous eq ""} {
      result flush_east_$leaf [expr {[$box xMax] == [$core xMax]}] "east core edge"
    } else {
      set gap [um [expr {[[$previous getBBox] xMin] - [$box xMax]}]]
      result channel_$leaf [expr {$gap >= $::env(MACRO_CHANNEL) - 0.01}] [format "%.2f um to its east neighbour" $gap]
    }
    set previous $inst
  }
}

# Halos and channels kept by blockages
set hard {}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    lappend hard [$blockage getBBox]
  }
}
foreach leaf [concat $north $south] {
  if {![info exists sram($leaf)]} continue
  set box [$sram($leaf) getBBox]
  set covered 0
  foreach keep $hard {
    if {[$keep xMin] <= max([$box xMin] - $halo, [$core xMin]) && [$keep yMin] <= max([$box yMin] - $halo, [$core yMin]) &&
        [$keep xMax] >= min([$box xMax] + $halo, [$core xMax]) && [$keep yMax] >= min([$box yMax] + $halo, [$core yMax])} {
      set covered 1
    }
  }
  result halo_$leaf $covered "hard blockage of $::env(MACRO_HALO) um around the macro"
}
set channels [expr {[llength $north] + [llength $south] - 2}]
result channel_blockages [expr {$soft == $channels}] "$soft soft blockages for $channels channels"

# No cell inside a halo
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  foreach leaf [array names sram] {
    set box [$sram($leaf) getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
}
result halo_cells [expr {$intruders == 0}] "$intruders cells inside a halo"

# Trace each loaded dout0 pin to the flip-flops that register it, through any buffers
set read_registers {}
set unregistered {}
foreach leaf [concat $north $south] {
  if {![info exists sram($leaf)]} continue
  foreach iterm [$sram($leaf) getITerms] {
    if {![string match dout0* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set frontier [list [list [$iterm getNet] 0]]
    while {[llength $frontier]} {
      lassign [lindex $frontier 0] net buffers
      set frontier [lrange $frontier 1 end]
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?e?df} $master] && [[$sink getMTerm] getName] eq "D"} {
          lappend read_registers [list $leaf $iterm $inst $buffers]
        } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master] && $buffers < 10} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend frontier [list [$output getNet] [expr {$buffers + 1}]]
            }
          }
        } else {
          dict lappend unregistered $leaf "[[$iterm getMTerm] getName] reaches [$inst getName] ($master)"
        }
      }
    }
  }
}

# Measure from the flip-flop's centre to the centre of its dout0 pin
proc read_distance {pin flop} {
  set pin_box [$pin getBBox]
  set flop_box [$flop getBBox]
  set dx [expr {([$flop_box xMin] + [$flop_box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2.0}]
  set dy [expr {([$flop_box yMin] + [$flop_box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2.0}]
  return [expr {(abs($dx) + abs($dy)) / $::dbu}]
}

# Move the nearest read-data register 300 um further from its macro
if {"read_register" in $damage && [llength $read_registers]} {
  set nearest [lindex [lsort -real -index end [lmap entry $read_registers {
    lappend entry [read_distance [lindex $entry 1] [lindex $entry 2]]
  }]] 0]
  lassign $nearest leaf pin flop buffers before
  set shift [expr {round(300.0 * $dbu)}]
  lassign [$flop getLocation] x y
  if {$y + [[$flop getBBox] getDY] / 2 > ([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2} {
    $flop setLocation $x [expr {$y + $shift}]
  } else {
    $flop setLocation $x [expr {$y - $shift}]
  }
  puts [format "damaging the design in memory: %s moved 300 um from %s/%s, now %.1f um away (was %.1f)" \
    [string map {\\ {}} [$flop getName]] $leaf [[$pin getMTerm] getName] [read_distance $pin $flop] $before]
}

# Keep every SRAM read-data register within 100 um of its dout0 pin and behind at most one buffer
set read_limit 100.0
foreach leaf [concat $north $south] {
  if {![info exists sram($leaf)]} continue
  set count 0
  set worst -1.0
  set most_buffers 0
  foreach entry $read_registers {
    lassign $entry owner pin flop buffers
    if {$owner ne $leaf} continue
    incr count
    set distance [read_distance $pin $flop]
    if {$distance > $worst} {
      set worst $distance
      set worst_pin [[$pin getMTerm] getName]
      set worst_flop [string map {\\ {}} [$flop getName]]
    }
    set most_buffers [expr {max($most_buffers, $buffers)}]
  }
  set stray [expr {[dict exists $unregistered $leaf] ? [dict get $unregistered $leaf] : {}}]
  if {!$count} {
    result read_register_$leaf 0 "no flip-flop found behind dout0"
    continue
  }
  set ok [expr {$worst <= $read_limit && $most_buffers <= 1 && ![llength $stray]}]
  set detail [format "%d registers, worst %.1f um (limit %.0f) from %s to %s, up to %d buffers (limit 1)" \
    $count $worst $read_limit $worst_pin $worst_flop $most_buffers]
  if {[llength $stray]} {
    append detail ", [llength $stray] loads not registered: [lindex $stray 0]"
  }
  result read_register_$leaf $ok $detail
}

# Pin sides and layers
set band_low [$core yMin]
set band_high [$core yMax]
foreach leaf $south {
  set band_low [expr {max($band_low, [[$sram($leaf) getBBox] yMax])}]
}
foreach leaf $north {
  set band_high [expr {min($band_high, [[$sram($leaf) getBBox] yMin])}]
}
set misplaced {}
set layers {}
set feeds {}
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met5" || ([$box xMin] != [$die xMin] && [$box xMax] != [$die xMax])} {
          lappend feeds $name
        }
      }
    }
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  dict set layers [[$box getTechLayer] getName] 1
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^(core_clk|hclk|core_rst_n|hresetn|test_mode|scan_en|scan_in|scan_out)} $name]} {
    set ok [expr {[$box xMin] == [$die xMin] && [um $y] <= 200.0}]
  } elseif {[regexp {^(h|l1_)} $name]} {
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[regexp {^(rf_|seq_)} $name]} {
    set ok [expr {[$box xMax] == [$die xMax] && $y > $band_low && $y < $band_high}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] "[llength [$block getBTerms]] pins, misplaced: [lrange $misplaced 0 5]"
result supply_pins [expr {[llength $feeds] == 0}] "met5 strap ends on the east and west edges, misplaced: [lrange $feeds 0 3]"
result pin_layers [expr {[llength [lsearch -all -inline -not -regexp [dict keys $layers] {^met[1-4]$}]] == 0}] \
  "pins on [lsort [dict keys $layers]]"

# Signal routing layers
set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    dict set routed [[$shape getTechLayer] getName] 1
  }
}
set high [lsearch -all -inline -not -regexp [dict keys $routed] {^(li1|met[1-4]|mcon|via[1-3]?)$}]
result signal_layers [expr {[llength $high] == 0}] "signal wires on [lsort [dict keys $routed]], nothing above met4"

# Scan flops and chains
set scan 0
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {__sdf|__sedf} $name]} {
    incr scan
  } elseif {[regexp {__df|__edf} $name]} {
    incr plain
  }
}
result scan_flops [expr {$scan > 0 && $plain == 0}] "$scan scan flops, $plain plain flops"
set stitched 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} {
    incr stitched
  }
}
if {$stitched} {
  result scan_chains [expr {$stitched == 8}] "$stitched of 8 chains reach a scan input"
} else {
  puts "check scan_chains                skip  chains are not stitched at placement"
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
