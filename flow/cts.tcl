# Clock trees
set corners {slow fast}
source flow/load.tcl
open_stage 3_place
read_sdc $::env(FUNC_SDC)
source $::env(LAYER_RC)
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_R) -capacitance $::env(CLOCK_WIRE_C)
set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTE_LAYER)

set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_area [$block getCoreArea]
set clock_buffer [$database findMaster $::env(TRUNK_BUFFER)]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Place a cell at a point, kept inside the core
proc place_at {inst x y} {
  set master [$inst getMaster]
  set x [expr {min(max($x, [$::core_area xMin]), [$::core_area xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$::core_area yMin]), [$::core_area yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Add a clock buffer at a point, driven from a net, and return its output net
proc add_buffer {name input x y {master ""}} {
  if {$master eq ""} {
    set master $::clock_buffer
  }
  set buffer [odb::dbInst_create $::block $master $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  place_at $buffer $x $y
  return $output
}

# Move every sink of a net to the output of a new buffer at its port pin
proc buffer_port {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  set sinks [$net getITerms]
  foreach iterm $sinks {
    $iterm disconnect
  }
  lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] x y
  set output [add_buffer ${port}_pin $net $x $y]
  foreach iterm $sinks {
    $iterm connect $output
  }
  return $output
}

# Find the nets of a clock below a starting net, through buffers and clock gates
proc clock_nets {start {cells {sdlclkp|dlclkp|clkbuf|buf|clkinv|inv}}} {
  set found {}
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp "__($cells)_" [[[$iterm getInst] getMaster] getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Give a point just outside a macro's halo, off the edge that holds one of its pins, for a cell of a master
proc beside_pin {pin master} {
  set box [[$pin getInst] getBBox]
  lassign [centre [$pin getBBox]] x y
  set halo [expr {round($::env(MACRO_HALO) * $::dbu)}]
  set edges [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $halo - [$master getWidth]}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $halo}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $halo - [$master getHeight]}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $halo}]]]
  return [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
}

# Take each SRAM's clock gate off its clock net, to hang it on the register tree once that is built
# The wrapper's gate (u_mem_gate) drives clk0 and stays there as the macro's own leaf driver beside the pin. Off the
# net, it is never taken for a unit gate, cloned or given a branch, and the tree builder never sees it.
set gate_master [$database findMaster $::env(CTS_GATE_CELL)]
set sram_gates {}
set macro_domains {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk0]
  set driver [expr {[$pin getNet] eq "NULL" ? "NULL" : [[$pin getNet] getFirstOutput]}]
  if {$driver eq "NULL" || ![string match *__sdlclkp_* [[[$driver getInst] getMaster] getName]]} {
    error "clk0 of [$inst getName] is not driven by a clock gate"
  }
  set gate [$driver getInst]
  set source [[$gate findITerm CLK] getNet]
  foreach port {core_clk hclk rf_clk} {
    if {[lsearch -exact [clock_nets [[$block findBTerm $port] getNet]] $source] >= 0} {
      dict set macro_domains $inst $port
    }
  }
  dict set sram_gates $inst [list $gate [$source getName]]
  [$gate findITerm CLK] disconnect
  $gate swapMaster $gate_master
  place_at $gate {*}[beside_pin $pin $gate_master]
  puts [format "%-32s clk0 on %s, taken off %s" [$inst getName] [$gate getName] [$source getName]]
}

# Buffer each clock at its pin, so that the port drives no long wire
set port_nets {}
foreach port {core_clk hclk rf_clk} {
  dict set port_nets $port [[$block findBTerm $port] getNet]
  dict set pin_nets $port [buffer_port $port]
}

# Split a list of pins into groups of at most a given size and radius by k-means on their places, and give each
# group's pins and centre
proc spatial_groups {pins size radius} {
  set groups [expr {max(1, int(ceil([llength $pins] / double($size))))}]
  set places [lmap pin $pins {centre [[$pin getInst] getBBox]}]
  set sorted [lsort -integer -index 0 $places]
  while 1 {
    set members [k_means $places $sorted $groups]
    set widest 0
    set largest 0
    foreach entry $members {
      lassign $entry group_members x y
      set largest [expr {max($largest, [llength $group_members])}]
      foreach index $group_members {
        set widest [expr {max($widest, abs([lindex $places $index 0] - $x) + abs([lindex $places $index 1] - $y))}]
      }
    }

    # k-means can leave one group far above the size, whose subtree then needs a level more than the others
    if {($widest <= $radius * $::dbu && $largest <= $size * 5 / 4) || $groups * 20 >= [llength $pins]} break
    incr groups
  }
  set result {}
  foreach entry $members {
    lassign $entry group_members x y
    lappend result [list [lmap index $group_members {lindex $pins $index}] $x $y]
  }
  return $result
}

