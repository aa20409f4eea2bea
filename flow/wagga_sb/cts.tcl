# Top clock tree

source $::env(WSB_ROOT)/flow/scripts/open.tcl

read_corner_libraries {slow fast}
read_db $::env(WSB_BUILD)/place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints wagga_sb
set_dont_use $::env(DONT_USE_CELLS)

# Estimate local clock wires on M5
set_wire_rc -clock -layer M5
source $::env(PLATFORM_DIR)/fastroute.tcl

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
  lappend top_taps [list $x $branch_y $top_net]
  incr index
}

# Hang each top sink on its nearest top tap
foreach iterm $top_pins {
  lassign [[$iterm getInst] getLocation] x y
  set best {}
  set distance 1e12
  foreach tap $top_taps {
    lassign $tap tap_x tap_y net
    set d [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  $iterm connect $best
}
foreach tap $top_taps {
  set net [lindex $tap 2]
  puts "cts: [$net getName] feeds [expr {[llength [$net getITerms]] - 1}] top sinks"
}

# Legalize and fix the H-tree
detailed_placement
foreach buffer $htree {
  $buffer setPlacementStatus FIRM
}

# Build the local trees
# The tree builder gets the top tap nets and every gated clock net below them, so that it neither
# buffers the H-tree again nor leaves a clock gate's registers without a tree.
set clock_nets {}
foreach tap $top_taps {
  lappend clock_nets [[lindex $tap 2] getName]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    $net setSigType CLOCK
    lappend clock_nets [$net getName]
  }
}
puts "cts: building local trees on [llength $clock_nets] nets"
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $clock_nets " "] -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Return true when a clock net is reached from a top tap through buffers only
proc ungated {net} {
  while {$net ne "NULL"} {
    if {[string match top_clk_* [$net getName]]} { return 1 }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Collect the ungated leaf buffers of the local trees
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flops }
  }
  if {$flops && [ungated $net]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 41 "no ungated leaf of the local trees was found"
}

# Give each plane buffer a clock buffer of its own
# The tree builder would put the macros on a tree of their own that arrives well before the flops.
# Each plane buffer is fed two levels above its nearest leaf instead, so that it is clocked a little
# before the flops around it, which leaves room for its 50 ps of hold.
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach iterm $buffer_pins {
  lassign [pin_center $iterm] px py
  set nearest {}
  set distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$d < $distance} {
      set distance $d
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  foreach driver [$feed getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set feed [[[$driver getInst] findITerm A] getNet]
    }
  }
  set name [[$iterm getInst] getName]
  set net [add_clock_net "clk_[string map {. _ [ _ ] _} $name]"]
  lassign [$nearest getLocation] x y
  set buffer [add_clock_buffer "clkbuf_[string map {. _ [ _ ] _} $name]" BUFx12_ASAP7_75t_L $x $y $feed $net]
  $iterm connect $net
  puts [format "cts: %s clocked from %s" $name [$feed getName]]
}

# Legalize the tree buffers
estimate_parasitics -placement
detailed_placement

# Time with the propagated tree
set ::clock_tree_built 1
read_constraints wagga_sb
estimate_parasitics -placement

# Find the top tap that a clock net hangs from, through buffers and clock gates
proc tap_of {net} {
  set name [$net getName]
  if {[info exists ::tap_cache($name)]} { return $::tap_cache($name) }
  set tap ""
  if {[regexp {^top_clk_\d+$} $name]} {
    set tap $name
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set input [[$iterm getInst] findITerm A]
      if {$input eq "NULL"} { set input [[$iterm getInst] findITerm CLK] }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set tap [tap_of [$input getNet]] }
    }
  }
  set ::tap_cache($name) $tap
  return $tap
}

# Return the mean late arrival at the top's registers under each top tap, which is the slow corner's
proc tap_arrivals {} {
  array unset ::tap_cache
  set block [ord::get_db_block]
  set sums {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set tap [tap_of [[$inst findITerm CLK] getNet]]
    if {$tap eq ""} {
      utl::error FLW 42 "[$inst getName] hangs from no top tap"
    }
    dict lappend sums $tap [get_property $pin arrival_max_rise]
  }
  set means {}
  dict for {tap times} $sums {
    dict set means $tap [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# Delay a tap buffer by a chain of buffers between it and its loads
proc delay_tap {name count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set tap [$block findInst $name]
  lassign [$tap getLocation] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set number [llength [$block getInsts]]
    set net [odb::dbNet_create $block ${name}_delay$number]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master ${name}_delay_$number]
    set output [[$tap findITerm Y] getNet]
    [$tap findITerm Y] disconnect
    [$tap findITerm Y] connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x [expr {$y + 270 * (1 + $stage % 4)}]
    $buffer setPlacementStatus PLACED
  }
}

# Match the top's local trees and the slices
# A slice's own tree adds its insertion delay behind its clock pin. Every tap is delayed until its
# registers see the clock as late as the latest of them, the top's under each top tap and the
# slices' at the slice pin plus that insertion. The four slice taps get equal chains, so that the
# H-tree's balance at the slice pins is kept. The target is set once, and a second round makes up
# what the first left short. The figure is the mean insertion of the routed slice at SS, and a
# delay stage (BUFx4) adds about 26 ps there.
set slice_insertion 280.0
set stage_delay 26.0
for {set round 0} {$round < 2} {incr round} {
  set means [tap_arrivals]
  set slice_registers {}
  for {set index 0} {$index < 4} {incr index} {
    lappend slice_registers [expr {[get_property [get_pins u_slice$index/clk] arrival_max_rise] + $slice_insertion}]
  }
  set slice_mean [expr {[tcl::mathop::+ {*}$slice_registers] / 4.0}]
  if {$round == 0} {
    set target [tcl::mathfunc::max $slice_mean {*}[dict values $means]]
  }
  set slice_count [expr {int(round(($target - $slice_mean) / $stage_delay))}]
  puts [format "cts: round %d, slice registers at %.1f ps, target %.1f ps, %d delay stages at each slice tap" \
    $round $slice_mean $target $slice_count]
  set changed 0
  for {set index 0} {$index < 4} {incr index} {
    set top_arrival [dict get $means top_clk_$index]
    set count [expr {int(round(($target - $top_arrival) / $stage_delay))}]
    puts [format "cts: top tap %d at %.1f ps, %d delay stages" $index $top_arrival $count]
    if {$count > 0} {
      delay_tap top_tap_$index $count
      set changed 1
    }
    if {$slice_count > 0} {
      delay_tap slice_tap_$index $slice_count
      set changed 1
    }
  }
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
}

# Report the tree
set file $::env(WSB_BUILD)/reports/cts.clock.rpt
file delete -force $file
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 >> $file
  report_clock_skew -setup -scenes $corner -digits 1 >> $file
}
puts [exec cat $file]
report_stage_timing cts_tree

# Repair setup and hold
# The HB delay cells, which the platform bars with every other xp67 cell, are freed for hold repair.
repair_design
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -hold -setup_margin 20 -hold_margin 10 -max_buffer_percent 20 -verbose

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Checks
global_connect
check_supplies
set constant_endpoints {channel_unit*.u_port.u_issue_queue.entry_data?51?$_DFF_P_/D}
check_constraints $constant_endpoints
estimate_parasitics -placement
report_stage_timing cts
report_design_area
write_db $::env(WSB_BUILD)/cts.odb
