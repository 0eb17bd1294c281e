# Probe of run 41: the pins that run 40's GDS measurement named, on a database of this run
# usage: FLOW_DIR=build/flow THREADS=4 ... ODB_STAGE=6_final openroad -no_init -no_splash -exit named_pins.tcl
source flow/load.tcl
open_stage $::env(ODB_STAGE)
set pins {output9838/A _85599_/A0 output9829/A _44853_/B1 output9840/A output9830/A place2700/A _48238_/A
          output9834/A _61255_/A2 place3764/A _61252_/A2}
set block [ord::get_db_block]
foreach pin $pins {
  lassign [split $pin /] inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    puts "\[named_pins\] $pin: no such instance in this database"
    continue
  }
  set net [[$inst findITerm $term_name] getNet]
  set master [[$inst getMaster] getName]
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} { incr diodes }
  }
  check_antennas -net [$net getName]
  puts "\[named_pins\] $pin ($master) net [$net getName]: [llength [$net getITerms]] pins, $diodes diodes, antenna violations [ant::antenna_violation_count]"
}
