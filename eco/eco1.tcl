# Functional ECO of release 1.2
set corners {slow fast}
source flow/load.tcl

read_db $::env(ECO1_START)
set_dont_use $::env(DONT_USE)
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
  puts "\[eco1\] [expr {[clock seconds] - $::start}] s: $text"
}
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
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
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

# Find the copy of a net, through its buffers, whose nearest load lies closest to a point
# Repair has buffered the release's reset nets, and a new pin joins the copy beside it rather than the driver's net.
proc nearest_copy {net x y} {
  set best $net
  set best_distance 1e12
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      lassign [$inst getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
      if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return [list $best $best_distance]
}

# Clear the fill around each changed register, so that the larger cell can be legalized beside its old place
set changes {}
set file [open $::env(ECO1_CHANGES)]
foreach line [split [string trim [read $file]] "\n"] {
  lappend changes [split $line "\t"]
}
close $file
set margin_x [ord::microns_to_dbu 20]
set margin_y [ord::microns_to_dbu 6]
set cleared_fill {}
foreach change $changes {
  set old [$block findInst [db_name [lindex $change 0]]]
  if {$old eq "NULL"} {
    error "no register [lindex $change 0] in the start database"
  }
  set box [$old getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} continue
    set fill [$inst getBBox]
    if {[$fill xMax] > [$box xMin] - $margin_x && [$fill xMin] < [$box xMax] + $margin_x &&
        [$fill yMax] > [$box yMin] - $margin_y && [$fill yMin] < [$box yMax] + $margin_y} {
      lappend cleared_fill [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
}
progress "[llength $cleared_fill] fill cells cleared around [llength $changes] registers"
global_route -start_incremental

# Swap each changed register for the patched netlist's cell, under the patched name, with its D logic kept
# The patch gives these registers an asynchronous clear and leaves their next state as it was. signoff's equivalence
# check proves the result against the patched synthesis register by register.
set swapped {}
foreach change $changes {
  set extra [lassign $change old_name new_name master_name]
  set old [$block findInst [db_name $old_name]]
  set location [$old getLocation]
  set orient [$old getOrient]
  set connections {}
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $old
  set new [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] [db_name $new_name]]
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  foreach pair $extra {
    lassign [split $pair =] pin net_name
    set net [$block findNet [db_name $net_name]]
    if {$net eq "NULL"} {
      error "no net $net_name for $new_name/$pin in the start database"
    }
    lassign [nearest_copy $net {*}$location] copy distance
    [$new findITerm $pin] connect $copy
    progress [format "%s: %s on %s, %.1f um from its nearest load" $new_name $pin [$copy getName] [ord::dbu_to_microns $distance]]
  }
  lappend swapped $new
  progress "$old_name became $new_name ($master_name)"
}

# Legalize the swapped registers with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $swapped || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $swapped {
  progress [format "%s placed at %.2f %.2f um" [$inst getName] {*}[lmap value [$inst getLocation] {ord::dbu_to_microns $value}]]
}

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
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
progress "[dict size $touched] nets touched: [join [dict keys $touched] {, }]"

# Route, clearing the wires that the router refuses before trying again
# A route can stop with DRT-1231 (no pin access) on an untouched cell, or DRT-1010 on an untouched net's wire. Those
# nets are rerouted, and the router's copy of the design is read afresh (pin_access), because a stopped route leaves
# its markers in that copy.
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
      progress "detailed_route ended with $markers markers"
      if {$markers > 0} {
        puts "\[eco1\] FAIL: detailed_route left $markers markers, listed in $report"
      }
      return
    }
    set nets {}
    set log [open $::env(ECO1_LOG)]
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
    pin_access
  }
  error "detailed_route failed after four attempts"
}
global_route -end_incremental -congestion_report_file $flow_dir/5_5_eco1_congestion.rpt
route_touched $flow_dir/5_5_eco1_drc.rpt

# Repair the antennas that the new routes break, three rounds at most
for {set round 1} {$round <= 3} {incr round} {
  check_antennas
  set violations [ant::antenna_violation_count]
  progress "antenna round $round: $violations nets"
  if {$violations == 0} break
  repair_antennas $::env(DIODE_CELL) -ratio_margin 10
  route_touched $flow_dir/5_5_eco1_drc_$round.rpt
}
check_antennas -report_file $flow_dir/5_5_eco1_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
  puts "\[eco1\] FAIL: [ant::antenna_violation_count] nets still break an antenna rule"
}

# Fill the cleared rows again and tie new cells to the rails
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are on no net"
}
check_placement -verbose

# Count what changed against the start
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set rerouted [dict size $touched]
progress "cells added $added, removed $removed, moved $moved; nets rerouted at least $rerouted"

# Record the scan chains under the new register names, in the same order
set names [dict create]
foreach change $changes {
  dict set names [db_name [lindex $change 0]] [db_name [lindex $change 1]]
}
set input [open $::env(ECO1_CHAINS)]
set output [open $flow_dir/scan_chains.txt w]
foreach line [split [string trimright [read $input] "\n"] "\n"] {
  if {[llength $line] == 3 && [dict exists $names [lindex $line 2]]} {
    set line "[lindex $line 0] [lindex $line 1] [dict get $names [lindex $line 2]]"
  }
  puts $output $line
}
close $input
close $output

# Write the database, its DEF and the netlist without fill
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $flow_dir/6_final.v

# Time the result on fresh extraction
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
  extract_parasitics -ext_model_file $::env(RC_RULES_[string toupper $corner])
  write_spef $flow_dir/5_5_eco1.$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_5_eco1.$corner.spef
}
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
foreach inst $swapped {
  report_checks -through [$inst getName]/Q -path_delay max -format full_clock_expanded -fields {slew cap}
  report_checks -to [$inst getName]/RESET_B -path_delay min_max
}
report_design_area

# Keep the trunk on its clock layers
source flow/trunk_check.tcl
check_trunk_layers -detailed_route $::env(TRUNK_LOW_LAYER_MAX)