# Group places around a number of means, seeded along x
proc k_means {places sorted groups} {
  set means {}
  for {set group 0} {$group < $groups} {incr group} {
    lappend means [lindex $sorted [expr {int(($group + 0.5) * [llength $sorted] / $groups)}]]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set members [lrepeat $groups {}]
    set index 0
    foreach place $places {
      lassign $place x y
      set best 0
      set best_distance ""
      set group 0
      foreach mean $means {
        set distance [expr {abs($x - [lindex $mean 0]) + abs($y - [lindex $mean 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
        incr group
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set means [lmap group_members $members {
      set sum_x 0
      set sum_y 0
      foreach index $group_members {
        incr sum_x [lindex $places $index 0]
        incr sum_y [lindex $places $index 1]
      }
      list [expr {$sum_x / max(1, [llength $group_members])}] [expr {$sum_y / max(1, [llength $group_members])}]
    }]
  }
  set result {}
  foreach group_members $members mean $means {
    if {[llength $group_members]} {
      lappend result [list $group_members {*}$mean]
    }
  }
  return $result
}

# Move a group of pins to a new net
proc move_pins {pins name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  return $net
}

# Size a clock gate to the strongest drive and move it to the centre of its registers, cloned where it has more than
# CTS_GATE_SPLIT registers or spreads wider than CTS_GROUP_RADIUS, and give each copy, its place and its register count
# Each copy has its own enable pins and its own share of the registers, so that no subtree needs more than three levels
# or a long run at its leaves.
proc split_gate {inst} {
  $inst swapMaster $::gate_master
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks [lmap sink [$gclk getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]
  if {![llength $sinks]} {
    error "clock gate [$inst getName] has no registers once the SRAM gates are off its net"
  }
  set copies {}
  foreach group [spatial_groups $sinks $::env(CTS_GATE_SPLIT) $::env(CTS_GROUP_RADIUS)] {
    lassign $group pins x y
    if {![llength $copies]} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $::block $::gate_master [$inst getName]_copy[llength $copies]]
      foreach pin_name {GATE SCE} {
        [$gate findITerm $pin_name] connect [[$inst findITerm $pin_name] getNet]
      }
      [$gate findITerm GCLK] connect [move_pins $pins [$gclk getName]_copy[llength $copies]]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend copies [list $gate $x $y [llength $pins]]
  }
  return $copies
}

# Size and place the hclk gates as the core_clk ones, each copy on the hclk pin net
# Left as synthesis sized them (sdlclkp_1) where placement put them, the AHB slave's configuration and BA gates spread
# the hclk registers over 0.53 ns at ss.
set hclk_free {}
foreach iterm [[dict get $pin_nets hclk] getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend hclk_free $iterm
    continue
  }
  foreach copy [lrange [split_gate $inst] 1 end] {
    [[lindex $copy 0] findITerm CLK] connect [dict get $pin_nets hclk]
  }
  puts [format "hclk gate %s at the centre of its registers" [$inst getName]]
}

# Give the free hclk registers a root buffer at their centre, so that they have the same stages as the gated ones
lassign [lindex [spatial_groups $hclk_free [llength $hclk_free] 1e9] 0] pins x y
set root [add_buffer hclk_free_root [dict get $pin_nets hclk] $x $y]
foreach iterm $pins {
  $iterm disconnect
  $iterm connect $root
}

# Give each group of rf_clk registers a root buffer at its centre
# The tree builder moves the driver of each net that it is given to the root of its tree, and a pin buffer moved so
# leaves a long port net, so the pin buffers' own nets are built by hand. The rf_clk registers stand in clumps
# hundreds of um apart, which the tree builder's clusters mixed on long leaves.
set rf_sinks [lmap iterm [[dict get $pin_nets rf_clk] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set rf_roots {}
set group 0
foreach entry [spatial_groups $rf_sinks $::env(CTS_FREE_GROUP) $::env(CTS_RF_RADIUS)] {
  lassign $entry pins x y
  set root [add_buffer rf_clk_root_$group [dict get $pin_nets rf_clk] $x $y]
  lappend rf_roots rf_clk_root_$group
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $root
  }
  puts [format "rf_clk group %d: %d registers at (%.0f, %.0f)" $group [llength $pins] [microns $x] [microns $y]]
  incr group
}

# Collect the core_clk branches: each clock gate and its copies, and the free registers in spatial groups
set branches {}
set free {}
foreach iterm [[dict get $pin_nets core_clk] getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend free $iterm
    continue
  }
  foreach copy [split_gate $inst] {
    lassign $copy gate x y count
    dict set branches [$gate getName] [list [$gate findITerm CLK] $x $y $count]
  }
}
set group 0
foreach entry [spatial_groups $free $::env(CTS_FREE_GROUP) $::env(CTS_GROUP_RADIUS)] {
  lassign $entry pins x y
  dict set branches core_clk_free_$group [list [move_pins $pins core_clk_free_$group] $x $y [llength $pins]]
  incr group
}

# Give each SRAM gate on the free-running core_clk a branch of its own
# Hung on a leaf of the nearest free group, a gate 340 to 520 um away loaded that group's upper nets with its stub, and
# the group's registers came 0.3 ns late.
set sram_index 0
dict for {inst entry} $sram_gates {
  lassign $entry gate source_name
  if {$source_name ne [[dict get $port_nets core_clk] getName]} continue
  lassign [centre [$gate getBBox]] x y
  dict set branches core_clk_sram_$sram_index [list [$gate findITerm CLK] $x $y 1]
  incr sram_index
}

# Run the trunk as a spine along the band, from the pin buffer north to the spine's row and then east
# The trunk carries only its repeaters and a few tap drivers, so that its edge stays sharp at every node. The row is
# the median height of the branches.
set hand_cells [concat core_clk_pin hclk_pin rf_clk_pin hclk_free_root $rf_roots]
lassign [centre [[$block findInst core_clk_pin] getBBox]] start_x start_y
set ys [lsort -integer [lmap {name branch} $branches {lindex $branch 2}]]
set spine_y [lindex $ys [expr {[llength $ys] / 2}]]
set leg [expr {abs($spine_y - $start_y)}]
proc spine_point {travelled} {
  if {$travelled <= $::leg} {
    return [list $::start_x [expr {$::start_y + ($::spine_y > $::start_y ? 1 : -1) * $travelled}]]
  }
  return [list [expr {$::start_x + $travelled - $::leg}] $::spine_y]
}

# Give each input on the trunk a diode beside it, so that antenna repair never reroutes a trunk net
set diode_master [$database findMaster $::env(DIODE_CELL)]
proc add_diode {name net x y} {
  set diode [odb::dbInst_create $::block $::diode_master $name]
  [$diode findITerm DIODE] connect $net
  $diode setLocation [expr {$x - round(3 * $::dbu)}] $y
  $diode setPlacementStatus PLACED
  lappend ::hand_cells $name
}

# Group the branches into taps along the spine, each within TAP_SPAN and of at most TAP_BRANCHES
set span [expr {round($::env(TAP_SPAN) * $dbu)}]
set taps {}
set members {}
foreach {name x} [lsort -integer -stride 2 -index 1 [concat {*}[lmap {name branch} $branches {list $name [lindex $branch 1]}]]] {
  if {[llength $members] && ($x - [lindex $members 0 1] > $span || [llength $members] >= max(1, $::env(TAP_BRANCHES)))} {
    lappend taps $members
    set members {}
  }
  lappend members [list $name $x]
}
lappend taps $members

# Place the repeaters TRUNK_SPACING apart up to the farthest tap
set tap_places [lmap members $taps {
  set low [lindex $members 0 1]
  set high [lindex $members end 1]
  expr {$leg + max(0, ($low + $high) / 2 - $start_x)}
}]
set length [tcl::mathfunc::max {*}$tap_places]
set spacing [expr {round($::env(TRUNK_SPACING) * $dbu)}]
set repeaters {}
set net [dict get $pin_nets core_clk]
for {set travelled $spacing} {$travelled < $length || [llength $repeaters] == 0} {incr travelled $spacing} {
  set index [expr {[llength $repeaters] + 1}]
  lassign [spine_point $travelled] x y
  set net [add_buffer core_clk_trunk_$index $net $x $y]
  add_diode core_clk_trunk_${index}_diode [[[$block findInst core_clk_trunk_$index] findITerm A] getNet] $x $y
  lappend hand_cells core_clk_trunk_$index
  lappend repeaters [list $travelled $net]
}
puts [format "core_clk trunk: %.0f um from (%.0f, %.0f) along y = %.0f um, %d repeaters, %d taps" [microns $length] \
  [microns $start_x] [microns $start_y] [microns $spine_y] [llength $repeaters] [llength $taps]]

# Hang each tap driver on the last trunk node before its westmost branch
# A tap that begins before a repeater would otherwise take one more trunk stage (0.64 ns at ss) for a stub of at most
# half its span. A tap of fewer than TAP_MIN_BRANCHES branches gets no driver, and its branches hang on the trunk
# node before its centre.
set tap_nets {}
set index 0
foreach members $taps along $tap_places {
  set driven [expr {$::env(TAP_BRANCHES) > 0 && [llength $members] >= $::env(TAP_MIN_BRANCHES)}]
  set node [expr {$driven ? $leg + max(0, [lindex $members 0 1] - $start_x) : $along}]
  set trunk [dict get $pin_nets core_clk]
  foreach repeater $repeaters {
    if {[lindex $repeater 0] <= $node} {
      set trunk [lindex $repeater 1]
    }
  }
  if {!$driven} {
    foreach member $members {
      dict set tap_nets [lindex $member 0] $trunk
    }
    continue
  }
  lassign [spine_point $along] x y
  set tap_net [add_buffer core_clk_tap_$index $trunk $x $y]
  add_diode core_clk_tap_${index}_diode $trunk $x $y
  lappend hand_cells core_clk_tap_$index
  foreach member $members {
    dict set tap_nets [lindex $member 0] $tap_net
  }
  puts [format "tap core_clk_tap_%-3d at %.0f um along the trunk on %s, %d branches from x = %.0f to %.0f um" $index \
    [microns $along] [$trunk getName] [llength $members] [microns [lindex $members 0 1]] [microns [lindex $members end 1]]]
  incr index
}

# Give each branch a buffer of its own on the spine, driven by its tap
# The branch buffer drives the run across the band to the branch's clock gate, which stands at the centre of its
# registers. A group of free registers gets a root buffer there in place of a gate, so that every branch has the same
# stages. A run longer than CTS_BRANCH_SPACING gets a repeater half way.
set leaf_nets {}
set branch_spacing [expr {round($::env(CTS_BRANCH_SPACING) * $dbu)}]
dict for {name branch} $branches {
  lassign $branch target x y count
  set net [add_buffer ${name}_branch [dict get $tap_nets $name] $x $spine_y]
  add_diode ${name}_branch_diode [dict get $tap_nets $name] $x $spine_y
  lappend hand_cells ${name}_branch
  set distance [expr {abs($y - $spine_y)}]

  # Give an SRAM branch a root half way along its run and a leaf buffer beside the gate
  # The gate then stands where a register's leaf buffer would, as release 1.2's SRAM buffer did, and nothing else
  # hangs on its nets.
  if {[string match core_clk_sram_* $name]} {
    set net [add_buffer ${name}_root $net $x [expr {($y + $spine_y) / 2}]]
    set net [add_buffer ${name}_leaf $net $x $y [$database findMaster [lindex $::env(CTS_BUFFERS) 0]]]
    $target connect $net
    set gate [$target getInst]
    $gate setDoNotTouch 1
    lappend hand_cells ${name}_root ${name}_leaf [$gate getName]
    puts [format "branch %-32s %s at (%.0f, %.0f)" $name [$gate getName] [microns $x] [microns $y]]
    continue
  }

  if {$distance > $branch_spacing} {
    set net [add_buffer ${name}_repeater $net $x [expr {($y + $spine_y) / 2}]]
    lappend hand_cells ${name}_repeater
  }
  if {[string match core_clk_free_* $name]} {
    set root [add_buffer ${name}_root $net $x $y]
    lappend hand_cells ${name}_root
    foreach iterm [$target getITerms] {
      $iterm disconnect
      $iterm connect $root
    }
    odb::dbNet_destroy $target
    lappend leaf_nets $root
  } else {
    if {[$target getNet] ne "NULL"} {
      $target disconnect
    }
    $target connect $net
    lappend leaf_nets [[[$target getInst] findITerm GCLK] getNet]
  }
  puts [format "branch %-32s %5d sinks at (%.0f, %.0f)" $name $count [microns $x] [microns $y]]
}

# Legalize the hand-placed cells before the tree builder reads their places
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Build the trees below the branches, and the hclk and rf_clk trees from their pin buffers
set tree_nets $leaf_nets
foreach port {hclk rf_clk} {
  set tree_nets [concat $tree_nets [lrange [clock_nets [dict get $pin_nets $port]] 1 end]]
}
puts "building trees on [llength $tree_nets] clock nets"
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -apply_ndr none

# Give the leaf level of the tree below a root net, and each of its nets with its level in buffers and its register
# clock pins
proc tree_levels {root} {
  set leaf_depth 0
  set levels {}
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net depth]
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match *__*df* [[$inst getMaster] getName]]} {
        lappend pins $iterm
      } elseif {[string match *__*buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm X] getNet] [expr {$depth + 1}]
      }
    }
    if {[llength $pins]} {
      set leaf_depth [expr {max($leaf_depth, $depth)}]
    }
    lappend levels $net $depth $pins
  }
  return [list $leaf_depth $levels]
}

