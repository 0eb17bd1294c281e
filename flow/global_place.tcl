# Global placement
source flow/load.tcl
open_stage 2_6_pdn
read_sdc $::env(FUNC_SDC)
source $::env(LAYER_RC)
set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER)

# Stop on an endpoint that the scan swap left unconstrained
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Keep tie cells apart from their neighbours, because conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Stand each SRAM read-data register beside its dout0 pin
# Read data arrives after the falling edge with half a cycle left, and the macros have typical timing only, so the
# register must sit at the pin. The registers are held while the placer spreads the rest around them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set read_registers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set registers {}
  foreach pin [$macro getITerms] {
    if {![string match dout0* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" && [string match *__*df* [[$inst getMaster] getName]]} {
        set pin_box [$pin getBBox]
        lappend registers [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
          [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 < ([$box yMin] + [$box yMax]) / 2}] $inst]
      }
    }
  }
  # Pack the registers in rows along the pin edge, in pin order
  set row_ends {}
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin_x below inst
    set width [[$inst getMaster] getWidth]
    set x [expr {max([$core xMin], $pin_x - $width / 2)}]
    set row 0
    while {$row < [llength $row_ends] && [lindex $row_ends $row] > $x} {
      incr row
    }
    if {$row == [llength $row_ends]} {
      lappend row_ends 0
    }
    lset row_ends $row [expr {$x + $width}]
    if {$below} {
      set y [expr {[$box yMin] - $halo - ($row + 1) * $row_height}]
    } else {
      set y [expr {[$box yMax] + $halo + $row * $row_height}]
    }
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    if {!$below && $y < [$box yMax] + $halo} {
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend read_registers $inst
  }
  puts [format "%-32s %3d read registers in %d rows" [$macro getName] [llength $registers] [llength $row_ends]]
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Release the read registers for legalization
foreach inst $read_registers {
  $inst setPlacementStatus PLACED
}

save_stage 3_1_global_place
