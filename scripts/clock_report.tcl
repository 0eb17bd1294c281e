# Clock tree insertion, skew and crossing offset

set odb $::env(ODB)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss_100C_1v60"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set_thread_count 2

# Set the limits, which the environment can tighten but never relax
set insertion_limit 4.0
set skew_limit 0.7
set offset_limit 0.2
foreach {name variable} {INSERTION_LIMIT insertion_limit SKEW_LIMIT skew_limit OFFSET_LIMIT offset_limit} {
  if {[info exists ::env($name)]} {
    set $variable [expr {min([set $variable], $::env($name))}]
  }
}
puts "\[clock_report\] $odb, mode $mode, corner $corner"
puts [format "\[clock_report\] limits: insertion %.3f ns, skew %.3f ns, hclk to core_clk offset %.3f ns" \
  $insertion_limit $skew_limit $offset_limit]

# Refuse a missing or stale SPEF before reading anything, since placement estimates are no substitute
if {$spef ne ""} {
  if {![file exists $spef]} {
    puts "FAIL $corner $mode: no SPEF $spef"
    puts "\[clock_report\] $corner $mode: FAIL"
    exit 1
  }
  if {[file mtime $spef] < [file mtime $odb]} {
    puts "FAIL $corner $mode: $spef is older than $odb, so it may describe another layout"
    puts "\[clock_report\] $corner $mode: FAIL"
    exit 1
  }
}

# Read the database and this corner's views
read_db $odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}

# Time the built tree without derates, so that arrivals are nominal
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
if {$spef ne ""} {
  read_spef $spef
  puts "\[clock_report\] parasitics extracted, read from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  if {[info exists ::env(CLOCK_WIRE_R)] && [info exists ::env(CLOCK_WIRE_C)]} {
    set_wire_rc -clock -resistance $::env(CLOCK_WIRE_R) -capacitance $::env(CLOCK_WIRE_C)
    puts "\[clock_report\] clock wire estimated at $::env(CLOCK_WIRE_R) kohm and $::env(CLOCK_WIRE_C) pF per um, as in the clock stage"
  }
  estimate_parasitics -placement
  puts "\[clock_report\] parasitics ESTIMATED from placement because no SPEF was given; not valid for sign-off"
}

set failures {}
set block [ord::get_db_block]

# Refuse a clock whose port drives its sinks directly, since arrivals then mean nothing
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set direct 0
    foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {__(s?df|s?edf|dlx|dlr|s?dlclkp)} [$master getName]]} {
        incr direct
      }
    }
    if {$direct} {
      lappend failures "[get_name $clock] has no clock tree: $direct sinks hang on the [get_full_name $port] port net"
    }
  }
}

# Take each sink's rising-edge arrival midway between early and late. Clock gates are part of the tree, not sinks.
set arrival {}
set owner {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[string match *clkp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} continue
    dict set arrival $name [get_full_name $pin] [expr {($late + $early) / 2.0}]
    dict set owner [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
  }
}

# Count the clk0 pin of every SRAM as a sink of the clock that reaches it, as the flip-flops that read it are
set srams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isBlock] || ![string match *.u_mem $name]} continue
  set pin [get_pins -quiet $name/clk0]
  set clocks [expr {[llength $pin] ? [get_property $pin clocks] : {}}]
  set late [expr {[llength $pin] ? [get_property $pin arrival_max_rise] : "none"}]
  set early [expr {[llength $pin] ? [get_property $pin arrival_min_rise] : "none"}]
  if {![llength $clocks] || ![string is double -strict $late] || abs($late) > 1e6} {
    lappend failures "SRAM $name has no clock arrival at clk0"
    continue
  }
  foreach clock $clocks {
    dict set arrival [get_name $clock] $name/clk0 [expr {($late + $early) / 2.0}]
    dict set srams [get_name $clock] $name/clk0 1
  }
  dict set owner $name $name/clk0
}
if {![dict size $srams]} {
  lappend failures "no SRAM clock pins found"
}
foreach clock [dict keys $srams] {
  set times [lsort -real [lmap pin [dict keys [dict get $srams $clock]] {dict get $arrival $clock $pin}]]
  puts [format "\[clock_report\] %d SRAM clock pins (clk0 of *.u_mem) counted as sinks of %s, arrivals %.3f to %.3f ns" \
    [llength $times] $clock [lindex $times 0] [lindex $times end]]
}

# Walk up the clock networks from the sinks to the clock ports, noting every driver on the way. Only the clock input
# of a clock gate is followed, because its enable comes from data logic.
set drivers {}
set upstream {}
set root {}
set sink_net {}
set pending {}
foreach clock [dict keys $arrival] {
  foreach pin [dict keys [dict get $arrival $clock]] {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    dict set sink_net $pin $net
    lappend pending $net
  }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $upstream $net]} continue
  dict set upstream $net {}
  foreach bterm [$net getBTerms] {
    dict set root $net [$bterm getName]
  }
  foreach source [$net getITerms] {
    if {![$source isOutputSignal]} continue
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    dict set drivers [string map {\\ {}} "[$inst getName]/[[$source getMTerm] getName]"] 1
    if {[[$inst getMaster] isBlock] || [regexp {__s?e?df} $master]} continue
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[regexp {__s?dlclkp} $master] && [[$input getMTerm] getName] ne "CLK"} continue
      dict lappend upstream $net [$input getNet]
      lappend pending [$input getNet]
    }
  }
}

