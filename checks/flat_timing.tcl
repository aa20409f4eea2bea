# Flat timing across both levels

source $::env(WSB_ROOT)/checks/flat_load.tcl

# Find the flat loads behind a slice pin, inside the slice for an input and outside for an output
proc pin_loads {pin instance} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set leaf [lmap port [get_ports -quiet -of_objects $net] {sta::get_port_pin $port}]
  foreach other [get_pins -quiet -of_objects $net] {
    if {![get_property $other is_hierarchical]} {
      lappend leaf $other
    }
  }
  if {![llength $leaf]} {
    return {}
  }

  # Walk back to the driver, then forward along every wire
  set vertex [lindex [[lindex $leaf 0] vertices] end]
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      set vertex [lindex [[$edge from_pin] vertices] end]
    }
  }
  $edges finish
  set inside [expr {[get_property $pin direction] eq "input"}]
  set loads {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "wire"} continue
    set load [$edge to_pin]
    if {[string match $instance/* [get_full_name $load]] == $inside} {
      lappend loads [lindex [$load vertices] 0]
    }
  }
  $edges finish
  return $loads
}

# Return the worst slack over the loads, or an empty string where no path is timed
proc worst_slack {loads side} {
  set worst ""
  foreach vertex $loads {
    set path [sta::vertex_worst_slack_path $vertex $side]
    if {$path eq "NULL" || $path eq ""} continue
    set slack [sta::time_sta_ui [$path slack]]
    if {abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Report design slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "no timed path in the $mode mode"
}
set summary [open $out/summary.txt w]
set line [format "flat %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  $corner $mode $setup $setup_tns $hold $hold_tns]
puts $line
puts $summary $line

# Write the worst paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/hold.rpt
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.txt

# Measure every slice pin
set table [open $out/slice_pins.txt w]
puts $table [format "%-24s %s" pin "[join [lmap instance $slices {format %9s $instance}]] setup, then hold (ps)"]
set ports {}
set untimed {}
foreach pin [get_pins u_slice0/*] {
  set port [string range [get_full_name $pin] [string length u_slice0/] end]
  if {$port eq "clk"} continue
  set row {}
  foreach side {max min} {
    foreach instance $slices {
      set slack [worst_slack [pin_loads [get_pins $instance/$port] $instance] $side]
      if {$slack eq ""} {
        if {$port ni $untimed} {
          lappend untimed $port
        }
        lappend row [format %9s none]
        continue
      }
      lappend row [format %9.1f $slack]
      if {![info exists worst_pin($side)] || $slack < $worst_value($side)} {
        set worst_pin($side) $instance/$port
        set worst_value($side) $slack
      }
      set bus [regsub {\[\d+\]$} $port {[*]}]
      set key $bus,$side,$instance
      if {![info exists bus_slack($key)] || $slack < $bus_slack($key)} {
        set bus_slack($key) $slack
      }
      if {$bus ni $ports} {
        lappend ports $bus
      }
    }
  }
  puts $table [format "%-24s %s" $port [join $row]]
}
close $table
puts "flat: slack at every slice pin written to $out/slice_pins.txt"

# Check the worst pin of each side against the timer's own path through it
foreach side {max min} {
  if {![info exists worst_pin($side)]} {
    fail "no slice pin has a timed $side path"
  }
  set ends [find_timing_paths -through [get_pins $worst_pin($side)] -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    fail "the timer finds no $side path through $worst_pin($side)"
  }
  set slack [tcl::mathfunc::min {*}[lmap end $ends {sta::time_sta_ui [$end slack]}]]
  if {abs($slack - $worst_value($side)) > 0.05} {
    fail [format "slack through %s is %.1f ps by its loads and %.1f ps by the timer" $worst_pin($side) \
      $worst_value($side) $slack]
  }
  puts [format "flat: worst %s slack through a slice pin %.1f ps at %s, as the timer reports" \
    [dict get {max setup min hold} $side] $slack $worst_pin($side)]
}

# Summarize the slice pins by port
set header [format "%-18s %s | %s" port \
  [join [lmap instance $slices {format %8s $instance}]] [join [lmap instance $slices {format %8s $instance}]]]
foreach handle [list stdout $summary] {
  puts $handle "worst slack through each slice port (ps), setup | hold"
  puts $handle $header
  foreach bus [lsort $ports] {
    set row {}
    foreach side {max min} {
      set cells {}
      foreach instance $slices {
        if {[info exists bus_slack($bus,$side,$instance)]} {
          lappend cells [format %8.1f $bus_slack($bus,$side,$instance)]
        } else {
          lappend cells [format %8s none]
        }
      }
      lappend row [join $cells]
    }
    puts $handle [format "%-18s %s | %s" $bus {*}$row]
  }
  puts $handle "slice pins with no timed path in some slice: [expr {[llength $untimed] ? [join $untimed] : "none"}]"
}

# Judge
set verdict PASS
if {$setup < 0 || $hold < 0} {
  set verdict FAIL
}
puts $summary "flat $corner $mode: $verdict"
close $summary
puts "flat $corner $mode: $verdict"
if {$verdict ne "PASS"} {
  exit 1
}
