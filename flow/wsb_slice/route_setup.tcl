# Slice routing settings, sourced by the routing stage before global route

# Return the index of the first value above a limit in a sorted list
proc first_above {values limit} {
  set low 0
  set high [llength $values]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $values $middle] > $limit} {
      set high $middle
    } else {
      set low [expr {$middle + 1}]
    }
  }
  return $low
}

# Return the share of a layer's track length that the supply nets block
# A track counts as blocked where a supply shape, grown by the layer's spacing and half a wire,
# covers it, and also in every gap shorter than two rows between such shapes, because the via
# stacks under a strap stand at every rail and leave no room for a wire along the strap.
proc supply_blockage {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [lsort -integer -unique [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
  set core [$block getCoreArea]
  if {$vertical} {
    lassign [list [$core xMin] [$core xMax] [$core yMin] [$core yMax]] cross_low cross_high along_low along_high
  } else {
    lassign [list [$core yMin] [$core yMax] [$core xMin] [$core xMax]] cross_low cross_high along_low along_high
  }
  set grow [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set gap [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  # Collect the supply shapes on the layer, vias included
  set shapes {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          lassign [$box getViaXY] x y
          foreach part [$via getBoxes] {
            if {[$part getTechLayer] ne $layer} continue
            lappend shapes [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
              [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
          }
        } elseif {[$box getTechLayer] eq $layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Sort the grown shapes onto the tracks that they cover
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    if {$vertical} {
      lassign [list $x0 $x1 $y0 $y1] low high start end
    } else {
      lassign [list $y0 $y1 $x0 $x1] low high start end
    }
    set low [expr {$low - $grow}]
    set high [expr {$high + $grow}]
    set start [expr {max($along_low, $start - $grow)}]
    set end [expr {min($along_high, $end + $grow)}]
    if {$high < $cross_low || $low > $cross_high || $end <= $start} continue
    for {set index [first_above $tracks $low]} {$index < [llength $tracks]} {incr index} {
      set track [lindex $tracks $index]
      if {$track >= $high} break
      lappend covered($track) [list $start $end]
    }
  }

  # Add up the blocked length of each track
  set blocked 0
  set total 0
  foreach track $tracks {
    if {$track < $cross_low || $track > $cross_high} continue
    set total [expr {$total + $along_high - $along_low}]
    if {![info exists covered($track)]} continue
    set reach $along_low
    foreach piece [lsort -integer -index 0 $covered($track)] {
      lassign $piece start end
      if {$start - $reach < $gap} {
        set start $reach
      }
      if {$end > $reach} {
        set blocked [expr {$blocked + $end - max($start, $reach)}]
        set reach $end
      }
    }
    if {$along_high - $reach < $gap} {
      set blocked [expr {$blocked + $along_high - $reach}]
    }
  }
  return [expr {double($blocked) / $total}]
}

# Route the clock nets without non-default rules
# The tree builder gives its nets double spacing (249 nets on release build r4's slice). There the
# detailed route held one M2 spacing violation from its 16th to its 46th iteration at x 5.6 um,
# y 36.8 um: the root net of an arrival slot's gated tree, with its double spacing, reaching the input
# of a tree buffer 0.17 um from the pins of a logic cell. The slice's clock nets are at most about
# 100 um long, so they are routed at the default spacing, as the top's local trees are.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "route: non-default rules taken off $ndr_nets nets"

# Reserve room for the power grid
# The global router takes the straps and their via stacks off its resources before it derates them,
# so with the platform's 25% on top of that the grid was reserved twice. From straps every 5.4 um to
# every 2.7 um its M3 and M5 resources fell by 7.8% and 9.5%, as the blockage measured here predicts,
# and an earlier build with straps every 2.7 um overflowed in the incremental route after repair.
# Each layer therefore keeps the platform's 25% in all, the measured share of the grid included.
foreach layer {M3 M4 M5} {
  set share [supply_blockage $layer]
  set adjustment [expr {max(0.0, 1.0 - 0.75 / (1.0 - $share))}]
  set_global_routing_layer_adjustment $layer [format %.3f $adjustment]
  puts [format "route: %s supply blockage %.1f %%, layer adjustment %.3f" $layer [expr {100 * $share}] $adjustment]
}

# Margins of the repair on global route parasitics
# Of a 10 ps hold margin, legalization, the incremental route and extraction left -0.4 ps at
# sign-off, and flat timing reads hold inside a slice 4 to 6 ps worse than the slice alone, so the
# slice repairs hold to 20 ps. The hold buffers on the arrival inputs also lie on the paths into the
# queues' clock gates, whose clock pins are about 150 ps earlier than the flops. With no setup margin
# the repair left those paths at -12.1 ps after legalization and the incremental route, so hold
# repair keeps 10 ps of setup slack.
set setup_margin 10
set hold_margin 20

# Repair hold with the smallest delay cell
# Hold repair takes the HB cell with the most delay for its area, HB4xp67 (0.102 um2), and puts one
# on each endpoint short of the margin. Most of the slice's endpoints here are shift paths 0 to 10 ps
# short, which HB1xp67 (0.058 um2, 12 to 16 ps at FF) covers. On the tree-stage database of the
# eighth pass's release build (trial hb1) the repair at global route put in 4,398 HB1xp67 in place of
# 4,381 HB4xp67, the hold cells fell from 12.24% to 8.65% of the cell area, and the repair ended at
# -3.7 ps of setup and +13.3 ps of hold at FF (HB4xp67: -13.1 and +11.7 ps). The tree stage keeps
# every HB cell: its misses are larger, and with HB1xp67 alone it put in 2,818 cells in place of
# 1,407, after which the slice's first global route overflowed (86 edges on M2 and M4).
set hold_cells {HB1xp67}
