# Path reports of a clock-stage database

set corners [list $::env(PATHS_CORNER)]
source flow/load.tcl
read_db $::env(PATHS_DB)
set_dont_use $::env(DONT_USE)

# Time the built trees on placement estimates, as the clock stage does
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
source $::env(LAYER_RC)
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_R) -capacitance $::env(CLOCK_WIRE_C)
set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTE_LAYER)
estimate_parasitics -placement

set out $::env(PATHS_OUT)
set mode $::env(PATHS_MODE)
set delay [expr {$::env(PATHS_CHECK) eq "setup" ? "max" : "min"}]
# Hold does not follow the period, so its reports keep the failing endpoints alone
set limit [expr {$delay eq "max" ? $::env(PATHS_SLACK_LIMIT) : 0.0}]
set format {-format full_clock_expanded -fields {input_pin} -digits 3}
puts "\[paths\] $::env(PATHS_DB) $mode $::env(PATHS_CORNER) $::env(PATHS_CHECK), endpoints under $limit ns"

# Open a report section with a line that names it
proc section {name} {
  set file [open $::out a]
  puts $file "section $name"
  close $file
  puts "\[paths\] section $name"
}

# Write the summary of each path group, with the count and sum of the endpoints under the limit
set file [open $out w]
puts $file "report $mode $::env(PATHS_CORNER) $::env(PATHS_CHECK) limit $limit"
foreach group [sta::path_group_names] {
  set paths [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set total 0.0
  set under 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack < $limit} {
      incr under
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst ne ""} {
    puts $file [format "group {%s} worst %.3f total %.3f endpoints %d under %d" $group $worst $total [llength $paths] $under]
  }
}
close $file

# Report every endpoint under the limit, and the worst path of each group
section limit
report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit {*}$format >> $out
section worst
report_checks -path_delay $delay -group_path_count 1 {*}$format >> $out

# Report each clock gate's enable and each SRAM's read, inputs and gate, one path per endpoint
set gates [get_cells -quiet -filter "ref_name =~ *sdlclkp*" *]
if {[llength $gates]} {
  section gates
  report_checks -path_delay $delay -to [get_pins -of_objects $gates -filter "lib_pin_name == GATE"] \
    -group_path_count 100000 -endpoint_path_count 1 {*}$format >> $out
}
set srams [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]
if {[llength $srams]} {
  section sram_read
  report_checks -path_delay $delay -through [get_pins -of_objects $srams -filter "lib_pin_name =~ dout0*"] \
    -group_path_count 100000 -endpoint_path_count 1 {*}$format >> $out
  section sram_input
  set inputs {}
  foreach pattern {addr0* din0* csb0 web0 wmask0*} {
    lappend inputs {*}[get_pins -of_objects $srams -filter "lib_pin_name =~ $pattern"]
  }
  report_checks -path_delay $delay -to $inputs -group_path_count 100000 -endpoint_path_count 1 {*}$format >> $out
}

# Report every path metric register of the equalizer, since its one-cycle recursion keeps the least margin
if {$delay eq "max" && $mode eq "func"} {
  set metric [get_pins -quiet u_mlse.metric*/D]
  if {[llength $metric] == 0} {
    puts "\[paths\] FAIL: no u_mlse.metric register found"
    exit 1
  }
  section metric
  report_checks -path_delay $delay -to $metric -group_path_count 100000 -endpoint_path_count 1 {*}$format >> $out
}

# Report the worst path of each data port
section ports
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input"} {
    if {[get_full_name $port] in {core_clk hclk rf_clk}} continue
    report_checks -path_delay $delay -from $port {*}$format >> $out
  } else {
    report_checks -path_delay $delay -to $port {*}$format >> $out
  }
}

# Report the crossings between hclk and core_clk, one path per endpoint
if {$mode eq "func"} {
  foreach {from to} {hclk core_clk core_clk hclk} {
    section crossing_${from}_$to
    report_checks -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
      -endpoint_path_count 1 {*}$format >> $out
  }
}
puts "\[paths\] wrote $out"
