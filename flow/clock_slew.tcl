# Clock-pin slew repair
#
# The specification limits the slew at every register and SRAM clock pin to 150 ps at tt, which is about 0.23 ns at
# ss (the ratio of the two corners' slews at the clock pins is 1.40 to 1.66 on the routed block). A leaf net of the
# tree whose sinks see more than ECO_CLOCK_SLEW at ss is too long or too loaded for its buffer, which is already the
# largest one: the tree builder hangs registers and dummy loads on upper levels too. The net is split into groups
# along its longer axis, each driven by a clone of the buffer on the same input net, so that each group carries a
# part of the load and the wire and the depth of the tree does not change.

# Leaf nets whose worst sink slew exceeds the limit, as a dict of odb net to that slew
proc slow_clock_nets {limit} {
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
      dict set nets $net $slew
    }
  }
  return $nets
}

# Split one leaf net into PIECES groups of sinks along its longer axis. The group nearest the driver keeps it, and
# each other group gets a clone of the driver, on the same input net, at the group's centre. Returns the clones, none
# when the driver is not a clock buffer.
proc split_clock_net {net pieces} {
  set block [ord::get_db_block]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![[$iterm getInst] isDoNotTouch]} {
      # A dont_touch sink, such as an SRAM's clock gate, keeps its driver
      lassign [$iterm getAvgXY] - x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq "" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  set pieces [expr {min($pieces, [llength $sinks])}]
  if {$pieces < 2} {
    return {}
  }
  # Groups of equal size along the longer axis of the sinks
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set groups {}
  for {set i 0} {$i < $pieces} {incr i} {
    set first [expr {$i * [llength $sinks] / $pieces}]
    set last [expr {($i + 1) * [llength $sinks] / $pieces - 1}]
    lappend groups [lrange $sinks $first $last]
  }
  # The driver keeps the group whose middle sink is nearest to it
  set inst [$driver getInst]
  lassign [$inst getLocation] dx dy
  set driver_at [expr {$axis == 1 ? $dx : $dy}]
  set kept 0
  set best ""
  for {set i 0} {$i < $pieces} {incr i} {
    set group [lindex $groups $i]
    set distance [expr {abs([lindex $group [expr {[llength $group] / 2}] $axis] - $driver_at)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set kept $i
    }
  }
  # One clone and net for each other group
  set clones {}
  for {set i 0} {$i < $pieces} {incr i} {
    if {$i == $kept} continue
    set name "[$inst getName]_split$i"
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    set clone_net [odb::dbNet_create $block "[$net getName]_split$i"]
    $clone_net setSigType [$net getSigType]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
    set sx 0
    set sy 0
    set group [lindex $groups $i]
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
      incr sx [lindex $sink 1]
      incr sy [lindex $sink 2]
    }
    $clone setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $clone setPlacementStatus PLACED
    lappend clones $clone
  }
  return $clones
}