# Move each register above the leaf level of its tree to the nearest leaf buffer of the same tree
# The tree builder can leave a register on an upper buffer beside that buffer's leaf buffers, and the register then
# takes its clock a stage early. In run 26 two such registers set the core_clk skew at 0.617 ns.
set lowered 0
foreach root $tree_nets {
  lassign [tree_levels $root] leaf_depth levels
  set leaves [lmap {net depth pins} $levels {expr {$depth == $leaf_depth && [llength $pins] ? $net : [continue]}}]
  foreach {net depth pins} $levels {
    if {$depth == $leaf_depth} continue
    foreach pin $pins {
      lassign [centre [[$pin getInst] getBBox]] x y
      set best ""
      set best_distance ""
      foreach leaf $leaves {
        lassign [centre [[[$leaf getFirstOutput] getInst] getBBox]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $pin disconnect
      $pin connect $best
      puts [format "register %s moved from %s, level %d, to the leaf %s, level %d, %.0f um away" [[$pin getInst] getName] \
        [$net getName] $depth [$best getName] $leaf_depth [microns $best_distance]]
      incr lowered
    }
  }
}
puts "$lowered registers moved down to a leaf"

# Give the far sinks of a leaf net a clone of its buffer at their centre
# The tree builder's clusters can leave a register that stands apart from the rest, such as a synchronizer beside
# its source, on a leaf whose buffer is far away, and its clock pin then sees a slow edge.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
  lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
  set near {}
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match *__*df* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [centre [[$iterm getInst] getBBox]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $::env(CTS_LEAF_REACH) * $dbu} {
      lappend far $iterm
    } else {
      lappend near $iterm
    }
  }
  if {![llength $far] || ![llength $near]} continue
  lassign [lindex [spatial_groups $far [llength $far] 1e9] 0] pins x y
  set clone [add_buffer [[$driver getInst] getName]_far [[[$driver getInst] findITerm A] getNet] $x $y [[$driver getInst] getMaster]]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $clone
  }
  puts [format "leaf %s: %d of %d registers beyond %s um moved to a clone at (%.0f, %.0f)" [$net getName] [llength $far] \
    [expr {[llength $far] + [llength $near]}] $::env(CTS_LEAF_REACH) [microns $x] [microns $y]]
  incr split
}
puts "$split leaf nets split"

