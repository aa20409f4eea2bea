# Top clock H-tree

# Sort the clock sinks
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set slice_pins {}
set buffer_pins {}
set top_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "wsb_slice"} {
    lappend slice_pins $iterm
  } elseif {[$master isBlock]} {
    lappend buffer_pins $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend top_pins $iterm
  }
}
if {[llength $slice_pins] != 4 || [llength $buffer_pins] != 4} {
  utl::error FLW 40 "expected four slice and four plane buffer clock pins on clk"
}
foreach iterm [concat $slice_pins $buffer_pins $top_pins] {
  $iterm disconnect
}
puts "cts: [llength $top_pins] top sinks, 4 slices and 4 plane buffers taken off clk"

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a clock buffer centred on a point and return it
proc add_clock_buffer {name cell x y input output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# H-tree geometry
# The west slices face south and the east slices north, so their clock pins lie in two rows either
# side of the band under the notch. The branch runs midway between the rows, and each pair of
# slices is fed from the midpoint of its two pins, so that all four paths are the same length.
set taps {}
foreach iterm $slice_pins {
  lappend taps [concat [pin_center $iterm] [list $iterm]]
}
set taps [lsort -integer -index 0 $taps]
lassign [lindex $taps 0] west0_x west_y
lassign [lindex $taps 1] west1_x
lassign [lindex $taps 2] east0_x east_y
lassign [lindex $taps 3] east1_x
set branch_y [expr {($west_y + $east_y) / 2}]
set west_x [expr {($west0_x + $west1_x) / 2}]
set east_x [expr {($east0_x + $east1_x) / 2}]
set center_x [expr {($west_x + $east_x) / 2}]
lassign [[lindex [$clock_net getBTerms] 0] getFirstPinLocation] found port_x port_y
puts [format "cts: H-tree root at (%.2f, %.2f), branch at y = %.2f, pair midpoints at x = %.2f and %.2f" \
  [expr {$port_x / 1000.0}] [expr {$port_y / 1000.0}] [expr {$branch_y / 1000.0}] \
  [expr {$west_x / 1000.0}] [expr {$east_x / 1000.0}]]

# Build the H-tree
# BUFx16f drives each segment, the longest of which is the branch, 2 x 110 um of M6.
set trunk [add_clock_net htree_trunk]
set branch [add_clock_net htree_branch]
set west_leaf [add_clock_net htree_west_leaf]
set east_leaf [add_clock_net htree_east_leaf]
set htree {}
lappend htree [add_clock_buffer htree_root BUFx16f_ASAP7_75t_L $port_x [expr {$port_y + 2000}] $clock_net $trunk]
lappend htree [add_clock_buffer htree_center BUFx16f_ASAP7_75t_L $center_x $branch_y $trunk $branch]
lappend htree [add_clock_buffer htree_west BUFx16f_ASAP7_75t_L $west_x $branch_y $branch $west_leaf]
lappend htree [add_clock_buffer htree_east BUFx16f_ASAP7_75t_L $east_x $branch_y $branch $east_leaf]

# Add the slice taps and the top taps
# Each leaf feeds its two slices and two top taps beside them, so that the top's local trees start
# at the same arrival as the slices.
set top_taps {}
set index 0
foreach tap $taps {
  lassign $tap x y iterm
  set leaf [expr {$index < 2 ? $west_leaf : $east_leaf}]
  set slice_net [add_clock_net slice_clk_$index]
  set tap_y [expr {$index < 2 ? $y - 2600 : $y + 2600}]
  lappend htree [add_clock_buffer slice_tap_$index BUFx12f_ASAP7_75t_L $x $tap_y $leaf $slice_net]
  $iterm connect $slice_net
  set top_net [add_clock_net top_clk_$index]
  lappend htree [add_clock_buffer top_tap_$index BUFx12f_ASAP7_75t_L $x $branch_y $leaf $top_net]
  lappend top_taps [list $x $branch_y $top_net $leaf]
  incr index
}

# Add a tap at the mouth of each channel between the slices of a pair
# The slices block M1 to M5, so a local tree that reaches the channel from a top tap beside a slice
# runs around the slice or over it on M6 and M7. On the release build (run r1) one such net of top
# tap 2 spread over 297 um and clocked channel port 3's registers in the channel between S2 and S3
# 159 to 200 ps after the rest of its tree. The pair's midpoint, where the leaf buffer stands, lies
# on the channel, so a tap there reaches every sink in the channel through the channel itself.
set channels {}
foreach pair {{0 1} {2 3}} leaf [list $west_leaf $east_leaf] {
  set left [[[lindex $taps [lindex $pair 0] 2] getInst] getBBox]
  set right [[[lindex $taps [lindex $pair 1] 2] getInst] getBBox]
  set x0 [$left xMax]
  set x1 [$right xMin]
  set y0 [expr {max([$left yMin], [$right yMin])}]
  set y1 [expr {min([$left yMax], [$right yMax])}]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {$y0 > $branch_y ? $y0 - 2600 : $y1 + 2600}]
  set name channel_clk_[llength $channels]
  set net [add_clock_net $name]
  lappend htree [add_clock_buffer channel_tap_[llength $channels] BUFx12f_ASAP7_75t_L $x $y $leaf $net]
  lappend top_taps [list $x $y $net $leaf]
  lappend channels [list $x0 $y0 $x1 $y1 $net]
  puts [format "cts: %s for the channel from (%.2f, %.2f) to (%.2f, %.2f)" $name \
    [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
}

# Add a tap for the hub between the plane buffers and S2, and for the strip under the east slices
# On release build r2's top at global route, top tap 2 fed 873 registers in the hub, 70 in the strip
# under S2 and 1,305 in the band above S2. The tree builder put its first buffers at the middle of
# those sinks, in the hub, so the nets to the band and the strip ran back over S2 on M6 and M7 with
# 105 and about 245 ps of wire delay: tap 2's registers arrived 536 to 915 ps, against 456 to 567
# for every other tap. The hub and the strip are open on every layer, so a tap at the hub's top
# reaches them without crossing a slice, and tap 2 keeps the band.
set east_slice [[[lindex $taps 2 2] getInst] getBBox]
set hub_x0 0
foreach iterm $buffer_pins {
  set hub_x0 [expr {max($hub_x0, [[[$iterm getInst] getBBox] xMax])}]
}
set hub_x1 [$east_slice xMin]
set hub_y1 [$east_slice yMax]
set strip_y1 [$east_slice yMin]
if {$hub_x0 >= $hub_x1} {
  utl::error FLW 62 "no hub between the plane buffers and the east slices"
}
set hub_net [add_clock_net hub_clk]
set hub_tap_x [expr {($hub_x0 + $hub_x1) / 2}]
# The hub lies under the H-tree's centre, so its tap has a leaf buffer of its own on the branch, at
# the same depth as the other taps. Fed from the east leaf's far end instead (113 um from its
# buffer), the hub's registers arrived 540 to 634 ps at global route, about 50 ps after top tap 0's
# (trial hub of the ninth pass).
set hub_leaf [add_clock_net htree_hub_leaf]
lappend htree [add_clock_buffer htree_hub BUFx16f_ASAP7_75t_L $hub_tap_x $branch_y $branch $hub_leaf]
lappend htree [add_clock_buffer hub_tap BUFx12f_ASAP7_75t_L $hub_tap_x [expr {$branch_y - 2600}] $hub_leaf $hub_net]
lappend top_taps [list $hub_tap_x [expr {$branch_y - 2600}] $hub_net $hub_leaf]
puts [format "cts: hub_clk for the hub from x = %.2f to %.2f below y = %.2f, and the strip below y = %.2f" \
  [expr {$hub_x0 / 1000.0}] [expr {$hub_x1 / 1000.0}] [expr {$hub_y1 / 1000.0}] [expr {$strip_y1 / 1000.0}]]
proc in_hub {x y} {
  return [expr {($x >= $::hub_x0 && $x < $::hub_x1 && $y < $::hub_y1) || ($x >= $::hub_x1 && $y < $::strip_y1)}]
}

# Hang each top sink in a channel on the channel's tap, each one in the hub or the strip on the hub's
# tap, and every other one on its nearest top tap
foreach iterm $top_pins {
  lassign [[$iterm getInst] getLocation] x y
  set channel_net {}
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1 net
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set channel_net $net
    }
  }
  if {$channel_net ne ""} {
    $iterm connect $channel_net
    continue
  }
  if {[in_hub $x $y]} {
    $iterm connect $hub_net
    continue
  }
  set best {}
  set distance 1e12
  foreach tap [lrange $top_taps 0 3] {
    lassign $tap tap_x tap_y net
    set d [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  $iterm connect $best
}

# Take off a channel tap that feeds no sink
# The floorplan keeps global placement out of the channel between S2 and S3, so that channel can
# hold no register, and the tree builder gets no net without a sink.
set kept {}
foreach tap $top_taps {
  set net [lindex $tap 2]
  if {[string match channel_clk_* [$net getName]] && [llength [$net getITerms]] == 1} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    set htree [lsearch -all -inline -not -exact $htree $buffer]
    puts "cts: [$buffer getName] taken off, since [$net getName] feeds no sink"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    continue
  }
  lappend kept $tap
}
set top_taps $kept
foreach tap $top_taps {
  set net [lindex $tap 2]
  puts "cts: [$net getName] feeds [expr {[llength [$net getITerms]] - 1}] top sinks"
}

# Legalize and fix the H-tree
detailed_placement
foreach buffer $htree {
  $buffer setPlacementStatus FIRM
}
