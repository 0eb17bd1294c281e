# Power estimate of a flow stage
package require json

set corners {typical}
source flow/load.tcl
set stage $::env(POWER_STAGE)
set out $::env(POWER_OUT)
set start [clock seconds]
proc progress {text} {
  puts "\[power_estimate\] [expr {[clock seconds] - $::start}] s: $text"
}
proc say {text} {
  puts "\[power_estimate\] $text"
}

# Read the SRAM allowance, one inline table of masters in the limits' [power] section
set limits [open $::env(POWER_LIMITS)]
set section ""
set allowance {}
while {[gets $limits line] >= 0} {
  if {[regexp {^\s*\[([^]]+)\]} $line -> section]} {
    continue
  }
  if {$section eq "power" && [regexp {^\s*macro_mw\s*=\s*\{(.*)\}\s*$} $line -> entries]} {
    foreach entry [split $entries ,] {
      if {![regexp {^\s*"?([\w.]+)"?\s*=\s*([0-9.]+)\s*$} $entry -> master milliwatts]} {
        error "cannot read the macro_mw entry '$entry' of $::env(POWER_LIMITS)"
      }
      dict set allowance $master $milliwatts
    }
  }
}
close $limits
if {[dict size $allowance] == 0} {
  error "no \[power\] macro_mw table in $::env(POWER_LIMITS)"
}

# Open the stage at the typical corner
open_stage $stage
if {![regexp {^([0-9])_} $stage -> stage_number]} {
  error "cannot tell the flow stage of $stage"
}
set tree_built [expr {$stage_number >= 4}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
progress "opened $stage, clocks [expr {$tree_built ? {propagated} : {ideal, so the estimate holds no clock tree}}]"

# Estimate or read the parasitics
source $::env(LAYER_RC)
set parasitics $::env(POWER_PARASITICS)
if {$tree_built} {
  set_wire_rc -clock -resistance $::env(CLOCK_WIRE_R) -capacitance $::env(CLOCK_WIRE_C)
  set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTE_LAYER)
} else {
  set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER)
}
switch -glob -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    if {$stage_number < 5} {
      error "$stage has no global routes; use POWER_PARASITICS=placement"
    }
    estimate_parasitics -global_routing
  }
  *.spef {
    read_spef $parasitics
  }
  default {
    error "POWER_PARASITICS must be placement, global_routing or a SPEF file, not '$parasitics'"
  }
}
progress "parasitics: $parasitics"

# Read the simulated net activity
set table [open $out/sim/nets.tsv]
if {[gets $table] ne "net\ttoggles_per_s\thigh"} {
  error "$out/sim/nets.tsv has an unexpected header"
}
while {[gets $table line] >= 0} {
  lassign [split $line \t] net rate high
  set net_activity($net) [list $rate $high]
}
close $table
set file [open $out/sim/workload.json]
set workload [json::json2dict [read $file]]
close $file
progress "[array size net_activity] simulated nets"

# Give every pin its net's activity, in a table that a later session or the breakdown can read again
proc tcl_quoted {text} {
  return [string map {\\ \\\\ \" \\\" [ \\[ ] \\] $ \\$} $text]
}
file mkdir $out/activity
set activity [open $out/activity/activity.tcl w]
set pins 0
set unconnected 0
set missing {}
set block [ord::get_db_block]
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  if {[info exists net_activity($name)]} {
    puts $activity "set \"::so::activity([tcl_quoted $name])\" {$net_activity($name)}"
  } else {
    lappend missing $name
  }
}
foreach pin [get_pins -hierarchical *] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    incr unconnected
    continue
  }
  incr pins
  set net_name [string map {\\ {}} [get_full_name $net]]
  set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]].[get_property $pin lib_pin_name]
  if {[info exists net_activity($net_name)]} {
    puts $activity "set \"::so::activity([tcl_quoted $name])\" {$net_activity($net_name)}"
  } else {
    lappend missing $name
  }
}
puts $activity {foreach cell [get_cells *] {
  foreach pin [get_pins -of_objects $cell] {
    set key [string map {\\ {}} [get_full_name $cell]].[get_property $pin lib_pin_name]
    if {[info exists ::so::activity($key)]} { sta::set_power_pin_activity $pin {*}$::so::activity($key) }
  }
}
foreach port [get_ports *] {
  set key [string map {\\ {}} [get_full_name $port]]
  if {![info exists ::so::activity($key)] || [sta::is_clock_src [sta::get_port_pin $port]]} continue
  if {[get_property $port direction] eq "input"} { sta::set_power_input_port_activity $port {*}$::so::activity($key) }
  if {[get_property $port direction] eq "output"} { sta::set_power_pin_activity [sta::get_port_pin $port] {*}$::so::activity($key) }
}}
close $activity
set annotated [expr {$pins - [llength $missing]}]
set share [expr {100.0 * $annotated / $pins}]
say [format "activity from the simulation on %d of %d connected pins and ports (%.2f %%), %d unconnected pins left out" \
  $annotated $pins $share $unconnected]