# Give the net that drives a clock cell, at its buffer input or gate clock pin
proc input_net {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Hang each SRAM's gate on the input net of the nearest leaf of its own branch
# The gate stands where a sibling of that leaf's buffer would, so the macro is clocked with the registers around it
# and the tree gains no level. A macro behind a unit gate takes the leaves of that gate or of its copies, which share
# its enable. A gate on the free-running core_clk already hangs on its own branch.
# The gate is slower than a leaf buffer, so clk0 trails its read registers by 0.04 to 0.11 ns at ss. A level higher it
# would lead them by 0.3 to 0.4 ns and widen the skew, while the half-cycle read keeps over 5 ns, so it stays here.
foreach inst [dict keys $sram_gates] {
  lassign [dict get $sram_gates $inst] gate source_name
  if {[[$gate findITerm CLK] getNet] ne "NULL"} continue
  set source [$block findNet $source_name]
  if {$source eq [dict get $port_nets hclk]} {
    set starts [list [dict get $pin_nets hclk]]
  } else {
    set starts [list $source]
    foreach net [$block getNets] {
      if {[string match ${source_name}_copy* [$net getName]]} {
        lappend starts $net
      }
    }
  }
  set pin [$inst findITerm clk0]
  lassign [centre [$pin getBBox]] pin_x pin_y
  set best ""
  set best_distance ""
  foreach start $starts {
    foreach net [clock_nets $start {clkbuf|buf|clkinv|inv}] {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match *__*df* [[[$iterm getInst] getMaster] getName]]} {
          set leaf 1
          break
        }
      }
      if {!$leaf} continue
      lassign [centre [[[$net getFirstOutput] getInst] getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of [$inst getName]'s branch below $source_name"
  }
  set feed [input_net [[$best getFirstOutput] getInst]]

  # Feed a gate far from its leaf through a copy of the leaf's parent buffer beside it
  # The gate's clock pin is held to the register clock-pin slew, and a stub of up to 280 um from the leaf's input net
  # gave it 0.29 ns at ss. The copy stands at the parent's level, so the gate stays at the leaf's.
  set parent [$feed getFirstOutput]
  lassign [centre [$gate getBBox]] gate_x gate_y
  if {$parent ne "NULL" && [string match *clkbuf* [[[$parent getInst] getMaster] getName]]} {
    lassign [centre [[$parent getInst] getBBox]] parent_x parent_y
    if {abs($parent_x - $gate_x) + abs($parent_y - $gate_y) > $::env(CTS_LEAF_REACH) * $dbu} {
      set feed [add_buffer [$gate getName]_feed [input_net [$parent getInst]] $gate_x $gate_y [[$parent getInst] getMaster]]
      lappend hand_cells [$gate getName]_feed
    }
  }
  [$gate findITerm CLK] connect $feed
  $gate setDoNotTouch 1
  lappend hand_cells [$gate getName]
  puts [format "%-32s gate on %s, beside the leaf %s %.0f um away" [$inst getName] [$feed getName] [$best getName] \
    [microns $best_distance]]
}

# Legalize the tree builder's buffers, so that the arrivals below are those of the final places
detailed_placement

# Split the leaf nets whose registers see more than CTS_CLOCK_SLEW at ss, as the post-route repair does, and
# legalize the clones
# Placement estimates read the leaves about 10% lighter than extraction, so the limit here stays below the post-route one.
source flow/clock_slew.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_timing_derate
estimate_parasitics -placement
set clones {}
dict for {net slew} [slow_clock_nets $::env(CTS_CLOCK_SLEW)] {
  set made [split_clock_net $net 2]
  puts [format "clock net %s at %.3f ns split, clones %s" [$net getName] $slew [lmap clone $made {$clone getName}]]
  set clones [concat $clones $made]
}
if {[llength $clones]} {
  detailed_placement
}

# Time the trees as built
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Give the spread of late clock arrival at a set of clock pins, which is the slow corner's
# Pins that no clock edge reaches are left out.
proc clock_arrival {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time > -1e6 && $time < 1e6} {
      lappend times $time
    }
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [lindex $times 0] $mean [lindex $times end] [llength $times]]
}