# Name each sink's tree by the clock port at its root, since in shift one clock drives both trees
set tree {}
dict for {pin net} $sink_net {
  for {set level 0} {$level < 100 && ![dict exists $root $net] && [llength [dict get $upstream $net]]} {incr level} {
    set net [lindex [dict get $upstream $net] 0]
  }
  dict set tree $pin [expr {[dict exists $root $net] ? [dict get $root $net] : "none"}]
}

# Require a parasitic network on every clock net that the SPEF should cover
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [lrange [split [sta::redirect_string_end] "\n"] 1 end]
  set missing {}
  foreach name $unannotated {
    set name [string map {\\ {}} [string trim $name]]
    if {[dict exists $drivers $name]} {
      lappend missing $name
    }
  }
  puts "\[clock_report\] [dict size $drivers] clock-network drivers, [llength $missing] without parasitics in the SPEF"
  if {[llength $missing]} {
    lappend failures "clock nets without parasitics in $spef: [llength $missing], first [lrange $missing 0 2]"
  }
}

# Report insertion and skew of each clock
puts [format "%-12s %6s %6s %9s %9s %9s %7s" clock sinks srams earliest mean latest skew]
foreach clock [lsort [dict keys $arrival]] {
  set sinks [lsort -real -stride 2 -index 1 [dict get $arrival $clock]]
  set times [dict values $sinks]
  set earliest [lindex $times 0]
  set latest [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$latest - $earliest}]
  set sram_count [expr {[dict exists $srams $clock] ? [dict size [dict get $srams $clock]] : 0}]
  puts [format "%-12s %6d %6d %9.3f %9.3f %9.3f %7.3f" $clock [llength $times] $sram_count $earliest $mean $latest $skew]
  if {$latest > $insertion_limit} {
    lappend failures [format "%s insertion %.3f ns over %.3f ns at %s" $clock $latest $insertion_limit [lindex $sinks end-1]]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.3f ns over %.3f ns, from %s to %s" $clock $skew $skew_limit \
      [lindex $sinks 0] [lindex $sinks end-1]]
  }
}

# Measure the hclk to core_clk offset over every register that launches into the other tree or captures from it
set sides {hclk {} core_clk {}}
set time_of {}
dict for {clock sinks} $arrival {
  set time_of [dict merge $time_of $sinks]
}
dict for {hclk_pin port} $tree {
  if {$port ne "hclk"} continue
  set cell [get_cells -of_objects [get_pins $hclk_pin]]
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  set inputs [get_pins -of_objects $cell -filter "direction==input && is_clock==0"]
  set crossing 0
  foreach far [concat [get_fanout -from $outputs -endpoints_only -flat] [get_fanin -to $inputs -startpoints_only -flat]] {
    set far_cell [get_full_name [get_cells -quiet -of_objects $far]]
    if {![dict exists $owner $far_cell]} continue
    set far_pin [dict get $owner $far_cell]
    if {[dict exists $tree $far_pin] && [dict get $tree $far_pin] eq "core_clk"} {
      dict set sides core_clk $far_pin [dict get $time_of $far_pin]
      set crossing 1
    }
  }
  if {$crossing} {
    dict set sides hclk $hclk_pin [dict get $time_of $hclk_pin]
  }
}
set hclk_times [dict values [dict get $sides hclk]]
set core_times [dict values [dict get $sides core_clk]]
if {![llength $hclk_times] || ![llength $core_times]} {
  lappend failures "no registers found at the hclk to core_clk crossing"
} else {
  set hclk_mean [expr {[tcl::mathop::+ {*}$hclk_times] / [llength $hclk_times]}]
  set core_mean [expr {[tcl::mathop::+ {*}$core_times] / [llength $core_times]}]
  set offset [expr {$hclk_mean - $core_mean}]
  puts [format "crossing: hclk tree %.3f ns at %d registers, core_clk tree %.3f ns at %d registers, offset %+.3f ns" \
    $hclk_mean [llength $hclk_times] $core_mean [llength $core_times] $offset]
  if {abs($offset) > $offset_limit} {
    lappend failures [format "hclk to core_clk offset %+.3f ns beyond %.3f ns" $offset $offset_limit]
  }
}

# Report the verdict of this corner and mode
foreach failure $failures {
  puts "FAIL $corner $mode: $failure"
}
set basis [expr {$spef ne "" ? "on [file tail $spef]" : "on ESTIMATED parasitics"}]
if {[llength $failures]} {
  puts "\[clock_report\] $corner $mode: FAIL $basis"
  exit 1
}
puts "\[clock_report\] $corner $mode: PASS $basis"
