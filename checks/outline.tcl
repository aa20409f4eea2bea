# Outline and utilization of the L

set out $::env(WSB_OUT)
set report [open $out/outline.txt w]

# Stop the session with a message and a failing exit code
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Print a line and keep it in the report
proc say {line} {
  global report
  puts $line
  puts $report $line
}

# Return the corners of an odb polygon in um, without the closing point
proc corners {polygon micron} {
  set points [$polygon getPoints]
  set found {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend found [list [expr {[$point getX] / double($micron)}] [expr {[$point getY] / double($micron)}]]
  }
  if {[lindex $found 0] eq [lindex $found end]} {
    set found [lrange $found 0 end-1]
  }
  return $found
}

# Return the area of a polygon by the shoelace formula
proc polygon_area {points} {
  set sum 0.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    set sum [expr {$sum + $x1 * $y2 - $x2 * $y1}]
  }
  return [expr {abs($sum) / 2}]
}

# Read the outline that the floorplan script sets
set script [expr {[info exists ::env(WSB_FLOORPLAN)] ? $::env(WSB_FLOORPLAN) : "$::env(WSB_ROOT)/flow/wagga_sb/floorplan.tcl"}]
set handle [open $script]
set text [read $handle]
close $handle
foreach name {width height notch_x notch_y margin} {
  if {![regexp -line "^set $name (\[0-9.\]+)\\s*$" $text -> value($name)]} {
    fail "$script sets no $name"
  }
}
set expected [list {0 0} [list $value(width) 0] [list $value(width) $value(notch_y)] \
  [list $value(notch_x) $value(notch_y)] [list $value(notch_x) $value(height)] [list 0 $value(height)]]

# Read the top
set database $::env(WSB_TOP_DB)
if {![file readable $database]} {
  fail "database $database is missing"
}
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [corners [$block getDieAreaPolygon] $micron]
set core [corners [$block getCoreAreaPolygon] $micron]
puts "outline: die corners $die"

# Compare the die with the L, corner by corner in any order of traversal
set matched 1
if {[llength $die] != [llength $expected]} {
  set matched 0
}
foreach corner $expected {
  set found 0
  foreach point $die {
    if {abs([lindex $point 0] - [lindex $corner 0]) < 0.0005 && abs([lindex $point 1] - [lindex $corner 1]) < 0.0005} {
      set found 1
    }
  }
  if {!$found} {
    set matched 0
  }
}
if {!$matched} {
  fail "the die $die is not the L of the floorplan script, $expected"
}

# Measure the outline
set box [$block getDieArea]
set box_area [expr {double([$box dx]) * [$box dy] / $micron / $micron}]
set l_area [polygon_area $die]
set core_area [polygon_area $core]
# The core polygon follows the rows, so it has a step at every row along the notch.
if {$l_area <= 0 || $core_area <= 0 || $core_area >= $l_area} {
  fail "the core area $core_area um2 can't be read against the L of $l_area um2"
}

# Sum the contents of a block: standard cells without fill, tap and decap, and macros by master
proc contents {block} {
  set micron [$block getDbUnitsPerMicron]
  set sums [dict create cells 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      dict set sums $name [expr {([dict exists $sums $name] ? [dict get $sums $name] : 0) + $area}]
      continue
    }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $name] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    dict set sums cells [expr {[dict get $sums cells] + $area}]
  }
  return $sums
}
set top [contents $block]
foreach master {wsb_slice fakeram7_256x256} {
  if {![dict exists $top $master]} {
    fail "the top holds no $master"
  }
}

# Read the slice for its own contents
set slice_database $::env(WSB_SLICE_DB)
if {![file readable $slice_database]} {
  fail "database $slice_database is missing"
}
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $slice_database
set slice [contents [[$slice_db getChip] getBlock]]
set register_files 0.0
dict for {master area} $slice {
  if {[string match fakeregfile_* $master]} {
    set register_files [expr {$register_files + $area}]
  }
}
if {$register_files == 0} {
  fail "the slice holds no register file"
}

# Report
set macros [expr {[dict get $top wsb_slice] + [dict get $top fakeram7_256x256]}]
set placed [expr {[dict get $top cells] + $macros}]
set flat [expr {[dict get $top cells] + [dict get $top fakeram7_256x256] + \
  4 * ([dict get $slice cells] + $register_files)}]
say [format "%-44s %10s" figure value]
say [format "%-44s %10.1f" "die_area_um2, bounding box" $box_area]
say [format "%-44s %10.1f" "L, die area (um2)" $l_area]
say [format "%-44s %10.1f" "L, core area (um2)" $core_area]
say [format "%-44s %10.1f" "top standard cells (um2)" [dict get $top cells]]
say [format "%-44s %10.1f" "slices at their LEF area (um2)" [dict get $top wsb_slice]]
say [format "%-44s %10.1f" "plane buffers (um2)" [dict get $top fakeram7_256x256]]
say [format "%-44s %10.1f" "slice standard cells, one slice (um2)" [dict get $slice cells]]
say [format "%-44s %10.1f" "slice register files, one slice (um2)" $register_files]
say [format "%-44s %9.1f%%" "utilization, slices as blocks" [expr {100 * $placed / $core_area}]]
say [format "%-44s %9.1f%%" "utilization, slices by their contents" [expr {100 * $flat / $core_area}]]
say "cells: standard cells without fill, tap and decap"
say "outline: PASS"
close $report