# Give the register and SRAM clock pins of a clock, or of every clock
# STA takes an SRAM for a register through its timing checks at clk0, and a clk0 pin that it leaves out is added.
proc clock_sinks {{clock ""}} {
  if {$clock eq ""} {
    set pins [all_registers -clock_pins]
  } else {
    set pins [all_registers -clock $clock -clock_pins]
  }
  set names {}
  foreach pin $pins {
    dict set names [get_full_name $pin] 1
  }
  dict for {inst domain} $::macro_domains {
    if {($clock eq "" || $domain eq $clock) && ![dict exists $names [$inst getName]/clk0]} {
      lappend pins [get_pins [$inst getName]/clk0]
    }
  }
  return $pins
}

# Collect the flop clock pins on both sides of the hclk and core_clk crossing
proc crossing_pins {from to} {
  set starts {}
  set ends {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [list [get_property $path startpoint] [get_property $path endpoint]] side {starts ends} {
      if {[get_property $point is_port]} continue
      foreach pin [get_pins -of_objects [$point instance]] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
          dict set $side [get_full_name $pin] $pin
        }
      }
    }
  }
  return [list [dict values $starts] [dict values $ends]]
}
lassign [crossing_pins hclk core_clk] hclk_starts core_ends
lassign [crossing_pins core_clk hclk] core_starts hclk_ends
set hclk_pins [concat $hclk_starts $hclk_ends]
set core_pins [concat $core_starts $core_ends]

