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

# Return the driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Return true for a register of the top: a scan flop, whose clock the local trees balance
proc top_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Read the late arrival, the slow corner's, at every register's clock pin
proc refresh_arrivals {} {
  array unset ::arrival
  foreach pin [sta::all_registers -clock_pins] {
    set ::arrival([[sta::sta_to_db_inst [$pin instance]] getName]) [get_property $pin arrival_max_rise]
  }
}

proc clock_arrival {inst} {
  return $::arrival([$inst getName])
}

# Return the late arrivals at every top register below a clock net, through buffers and clock gates
proc subtree_arrivals {net} {
  set times {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[top_register $inst]} {
      lappend times [clock_arrival $inst]
      continue
    }
    set master [[$inst getMaster] getName]
    set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend times {*}[subtree_arrivals $next]
      }
    }
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Return the late arrivals at all top registers
proc top_arrivals {} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[top_register $inst]} {
      lappend times [clock_arrival $inst]
    }
  }
  return $times
}

# Insert a chain of buffers between a clock net and some of its loads, placed at the loads' centre
proc delay_loads {net iterms count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x [expr {$ix / [llength $iterms]}]
    incr y [expr {$iy / [llength $iterms]}]
  }
  set feed $net
  for {set stage 0} {$stage < $count} {incr stage} {
    set number [llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $master clkdelay_$number]
    set output [odb::dbNet_create $block clkdelay_net_$number]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x [expr {$y + 270 * ($stage % 4)}]
    $buffer setPlacementStatus PLACED
    set feed $output
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $feed
  }
}

# Match the top's local trees and the slices
# A slice's own tree adds its insertion delay behind its clock pin, 240 to 322 ps at SS in the routed
# slice, so its registers see the clock in an 82 ps window centred 281 ps after the slice pin. The
# top's registers are gathered into a window of about 60 ps, and the slices' window is then centred
# on it, so that skew over all flops stays near the slice's own.
set slice_centre 281.0
set stage_delay 26.0
proc slice_pin_arrival {} {
  set times {}
  for {set index 0} {$index < 4} {incr index} {
    lappend times [get_property [get_pins u_slice$index/clk] arrival_max_rise]
  }
  return [mean $times]
}
proc report_windows {label} {
  set times [top_arrivals]
  puts [format "cts: %s, top registers from %.1f to %.1f ps, mean %.1f ps, slice registers centred at %.1f ps" \
    $label [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] \
    [expr {[slice_pin_arrival] + $::slice_centre}]]
}
refresh_arrivals
report_windows "local trees built"

# First, a clock gate whose registers arrive more than 40 ps after the mean of the top's registers is
# fed one level higher in the tree, up to five times: the tree builder gives each gate a tree of its
# own below the tree that feeds it, so a gate far from its tap with many registers ends well after
# the rest.
for {set round 0} {$round < 5} {incr round} {
  set limit [expr {[mean [top_arrivals]] + 40.0}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set times [subtree_arrivals [[$inst findITerm GCLK] getNet]]
    if {![llength $times] || [mean $times] <= $limit} continue
    set clock_pin [$inst findITerm CLK]
    set driver [net_driver [$clock_pin getNet]]
    if {$driver eq "NULL" || [[$driver getInst] getPlacementStatus] eq "FIRM"} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    incr moved
  }
  puts "cts: round $round, $moved late clock gates fed one level higher"
  if {!$moved} break
  estimate_parasitics -placement
  refresh_arrivals
}
report_windows "late clock gates raised"

# Then each group of top registers on one clock net that arrives more than half a stage before the
# target gets a chain of buffers between the net and its registers. The target is 50 ps before the
# latest top register, or later where the slices' window would otherwise start after the top's.
set late [tcl::mathfunc::max {*}[top_arrivals]]
set target [expr {$late - 50.0}]
set slice_registers [expr {[slice_pin_arrival] + $slice_centre}]
if {($target - 13.0 + $late) / 2.0 < $slice_registers} {
  set target [expr {2.0 * $slice_registers - $late + 13.0}]
}
puts [format "cts: target for the top's registers %.1f ps" $target]
for {set round 0} {$round < 2} {incr round} {
  set groups 0
  set stages 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set times {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [top_register [$iterm getInst]]} {
        lappend registers $iterm
        lappend times [clock_arrival [$iterm getInst]]
      }
    }
    if {![llength $registers]} continue
    set count [expr {int(round(($target - [mean $times]) / $stage_delay))}]
    if {$count <= 0} continue
    delay_loads $net $registers $count
    incr groups
    incr stages $count
  }
  puts "cts: round $round, $stages delay stages for $groups register groups"
  if {!$groups} break
  detailed_placement
  estimate_parasitics -placement
  refresh_arrivals
}
report_windows "top registers delayed"

# Last, the four slice taps get equal chains ahead of their tap buffers, which centre the slices'
# window on the top's and keep the H-tree's balance at the slice pins.
set times [top_arrivals]
set centre [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
set slice_count [expr {int(round(($centre - [slice_pin_arrival] - $slice_centre) / $stage_delay))}]
if {$slice_count > 0} {
  for {set index 0} {$index < 4} {incr index} {
    set tap_input [[$block findInst slice_tap_$index] findITerm A]
    delay_loads [$tap_input getNet] [list $tap_input] $slice_count
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $slice_count delay stages ahead of each slice tap"
report_windows "slices centred"

# The plane buffers follow the top's registers less 30 ps, by chains ahead of their clock buffers.
# Fed two levels above a leaf they arrive about 250 ps before registers that were delayed to the
# target, which the paths into them would lose; 30 ps early keeps room for their 50 ps of hold.
set buffer_target [expr {[mean [top_arrivals]] - 30.0}]
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set count [expr {int(round(($buffer_target - [get_property $pin arrival_max_rise]) / $stage_delay))}]
  set clock_pin [$inst findITerm [get_property $pin lib_pin_name]]
  set buffer_input [[[net_driver [$clock_pin getNet]] getInst] findITerm A]
  if {$count > 0} {
    delay_loads [$buffer_input getNet] [list $buffer_input] $count
  }
  puts [format "cts: %s at %.1f ps, %d delay stages toward %.1f ps" [$inst getName] \
    [get_property $pin arrival_max_rise] $count $buffer_target]
}
detailed_placement
estimate_parasitics -placement
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    puts [format "cts: %s clocked at %.1f ps" [$inst getName] [get_property $pin arrival_max_rise]]
  }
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
# Hold only: the setup misses left after the tree are long crossings of the L (a channel port's issue
# queue to plane buffer 0, about 1 ns of logic and wire), which sizing no longer shortens. On the first
# builds setup repair ran over 570 iterations at -85 to -100 ps without gain, whatever -max_passes or
# -max_iterations said, and they are left for the RTL and the floorplan to cut.
repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -verbose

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
