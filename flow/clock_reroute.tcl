# Reroute clock tree nets that the router left on met1 and met2
# The global router gave one clock tree net of release 2.0's trial met1 and met2 guides along its runs (run 20:
# clknet_0_u_mlse.gclk_copy7, 182.9 um of met1 and met2 for 9 pins). This stage finds every clock tree net over the
# allowance of the clock layer check (20 um of met1 and met2 per instance pin, at least 40 um), routes it again with
# the runs of its guides moved up by two layers (met1 to met3, met2 to met4), and stops when a net is still over.
source flow/load.tcl
open_stage 5_4_antenna
source $::env(LAYER_RC)
set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTE_LAYER)
foreach layer {met1 met2 met3 met4} adjustment $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# met1 and met2 length of a routed net in um, vias left out
proc low_length {net} {
  set low 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set segment [$shape cget -shape]
      if {![$segment isVia] && [[$shape cget -layer] getName] in {met1 met2}} {
        incr low [$segment getLength]
      }
    }
  }
  return [expr {double($low) / $::dbu}]
}

# A clock tree net drives only buffers, inverters and delay cells: no register, clock gate or macro
proc is_tree_net {net} {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential] || [regexp {dlclkp} [$master getName]]} {
      return 0
    }
  }
  return 1
}

# A trunk or clock pin net keeps the trunk check's allowance, whatever it drives, since the post-route ECO leaves such a
# net over it to this stage
proc is_trunk_net {net} {
  return [regexp {^(core_clk_pin_net|core_clk_trunk_[0-9]+_net|core_clk_tap_[0-9]+_net|hclk_pin_net|rf_clk_pin_net)$} \
    [$net getName]]
}

set targets {}
set allowances [dict create]
foreach net [$block getNets] {
  if {[is_trunk_net $net] && [$net getWire] ne "NULL"} {
    set allowance [expr {$::env(TRUNK_LOW_LAYER_MAX) * [llength [$net getITerms]]}]
  } elseif {[is_tree_net $net]} {
    set allowance [expr {max(20.0 * [llength [$net getITerms]], 40.0)}]
  } else {
    continue
  }
  set low [low_length $net]
  if {$low > $allowance} {
    lappend targets $net
    dict set allowances [$net getName] $allowance
    puts [format "\[clock_reroute\] %s: %.1f um of met1 and met2 for %d pins, over %.1f um" \
      [$net getName] $low [llength [$net getITerms]] $allowance]
  }
}
puts "\[clock_reroute\] [llength $targets] clock tree, trunk and pin nets over their allowance"

if {[llength $targets]} {
  # Route the nets globally again
  global_route -start_incremental
  foreach net $targets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental

  # Move each guide run of more than one gcell on met1 or met2 two layers up, and keep a stack of one gcell from the
  # old layer to the new one at both ends of the run, so that whatever met the run there still joins it
  set gcell [expr {round(6.9 * $dbu)}]
  foreach net $targets {
    set moved 0
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni {met1 met2}} continue
      set box [$guide getBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x1 - $x0 <= $gcell && $y1 - $y0 <= $gcell} continue
      set stack [expr {$layer eq "met1" ? {met1 met2 met3} : {met2 met3 met4}}]
      set upper [$tech findLayer [lindex $stack end]]
      odb::dbGuide_create $net $upper $upper [odb::new_Rect $x0 $y0 $x1 $y1] 0
      if {$x1 - $x0 > $y1 - $y0} {
        set ends [list [list $x0 $y0 [expr {$x0 + $gcell}] $y1] [list [expr {$x1 - $gcell}] $y0 $x1 $y1]]
      } else {
        set ends [list [list $x0 $y0 $x1 [expr {$y0 + $gcell}]] [list $x0 [expr {$y1 - $gcell}] $x1 $y1]]
      }
      foreach end $ends {
        foreach stacked $stack {
          set stacked_layer [$tech findLayer $stacked]
          odb::dbGuide_create $net $stacked_layer $stacked_layer [odb::new_Rect {*}$end] 0
        }
      }
      odb::dbGuide_destroy $guide
      incr moved
    }
    puts "\[clock_reroute\] [$net getName]: $moved guide runs moved up"
  }
  proc route_markers {report} {
    detailed_route -output_drc $report -verbose 1
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    puts "\[clock_reroute\] detailed_route ended with $count markers of its own"
    if {$count > 0} {
      error "detailed_route left $count markers, listed in $report"
    }
  }
  route_markers $flow_dir/5_5_clock_drc.rpt

  # Repair the antennas that the new routes break, three rounds at most
  for {set round 1} {$round <= 3} {incr round} {
    check_antennas
    set violations [ant::antenna_violation_count]
    puts "\[clock_reroute\] antenna round $round: $violations nets"
    if {$violations == 0} break
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    repair_antennas $::env(DIODE_CELL) -ratio_margin 10
    route_markers $flow_dir/5_5_clock_drc_$round.rpt
  }
  check_antennas -report_file $flow_dir/5_5_clock_antenna.rpt
  if {[ant::antenna_violation_count] > 0} {
    error "[ant::antenna_violation_count] nets still break an antenna rule"
  }

  # Stop when a net is still over its allowance
  set over 0
  foreach net $targets {
    set allowance [dict get $allowances [$net getName]]
    if {[$net getWire] eq "NULL"} {
      puts "\[clock_reroute\] [$net getName] has no route"
      incr over
      continue
    }
    set low [low_length $net]
    puts [format "\[clock_reroute\] %s rerouted: %.1f um of met1 and met2 against %.1f um" [$net getName] $low $allowance]
    if {$low > $allowance} {
      incr over
    }
  }
  if {$over} {
    error "$over clock tree nets are still over their allowance"
  }
}
save_stage 5_5_clock

# Keep the trunk on its clock layers
source flow/trunk_check.tcl
check_trunk_layers -detailed_route $::env(TRUNK_LOW_LAYER_MAX)
