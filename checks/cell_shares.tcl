# SLVT and hold-buffer shares

set out $::env(WSB_OUT)
set report [open $out/cell_shares.txt w]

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

# Count the standard cells of one database, read into a database of its own
# Fill, tap and decap cells are left out, and so are macros (register files, plane buffers, slices).
# repair_timing -hold names its buffers hold<N>, and the delay cells HB* count as hold buffers
# wherever they stand.
proc count_level {database} {
  if {![file readable $database]} {
    fail "database $database is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  set micron [$block getDbUnitsPerMicron]
  set counts [dict create cells 0 area 0.0 SL 0 L 0 R 0 hold_cells 0 hold_area 0.0 named 0 delay 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isPad]} continue
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $name] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
      fail "cell [$inst getName] of $name has no known threshold flavor"
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    dict incr counts $flavor
    set named [string match hold* [$inst getName]]
    set delay [string match HB* $name]
    if {$named || $delay} {
      dict incr counts hold_cells
      dict set counts hold_area [expr {[dict get $counts hold_area] + $area}]
    }
    dict incr counts named $named
    dict incr counts delay $delay
  }
  if {[dict get $counts cells] == 0} {
    fail "$database holds no standard cell"
  }
  odb::dbDatabase_destroy $db
  return $counts
}

# Count each level
set levels [dict create]
foreach {level database} [list wsb_slice $::env(WSB_SLICE_DB) wagga_sb $::env(WSB_TOP_DB)] {
  puts "cell shares: reading $database"
  dict set levels $level [count_level $database]
}

# Add the levels, the slice four times
set total [dict create]
foreach {level copies} {wsb_slice 4 wagga_sb 1} {
  dict for {key value} [dict get $levels $level] {
    dict set total $key [expr {([dict exists $total $key] ? [dict get $total $key] : 0) + $copies * $value}]
  }
}
dict set levels "all levels" $total

# Report
say [format "%-12s %8s %8s %7s %7s %7s %11s %8s %8s %11s %7s" level cells SLVT "SLVT %" "LVT %" "RVT %" \
  "area (um2)" "hold" "hold<N>" "hold (um2)" "hold %"]
dict for {level counts} $levels {
  dict with counts {
    say [format "%-12s %8d %8d %7.2f %7.2f %7.2f %11.1f %8d %8d %11.1f %7.2f" $level $cells $SL \
      [expr {100.0 * $SL / $cells}] [expr {100.0 * $L / $cells}] [expr {100.0 * $R / $cells}] $area \
      $hold_cells $named $hold_area [expr {100.0 * $hold_area / $area}]]
  }
}
say "cells: standard cells without fill, tap and decap; the slice counts four times in all levels"
say "hold buffers: instances named hold<N> and every HB* delay cell"

# Judge
set slvt [expr {100.0 * [dict get $total SL] / [dict get $total cells]}]
set hold [expr {100.0 * [dict get $total hold_area] / [dict get $total area]}]
set verdict PASS
if {$slvt > 32} {
  say [format "SLVT share %.2f%% is above 32%%" $slvt]
  set verdict FAIL
}
dict for {level counts} $levels {
  set share [expr {100.0 * [dict get $counts hold_area] / [dict get $counts area]}]
  if {$share > 10} {
    say [format "hold-buffer share of %s %.2f%% is above 10%%" $level $share]
    set verdict FAIL
  }
}
say [format "cell shares: SLVT %.2f%% of cells, hold buffers %.2f%% of cell area, %s" $slvt $hold $verdict]
close $report
if {$verdict ne "PASS"} {
  exit 1
}
