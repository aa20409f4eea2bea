# Flat timing across both levels

source $::env(WSB_ROOT)/checks/flat_load.tcl

# Return the timer's worst slack of the paths through a pin, with pessimism removal, or an empty
# string where no path is timed
proc through_slack {pin side} {
  set worst ""
  foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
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
# A slice pin is a hierarchical pin, which the timer keeps no slack for. Every path through an input
# pin ends at one of the net's loads inside the slice, and every path through an output pin at one of
# its loads outside, so the pin's slack is the worst slack at those leaf pins (or top ports), which the
# timer gives at once. The worst pins of each side are then timed again by the paths through them,
# with clock reconvergence pessimism removed as in the WNS, and the two must agree within 1 ps.
set design_worst(max) $setup
set design_worst(min) $hold
set table [open $out/slice_pins.txt w]
puts $table "slack through each slice pin (ps): setup of u_slice0 to u_slice3, then hold of u_slice0 to u_slice3"
set ports {}
set untimed {}
set measured 0
set start_time [clock seconds]

# Return the worst slack of a side at the leaf pins and ports beyond a slice pin, or an empty string
proc beyond_slack {instance port side} {
  set hpin [get_pins $instance/$port]
  set direction [get_property $hpin direction]
  set net [get_nets -quiet -of_objects $hpin]
  if {$net eq ""} {
    return ""
  }
  set worst ""
  set prefix $instance/
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_hierarchical]} continue
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      # an output port is a load outside every slice
      if {$direction ne "output" || [get_property $pin direction] ne "output"} continue
    } else {
      if {[get_property $pin direction] ne "input"} continue
      set inside [string equal -length [string length $prefix] $prefix $name]
      if {($direction eq "input") != $inside} continue
    }
    set slack [get_property $pin [dict get {max slack_max min slack_min} $side]]
    if {$slack eq "" || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  $pins finish
  return $worst
}

foreach pin [get_pins u_slice0/*] {
  set port [string range [get_full_name $pin] [string length u_slice0/] end]
  if {$port eq "clk"} continue
  set row {}
  foreach side {max min} {
    foreach instance $slices {
      set slack [beyond_slack $instance $port $side]
      if {$slack eq ""} {
        if {$port ni $untimed} {
          lappend untimed $port
        }
        lappend row [format %9s none]
        continue
      }
      incr measured
      lappend row [format %9.1f $slack]
      lappend pin_slacks($side) [list $slack $instance/$port]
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
  if {$measured % 800 < 8} {
    puts "flat: $measured pin slacks read after [expr {[clock seconds] - $start_time}] s"
    flush stdout
  }
}
close $table
puts "flat: $measured pin slacks read in [expr {[clock seconds] - $start_time}] s, written to $out/slice_pins.txt"

# Time the 20 worst pins of each side by the paths through them
foreach side {max min} {
  if {![info exists pin_slacks($side)]} {
    fail "no slice pin has a timed $side path"
  }
  set sorted [lsort -real -index 0 $pin_slacks($side)]
  lassign [lindex $sorted 0] worst_value($side) worst_pin($side)
  set largest 0.0
  foreach entry [lrange $sorted 0 19] {
    lassign $entry slack name
    set paths [through_slack [get_pins $name] $side]
    if {$paths eq ""} {
      fail "$name: the timer finds no $side path through the pin, whose loads have $slack ps"
    }
    set difference [expr {abs($paths - $slack)}]
    if {$difference > 1.0} {
      fail [format "%s: %s slack %.1f ps through the pin but %.1f ps at its loads" $name $side $paths $slack]
    }
    if {$paths < $design_worst($side) - 0.05} {
      fail [format "%s: %s slack %.1f ps lies below the design's worst %.1f ps" $name $side $paths $design_worst($side)]
    }
    set largest [expr {max($largest, $difference)}]
  }
  puts [format "flat: the 20 worst %s pins timed through the pin agree within %.2f ps" \
    [dict get {max setup min hold} $side] $largest]
  puts [format "flat: worst %s slack through a slice pin %.1f ps at %s" \
    [dict get {max setup min hold} $side] $worst_value($side) $worst_pin($side)]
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
