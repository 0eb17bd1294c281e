# Trunk guides on the clock layers
# The global router can lay a trunk or clock pin net on met1 and met2 although its clock layers are met3 and met4
# (run 37: core_clk_pin_net with 315 um of met1 and met2 for 9 pins; run 40: 821 um for 7 pins, most of it met2 runs
# up from the pin buffer at the die's edge). Detailed routing follows the guides, and the post-route ECO then times
# and tunes the tree with that net, which the clock reroute stage lays again afterwards. So each such net over the
# final allowance gets its guide runs moved up before detailed routing, as the clock reroute stage does on routed nets.

# Move each guide run of more than one gcell on met1 or met2 of the named nets two layers up (met1 to met3, met2 to
# met4), with a stack of one gcell from the old layer to the new one at both ends of the run, so that whatever met
# the run there still joins it. The guide file is rewritten in place. Returns a dict of net name to runs moved.
proc lift_trunk_guides {file nets gcell} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set out {}
  set moved [dict create]
  set net ""
  set inside 0
  foreach line $lines {
    set text [string trim $line]
    if {!$inside} {
      if {$text eq "("} {
        if {$net eq ""} {
          error "trunk guides: a guide block without a net name in $file"
        }
        set inside 1
      } elseif {$text ne ""} {
        set net $text
      }
      lappend out $line
      continue
    }
    if {$text eq ")"} {
      set inside 0
      set net ""
      lappend out $line
      continue
    }
    if {![regexp {^(-?[0-9]+) (-?[0-9]+) (-?[0-9]+) (-?[0-9]+) (\S+)$} $text -> x0 y0 x1 y1 layer]} {
      error "trunk guides: cannot read this line of $file: '$line'"
    }
    if {$net ni $nets || $layer ni {met1 met2} || ($x1 - $x0 <= $gcell && $y1 - $y0 <= $gcell)} {
      lappend out $line
      continue
    }
    set stack [expr {$layer eq "met1" ? {met1 met2 met3} : {met2 met3 met4}}]
    lappend out "$x0 $y0 $x1 $y1 [lindex $stack end]"
    if {$x1 - $x0 > $y1 - $y0} {
      set ends [list [list $x0 $y0 [expr {$x0 + $gcell}] $y1] [list [expr {$x1 - $gcell}] $y0 $x1 $y1]]
    } else {
      set ends [list [list $x0 $y0 $x1 [expr {$y0 + $gcell}]] [list $x0 [expr {$y1 - $gcell}] $x1 $y1]]
    }
    foreach end $ends {
      foreach stacked $stack {
        lappend out "[join $end { }] $stacked"
      }
    }
    dict incr moved $net
  }
  if {$inside} {
    error "trunk guides: $file ends inside the guides of $net"
  }
  foreach name $nets {
    if {![dict exists $moved $name]} {
      error "trunk guides: no met1 or met2 run of $name found in $file"
    }
  }
  set channel [open $file.lifted w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  file rename -force $file.lifted $file
  return $moved
}

# Names of the trunk, tap and clock pin nets whose global route has more met1 and met2 than the allowance
proc trunk_nets_over {limit} {
  set over {}
  foreach pattern {core_clk_pin_net core_clk_trunk_*_net core_clk_tap_*_net hclk_pin_net rf_clk_pin_net} {
    foreach net [get_nets -quiet $pattern] {
      set name [get_full_name $net]
      with_output_to_variable text [list report_wire_length -net $name -global_route -verbose]
      set low [trunk_low_layer_length $name $text]
      set pins [llength [get_pins -of_objects $net]]
      if {$low > $limit * $pins} {
        puts [format "\[trunk guides\] %s: %.2f um of met1 and met2 for %d pins, over %.1f um" $name $low $pins \
          [expr {$limit * $pins}]]
        lappend over $name
      }
    }
  }
  return $over
}

# Judge a guide file from the command line: tclsh flow/trunk_guides.tcl GUIDES NET GCELL
# Lifts the net's runs in the file and fails if a met1 or met2 run longer than one gcell is left on it.
if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
  if {[llength $argv] != 3} {
    puts stderr "usage: tclsh flow/trunk_guides.tcl GUIDES NET GCELL"
    exit 2
  }
  lassign $argv guides name gcell
  if {[catch {lift_trunk_guides $guides [list $name] $gcell} moved]} {
    puts $moved
    puts "trunk guides: FAIL"
    exit 1
  }
  set channel [open $guides]
  set lines [split [read $channel] "\n"]
  close $channel
  set left 0
  set found 0
  set net ""
  foreach line $lines {
    set text [string trim $line]
    if {$text in {( )}} continue
    if {[llength $text] == 1} {
      set net $text
      continue
    }
    if {$net ne $name} continue
    set found 1
    lassign $text x0 y0 x1 y1 layer
    if {$layer in {met1 met2} && ($x1 - $x0 > $gcell || $y1 - $y0 > $gcell)} {
      incr left
    }
  }
  if {!$found} {
    puts "trunk guides: no guides of $name in $guides"
    puts "trunk guides: FAIL"
    exit 1
  }
  puts "trunk guides: [dict get $moved $name] runs of $name moved up, $left left on met1 or met2"
  if {$left} {
    puts "trunk guides: FAIL"
    exit 1
  }
  puts "trunk guides: PASS"
}
