# Flat clock tree figures

source $::env(WSB_ROOT)/checks/flat_load.tcl

# Return the rising clock arrival at a pin in ps, early (min) or late (max)
proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} {
    fail "no clock arrives at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Update the timing, because the constraints left it stale
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Collect the flop clock pins, clock gates and macros aside
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || [string match fake* $cell]} continue
  set flop([get_full_name $pin]) 1
  lappend flops $pin
}
if {[llength $flops] < 10000} {
  fail "only [llength $flops] flop clock pins found"
}
puts "clock: [llength $flops] flops"

# Trace the clock network from the port, and stop at flops, macros and slice taps
# A slice tap is the first pin inside a slice, since the slice pin itself is hierarchical.
set port [sta::get_port_pin [get_ports clk]]
set parent([get_full_name $port]) ""
set pin_of([get_full_name $port]) $port
set drivers [list [lindex [$port vertices] 0]]
set taps {}
while {[llength $drivers]} {
  set driver [lindex $drivers 0]
  set drivers [lrange $drivers 1 end]
  set driver_name [get_full_name [$driver pin]]
  set edges [$driver out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "wire"} continue
    set load [$edge to_pin]
    set name [get_full_name $load]
    set feeds($name) $driver_name
    if {[info exists flop($name)]} {
      lappend below($driver_name) $name
      continue
    }
    if {[regexp {^(u_slice\d)/} $name -> instance]} {
      lappend taps $instance $load
      lappend below($driver_name) $name
      set tap_driver($instance) $driver_name
      continue
    }

    # Go through buffers, inverters and clock gates
    set vertex [lindex [$load vertices] 0]
    set arcs [$vertex out_edge_iterator]
    while {[$arcs has_next]} {
      set arc [$arcs next]
      if {[$arc role] ne "combinational"} continue
      set output [$arc to_pin]
      set output_name [get_full_name $output]
      if {[info exists parent($output_name)]} continue
      set parent($output_name) $driver_name
      set input($output_name) $load
      set pin_of($output_name) $output
      lappend children($driver_name) $output_name
      lappend drivers [lindex [$output vertices] end]
    }
    $arcs finish
  }
  $edges finish
}
if {[llength $taps] < 8} {
  fail "the clock reaches [expr {[llength $taps] / 2}] slices from the port"
}

# Mark every driver whose cone holds a slice tap
proc mark_tap {name} {
  global parent has_tap
  while {$name ne "" && ![info exists has_tap($name)]} {
    set has_tap($name) 1
    set name $parent($name)
  }
}
foreach instance [array names tap_driver] {
  mark_tap $tap_driver($instance)
}

# Insertion delay and skew over every flop
set latest -1e9
set earliest 1e9
set late_min 1e9
foreach pin $flops {
  set name [get_full_name $pin]
  set late($name) [arrival $pin max]
  set early [arrival $pin min]
  if {$late($name) > $latest} {
    set latest $late($name)
    set latest_pin $name
  }
  if {$early < $earliest} {
    set earliest $early
    set earliest_pin $name
  }
  if {$late($name) < $late_min} {
    set late_min $late($name)
  }
}
set skew [expr {$latest - $late_min}]

# Path skew from the timer, where launch and capture share a path
report_clock_skew -setup -digits 1 > $out/skew_setup.rpt
report_clock_skew -hold -digits 1 > $out/skew_hold.rpt
foreach side {setup hold} {
  set handle [open $out/skew_$side.rpt]
  set text [read $handle]
  close $handle
  if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+$side skew" $text -> path_skew($side)]} {
    fail "no $side skew in $out/skew_$side.rpt"
  }
}

# Arrival at the slice taps
set tap_late {}
foreach {instance load} $taps {
  set time [arrival $load max]
  if {![info exists tap_time($instance)] || $time > $tap_time($instance)} {
    set tap_time($instance) $time
  }
}
foreach instance [lsort [array names tap_time]] {
  lappend tap_late $tap_time($instance)
}
set spread [expr {[tcl::mathfunc::max {*}$tap_late] - [tcl::mathfunc::min {*}$tap_late]}]

