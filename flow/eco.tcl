# Post-route ECO
set corners {slow fast}
source flow/load.tcl

# Start from the routed database, or from a previous round of this repair
set ::eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
set ::eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_eco"}]
open_stage $::eco_input
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_RC)
set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTE_LAYER)
foreach layer {met1 met2 met3 met4} adjustment $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set start [clock seconds]
proc progress {text} {
  puts "\[eco\] [expr {[clock seconds] - $::start}] s: $text"
}

# Read the routed parasitics of the slow and fast corners
# They are extracted in sessions of their own, because extraction rewrites the wires of the database, and the
# router then refuses them as diagonal (DRT-1010).
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/$::eco_input.$corner.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set worst 0
foreach pin [all_registers -clock_pins] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts [format "\[eco\] worst clock-pin slew at ss %.3f ns (limit ECO_CLOCK_SLEW %.3f ns)" $worst $::env(ECO_CLOCK_SLEW)]
report_worst_slack -max
report_worst_slack -min

# Give the mean late arrival at a set of clock pins
proc mean_arrival {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time > -1e6 && $time < 1e6} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Collect the register clock pins on both sides of the hclk and core_clk crossing
# A crossing register is an hclk register with a core_clk register in its fan-out or fan-in, and such a core_clk
# register, as the own clock report counts them.
proc crossing_pins {} {
  set core_cells {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set core_cells [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set hclk_side {}
  set core_side {}
  foreach pin [all_registers -clock hclk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set outputs [get_pins -of_objects $cell -filter "direction==output"]
    set inputs [get_pins -of_objects $cell -filter "direction==input && is_clock==0"]
    set crossing 0
    foreach far [concat [get_fanout -from $outputs -endpoints_only -flat] [get_fanin -to $inputs -startpoints_only -flat]] {
      set far_cell [get_full_name [get_cells -quiet -of_objects $far]]
      if {[dict exists $core_cells $far_cell]} {
        dict set core_side $far_cell [dict get $core_cells $far_cell]
        set crossing 1
      }
    }
    if {$crossing} {
      lappend hclk_side $pin
    }
  }
  return [list $hclk_side [dict values $core_side]]
}

# Route, clearing the wires that the router refuses before trying again
# An ECO route can stop with DRT-1231 (no pin access) on a cell that was not touched, or with DRT-1010 on the existing
# wire of an untouched net, whose via and pin extension it reads as one diagonal segment. Rerouting those nets clears it.
# The router keeps its own copy of the design for the whole session, and a stopped route leaves its markers in it.
# Every later route would start with them and report them again at its end, so the copy is read afresh from the
# database (pin_access does that) before the next attempt.
proc drc_markers {report} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}
proc route_touched {report} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -verbose 1} message]} {
      set markers [drc_markers $report]
      progress "detailed_route ended with $markers markers of its own"
      if {$markers > 0} {
        puts "\[eco\] FAIL: detailed_route left $markers markers, listed in $report"
      }
      return
    }
    set nets {}
    set log [open $::flow_dir/$::eco_output.log]
    foreach line [split [read $log] "\n"] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name]} {
        set inst [$::block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set nets [[$iterm getNet] getName] 1
          }
        }
      }
      if {[regexp {DRT-1010\] Unsupported non-orthogonal wire .* on net (\S+)} $line -> net_name]} {
        dict set nets $net_name 1
      }
    }
    close $log
    set cleared 0
    foreach name [dict keys $nets] {
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    progress "detailed_route stopped, $cleared refused wires cleared (attempt $attempt)"
    if {$cleared == 0} {
      error $message
    }

    # Reload the router's copy of the design
    pin_access
  }
  error "detailed_route failed after four attempts"
}

# Record each cell's master and place, and each net's pins
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set cells_before [cell_states]
set pins_before [net_pins]
global_route -start_incremental

