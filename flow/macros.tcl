# Macro placement
source flow/load.tcl
open_stage 2_2_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set grid 5

# Find a macro by the leaf name of its wrapper
proc find_macro {leaf} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set path [split [$inst getName] "./"]
    if {[[$inst getMaster] isBlock] && [lindex $path end-1] eq $leaf} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro under $leaf, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place one row westward from MACRO_EAST_GAP inside the east core edge
proc place_row {leaves orient y_edge} {
  upvar block block channel channel grid grid core core dbu dbu
  set x [expr {[$core xMax] - round($::env(MACRO_EAST_GAP) * $dbu)}]
  set placed {}
  foreach leaf $leaves {
    set inst [find_macro $leaf]
    set master [$inst getMaster]
    set x [expr {($x - [$master getWidth]) / $grid * $grid}]
    if {$y_edge eq "north"} {
      set y [expr {[$core yMax] - [$master getHeight]}]
    } else {
      set y [$core yMin]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "placed %-8s %s at %.3f %.3f %s" $leaf [$master getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient]
    lappend placed $inst
    set x [expr {$x - $channel}]
  }
  return $placed
}

# Place the north row facing south and the south row facing north
set north [place_row $::env(MACROS_NORTH) R0 north]
set south [place_row $::env(MACROS_SOUTH) MX south]

# Keep cells out of the halos
foreach inst [concat $north $south] {
  set box [$inst getBBox]
  set x1 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# Soften the channels between neighbours, so that only buffers land there
foreach row [list $north $south] {
  foreach east [lrange $row 0 end-1] west [lrange $row 1 end] {
    set east_box [$east getBBox]
    set west_box [$west getBBox]
    set y1 [expr {min([$east_box yMin], [$west_box yMin])}]
    set y2 [expr {max([$east_box yMax], [$west_box yMax])}]
    set blockage [odb::dbBlockage_create $block [$west_box xMax] $y1 [$east_box xMin] $y2]
    $blockage setSoft
  }
}

# Refuse a macro outside the core, off the grid or overlapping another
set macros [concat $north $south]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

save_stage 2_3_macros
