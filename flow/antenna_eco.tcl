# Antenna ECO on the routed database: a buffer beside each gate of a net that diodes have taken past the end of the
# technology LEF's PWL
# The limit of a side-area ratio rises with the diffusion that a net joins only up to the PWL's last point (11,600 at
# 22.5 um2 of diffusion on met1 to met5). check_antennas extends the PWL's last slope beyond it, so repair keeps
# adding diodes there (run 41: 55 to 73 diodes on four met3 nets that the GDS measured at up to 14,925 against
# 11,600). A net with ANTENNA_DIODE_END diodes or more (52 of 0.4347 um2 give 22.6 um2) has each of its gates fed by an
# ANTENNA_BUFFER beside it, whose larger input (0.7425 um2) then takes the long run, and the stage reports the slack on
# fresh extraction.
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

# The ECO rounds' procedures, read from their script without running it
set file [open flow/eco.tcl]
set text [read $file]
close $file
set from 0
while {[regexp -start $from -indices -line {^proc (\S+) } $text match]} {
  set begin [lindex $match 0]
  set end [string first "\n\}\n" $text $begin]
  if {$end < 0} {
    error "antenna_eco: no end to the procedure at offset $begin of flow/eco.tcl"
  }
  eval [string range $text $begin [expr {$end + 2}]]
  set from [expr {$end + 2}]
}
foreach name {progress cell_states net_pins route_touched buffer_antenna_gates} {
  if {[info procs $name] eq ""} {
    error "antenna_eco: flow/eco.tcl gave no procedure $name"
  }
}
proc progress {text} {
  puts "\[antenna_eco\] [expr {[clock seconds] - $::start}] s: $text"
}

# The gates of each net with ANTENNA_DIODE_END diodes or more, in check_antennas' report form
set report $flow_dir/${::eco_output}_selected.rpt
set out [open $report w]
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set diodes 0
  set gates {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      incr diodes
    } elseif {[$iterm isInputSignal]} {
      lappend gates "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([$master getName])"
    }
  }
  if {$diodes < $::env(ANTENNA_DIODE_END) || ![llength $gates]} continue
  incr nets
  puts "\[antenna_eco\] [$net getName]: $diodes diodes, gates [join $gates {, }]"
  puts $out "Net: [$net getName]"
  foreach gate $gates {
    puts $out "  Pin:   $gate"
    puts $out "      (VIOLATED) diodes past the end of the PWL"
  }
}
close $out
progress "$nets nets with $::env(ANTENNA_DIODE_END) diodes or more"

if {$nets} {
  set added [buffer_antenna_gates $report 1]
  progress "$added buffers"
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
  puts "\[antenna_eco\] FAIL: [ant::antenna_violation_count] nets still break an antenna rule"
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