foreach name [lrange $missing 0 9] {
  say "no simulated activity: $name"
}
if {$share < 95.0} {
  error [format "only %.2f %% of the pins have simulated activity, at least 95 %% are needed" $share]
}

# Apply the table
# Its lines must stay plain set commands for scripts/power_breakdown.py, so the namespace is made here.
namespace eval ::so {}
source $out/activity/activity.tcl
progress "applied $out/activity/activity.tcl"
report_activity_annotation

# Check that every clock gate output keeps the activity of the table, not that of its clock
set gated 0
foreach pin [get_pins -hierarchical */GCLK] {
  set key [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]].GCLK
  set applied [lindex [get_property $pin activity] 0]
  set simulated [lindex $::so::activity($key) 0]
  if {abs($applied - $simulated) > 0.01 * $simulated + 1.0} {
    error "$key toggles at $applied per second in OpenROAD and at $simulated in the simulation"
  }
  incr gated
}
say "$gated clock gate outputs keep their simulated activity"

# Sum power by class and instance
set scene [sta::cmd_scene]
set classes [sta::design_power $scene]
report_power
file mkdir $out/power
set instances [open $out/power/instances.tsv.part w]
puts $instances "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set macro_allowance 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  puts $instances [format "%s\t%s\t%.12g\t%.12g\t%.12g\t%.12g" [string map {\\ {}} [get_full_name $cell]] $master \
    $internal $switching $leakage [expr {$internal + $switching + $leakage}]]
  if {[dict exists $allowance $master]} {
    set macro_allowance [expr {$macro_allowance + [dict get $allowance $master]}]
  } elseif {[string match sky130_sram_* $master]} {
    error "$::env(POWER_LIMITS) gives no macro_mw for $master"
  }
}
close $instances
file rename -force $out/power/instances.tsv.part $out/power/instances.tsv

# Keep the SRAM views beside the table, where the breakdown script looks for them
set index 0
foreach macro $::env(MACROS) {
  file copy -force $flow_dir/lib/$macro.lib $out/power/macro$index.lib
  incr index
}

# Report the classes as sign-off names them
proc milliwatts {index} {
  return [expr {1e3 * [lindex $::classes $index]}]
}
set figures [dict create \
  power_mw [expr {[milliwatts 3] + $macro_allowance}] \
  internal_power_mw [milliwatts 0] \
  switching_power_mw [milliwatts 1] \
  leakage_power_mw [milliwatts 2] \
  clock_power_mw [milliwatts 15] \
  sequential_power_mw [milliwatts 7] \
  combinational_power_mw [milliwatts 11] \
  macro_power_mw [expr {[milliwatts 19] + $macro_allowance}] \
  pad_power_mw [milliwatts 23] \
  workload_ns [dict get $workload workload_ns] \
  annotated_pct $share]
foreach clock [all_clocks] {
  dict set figures period_[get_full_name $clock]_ns [get_property $clock period]
}
foreach key {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw sequential_power_mw
             combinational_power_mw macro_power_mw} {
  say [format "%-24s %8.3f" $key [dict get $figures $key]]
}
say [format "SRAM allowance %.1f mW in power_mw and macro_power_mw" $macro_allowance]

# Write the figures where the breakdown script looks for a sign-off report
set json_figures {}
dict for {key value} $figures {
  lappend json_figures [format "  \"%s\": %.10g" $key $value]
}
set report [open $out/report.json w]
puts $report "{\n \"name\": \"power_estimate\",\n \"top\": \"$::env(DESIGN)\",\n \"stage\": \"$stage\",\n \"parasitics\": \"$parasitics\","
puts $report " \"figures\": {\n[join $json_figures ,\n]\n }\n}"
close $report
progress "wrote $out/report.json and $out/power/instances.tsv"