# Repair slew and capacitance before the branches are measured, because it changes clock arrival where a long net is
# buffered. The hand-placed part of the tree is kept out of it.
set_dont_touch [get_cells $hand_cells]
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
unset_dont_touch [get_cells $hand_cells]

# Measure the branches without derates, as the goals read them
unset_timing_derate
estimate_parasitics -placement

# Give the core_clk sinks below each clock cell whose name matches a pattern, found by walking up from each sink
proc sinks_below {pattern} {
  set found {}
  foreach pin [clock_sinks core_clk] {
    set driver [[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput]
    while {$driver ne "NULL" && ![string match $pattern [[$driver getInst] getName]]} {
      set next "NULL"
      foreach iterm [[$driver getInst] getITerms] {
        if {[[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} {
          set next [[$iterm getNet] getFirstOutput]
        }
      }
      set driver $next
    }
    if {$driver ne "NULL"} {
      dict lappend found [$driver getInst] $pin
    }
  }
  return $found
}
set branch_sinks [sinks_below *_branch]
set latest 0
dict for {buffer pins} $branch_sinks {
  foreach pin $pins {
    if {[get_property $pin arrival_max_rise] > $latest} {
      set latest [get_property $pin arrival_max_rise]
      set latest_pin [get_full_name $pin]
    }
  }
}
puts [format "latest core_clk sink %s at %.3f ns" $latest_pin $latest]

# Stop a trial of the tree here, with the latest register's clock path and the trunk's nodes
if {[info exists ::env(CTS_TRIAL)]} {
  report_checks -path_delay max -from [get_pins $latest_pin] -format full_clock_expanded -fields {slew cap fanout} -digits 3
  set trunk_cells [get_cells {core_clk_pin core_clk_trunk_* core_clk_tap_*} -filter "ref_name=~*clkbuf*"]
  foreach inst [lsort -dictionary [lmap cell $trunk_cells {get_full_name $cell}]] {
    set output [get_pins $inst/X]
    puts [format "trunk node %-20s arrival %.3f ns, slew %.3f ns" $inst [get_property $output arrival_max_rise] [get_property $output slew_max_rise]]
  }
  write_db $::env(CTS_TRIAL)
  exit
}

# Delay a clock buffer by stages of the trim buffer at its input until the earliest of its sinks reaches a goal, and
# take the last stage out again when it puts a sink past a ceiling
# A stage is a small buffer driving the next one beside it, so the added delay scales with the corner like the rest of
# the tree and keeps the slew sharp.
set trim_master [$database findMaster $::env(CTS_TRIM_BUFFER)]
proc trim {buffer pins goal ceiling} {
  set stages 0
  while {[lindex [clock_arrival $pins] 0] < $goal && $stages < 8} {
    set input [$buffer findITerm A]
    set net [$input getNet]
    $input disconnect
    lassign [centre [$buffer getBBox]] x y
    set name [$buffer getName]_delay$stages
    set delayed [add_buffer $name $net [expr {$x - round(4 * $::dbu)}] $y $::trim_master]
    $input connect $delayed
    lappend ::hand_cells $name
    incr stages
    estimate_parasitics -placement
    if {[lindex [clock_arrival $pins] 2] > $ceiling} {
      set stage [$::block findInst $name]
      $input disconnect
      $input connect [[$stage findITerm A] getNet]
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $delayed
      set ::hand_cells [lrange $::hand_cells 0 end-1]
      incr stages -1
      estimate_parasitics -placement
      break
    }
  }
  return $stages
}

# Delay each tap while every branch below it is early, then each early branch on its own
# The latest branch sets the insertion delay and is left alone. The branches of a west tap all come about 1 ns early,
# and a stage at the tap serves all of them, where each branch would need its own. No stage may put a register past
# the insertion goal less a margin, or a west tap's late branches end up beside the latest one once the repairs
# below have sized the registers that they clock.
set goal [expr {$latest - $::env(CTS_SKEW_GOAL)}]
set ceiling [expr {min($latest, $::env(CTS_LATEST_GOAL)) - $::env(CTS_TRIM_MARGIN)}]
set tap_stages 0
dict for {tap pins} [sinks_below core_clk_tap_*] {
  set before [lindex [clock_arrival $pins] 0]
  set stages [trim $tap $pins $goal $ceiling]
  incr tap_stages $stages
  puts [format "tap %-20s earliest %.3f ns, now %.3f ns after %d stages (goal %.3f ns)" [$tap getName] $before \
    [lindex [clock_arrival $pins] 0] $stages $goal]
}
set branch_stages 0
dict for {buffer pins} [sinks_below *_branch] {
  set before [lindex [clock_arrival $pins] 0]
  set stages [trim $buffer $pins $goal $ceiling]
  incr branch_stages $stages
  puts [format "branch %-40s earliest %.3f ns, now %.3f ns after %d stages (goal %.3f ns)" [$buffer getName] $before \
    [lindex [clock_arrival $pins] 0] $stages $goal]
}

# Give the offset of core_clk over hclk at the crossing registers
proc hclk_offset {} {
  return [expr {[lindex [clock_arrival $::core_pins] 1] - [lindex [clock_arrival $::hclk_pins] 1]}]
}

# Give an hclk delay cell the master of HCLK_TUNE_CELLS that leaves the smallest offset
proc tune_hclk {cell} {
  set best [[$cell getMaster] getName]
  set best_offset [hclk_offset]
  foreach name $::env(HCLK_TUNE_CELLS) {
    $cell swapMaster [$::database findMaster $name]
    estimate_parasitics -placement
    if {abs([hclk_offset]) < abs($best_offset)} {
      set best $name
      set best_offset [hclk_offset]
    }
  }
  $cell swapMaster [$::database findMaster $best]
  estimate_parasitics -placement
  return $best
}

# Delay the hclk root until its crossing registers see core_clk's arrival
# hclk serves only the west area, so its tree is shorter than core_clk's, and the crossing would otherwise fill with
# hold buffers. The last cell then takes the master that brings the offset nearest zero, since a whole fine cell
# moves it by about 0.17 ns.
set hclk_pin [$block findInst hclk_pin]
lassign [centre [$hclk_pin getBBox]] pin_x pin_y
set added 0
while 1 {
  set offset [hclk_offset]
  puts [format "hclk crossing: offset %.3f ns after %d delay cells" $offset $added]
  if {$offset < $::env(HCLK_OFFSET) || $added >= 40} break
  set cell [expr {$offset > $::env(HCLK_COARSE_OFFSET) ? $::env(HCLK_DELAY_CELL) : $::env(HCLK_FINE_CELL)}]
  set input [[$hclk_pin findITerm A] getNet]
  [$hclk_pin findITerm A] disconnect
  set delayed [add_buffer hclk_delay_$added $input [expr {$pin_x + round((10 + 4 * $added) * $dbu)}] $pin_y [$database findMaster $cell]]
  [$hclk_pin findITerm A] connect $delayed
  lappend hand_cells hclk_delay_$added
  incr added
  estimate_parasitics -placement
}
if {$added} {
  set last [$block findInst hclk_delay_[expr {$added - 1}]]
  puts [format "hclk crossing: %s made %s, offset %.3f ns" [$last getName] [tune_hclk $last] [hclk_offset]]
}

# Keep the repairs off the hand-placed part of the tree
set_dont_touch [get_cells $hand_cells]
read_sdc $::env(FUNC_SDC)

# Repair setup and hold at the slow and fast corners, with the scan enable free so that shift paths get hold repair too
# The enable is static in both modes, so its own paths are left out of setup repair.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -max_passes $::env(SETUP_REPAIR_PASSES)
remove_rebuffer_chains
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -max_passes $::env(SETUP_REPAIR_PASSES) -skip_buffering
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Legalize the tree and the repairs
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring

# Tune the last hclk delay cell again once the repairs are legalized, without derates as the report reads it
unset_timing_derate
estimate_parasitics -placement
puts [format "hclk crossing: offset %.3f ns after the repairs" [hclk_offset]]
if {$added && abs([hclk_offset]) > $::env(HCLK_OFFSET) / 2} {
  set last [$block findInst hclk_delay_[expr {$added - 1}]]
  $last setDoNotTouch 0
  set master [tune_hclk $last]
  $last setDoNotTouch 1
  puts [format "hclk crossing: %s made %s, offset %.3f ns" [$last getName] $master [hclk_offset]]
  detailed_placement
}
check_placement -verbose

# Time the SRAM paths at the slow corner with derates: the half-cycle read from dout0 into the read registers, the
# inputs at clk0, and the select at the gate's clock pin, which stands a level above the registers' leaves
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
proc worst_slack {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
set sram_slacks {}
foreach inst [dict keys $sram_gates] {
  set name [$inst getName]
  set gate [lindex [dict get $sram_gates $inst] 0]
  set inputs [get_pins -quiet [lmap pattern {addr0* din0* csb0 web0 wmask0*} {string cat $name/ $pattern}]]
  set line [format "sram %-28s slack at ss: read %s ns, inputs %s ns, gate select %s ns" $name \
    [worst_slack -through [get_pins $name/dout0*]] [worst_slack -to $inputs] [worst_slack -to [get_pins [$gate getName]/GATE]]]
  puts $line
  lappend sram_slacks $line
}
set macro_pins [get_pins [lmap inst [dict keys $sram_gates] {string cat [$inst getName] /dout0*}]]
report_checks -path_delay max -through $macro_pins -format full_clock_expanded -fields {slew cap} -digits 3
report_checks -path_delay max -to [get_pins [lmap entry [dict values $sram_gates] {string cat [[lindex $entry 0] getName] /GATE}]] \
  -format full_clock_expanded -fields {slew cap} -digits 3
report_worst_slack -max
report_worst_slack -min
report_tns

# Report insertion and skew of each clock at the slow corner, SRAM clock pins included, without derates as the own
# clock report reads them
unset_timing_derate
estimate_parasitics -placement
set report [open $flow_dir/4_cts_clocks.rpt w]
foreach clock {core_clk hclk rf_clk} {
  lassign [clock_arrival [clock_sinks $clock]] early mean late count
  set line [format "%-9s %5d sinks  insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $clock $count $early $late $mean [expr {$late - $early}]]
  puts $line
  puts $report $line
}

# Report the core_clk sinks by the branch that roots them, and the trim stages
set groups [sinks_below *_branch]
dict for {buffer pins} $groups {
  lassign [clock_arrival $pins] early mean late count
  set line [format "  %-40s %5d sinks  %.3f to %.3f ns" [$buffer getName] $count $early $late]
  puts $line
  puts $report $line
}
set line [format "branches  %d, trim stages %d at taps and %d at branches" [dict size $groups] $tap_stages $branch_stages]
puts $line
puts $report $line

# Report each SRAM's clock arrival, its gate's place and clock, and the clock of the registers that read it
foreach inst [dict keys $sram_gates] {
  set name [$inst getName]
  set gate [lindex [dict get $sram_gates $inst] 0]
  lassign [centre [[$inst findITerm clk0] getBBox]] pin_x pin_y
  lassign [centre [$gate getBBox]] x y
  set readers {}
  foreach load [get_fanout -from [get_pins $name/dout0*] -endpoints_only -flat] {
    lappend readers {*}[get_pins -quiet [get_full_name [get_cells -of_objects $load]]/CLK]
  }
  lassign [clock_arrival $readers] early - late count
  set line [format "  %-40s clk0 %.3f ns, gate %s at (%.0f, %.0f) %.0f um from the pin, CLK %.3f ns with %.3f ns slew, %d read registers %.3f to %.3f ns" \
    $name [get_property [get_pins $name/clk0] arrival_max_rise] [[$gate getMaster] getName] [microns $x] [microns $y] \
    [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] [get_property [get_pins [$gate getName]/CLK] arrival_max_rise] \
    [get_property [get_pins [$gate getName]/CLK] slew_max] $count $early $late]
  puts $line
  puts $report $line
}
foreach line $sram_slacks {
  puts $report $line
}

# Give the worst slew at the register and SRAM clock pins
set worst 0
foreach pin [clock_sinks] {
  if {[get_property $pin slew_max] > $worst} {
    set worst [get_property $pin slew_max]
    set worst_pin [get_full_name $pin]
  }
}
set line [format "clock pins worst slew %.3f ns at %s" $worst $worst_pin]
puts $line
puts $report $line

# Count the registers left above the leaf level of their tree
set registers 0
set above 0
foreach root $tree_nets {
  lassign [tree_levels $root] leaf_depth levels
  foreach {net depth pins} $levels {
    incr registers [llength $pins]
    if {$depth < $leaf_depth} {
      incr above [llength $pins]
      foreach pin $pins {
        puts [format "register %s on %s at level %d of %d" [[$pin getInst] getName] [$net getName] $depth $leaf_depth]
      }
    }
  }
}
set line [format "tree levels  %d registers in %d trees, %d above the leaf level of their tree" $registers \
  [llength $tree_nets] $above]
puts $line
puts $report $line
set core_mean [lindex [clock_arrival $core_pins] 1]
set hclk_mean [lindex [clock_arrival $hclk_pins] 1]
set line [format "crossing  core_clk %.3f ns, hclk %.3f ns at %d and %d registers, offset %.3f ns, %d delay cells" \
  $core_mean $hclk_mean [llength $core_pins] [llength $hclk_pins] [expr {$core_mean - $hclk_mean}] $added]
puts $line
puts $report $line
close $report
report_clock_skew
report_checks -path_delay max -through [lindex $core_pins 0] -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 4_cts
