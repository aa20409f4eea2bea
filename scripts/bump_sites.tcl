# Bump sites of the top's supply

read_db $::env(WSB_DB)
set block [ord::get_db_block]
set pitch 43.2
set pad 7.0

# Collect the M9 straps of each supply net
set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [list [expr {([$wire xMin] + [$wire xMax]) / 2000.0}] \
        [expr {[$wire yMin] / 1000.0}] [expr {[$wire yMax] / 1000.0}]]
    }
  }
  if {![llength [dict get $straps $name]]} {
    utl::error FLW 60 "no M9 strap found on $name"
  }
}

# Bump columns stand one pitch apart from each net's first strap, and a column's bumps one pitch
# apart along it. VDD and VSS rows are offset by half a pitch, so that the two rails' bumps form a
# checkerboard. A pad reaches 7 um either side of its centre, so that it covers the straps of its net
# within that distance (three at the 5.4 um strap pitch), and it feeds each of them at three points.
set lines {}
foreach name {VDD VSS} shift {0.0 0.5} {
  set sorted [lsort -real -index 0 [dict get $straps $name]]
  set points {}
  set bumps 0
  set last [lindex $sorted end 0]
  for {set column [lindex $sorted 0 0]} {$column < $last + 0.001} {set column [expr {$column + $pitch}]} {
    set under {}
    set top 0
    foreach strap $sorted {
      if {abs([lindex $strap 0] - $column) <= $pad + 0.001} {
        lappend under $strap
        set top [expr {max($top, [lindex $strap 2])}]
      }
    }
    # A bump stands where the column's own strap runs under the whole pad, so that no pad reaches
    # past the die's edge or into the notch.
    set centre {}
    foreach strap $under {
      if {abs([lindex $strap 0] - $column) < 0.01} {
        set centre $strap
      }
    }
    if {$centre eq ""} continue
    for {set y [expr {$pitch * (0.5 + $shift)}]} {$y + $pad < $top} {set y [expr {$y + $pitch}]} {
      if {$y - $pad < [lindex $centre 1] || $y + $pad >= [lindex $centre 2]} continue
      foreach strap $under {
        lassign $strap x low high
        if {$y - $pad < $low || $y + $pad >= $high} continue
        foreach offset [list [expr {-$pad}] 0 $pad] {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
      }
      incr bumps
    }
  }
  if {!$bumps} {
    utl::error FLW 61 "no bump site found on $name"
  }
  puts "bumps: $bumps $name bumps on [expr {[llength $points] / 3}] strap crossings"
  lappend lines "sources.$name = \[\n  [join $points ",\n  "],\n\]"
}

set file [open $::env(WSB_OUT) w]
puts $file "# Bump sites of the top's supply, written by scripts/bump_sites.tcl from the top floorplan"
puts $file "# (make bumps). Each bump feeds every M9 strap of its net under the pad at three points.\n"
puts $file "\[power\]"
puts $file [join $lines "\n"]
close $file
