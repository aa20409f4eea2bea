# Rail reach of the top's rows

read_db $::env(WSB_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report $::env(WSB_REPORT)

# Allow no point of a row more than two M5 pitches (10.8 um) from a stack to its net's strap. At the
# top's mean load of 1.1 uA for each um of rail, and 28 ohm/um for M1 and M2 together, a rail end fed
# from one side drops 1.5e-5 V times the square of its length in um, which is 1.7 mV at 10.8 um.
set limit 10.8

proc fail {message} {
  puts "FAIL rail check could not run: $message"
  exit 2
}

proc via_layers {wire} {
  set via [$wire getTechVia]
  if {$via eq "NULL"} {
    set via [$wire getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Collect each net's rails and its stacks from M2 to M5, both by the y of their centre
# A stack counts where cuts of V2, V3 and V4 of the net stand at one place.
set rails {}
set stacks {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "no net $name" }
  set cuts {}
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      if {[$wire isVia]} {
        dict lappend cuts [join [via_layers $wire] -] [list $x $y]
      } elseif {[[$wire getTechLayer] getName] in {M1 M2} && [$wire getDX] > [$wire getDY]} {
        dict lappend rails $name,$y [list [$wire xMin] [$wire xMax]]
        incr count
      }
    }
  }
  foreach layers {M2-M3 M3-M4 M4-M5} {
    if {![dict exists $cuts $layers]} { fail "$name has no $layers cut" }
  }
  if {!$count} { fail "$name has no M1 or M2 rail" }
  set upper [dict create]
  foreach point [dict get $cuts M3-M4] { dict set upper $point 1 }
  set top [dict create]
  foreach point [dict get $cuts M4-M5] { dict set top $point 1 }
  set found 0
  foreach point [dict get $cuts M2-M3] {
    if {[dict exists $upper $point] && [dict exists $top $point]} {
      dict lappend stacks $name,[lindex $point 1] [lindex $point 0]
      incr found
    }
  }
  if {!$found} { fail "$name has no stack from M2 to M5" }
  puts "rails: $name has $count rail wires and $found stacks from M2 to M5"
}

# Return the stretches of a net's rail along a row edge that overlap the row, merged over touching
# wires, each with the stacks on it
proc rail_stretches {name y x0 x1} {
  set pieces {}
  set xs {}
  for {set key [expr {$y - 20}]} {$key <= $y + 20} {incr key} {
    if {[dict exists $::rails $name,$key]} { lappend pieces {*}[dict get $::rails $name,$key] }
    if {[dict exists $::stacks $name,$key]} { lappend xs {*}[dict get $::stacks $name,$key] }
  }
  set merged {}
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece left right
    if {[llength $merged] && $left <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $right)}]
    } else {
      lappend merged $piece
    }
  }
  set stretches {}
  foreach piece $merged {
    lassign $piece left right
    if {$right < $x0 || $left > $x1} continue
    set on {}
    foreach x $xs {
      if {$x >= $left && $x <= $right} { lappend on $x }
    }
    lappend stretches [list $left $right [lsort -integer $on]]
  }
  return $stretches
}

# Return the stacks inside a row segment and the furthest distance from a point of it to the nearest
# stack along its rail, or none where a part of the segment has no rail or its rail no stack
proc reach {name y x0 x1} {
  set inside 0
  set far 0
  set covered 0
  foreach stretch [rail_stretches $name $y $x0 $x1] {
    lassign $stretch left right xs
    set a [expr {max($left, $x0)}]
    set b [expr {min($right, $x1)}]
    set covered [expr {$covered + $b - $a}]
    if {![llength $xs]} {
      return [list $inside none]
    }
    foreach x $xs {
      if {$x >= $x0 && $x <= $x1} { incr inside }
    }
    if {[lindex $xs 0] > $a} { set far [expr {max($far, [lindex $xs 0] - $a)}] }
    if {[lindex $xs end] < $b} { set far [expr {max($far, $b - [lindex $xs end])}] }
    foreach low [lrange $xs 0 end-1] high [lrange $xs 1 end] {
      set low [expr {max($low, $a)}]
      set high [expr {min($high, $b)}]
      if {$high > $low} { set far [expr {max($far, ($high - $low) / 2.0)}] }
    }
  }
  if {$covered < $x1 - $x0} {
    return [list $inside none]
  }
  return [list $inside [expr {$far / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Measure both rails of each row segment
set file [open $report w]
puts $file [format "%-26s %9s %9s %9s  %-4s %6s %7s  %-4s %6s %7s" row x0 x1 y \
  net stacks far net stacks far]
set segments 0
set misses 0
set worst {VDD {-1 {}} VSS {-1 {}}}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set line [format "%-26s %9.3f %9.3f %9.3f" [$row getName] [expr {$x0 / double($units)}] \
    [expr {$x1 / double($units)}] [expr {[$box yMin] / double($units)}]]
  set result {}
  foreach y [list [$box yMin] [$box yMax]] {
    foreach name {VDD VSS} {
      if {[llength [rail_stretches $name $y $x0 $x1]]} {
        dict set result $name [reach $name $y $x0 $x1]
      }
    }
  }
  set miss 0
  foreach name {VDD VSS} {
    if {![dict exists $result $name]} {
      dict set result $name {0 none}
    }
    lassign [dict get $result $name] inside far
    set shown [expr {$far eq "none" ? "none" : [format %.2f $far]}]
    append line [format "  %-4s %6d %7s" $name $inside $shown]
    if {$far eq "none" || $far > $limit} {
      set miss 1
    }
    set before [lindex [dict get $worst $name] 0]
    if {$before ne "none" && ($far eq "none" || $far > $before)} {
      dict set worst $name [list $far [$row getName] $x0 $x1 [$box yMin]]
    }
  }
  if {$miss} {
    incr misses
    append line "  MISS"
  }
  puts $file $line
  incr segments
  if {$segments % 500 == 0} { puts "rails: $segments row segments measured" }
}
close $file
if {!$segments} { fail "no rows" }

# Report the worst segment of each net
puts "rails: $segments row segments measured, listed in $report"
foreach name {VDD VSS} {
  lassign [dict get $worst $name] far row x0 x1 y
  puts [format "rails: %s furthest point %s um from a stack, row %s at x %.3f to %.3f, y %.3f" $name \
    [expr {$far eq "none" ? "none (no stack)" : [format %.2f $far]}] $row [expr {$x0 / double($units)}] \
    [expr {$x1 / double($units)}] [expr {$y / double($units)}]]
}
if {$misses} {
  puts "rail check FAILED: $misses row segments have a rail without a stack to an M5 strap within $limit um"
  exit 1
}
puts "rail check PASSED: both rails of every row segment reach an M5 strap of their net within $limit um"
exit 0