# Repair slew, capacitance and fanout, and then setup and hold with the scan enable free, as after the tree, while
# every net still has its extracted parasitics: once the diodes below change nets, the repair no longer sees their
# delays, and it found no violation where extraction showed one (run 33)
# test_mode and scan_en are constants under the functional case analysis, which hides their long nets from repair.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
progress "repair_design done"
set_case_analysis 0 [get_ports test_mode]
set_false_path -setup -from [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(SETUP_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
progress "repair_timing done"

# Time the clock trees without derates below, as the own clock report does
unset_timing_derate

# Take a delay stage out of a branch that extraction shows later than the latest undelayed branch
# The clock stage delays early branches on placement estimates. Where extraction puts such a branch past the latest
# branch that has no stages, its last stage is removed, which shortens the insertion delay without adding skew. A
# branch's first stage hangs on a trunk or tap net and stays, because a changed pin makes the router lay the whole
# trunk net again, and one such reroute moved every register below it by up to 46 ps.
proc branch_arrivals {} {
  set found {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set driver [[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput]
    while {$driver ne "NULL" && ![string match *_branch [[$driver getInst] getName]]} {
      set next "NULL"
      foreach iterm [[$driver getInst] getITerms] {
        if {[[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} {
          set next [[$iterm getNet] getFirstOutput]
        }
      }
      set driver $next
    }
    if {$driver ne "NULL"} {
      set time [get_property $pin arrival_max_rise]
      set name [[$driver getInst] getName]
      if {![dict exists $found $name] || $time > [dict get $found $name]} {
        dict set found $name $time
      }
    }
  }
  return $found
}
set latest_plain 0
set arrivals [branch_arrivals]
dict for {name time} $arrivals {
  if {[$block findInst ${name}_delay0] eq "NULL"} {
    set latest_plain [expr {max($latest_plain, $time)}]
  }
}
set removed 0
dict for {name time} $arrivals {
  if {$time <= $latest_plain} continue
  set last -1
  while {[$block findInst ${name}_delay[expr {$last + 1}]] ne "NULL"} {
    incr last
  }
  if {$last < 0} continue
  set stage [$block findInst ${name}_delay$last]
  if {$last == 0} {
    progress [format "branch %s at %.3f ns after the latest undelayed one at %.3f ns keeps its only stage, which hangs on the trunk" \
      $name $time $latest_plain]
    continue
  }
  set output [[$stage findITerm X] getNet]
  set input [[$stage findITerm A] getNet]
  $stage setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $held
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  incr removed
  progress [format "branch %s at %.3f ns after the latest undelayed one at %.3f ns, stage %d taken out" $name $time $latest_plain $last]
}
progress "$removed delay stages taken out"

# Retune the hclk root delay to core_clk's extracted arrival at the crossing
# The clock stage tunes it on placement estimates, which read the delay cells and the long core_clk trunk differently
# from extraction. hclk is kept up to ECO_HCLK_EARLY ahead of core_clk and never behind it, because its own latest
# registers then stay under the insertion limit. A delay cell is added ahead of the pin buffer while hclk is too early,
# and the one that drives the pin buffer is taken out, if it is a fine cell, or else swapped for a faster one while hclk
# is late. Only those cells and their
# nets change.
lassign [crossing_pins] hclk_pins core_pins
proc hclk_offset {} {
  return [expr {[mean_arrival $::core_pins] - [mean_arrival $::hclk_pins]}]
}
set hclk_root [$block findInst hclk_pin]
progress [format "hclk offset %.3f ns at ss before retuning, at %d hclk and %d core_clk registers" [hclk_offset] \
  [llength $hclk_pins] [llength $core_pins]]
for {set step 0} {$step < 8 && ([hclk_offset] > $::env(ECO_HCLK_EARLY) || [hclk_offset] < 0)} {incr step} {
  set input [$hclk_root findITerm A]
  set driver [[$input getNet] getFirstOutput]
  if {[hclk_offset] > 0} {
    set master [expr {[hclk_offset] > $::env(HCLK_COARSE_OFFSET) ? $::env(HCLK_DELAY_CELL) : $::env(HCLK_FINE_CELL)}]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] hclk_delay_eco$step]
    set net [odb::dbNet_create $block hclk_delay_eco${step}_net]
    $net setSigType CLOCK
    [$cell findITerm A] connect [$input getNet]
    $hclk_root setDoNotTouch 0
    $input disconnect
    $input connect $net
    $hclk_root setDoNotTouch 1
    [$cell findITerm X] connect $net
    $cell setLocation {*}[$hclk_root getLocation]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
  } elseif {$driver ne "NULL" && [string match hclk_delay_* [[$driver getInst] getName]]} {
    # Take out a fine cell that drives the pin buffer, because clkbuf_4 there is slower than clkbuf_2, and step only a
    # coarse one down the ladder
    set cell [$driver getInst]
    set ladder $::env(HCLK_TUNE_CELLS)
    set index [lsearch -exact $ladder [[$cell getMaster] getName]]
    if {[[$cell getMaster] getName] eq $::env(HCLK_FINE_CELL)} {
      set feed [[$cell findITerm A] getNet]
      set output [[$cell findITerm X] getNet]
      $hclk_root setDoNotTouch 0
      $input disconnect
      $input connect $feed
      $hclk_root setDoNotTouch 1
      $cell setDoNotTouch 0
      set name [$cell getName]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      progress [format "hclk offset %.3f ns at ss after $name was taken out" [hclk_offset]]
      break
    }
    if {$index < 0 || $index + 1 >= [llength $ladder]} break
    $cell setDoNotTouch 0
    $cell swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]]
    $cell setDoNotTouch 1
  } else {
    break
  }
  progress [format "hclk offset %.3f ns at ss after [$cell getName] became [[$cell getMaster] getName]" [hclk_offset]]
}

# Flag an offset that the own clock report would fail, since a fine cell is a wider step than ECO_HCLK_EARLY
if {abs([hclk_offset]) > 0.2} {
  puts [format "\[eco\] FAIL: hclk offset %.3f ns at ss after retuning, beyond 0.2 ns" [hclk_offset]]
}

# Split the leaf nets of the clock trees whose sinks see too slow an edge
source flow/clock_slew.tcl
dict for {net slew} [slow_clock_nets $::env(ECO_CLOCK_SLEW)] {
  set name [$net getName]
  # Pieces in proportion to the excess, since the slew falls a little less than the load
  set pieces [expr {int(ceil(1.5 * $slew / $::env(ECO_CLOCK_SLEW)))}]
  set clones [split_clock_net $net $pieces]
  if {[llength $clones] == 0} {
    progress [format "clock net %s at %.3f ns left alone: its driver is no clock buffer" $name $slew]
  } else {
    progress [format "clock net %s at %.3f ns split in %d, clones %s" $name $slew [expr {[llength $clones] + 1}] \
      [join [lmap clone $clones {$clone getName}] ", "]]
  }
}

# Abutting cells whose npc shapes come closer than npc.2's 0.27 um, listed by scripts/npc_pairs.py from the kit's
# layouts (run 10: 35 markers, every one an and2_0 with o21ai_0, buf_1 or another listed cell on its left). An and2_0
# becomes an and2_1, which has the same outline and clears every left neighbour; the right cell of any other pair is
# legalized again below with a site of padding.
set npc_pairs [dict create]
set file [open flow/npc_pairs.txt]
foreach line [split [read $file] "\n"] {
  if {[string match "sky130*" $line]} {
    dict set npc_pairs [join $line " "] 1
  }
}
close $file
set left_of [dict create]
foreach inst [$block getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]]} {
    set box [$inst getBBox]
    dict set left_of "[$box xMax],[$box yMin]" $inst
  }
}
set and2_1 [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set swapped 0
set relegalize {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![dict exists $left_of "[$box xMin],[$box yMin]"]} continue
  set left [dict get $left_of "[$box xMin],[$box yMin]"]
  if {![dict exists $npc_pairs "[[$left getMaster] getName] [[$inst getMaster] getName]"]} continue
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_0"} {
    $inst swapMaster $and2_1
    incr swapped
  } else {
    lappend relegalize [$inst getName]
  }
}
progress "npc.2 pairs: $swapped and2_0 cells became and2_1, [llength $relegalize] cells legalized again"

