# Slice clock tree

source $::env(WSB_ROOT)/flow/scripts/open.tcl

read_corner_libraries {slow fast}
read_db $::env(WSB_BUILD)/place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints wsb_slice
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires on M5
# The platform assumes 51 ohm/um for clock wires, but the tree is routed on M4 and M5 (19 ohm/um).
set_wire_rc -clock -layer M5
source $::env(PLATFORM_DIR)/fastroute.tcl

# Take the register files off the clock
# The tree builder would put their clock pins on a macro tree of their own, which arrives well
# before the flops. They are hung on a leaf of the register tree once it is built.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_pins] register file clock pins taken off clk"

# Build the tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Return true when a clock net is reached from clk through buffers only
proc ungated {net} {
  while {$net ne "NULL"} {
    if {[$net getName] eq "clk"} { return 1 }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Collect the ungated leaf buffers of the register tree
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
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
  utl::error FLW 30 "no ungated leaf of the register tree was found"
}

# Give each register file a leaf buffer of its own
# Its two clock pins (50 fF) add about 60 ps below a leaf, and the register files need 50 ps of hold,
# so the buffer is fed two levels above the nearest leaf and clocks them a little before the flops.
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macros {}
foreach iterm $macro_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
}
dict for {name pins} $macros {
  set px 0
  set py 0
  foreach iterm $pins {
    set pin_box [$iterm getBBox]
    incr px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / [llength $pins]}]
    incr py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / [llength $pins]}]
  }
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
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} { set feed [[[$iterm getInst] findITerm A] getNet] }
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_regfile_[llength [$block getInsts]]"]
  set net [odb::dbNet_create $block "[$buffer getName]_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s" $name [$buffer getName] [$feed getName]]
}

# Legalize the tree buffers
estimate_parasitics -placement
detailed_placement

# Time with the propagated tree
# The SDC measures the port budgets from the mean arrival at the registers once the tree exists.
set ::clock_tree_built 1
read_constraints wsb_slice
estimate_parasitics -placement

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
# The HB delay cells, which the platform bars with every other xp67 cell, are freed for hold repair,
# because each of them replaces about two BUFx2. Hold is repaired to 10 ps above the requirement,
# which flat timing with the top takes back.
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
check_constraints
estimate_parasitics -placement
report_stage_timing cts
report_design_area
write_db $::env(WSB_BUILD)/cts.odb
