# Long top paths

source $::env(WSB_ROOT)/flow/scripts/open.tcl

read_corner_libraries {slow}
read_db $::env(WSB_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints wagga_sb
estimate_parasitics -placement
set limit $::env(WSB_WIRE_LIMIT)

# Return a pin's or port's location in database units
proc pin_location {pin} {
  set object [sta::sta_to_db_pin $pin]
  if {$object eq "NULL"} {
    set object [sta::sta_to_db_port [sta::pin_port $pin]]
    lassign [$object getFirstPinLocation] found x y
  } else {
    lassign [$object getAvgXY] found x y
  }
  if {!$found} {
    utl::error FLW 90 "no location for [get_full_name $pin]"
  }
  return [list $x $y]
}

# Return the unit of a path's start or end: the slice, the port group, or the first two levels of
# the register's name (the first alone for a register of the top itself)
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_slice\d)/} $name -> unit]} { return $unit }
  if {[regexp {^([a-z]+\d?)_} $name -> unit] && [llength [get_ports -quiet $name]]} { return "port $unit" }
  set parts [split [lindex [split $name /] 0] .]
  set unit [join [lrange $parts 0 [expr {[llength $parts] > 2 ? 1 : 0}]] .]
  if {[string match *u_issue_queue* $name]} { append unit .u_issue_queue }
  regsub {\$.*$} $unit {} unit
  return $unit
}

# Measure the wire of the worst path to every endpoint
# The wire of a path is the sum, over its nets, of the Manhattan distance from the driver to the
# load that the path passes through, so that a net's other loads do not count.
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  utl::error FLW 91 "no timing paths found"
}
puts "long paths: [llength $ends] endpoints"
set rows {}
foreach end $ends {
  set pins [[$end path] pins]
  set wire 0.0
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set load [lindex $pins [expr {$index - 1}]]
    set driver [lindex $pins $index]
    set net [get_nets -quiet -of_objects $load]
    if {$net eq "" || $net eq "NULL" || $net ne [get_nets -quiet -of_objects $driver]} continue
    lassign [pin_location $load] load_x load_y
    lassign [pin_location $driver] driver_x driver_y
    set wire [expr {$wire + (abs($load_x - $driver_x) + abs($load_y - $driver_y)) / 1000.0}]
  }
  if {$wire < $limit} continue
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  lappend rows [list $wire [get_property $end slack] $start $finish]
}

# Write the paths, longest first, and a summary by pair of units
set file [open $::env(WSB_REPORT) w]
puts $file "Paths with at least $limit um of wire in one cycle, worst path to each endpoint, slow corner"
puts $file "[llength $rows] of [llength $ends] endpoints"
puts $file ""
puts $file [format "%-44s %-44s %6s %9s %11s" "From unit" "To unit" "Paths" "Wire (um)" "Slack (ps)"]
set groups [dict create]
foreach row $rows {
  lassign $row wire slack start finish
  dict lappend groups [list [unit_of $start] [unit_of $finish]] $row
}
set summary {}
dict for {key members} $groups {
  set longest [tcl::mathfunc::max {*}[lmap member $members {lindex $member 0}]]
  set worst [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
  lappend summary [list {*}$key [llength $members] $longest $worst]
}
foreach line [lsort -real -decreasing -index 3 $summary] {
  lassign $line from to count longest worst
  puts $file [format "%-44s %-44s %6d %9.1f %11.1f" $from $to $count $longest $worst]
}
puts $file ""
puts $file [format "%9s %11s  %s" "Wire (um)" "Slack (ps)" "Startpoint and endpoint"]
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row wire slack start finish
  puts $file [format "%9.1f %11.1f  %s -> %s" $wire $slack $start $finish]
}
close $file
puts "long paths: [llength $rows] endpoints with at least $limit um of wire, in $::env(WSB_REPORT)"