# Protect the gates with diodes
repair_antennas $::env(DIODE_CELL) -iterations 3 -ratio_margin 10
progress "repair_antennas done"

# Repair the slew and capacitance that the diodes add, with the test nets free again
# The repairs above resized cells on routed nets, for which the resizer can build no tree from global routes
# (RSZ-0074), so this repair reads placement estimates.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
progress "repair_design after the diodes done"

# Legalize new and resized cells with the others locked
# New cells are padded by one site, because a diode that abuts a pin can leave the router no access point (DRT-1231).
set locked {}
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $state 0] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {$name in $relegalize} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set padded {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [string match CORE* [[$inst getMaster] getType]]} {
    lappend padded [$inst getName]
  }
}
if {[llength $padded]} {
  set_placement_padding -instances [get_cells $padded] -left 1 -right 1
}
detailed_placement
if {[llength $padded]} {
  set_placement_padding -instances [get_cells $padded] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
progress "[llength $padded] cells legalized, [llength $locked] locked"

# Clear the wires of nets whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set cleared 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
progress "[dict size $touched] nets touched, $cleared wires cleared"

# Reroute the touched nets
global_route -end_incremental -congestion_report_file $flow_dir/${::eco_output}_congestion.rpt
route_touched $flow_dir/${::eco_output}_drc.rpt
progress "rerouted"

# Repair the antennas that the new routes break, three rounds at most
for {set round 1} {$round <= 3} {incr round} {
  check_antennas
  set violations [ant::antenna_violation_count]
  progress "antenna round $round: $violations nets"
  if {$violations == 0} break
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  repair_antennas $::env(DIODE_CELL) -ratio_margin 10
  route_touched $flow_dir/${::eco_output}_drc_$round.rpt
}

# Buffer the gates that diodes leave over the antenna limit, two rounds at most
# Diodes raise a net's limit only up to the end of the technology LEF's PWL (11,600 at 22.5 um2 of diffusion), and an
# SRAM input has 0.06 um2 of gate, so a long run into it cannot be mended by diodes. Each gate that check_antennas
# still names gets an ANTENNA_BUFFER beside it, whose larger input takes the long run and which drives the gate over
# a short net. Clock nets are left alone and reported.
proc antenna_gate_pins {report} {
  set pins [dict create]
  set pin ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net:} $line]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)\s+\(} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [string match *VIOLATED* $line]} {
      dict set pins $pin 1
    }
  }
  close $file
  return [dict keys $pins]
}
proc buffer_antenna_gates {report round} {
  set master [[ord::get_db] findMaster $::env(ANTENNA_BUFFER)]
  set cells_before [cell_states]
  set pins_before [net_pins]
  global_route -start_incremental
  set added {}
  foreach name [antenna_gate_pins $report] {
    set slash [string last / $name]
    set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "\[eco\] FAIL: antenna pin $name not found"
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      progress "antenna pin $name on [$net getName] left alone (clock net or diode)"
      continue
    }
    set buffer_name antenna_buffer_${::eco_output}_${round}_[llength $added]
    set buffer [odb::dbInst_create $::block $master $buffer_name]
    set short [odb::dbNet_create $::block ${buffer_name}_net]
    $iterm disconnect
    $iterm connect $short
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $short
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer_name
  }
  if {![llength $added]} {
    global_route -end_incremental
    return 0
  }

  # Legalize the buffers with every other cell locked, and reroute the nets whose pins changed or moved
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set_placement_padding -instances [get_cells $added] -left 1 -right 1
  detailed_placement
  set_placement_padding -instances [get_cells $added] -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  route_touched $::flow_dir/${::eco_output}_drc_buffer_$round.rpt
  progress "antenna buffers round $round: [llength $added] buffers ($::env(ANTENNA_BUFFER)), [dict size $touched] nets rerouted"
  return [llength $added]
}
for {set round 1} {$round <= 2} {incr round} {
  check_antennas -report_file $flow_dir/${::eco_output}_antenna_left_$round.rpt
  if {[ant::antenna_violation_count] == 0} break
  progress "antenna buffers round $round: [ant::antenna_violation_count] nets left after the diodes"
  if {[buffer_antenna_gates $flow_dir/${::eco_output}_antenna_left_$round.rpt $round] == 0} break
  # Diodes for what the new routes break
  check_antennas
  if {[ant::antenna_violation_count] > 0} {
    repair_antennas $::env(DIODE_CELL) -ratio_margin 10
    route_touched $flow_dir/${::eco_output}_drc_buffer_diodes_$round.rpt
  }
}
check_antennas -report_file $flow_dir/${::eco_output}_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
  puts "\[eco\] FAIL: [ant::antenna_violation_count] nets still break an antenna rule"
}

save_stage $::eco_output

# Time the result on fresh extraction, after the database is written
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
  extract_parasitics -ext_model_file $::env(RC_RULES_[string toupper $corner])
  write_spef $flow_dir/$::eco_output.$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/$::eco_output.$corner.spef
}
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -max_fanout -violators
set worst 0
foreach pin [all_registers -clock_pins] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts [format "\[eco\] worst clock-pin slew at ss %.3f ns (limit ECO_CLOCK_SLEW %.3f ns)" $worst $::env(ECO_CLOCK_SLEW)]
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Report the trunk's clock layers, and leave a net over its allowance to the clock reroute stage
# The diodes of this stage's antenna repair make the router lay a trunk or pin net again without its clock layers
# (run 33: hclk_pin_net with 163 um of met1 and met2 against 120 um).
source flow/trunk_check.tcl
if {[catch {check_trunk_layers -detailed_route $::env(TRUNK_LOW_LAYER_MAX)} message]} {
  puts "\[eco\] $message, left to the clock reroute stage"
}
