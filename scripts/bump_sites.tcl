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

# Place a bump on every second strap of a net, one pitch apart along it
# VDD and VSS columns alternate and their rows are offset by half a pitch, so that the two rails'
# bumps form a checkerboard. Each bump feeds its strap at three points under the pad.
set lines {}
foreach name {VDD VSS} shift {0.0 0.5} {
  set points {}
  set column 0
  foreach strap [lsort -real -index 0 [dict get $straps $name]] {
    lassign $strap x low high
    if {$column % 2 == 0} {
      for {set y [expr {$pitch * (0.5 + $shift)}]} {$y + $pad < $high} {set y [expr {$y + $pitch}]} {
        if {$y - $pad < $low} continue
        foreach offset [list [expr {-$pad}] 0 $pad] {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
      }
    }
    incr column
  }
  puts "bumps: [expr {[llength $points] / 3}] $name bumps"
  lappend lines "sources.$name = \[\n  [join $points ",\n  "],\n\]"
}

set file [open $::env(WSB_OUT) w]
puts $file "# Bump sites of the top's supply, written by scripts/bump_sites.tcl from the top floorplan"
puts $file "# (make bumps). Each bump feeds its M9 strap at three points under the pad.\n"
puts $file "\[power\]"
puts $file [join $lines "\n"]
close $file