# Insertion delay inside the slices, from the tap to their flops
set slice_sum 0.0
set slice_count 0
foreach name [array names late u_slice*] {
  regexp {^(u_slice\d)/} $name -> instance
  set slice_sum [expr {$slice_sum + $late($name) - $tap_time($instance)}]
  incr slice_count
}
if {!$slice_count} {
  fail "no flop inside a slice"
}
set slice_mean [expr {$slice_sum / $slice_count}]

# Find the top's local trees, the highest drivers whose cone holds no slice tap
proc cone_flops {name} {
  global children below
  set found [expr {[info exists below($name)] ? $below($name) : {}}]
  if {[info exists children($name)]} {
    foreach child $children($name) {
      lappend found {*}[cone_flops $child]
    }
  }
  return $found
}
set trees {}
foreach name [array names has_tap] {
  if {[info exists below($name)]} {
    set direct [lsearch -all -inline -not -glob $below($name) u_slice*]
    if {[llength $direct]} {
      lappend trees [list "flops on $name" [arrival $pin_of($name) max] $direct]
    }
  }
  if {![info exists children($name)]} continue
  foreach child $children($name) {
    if {[info exists has_tap($child)]} continue
    set cone [cone_flops $child]
    if {[llength $cone]} {
      lappend trees [list [get_full_name $input($child)] [arrival $input($child) max] $cone]
    }
  }
}

# Compare each local tree with the slices
set table [open $out/local_trees.txt w]
puts $table [format "%-70s %6s %9s %9s %9s %9s" "tree root" flops "root (ps)" "mean" "min" "against slices"]
set worst_match 0.0
set worst_tree ""
foreach tree $trees {
  lassign $tree root root_time cone
  set sum 0.0
  set low 1e9
  set high -1e9
  foreach name $cone {
    set latency [expr {$late($name) - $root_time}]
    set sum [expr {$sum + $latency}]
    set low [expr {min($low, $latency)}]
    set high [expr {max($high, $latency)}]
  }
  set mean [expr {$sum / [llength $cone]}]
  set difference [expr {$mean - $slice_mean}]
  puts $table [format "%-70s %6d %9.1f %9.1f %9.1f %+9.1f" $root [llength $cone] $root_time $mean $low $difference]
  if {abs($difference) >= abs($worst_match)} {
    set worst_match $difference
    set worst_tree $root
  }
}
close $table

# Report and judge
set summary [open $out/summary.txt w]
set lines [list \
  [format "clock %s: insertion delay %.1f ps late at %s, %.1f ps early at %s" $corner $latest $latest_pin $earliest $earliest_pin] \
  [format "clock %s: skew over %d flops %.1f ps (late arrivals), path skew %.1f ps setup, %.1f ps hold" \
    $corner [llength $flops] $skew $path_skew(setup) $path_skew(hold)] \
  [format "clock %s: slice taps %s ps, spread %.1f ps" $corner [join [lmap time $tap_late {format %.1f $time}] " "] $spread] \
  [format "clock %s: slice insertion from the tap %.1f ps mean, %d local trees at the top, worst %+.1f ps at %s" \
    $corner $slice_mean [llength $trees] $worst_match $worst_tree]]
set verdict PASS
if {$latest > 600} {
  lappend lines "clock $corner: insertion delay above 600 ps"
  set verdict FAIL
}
if {$skew > 100} {
  lappend lines "clock $corner: skew above 100 ps"
  set verdict FAIL
}
if {$corner eq "slow" && $spread > 20} {
  lappend lines "clock $corner: tap spread above 20 ps"
  set verdict FAIL
}
if {abs($worst_match) > 20} {
  lappend lines "clock $corner: a local tree differs from the slices by more than 20 ps"
  set verdict FAIL
}
lappend lines "clock $corner: $verdict"
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary
if {$verdict ne "PASS"} {
  exit 1
}
