# Clock net splitting for the post-route ECO
#
# The specification limits the slew at every register and SRAM clock pin to 150 ps at tt, which is about 0.23 ns at
# ss (the ratio of the two corners' slews at the clock pins is 1.40 to 1.66 on the routed block). The tree builder
# hangs registers and dummy loads on upper levels next to up to a dozen clkbuf_16 inputs, and some leaf nets span
# 600 um, so their buffers, already the largest, give slow edges. Such a net is split into groups, each driven by a
# clone of the buffer on the same input net, so that each group carries a part of the load and the wire and the
# depth of the tree does not change.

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

# Nets above the registers that arrive later than LATE, up to the clock gate or hand-built buffer of their branch,
# whose loads see more than LIMIT, as a dict of odb net to that slew. A slow edge there adds delay to every stage
# below, so splitting those nets shortens the latest branches at their cause.
proc late_clock_nets {late limit} {
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin arrival_max_rise] <= $late} continue
    while {1} {
      set driver ""
      set slew 0
      foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $net_pin direction] eq "output"} {
          set driver $net_pin
        } else {
          set slew [expr {max($slew, [get_property $net_pin slew_max])}]
        }
      }
      if {$driver eq ""} break
      set db_driver [sta::sta_to_db_pin $driver]
      set net [$db_driver getNet]
      if {[dict exists $nets $net] || [[$db_driver getInst] isDoNotTouch]} break
      if {$slew > $limit} {
        dict set nets $net $slew
      }
      set pin [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] 0]
      if {$pin eq ""} break
    }
  }
  return $nets
}

# Split one net into PIECES groups of sinks, cut at the widest gaps along its longer axis. The group that reaches
# least far from the driver keeps it, and each other group gets a clone of the driver, on the same input net, at the
# group's centre. Returns the clones, none when the driver is not a clock buffer.
proc split_clock_net {net pieces} {
  set block [ord::get_db_block]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![[$iterm getInst] isDoNotTouch]} {
      # A dont_touch sink (an SRAM's own clock buffer) keeps its driver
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
  # Cut the sinks, sorted along the longer axis, at the widest gaps
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set gaps {}
  for {set i 1} {$i < [llength $sinks]} {incr i} {
    lappend gaps [list $i [expr {[lindex $sinks $i $axis] - [lindex $sinks [expr {$i - 1}] $axis]}]]
  }
  set cuts [lsort -integer [lmap gap [lrange [lsort -integer -decreasing -index 1 $gaps] 0 [expr {$pieces - 2}]] {
    lindex $gap 0
  }]]
  set groups {}
  set first 0
  foreach cut [concat $cuts [llength $sinks]] {
    lappend groups [lrange $sinks $first [expr {$cut - 1}]]
    set first $cut
  }

  # Keep the driver on the group whose farthest sink is nearest to it
  set inst [$driver getInst]
  lassign [$inst getLocation] dx dy
  set kept 0
  set best ""
  for {set i 0} {$i < $pieces} {incr i} {
    set reach 0
    foreach sink [lindex $groups $i] {
      set reach [expr {max($reach, abs([lindex $sink 1] - $dx) + abs([lindex $sink 2] - $dy))}]
    }
    if {$best eq "" || $reach < $best} {
      set best $reach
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
