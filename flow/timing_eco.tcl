# Sizing ECO on the routed database: on each path that the ECO rounds leave under zero setup slack at ss, the two
# slowest cells that can grow take the next drive strength of their family
# Each ECO round repairs setup on its input's extraction, and its reroute of the touched nets then costs slack again
# (run 41: -1.09, -0.16 and -0.02 ns after the three rounds, on one path through an a222oi_1 that has no larger size).
# This stage sizes the two slowest sizable cells of each failing path, legalizes the new sizes with every other cell
# locked, reroutes their nets, repairs the antennas that the new routes break, and reports the slack on fresh
# extraction.
set corners {slow fast}
source flow/load.tcl

set ::eco_input $::env(ECO_INPUT)
set ::eco_output $::env(ECO_OUTPUT)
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

# The ECO rounds' procedures (progress, cell_states, net_pins, drc_markers, route_touched), read from their script
# without running it
set file [open flow/eco.tcl]
set text [read $file]
close $file
set from 0
while {[regexp -start $from -indices -line {^proc (\S+) } $text match]} {
  set begin [lindex $match 0]
  set end [string first "\n\}\n" $text $begin]
  if {$end < 0} {
    error "timing_eco: no end to the procedure at offset $begin of flow/eco.tcl"
  }
  eval [string range $text $begin [expr {$end + 2}]]
  set from [expr {$end + 2}]
}
foreach name {progress cell_states net_pins drc_markers route_touched} {
  if {[info procs $name] eq ""} {
    error "timing_eco: flow/eco.tcl gave no procedure $name"
  }
}
proc progress {text} {
  puts "\[timing_eco\] [expr {[clock seconds] - $::start}] s: $text"
}

foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/$::eco_input.$corner.spef
}
report_worst_slack -max
report_worst_slack -min

# The next drive strength of a cell's family that is not excluded
proc next_size {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet ${family}_*] {
    set name [get_name $cell]
    if {![regexp {_([0-9]+)$} $name -> other] || $other <= $size} continue
    set excluded 0
    foreach pattern $::env(DONT_USE) {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} continue
    if {$best eq "" || $other < [lindex $best 1]} {
      set best [list $name $other]
    }
  }
  return [lindex $best 0]
}

# Size the two slowest sizable cells of each failing path at ss, each cell once
# Sizing every cell of a path loads the shared nets before it: run 41's trial that sized all 13 cells of its one
# failing path took the slack from -0.02 to -0.28 ns on another path through the same fan-in. A cell's stage delay
# is its output's arrival less that of the input before it.
set swaps [dict create]
set failing 0
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
    -slack_max 0.0] {
  incr failing
  puts [format "\[timing_eco\] failing endpoint %s at %.3f ns" [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack]]
  set stages {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      lappend stages [list $pin [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  set chosen 0
  foreach stage [lsort -real -decreasing -index 1 $stages] {
    if {$chosen >= 2} break
    lassign $stage pin delay
    set cell [get_cells -of_objects $pin]
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $swaps [$inst getName]]} continue
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked && ![string match *__sdf* [[$inst getMaster] getName]] && ![string match *__df* [[$inst getMaster] getName]]} continue
    set bigger [next_size [[$inst getMaster] getName]]
    if {$bigger eq ""} continue
    dict set swaps [$inst getName] [list [[$inst getMaster] getName] $bigger $delay]
    incr chosen
  }
}
progress "$failing failing endpoints, [dict size $swaps] cells to size"

if {[dict size $swaps]} {
  set cells_before [cell_states]
  set pins_before [net_pins]
  global_route -start_incremental
  dict for {name swap} $swaps {
    puts [format "\[timing_eco\] %s: %s -> %s (stage delay %.3f ns)" $name {*}$swap]
    replace_cell [get_cells $name] [lindex [get_lib_cells [lindex $swap 1]] 0]
  }

  # Legalize the sized cells with every other cell locked
  set sized [dict keys $swaps]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $sized [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Reroute the nets of every cell that changed or moved
  set touched [dict create]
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
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  route_touched $flow_dir/${::eco_output}_drc.rpt
  progress "[dict size $swaps] cells sized, [dict size $touched] nets rerouted"

  # Repair the antennas that the new routes break, three rounds at most
  for {set round 1} {$round <= 3} {incr round} {
    check_antennas
    set violations [ant::antenna_violation_count]
    progress "antenna round $round: $violations nets"
    if {$violations == 0} break
    repair_antennas $::env(DIODE_CELL) -ratio_margin 10
    route_touched $flow_dir/${::eco_output}_drc_$round.rpt
  }
}
check_antennas -report_file $flow_dir/${::eco_output}_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
  puts "\[timing_eco\] FAIL: [ant::antenna_violation_count] nets still break an antenna rule"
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
report_worst_slack -max
report_worst_slack -min
report_tns
